a0-make-7: A0 rebuilt on the current RTL
========================================

The machine was replaced between sessions and the build folder went with it, so ``make final`` was started from an empty build folder on 2026-12-26 at 04:09 UTC, at 8 threads, on RTL 33bf43e (the three changes for the mesh rows of a frame start, mesh bursts after ``lite_rst_n`` and ``ECC_INJECT``). The flow is that of a0-make-6 (fc6b60e) with one change to the global route stage, below.

Global route
------------

The first try stopped at the end of the global route stage, in the last incremental route after the second setup repair::

    [INFO RSZ-0038] Inserted 38 buffers in 37 nets.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first incremental route of the stage, after 1,630 buffers and 6,300 resizes, had ended without overflow. The second try ended the last incremental route with congestion allowed and then made every guide again with a full route of 30 congestion iterations (639cbc5). The full route left no overflow, but the stage read setup -0.954 ns (TNS -228.9) and hold -0.054 ns at ss. Its worst paths (scratch session on the stage's database) ran from the tag snapshot chain's ``u_tags/chain_out[31]`` into the stall term at the tag unit's clock gate enables, through ``u_tags/_32646_`` (nor2_8, 0.206 pF on one load, 0.95 ns), whose net ``u_tags/_08850_`` joins two pins 162 um apart on one row and had guides reaching 334 um north of them. Detailed routing was started on that database and stopped after 10 minutes. The commit message of 51197b7 gives the third try's overflow as 8 gcells, a miscount of the report, which lists 16 overflows on 15 gcells.

The third try (51197b7) keeps the incremental route's guides and its congestion: 15 gcells in the tag unit (x 2,270 to 2,670 um, y 731 to 1,270 um) with an overflow of one track, 11 horizontal and 5 vertical, one gcell in both directions. The stage reads setup -0.001 ns (TNS -0.001) and hold +0.056 ns at ss, and ``u_tags/_08850_`` keeps guides within its pins' row. Both databases have about as many nets whose guides reach beyond their pins' box (more than 20, 100 and 200 um: 1,046, 349 and 113 after the full route, 1,178, 345 and 73 after the incremental one, counted by a scratch script over every signal net), so the full route did not detour more nets, but it detoured nets of the critical paths that the repairs before it had been made for. Detailed routing cleared them: its count went from 79,639 violations after the first iteration to 0 at the end, with 322 nets over the antenna ratio for its own repair, close to a0-make-1's figures.

ECO round
---------

The ECO round's extraction session (flow/eco_clocks.tcl) read the routed database at ss with the kit's max rules: setup -0.794 ns (TNS -144.748) and hold -0.320 ns, against a0-make-1's -0.778, -150.977 and -0.261. It found 61 clock pins over 0.140 ns at tt (2 gates split, 19 far buffers) and four clock nets over 0.70 ns at ss for the upper layers (``clk_port_clock`` 0.764, ``clknet_leaf_472_clk`` 0.809, ``clknet_4_0_0_clk_regs`` 1.059, ``clknet_5_10__leaf_clk_regs`` 0.948 ns). The repair session (flow/eco.tcl) estimated setup +0.031 ns and hold +0.050 ns after its repair, with the cell area at 764,997 um2 without taps or fill. The hold session at ff was first started at 07:38 UTC and stopped by hand at 08:16 UTC, when that working session closed. In the next session ``make final`` ran the round again from its start (08:43 UTC, flow of 27a167e, whose flow files are those of 6c75c6b), with the same figures in its first two sessions. The hold session read hold at ff as -0.360 ns before its repair (324 hold buffers, 618 endpoints) and +0.051 ns after it. Its first detailed route went from 6,615 violations to 0, the upper-layer route of the 10 nets (the four listed and six copies of their drivers) added 31 diodes, and three antenna rounds found 382, 35 and 1 nets (613, 43 and 1 diodes), each routed again to 0 violations. The session took 12,101 s, and the round's stamp was written at 12:09 UTC. Times and figures are from build/flow/logs/times.txt, build/flow/logs/eco_hold.log and build/flow/reports/eco/slack.txt.

Sign-off on the ECO round's result
----------------------------------

flow/final.tcl with ``FINAL_STAGE=eco`` and flow/stream.sh made a final database and GDS from a copy of the round's database in a scratch folder (4 threads), and sign-off ran in full on it: ``signoff run signoff/malekula_dce.toml -D flow=FOLDER -j 6 --out build/signoff/a0-make-7-eco`` (12:12 to 12:44 UTC, beside the fix round). It is not what ``make final`` makes. Excerpt: runs/a0_make_7/signoff_eco_round.txt.

========================================= ==================================== ====================================
Sign-off on the ECO round's result        a0-make-7                            a0-route-7 (RTL af8651a)
========================================= ==================================== ====================================
Setup at ss, func                         -0.664 ns, 212 endpoints, TNS -46.77 -0.760 ns, 275 endpoints, TNS -84.19
Hold, worst corner                        -0.008 ns at ff, 1 endpoint          -0.159 ns
Slew at ss (pins over 0.75 ns)            52, worst 1.483 ns                   not kept
Clock pins over 150 ps at tt              11, worst 309.6 ps                   not kept
Port registers over 0.5 ns from the mean  64 of 391, worst 0.774 ns            not kept
Routing, LVS, DRC, antenna                pass                                 1 DRC error (npc.2)
========================================= ==================================== ====================================

- slack: the worst setup path runs from ``u_tags/chain_out[31]`` to the enable of a clone of the interpolator's walk clock gate, the class that the fix round repairs. Hold misses at ff on one scan data pin (``u_interp/mesh_rd_en[2]``, SCD), which the fix round's hold session at ff repairs.
- electrical: the worst slews are the six enables of the scheduler's pick gate and its clones (1.483 ns at ss), driven by a hold buffer (``hold28298``, a dlygate4sd3_1) over about 200 um, then 11 loads of a hold buffer in the fetch unit (1.13 ns). The fix round's repair left 3 pins over on the flow's extraction (SRAM write data, up to 0.83 ns), which the patch round's repeaters are for.
- clocks, tt slew: registers of the fetch unit and the ingress behind the round's far buffers (``clkbuf_5_24__f_clk_regs_far``, 0.310 ns on the flow's extraction), three of which the fix round upsizes.
- clocks, port skew: the round balances port registers before it splits ``clknet_4_0_0_clk_regs`` and routes it on met3 and met4, and that split sped up the subtree of the fetch unit's mesh write-data registers (``u_mesh_fetch/mesh_wr_data[9]`` at 3.568 ns against a mean of 4.342 ns). On the flow's extraction the coordinate port registers behind their gate clones also stood up to 0.56 ns late. The patch round now balances port registers again after routing (flow/eco_ports.tcl, commit 54c1cbe); on this database the step left 0 of 492 outside 0.4 ns in a scratch session, with its new nets timed without wires.
- record: the recorded setup figure (-0.2067 ns) is that of the earlier sign-off and was not updated for a scratch run.
- The run ended ``SIGNOFF FAIL malekula_dce (not signed off): 26 passed; failed: slack, clocks, electrical, record``. equiv, rtl, structure, crossings, gatesim (24 of 24), bench, coverage, mutants, routing, lvs, drc, antenna, ir and power passed.

Fix round
---------

The fix round started at 12:10 UTC, after ``make final`` was stopped and started again so that the round ran under the key of the scripts as they then were (flow/retired/ took the patches for the af8651a layout out of it, commit 8890e19). Its ss session read the ECO result's own extraction as setup -0.664 ns (TNS -46.769) and hold +0.072 ns at ss, upsized 3 far clock buffers for tt slew and estimated setup +0.090 ns after its repair. Its hold session read hold at ff as +0.029 ns and +0.051 ns after its repair, and its first detailed route reached 0 violations at iteration 15 from 676. The upper-layer route of ``clk_port_clock`` and one antenna round (3 nets, 3 diodes from repair_antennas) also ended at 0 violations and 0 antenna violations. The session then stopped at 13:11 UTC in its placement check (DPL-0033, padding check failed on the conb_1 ``u_ingress/_3034__25388``), before it saved the round's database. In the ss session's result that cell had a buf_4 one site to its left and three free sites to its right. Of the cells the session added, only the diodes of repair_antennas were placed without the padding, so one of them is the likely neighbour; the database that would show it was not written. The antenna rounds of the hold session now legalise their diodes with every other cell locked (commit d80e10f), and ``make final`` started the fix round again at 13:12 UTC.

The second run gave the same figures in its ss session and in its hold session's repair and first detailed route. In its antenna round, detailed placement moved the 3 diodes of repair_antennas (0.5 um in all). The routing ended at 0 violations and 0 antenna violations, the placement check passed, and the round's stamp was written at 14:01 UTC (hold session 2,324 s).

Sign-off on the fix round's result
----------------------------------

As for the ECO round, flow/final.tcl with ``FINAL_STAGE=eco_fix`` and flow/stream.sh made a final database and GDS from a copy of the fix round's database in a scratch folder, and sign-off ran in full on it: ``signoff run signoff/malekula_dce.toml -D flow=FOLDER -j 5 --out build/signoff/a0-make-7-fix`` (14:29 to 14:58 UTC). It is not what ``make final`` makes. Excerpt: runs/a0_make_7/signoff_fix_round.txt. SIGNOFF FAIL, 27 passed:

- setup at ss -0.248 ns (TNS -9.543), 142 of 19,535 endpoints; 108 of them are enables of the tag unit's lane-stage gate clones, fed by the stall term ``u_tags/_00000_`` through the tree that the fix round's repair built (up to -0.189 ns), and the worst is ``u_coord_out/coord_valid`` on a path from ``u_tags/chain_out[31]`` over seven repeaters;
- hold passed (+0.001 ns, the worst corner);
- 3 pins over the slew limit at ss (SRAM write data of ``u_tagsnap0``, 0.834 ns at worst);
- 4 clock pins over 150 ps at tt (178.3 ps, ``u_mesh_fetch/mesh_wr_data[35]``), and 70 of 391 port registers more than 0.5 ns from the mean (``u_mesh_fetch/mesh_wr_data[9]`` 0.783 ns early);
- routing, LVS, DRC, antenna, equiv, rtl, gatesim (24 of 24), bench, coverage, mutants, ir, power and record passed.

Patch round
-----------

The first run of the patch round (started 14:01 UTC) made its edits and was stopped in its routing when the last working session landed. In the next session the round started again at 14:26 UTC from its extraction, which read the fix round's routed result at ss as setup -0.248 ns (TNS -9.543) and hold +0.096 ns. Its ss session chained the 136 enables of ``u_tags/_00000_``, which lie in 33 groups over the tag unit, from one buf_16 beside the driver to an end buffer in each group, and its estimate after the global route of its nets read setup -0.882 ns (``patch_1`` 1.23 ns and an end buffer 1.39 ns on the worst path). That run was stopped in its routing at 15:14 UTC. Two trials of the ss session followed, each stopped after its estimate:

- the end buffers under a tree of up to three levels: -0.237 ns at a gate that the fix round's tree had left at -0.022 ns, and -0.504 ns at ``u_coord_out/coord_valid``, whose clock the buffer beside it, fed from its far buffer's input, brought 0.11 ns earlier;
- enables in more than four groups left on the fix round's tree and that register left on its far buffer: -0.376 ns at ``coord_valid``, since the chain for the 25 enables of ``push`` loads the driver that its path shares.

The round as committed in 664b14d leaves enables in more than one group on their tree and a far register with less than 0.05 ns of setup slack at its data pins on its far buffer. Its run started at 15:30 UTC. The ss session (425 s) made these edits, listed in build/flow/reports/eco_patch/slack.txt:

- a chain of 2 buffers for the one late enable of interpolator lane 3; the other three groups (136, 25 and 25 enables) keep their trees
- repeaters on one tag-unit row-select net and five SRAM write-data nets of ``u_tagsnap0``
- a clock buffer beside each of 10 registers far from their far buffer; ``u_coord_out/coord_valid`` (-0.248 ns) keeps its far buffer
- port registers, in two rounds: 26 clock drivers moved up and 15 delayed, then 14 delayed, leaving 0 of 492 outside 0.4 ns at ss (new nets timed without wires)
- 52 new cells placed

Its estimate after the global route read setup -0.248 ns (TNS -9.256) and hold +0.096 ns at ss. Detailed routing reached 0 violations at iteration 15, and the antenna session (304 s) placed 1 diode and routed again to 0 violations, with 0 antenna violations. flow/final.tcl (92 s) and flow/stream.sh (12 s) wrote the final database and GDS at 15:45 UTC, and ``make final`` ended.

Sign-off of the first final database
------------------------------------

``signoff run signoff/malekula_dce.toml -j 7 --record --out build/signoff/a0-make-7`` on the final database of ``make final`` (15:47 to 16:20 UTC). Excerpt: runs/a0_make_7/signoff_first.txt. SIGNOFF FAIL, 26 passed; failed: slack, clocks, electrical.

- slack: setup at ss -0.249 ns (TNS -9.122) on 130 of 19,535 endpoints. 129 are clock-gate enables: 108 of the tag unit's lane-stage gate clones on the stall term's tree, the rest of interpolator lanes, tag flags and the coordinate output's skid stage. The one data pin, the worst, is ``u_coord_out/coord_valid``, reached from ``u_tags/chain_out[31]`` over seven repeaters (``wire27891`` to ``wire27899``, 2.65 ns) across the die. Hold passed at every corner: +0.096 ns at ss, +0.012 ns at tt, +0.046 ns at ff.
- clocks: port skew at ss, 13 of 391 port registers more than 0.5 ns from the clock's mean (worst ``u_miss_link/miss_valid`` 0.557 ns early); tt and ff pass. Clock slew at tt passed (0 of 7,739 pins over, worst 137.2 ps).
- electrical: every slew, capacitance and fanout item passed; the check failed only on the pending row for slew at ss, under which nothing fails any more, and which is removed.
- routing, LVS, DRC, antenna, equiv (7,739 of 7,739 registers, 468 of 468 SRAM inputs), rtl, structure, crossings, gatesim (24 of 24), bench (16 of 16), coverage (100% and 100%), mutants (29 of 30 and 17 of 20), ir (0.047% VDD, 0.043% VSS), power (128.66 mW), size (70,023 cells by sign-off's count) and the rest passed.

Port registers and the second patch round
-----------------------------------------

The port registers' gaps were read again in a scratch session on the first final database with the flow's ss extraction: with each register's arrival taken midway between its early and late arrival, as sign-off and the clock's mean take it, 13 of 492 lay more than 0.5 ns from the mean, worst ``u_miss_link/miss_valid`` at -0.557 ns, as sign-off found. The patch round had balanced them on the late arrival alone, which reads about 0.19 ns later at ss (``miss_valid``: 3.610 ns early, 3.990 ns late, mean 4.357 ns), since the SDC's derates part the two. flow/eco_ports.tcl now takes the midway arrival (commit 912a538), and ``make final`` ran the patch round again from its extraction (16:52 UTC), with every other edit as before:

- port registers: 0 clock drivers moved up and 36 delayed, then 20 delayed; on the session's own estimate, in which the new clock nets had no wires, 61 of 492 stayed more than 0.4 ns from the mean (worst -0.585 ns)
- ``u_coord_out/coord_valid``'s far buffer is among the delayed drivers, so the estimate after the global route read setup -0.189 ns (TNS -9.404) against -0.248 ns at the start; hold +0.096 ns at ss
- 79 new cells placed; detailed routing to 0 violations at iteration 15; the antenna session placed 1 diode, routed again to 0 violations and ended with 0 antenna violations (patch session 557 s, antenna session 306 s, final 113 s, GDS 13 s)

On the second final database, the same scratch session read every one of the 492 port registers within 0.37 ns of the mean (from -0.364 to +0.319 ns). The first final database and its B0 were kept in a cache folder beside the build folder until this was read.

Sign-off of the final database
------------------------------

``signoff run signoff/malekula_dce.toml -j 7 --record --out build/signoff/a0-make-7b`` on the second final database (17:12 to 17:44 UTC), which wrote runs/signoff.csv. Excerpt: runs/a0_make_7/signoff.txt. SIGNOFF FAIL, 27 passed; failed: clocks (only its pending row for port skew, under which nothing fails any more, and which is removed); open: slack.

- slack: setup at ss -0.189 ns (TNS -9.359) on 140 of 19,535 endpoints, all from the tag unit's snapshot chain (``u_tags/chain_out``, 110) and row sources (``u_tags/g_row``, 30). 139 are clock-gate enables: 108 of the tag unit's lane-stage gate clones on the stall term's tree (worst ``u_tags_g_lane_stage_1__u_gate_u_cell_clone_27``, -0.189 ns), the rest of interpolator lanes, tag flags and the coordinate output's skid stage. The one data pin is ``u_coord_out/coord_valid`` at -0.100 ns, 0.149 ns better than on the first final database, since its far buffer is now delayed with the port registers. Hold passed at every corner: +0.097 ns at ss, +0.000155 ns at tt, +0.046 ns at ff.
- clocks: port skew passed at every corner (clk at ss: 0 of 391 over, worst 0.364 ns, ``u_mesh_fetch/mesh_wr_data[26]``); clock slew at tt passed (0 of 7,739 pins over, worst 137.2 ps).
- electrical: every slew, capacitance and fanout item passed at every corner.
- routing, LVS, DRC, antenna, equiv (7,739 of 7,739 registers, 468 of 468 SRAM inputs), rtl, structure, crossings, gatesim (24 of 24), bench (16 of 16), coverage (100% and 100%), mutants (29 of 30 and 17 of 20), ir (0.047% VDD, 0.043% VSS), power (128.81 mW), size (70,023 cells by sign-off's count; cell area 770,740 um2) and the rest passed.

Own checks and hand-off
-----------------------

``make -j3 -k scan-flush scan-flush-bad reset-x reset-x-bad check-clocks check-clocks-bad check-outline check-outline-bad`` on the second final database: every check passed and every bad case failed as it must. Scan flush passed on all eight chains (89 s). check-clocks: 2,016 clock gates, 0 more than 0.6 ns ahead of their registers at ss (worst 0.520 ns) and at ff (worst 0.159 ns). check-outline: die 2,909.970 x 1,939.980 um, utilization 52.61% as placed and 48.06% at the floorplan. The same checks had passed on the first final database.

``make handoff-a0`` and ``make handoff-b0`` built the views of both revisions from the second final database and its B0 (the three Liberty models each in a session of its own, so that the fast model gets the fast clock-to-output), and ``make handoff-model-bad`` saw the models' guard stop on a SPEF without one net. The layout picture (runs/a0_make_7/layout.png) is ``make picture`` of the second final database. The B0 ECO is run b0-make-7 (runs/b0-make-7.rst).

========================================= ===================== =====================
Stage (ss, func)                           a0-make-7             a0-make-1 (RTL af8651a)
========================================= ===================== =====================
synth, s                                   64                    70
floorplan, pins, pdn, s                    16                    21
global placement, s                        142                   208
place, s                                   128                   197
cts: setup, hold, ns                       +0.028, +0.061        +0.034, +0.068
cts and hold repair, s                     164, 28               195, 36
global_route: setup, hold, ns              -0.001, +0.056        +0.014, +0.118
global_route, s                            1,801                 1,985
cell area without taps, um2                763,692               not kept
detail_route: violations at the first      79,639 to 0; 322      79,940 to 0; 338
iteration and at the end; antenna nets
detail_route, s                            5,513                 8,481
eco_clocks: setup, TNS, hold before, ns    -0.794, -144.748,     -0.778, -150.977,
                                           -0.320                -0.261
eco: setup and hold after repair, ns       +0.031, +0.050        +0.010, +0.071
eco_clocks, eco, s                         126, 137              141, 139
========================================= ===================== =====================

Checks on the global-route database
-----------------------------------

Sign-off's checks that read the netlist were run on a copy of the third try's global-route database, given as the final database of a scratch folder (``-D flow=FOLDER``, with the stage's synthesized netlist and views): structure, equiv, rtl and crossings passed (7, 6, 6 and 2 items), and so did gatesim, every bench run on the synthesized netlist and on the global-route database's, from three random starts and from all ones (24 of 24). So the new RTL's registers (``burst_base`` among them) all have partners and are proved equal to the netlist's. These are previews, not the final database's results.
