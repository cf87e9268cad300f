a0-route-7: register partners, per-corner extraction and slew repair with margin
==============================================================================

Run a0-route-7 built A0 from synthesis in build folder a0r7 (RTL af8651a, flow 5ea05c7), at 8 threads. Against a0-route-6 it changed the following, each for a miss of a0-route-6's sign-off run:

- Register partners (row malekula_dce:rtl). Synthesis maps memories to flip-flops before any optimization, and the constant and merged registers of ``dce_context`` and ``dce_interp`` are gone from the RTL (Specification, sections Changes after the freeze and Register partners).
- Extraction. The ECO round and the final stage extract each corner with the kit's OpenRCX rules for it (max at ss, nominal at tt, min at ff) and the kit's via resistances, where a0-route-6 extracted once with the typical rules. The ECO round repairs setup, slew and hold at ss on the ss extraction, then hold at ff on the ff extraction in a session of its own.
- Slew at global route (row malekula_dce:electrical). Electrical repair at global route keeps 40% slew and 20% capacitance margin for the difference between global-route estimates and extraction, and runs once more after the last incremental route, with setup repair after it.
- Clock-tree guards (rows clocks and clock_sram_order). An SRAM clock driver must switch 0.3 ns ahead of the capture registers (0.1 ns before), since u_mesh2 clk0 lost 0.193 ns between placement and routing in a0-route-6, and the clock-tree stage holds port registers within 0.35 ns of their clock's mean (0.45 ns before), since routing moved three of them past sign-off's 0.5 ns.
- Scan chain ends. With the memories mapped to flip-flops, the placement has about 120 scan flip-flops within 400 um of the test pins, and the first try of this run put chain ends 691 um from them against the floorplan check's 600 um (CI failed on it). Each chain now starts and ends with 8 of the nearest flip-flops instead of 16.
- Antennas. Diodes are placed after the ECO round's routing only (up to three rounds), not after detailed routing as well, because each round reroutes about the whole block (85 and 35 minutes in a0-route-6) and the ECO's routing makes new violations anyway.

Placement to global route
-------------------------

=========================================== ============ ============
Figure (ss, func)                            a0-route-6   a0-route-7
=========================================== ============ ============
Setup after the tree, placement RC, ns       +0.043       +0.034
Hold after the tree, placement RC, ns        +0.050       +0.068
Port registers outside the stage's window    0 (0.45 ns)  0 (0.35 ns)
Setup at the start of global route, ns       -2.241       -3.621
Setup at global route, ns                    +0.115       +0.014
Hold at global route, ns                     +0.073       +0.118
Global-route overflow, gcells                0            0
Diodes at global route                       not kept     8,247
Slew violators at global route (pins)        29           22
=========================================== ============ ============

At the start of global routing the slack was -3.621 ns with 7,198 slew violations at the 40% margin. Electrical repair resized 6,620 instances and put 1,508 buffers on 1,316 nets, and setup repair took the slack from -1.614 ns (408 endpoints) to 0. The final round found 173 slew violations on the final guides, and setup repair after it went from -0.084 ns to +0.014 ns. The 22 pins left over the slew limit are on two u_tags nets, each a buffer on a row select with diodes (``place22123`` at 1.63 ns, ``place22030`` at 1.30 ns). They are of the kind that a0-route-6 left at global route, which a fresh session repairs, and they go to the ECO round.

Detailed routing
----------------

Detailed routing took 7,284 s at 8 threads (about two hours, against about 100 minutes in a0-route-6) and reached 0 violations after 79,940 at the first iteration. It placed no diodes. Its antenna check found 338 nets (407 pins) over the ratio, which go to the antenna rounds after the ECO.

Sign-off before the ECO round
-----------------------------

Sign-off's slack, clocks and electrical checks were run on the detailed-route database (``--only slack,clocks,electrical -j 6``, 6 minutes). The flow's own extraction of the same database (flow/eco_clocks.tcl, kit rules at each corner) read exactly sign-off's setup and hold at ss, where a0-route-6's typical extraction had read -0.498 ns against -0.926 ns.

=========================================== ===================== =======================
Figure, sign-off                             a0-route-6, pre-ECO   a0-route-7, pre-ECO
=========================================== ===================== =======================
Setup at ss, func, ns                        -0.926 (365)          -0.778 (376 of 19,536)
Setup at ss on the flow's extraction, ns     -0.498                -0.778
Hold at ss / tt / ff, ns                     not kept / - / -0.008 -0.261 / -0.189 / -0.112
Slew violators at ss (pins)                  3,783                 36
Capacitance violators at ss                  1                     1 (u_tags/place22123, 430.4 fF)
Clock pins over 150 ps at tt                 79 of 7,708           77 of 7,708 (worst 521.8 ps)
Port registers over 0.5 ns from the mean     3 of 391              19 of 391 (worst 0.679 ns)
=========================================== ===================== =======================

The slew margin at global route took the slew violators from 3,783 to 36, all on the two u_tags row-select nets that global routing left over the limit. The hold misses are on scan data pins (u_regs counters, worst ``ev_q[10]`` to ``count_q[12]/SCD`` at ss) and on two ``axi_araddr`` registers at tt.

The port registers had a cause of their own. The clock-tree stage centres them on the mean arrival of every register, which on this database was 4.599 ns at ss, where sign-off's window is about the mean of its SDC helper, 4.380 ns, so the stage's 0.35 ns window let registers lie 0.57 ns late by sign-off's measure. The stage also left the scan chain ends out of its list, though ``scan_in`` and ``scan_out`` have budgets in the functional mode: 8 of the registers over were chain ends. The ECO round now holds the port registers within 0.4 ns of the helper's mean (flow c2be05d). The same change at the clock-tree stage was tried on this run's placement (cts.tcl with the helper's mean and the chain ends counted, build folder cts_test) and left 61 of its 2,309 registers on port paths outside its 0.35 ns window, the worst on u_tags valid bits at +0.87 ns, which its two rounds of gate moves did not mend. The stage's list is wider than sign-off's 391, since it is made with the scan pins free. That change was therefore not committed, and the clock-tree stage is as it was.

Sign-off's rtl and equiv checks on the same database (``--only rtl,equiv -j 4``) passed: 7,720 of 7,720 registers' next states, 7,708 clocks and resets, 306 outputs and 468 of 468 SRAM inputs proved equal to the RTL, against 863 registers and 16 SRAM inputs left unproved in a0-route-6. Row malekula_dce:rtl of signoff/pending was removed, as the check asked.

ECO round
---------

The ECO round ran on the detailed-route database in build folder a0r7b with the flow of commit c2be05d: the extraction of each corner and the clock pin list of flow/eco_clocks.tcl were those of the first try in build folder a0r7 (same database and script), flow/eco.tcl and flow/eco_hold.tcl were run with the commands of flow/flow.mk at 8 threads. The first try of the round, without the port-register step, was stopped in its detailed routing once the port registers were found.

============================================= ===================================
Session 1 at ss, the flow's ss extraction      Figure
============================================= ===================================
Setup and hold before                          -0.778 ns (TNS -150.977), -0.261 ns
Clock pins over 140 ps at tt                   91: 4 gates split, 20 far buffers
Port registers                                 37 clock drivers moved up, 3 of 492 over 0.4 ns (+0.401 ns)
Slew violations found, before setup repair     12
Setup endpoints repaired                       387: 45 resized, 6 cloned, 1 buffer
Hold buffers at ss, scan free                  14
Setup and hold after                           +0.010 ns, +0.071 ns
Nets new or changed                            176 (130 lost their wires)
============================================= ===================================

The second session, at ff on the ff extraction, found 97 hold endpoints and inserted 34 hold buffers (68 nets new or changed). Detailed routing of the changed nets started from 10,058 violations, since the moved clock pins and the clock edits reroute long wires, and reached 0 after about 55 minutes. The antenna check then found 345 nets over the ratio (the 338 of detailed routing and 7 of the round), and the first antenna round placed 748 diodes.

The first antenna round's routing started from 21,439 violations (7,611 at the third iteration) and reached 0; the antenna check then found 21 nets, and two more rounds placed 35 and 6 diodes, each followed by routing to 0 violations, with 0 antenna violations at the end (790 diodes in the round in all). The session took 12,962 s (3.6 hours), of which routing and the antenna rounds were nearly all; it ended at 11:38 UTC, after the earlier version of this record had called it stopped. The final stage (91 s) and the GDS (12 s) followed with the commands of flow/flow.mk.

Sign-off after the ECO round
----------------------------

Sign-off ran in full on build folder a0r7b's final database (``signoff run signoff/malekula_dce.toml -j 8``, 22 minutes). Excerpt: runs/a0_route_7/signoff_eco.txt.

=========================================== =======================================================
Figure, sign-off                             a0-route-7 after the ECO round
=========================================== =======================================================
Setup at ss, func, ns                        -0.760 (275 of 19,540 endpoints, TNS -84.19)
Hold at ss / tt / ff, ns                     -0.065 / -0.159 / -0.124 (1, 3 and 9 endpoints)
Slew violators at ss / tt / ff (pins)        31 / 8 / 2, worst 4.496 ns at ss (net of wire28032)
Capacitance violators                        1 (wire28032/X, 242.6 fF against 81.49 fF at ss)
Clock pins over 150 ps at tt                 8 of 7,708, worst 270.8 ps (u_regs/ev_q[6])
Port registers over 0.5 ns from the mean     0 of 391 (worst 0.385 ns)
DRC                                          1 npc.2 at (2579.30, 474.90)
Other checks                                 25 passed; record failed (cell area 768,970 um2 against the 725,414 recorded for a0-route-6)
=========================================== =======================================================

The own checks on the same database: scan-flush, reset-x, check-outline and their bad cases passed; check-clocks failed, since the leaf buffer ``clkbuf_leaf_473_clk`` drove nothing after the ECO round moved the one clock gate on its net up the tree, so its net had no wires and no parasitics; check-clocks-bad failed with it, since its planted fault was no longer the only one.

The causes, read from the reports and the logs:

- Setup. 264 of the 275 endpoints are clock-gate enables (172 gates of the tag unit's lane stages, 49 of the interpolator's lanes, 41 of the coordinate output's skid stage and 2 of the tag unit's flags). The gate takes its clock one level above its registers, so the enable of a tag-unit row select meets a capture edge about 1.2 ns before the registers that launched it: on the worst path the launch clock reaches ``u_tags/g_row[8].source[1]`` at 5.09 ns and the capture clock the gate at 3.54 ns. The ECO round's repair read +0.010 ns, but it ran with no parasitics source (the log's EST-0027, "no estimated parasitics. Using wire load models"), so the nets that it made or changed were timed without wires.
- Slew and capacitance. The ECO round's slew repair put one buffer, ``wire28032``, on the net to ``u_tagsnap0`` din0[24], sized for that net without wires: routed, it drives 242.6 fF.
- Clock slew. The 8 pins are behind four far buffers of the round (clkbuf_8), at 148 to 271 ps on the flow's tt extraction.
- npc.2. An o21ai_0 (``u_regs/_4724_``) abuts an and2_0 (``u_regs/_4719_``) on its right; both are where the placement stage put them.
- Hold. Scan data pins of ``u_miss_link`` and ``u_regs`` registers (worst ``u_miss_link/miss_valid`` at tt); the round's hold repair at ff had read +0.051 ns on its own timing, in which its new nets had no wires.

Fix round
---------

The fix round (flow/eco_fix.tcl, ``make eco_fix``, commit 2667547) runs after the ECO round, with the same three sessions: extraction of each corner and the clock-pin list at tt (flow/eco_clocks.tcl on the ECO database), the repair at ss (flow/eco_fix.tcl), and hold at ff with routing and antenna rounds (flow/eco_hold.tcl). At ss it:

- removes a buffer whose output net has no load (the tree builder's dummy loads, which have no output net, stay);
- moves ``u_regs/_4724_`` one site left into the filler gap, where that pair still abuts;
- gives each clock driver of a pin over 140 ps at tt the next larger size of its kind;
- delays the clock of each clock gate whose enable misses setup, or whose registers' inputs miss it, by a delay cell in front of its clock pin (useful skew), where every path out of its registers keeps 0.15 ns of setup slack, every path into them and into the enable keeps 0.15 ns of hold slack at ss with scan free, none of them is a port register, and none moves past 1.2 ns after the clock's mean; the cell is the shortest of clkbuf_2 and clkdlybuf4s15, 18, 25 and 50 that brings the gate to +0.10 ns, or the longest that fits, in up to three passes;
- then repairs slew, setup and hold with every net that it made or changed estimated from placement and every other net on the extraction (``estimate_parasitics -placement`` before ``read_spef``), which the ECO round lacked.

The round ran on build folder a0r7b's ECO database with the commands of flow/flow.mk at 8 threads (the ss session at 4), with the flow of commit 2667547; the scripts were then only refactored (shared set-up in flow/eco_session.tcl), with no change to what they do.

============================================= ===================================
Fix round, the flow's extraction               Figure
============================================= ===================================
Setup and hold at ss before                    -0.760 ns (TNS -84.189), -0.065 ns
Buffers without a load removed                 1 (clkbuf_leaf_473_clk)
npc.2 pair                                     u_regs/_4724_ moved one site left
Clock drivers upsized for tt slew              4 far buffers, clkbuf_8 to clkbuf_16
Useful skew, passes 0 / 1 / 2                  245 / 146 / 22 delay cells (413 on 271 gates)
Setup at ss after the skew                     -0.557 ns (TNS -12.177)
Repair at ss                                   14 and 10 slew violations, 3 buffers; 3 resized and 2 buffers for setup
Setup and hold at ss after                     +0.034 ns, +0.074 ns
Hold at ff before and after                    -0.089 ns, 239 endpoints; +0.050 ns with 222 hold buffers
Nets new or changed                            558 at ss (140 lost their wires), 439 at ff (215)
Routing                                        13,092 violations at the first iteration, 0 at the end
Antenna rounds                                 3: 32, 8 and 1 diodes, 0 violations at the end
Session times                                  112 s, 372 s and 7,705 s (routing nearly all)
============================================= ===================================

Sign-off after the fix round
----------------------------

Sign-off ran in full on the final database of the fix round (``signoff run signoff/malekula_dce.toml -j 8``; build folder a0r7b, sign-off folder a0r7c), beside the B0 script's runs, so its time says little. Excerpt: runs/a0_route_7/signoff_fix.txt.

=========================================== ====================================== ===========================================
Figure, sign-off                             a0-route-7 after the ECO round         a0-route-7 after the fix round
=========================================== ====================================== ===========================================
Setup at ss, func, ns                        -0.760 (275 endpoints, TNS -84.19)     -0.207 (15 of 19,540 endpoints, TNS -1.764)
Hold at ss / tt / ff, ns                     -0.065 / -0.159 / -0.124               met at every corner
Slew violators at ss / tt / ff (pins)        31 / 8 / 2                             30 / 4 / 0, worst 1.345 ns at ss
Capacitance violators                        1                                      0
Clock pins over 150 ps at tt                 8, worst 270.8 ps                      6, worst 170.3 ps
Port registers over 0.5 ns from the mean     0                                      0
DRC                                          1 npc.2                                0; record failed (figures moved from a0-route-6's)
=========================================== ====================================== ===========================================

The own checks on the same database: scan-flush, reset-x, check-clocks, check-outline and the bad cases of scan-flush, reset-x and check-outline passed. check-clocks-bad failed at first, since its planted fault, u_mesh3's clk1 moved onto the net of the latest register, now landed on the net of a delayed gate and brought that gate's lead to 1.392 ns as a second fault; the case now takes the latest register on a buffer's net, and then failed at both corners on its own fault alone, as it must.

What is left, read from the reports:

- Setup, -0.207 ns on 15 endpoints: the enables of the tag unit's lane-stage gates (worst ``u_tags_g_lane_stage_1__u_gate_u_cell_clone_48``), fed by the row-select logic from ``u_tags/g_row[8].source[1]`` through a chain of buf_16 on the stall fanout. These gates had no room: paths out of their own registers have less than the 0.15 ns that the skew keeps.
- Slew, 30 pins at ss: the net of ``u_tags/g_lane_stage[1].row_sel[78]`` (a flip-flop output at 1.297 ns, its loads at up to 1.345 ns), ``rebuffer28091`` (1.060 ns) and the input buffers of ``u_tagsnap0`` din0[4] (0.917 ns) and ``u_mesh2`` din0[0] (0.841 ns). The fix round's slew repair found 14 violations on its timing and these were not among those it mended; the cause is not yet read.
- Clock slew at tt, 6 pins at up to 170.3 ps: behind the far buffers that the fix round upsized to clkbuf_16, which took the worst from 270.8 ps; the pins are far from the buffer, so a larger size does not reach them.

Another fix round would cost about two hours of routing and the antenna rounds, which this session had no room for after the B0 run and the hand-off, so A0 stopped there with those misses in signoff/pending. The patch round below took them up in the next session.

Patch round
-----------

The patch round (``make eco_patch``: flow/eco_patch_extract.tcl, flow/eco_patch.tcl and flow/eco_patch_antennas.tcl) runs after the fix round. It mends each class at the cause read from the fix round's sign-off reports and the database:

- Setup. All 15 failing enables hang from one net, the tag unit's stall term ``u_tags/_00000_`` (a nand2_8), through a chain of five or six buf_16 that the repair had laid eastward over about 850 um (``load_slew25709``, ``load_slew25708``, ``wire25703``, ``load_slew25702``, ``load_slew25701``, ``clone27982``), each driving its own group of loads. The chain spent 2.35 ns from the nand2_8 to the gate enable, where the wire alone costs a few tens of ps at ss. The round traces every gate enable under +0.05 ns back through buffers to the first logic cell, and gives the enables that meet there a chain of their own: a buf_16 beside that cell and one at the enables' centre (19 enables).
- Slew. ``rebuffer28091``, left by the ECO round, drove only an antenna diode 313 um away, and two other buffers (``clone28038`` and ``split``) drove only diodes: they are removed with their diodes. Five SRAM write-data nets of one load ran 1,000 to 1,160 um with no repeater (``u_tagsnap0`` din0[4] and din0[5], ``u_mesh2`` din0[0] among them): each gets buf_8 repeaters, one every 500 um. The row-select flip-flop ``u_tags/g_lane_stage[1].row_sel[78]`` and ``u_tags/place22030`` drove load groups 150 to 290 um away: those loads move behind a buf_8 at their centre. The two clock nets over the limit (``clk_port_clock``, the wire of about 2 mm from the clock port's buffer to the roots, and ``clknet_5_10__leaf_clk_regs``) are left, since a repeater on them would shift every register below.
- Clock slew at tt. Each register more than 100 um from its far buffer gets a clkbuf_4 beside it, fed from the far buffer's own input (14 registers); the diodes beside the moved registers go, and four far buffers left without a register are removed.

The round ran by hand on build folder a0r7d (whose eco_fix stage is that of a0r7b) with the scripts of this commit at 8 threads, the sessions in the makefile's order. Its own timing at ss, with the new and rerouted nets estimated from global routes over the start's extraction: setup from -0.207 ns (TNS -1.764) to +0.081 ns, hold +0.180 ns. 26 cells were placed and 51 nets new or changed; detailed routing went from 1,212 violations to 0 in 22 iterations (45 minutes). The antenna check then found 5 nets over the side-area ratio (438.9 against 400 at worst), which got a diode beside each pin over it.

Five earlier tries on the same database decided the routing:

- Closing an incremental global route took the wires of 498 nets, A0's clock trunk ``clknet_1_0_0_clk`` among them, and its estimate read -4.545 ns: the round routes its nets with a whole global route of the nets without wires instead.
- Routing the round's nets with every other net held as a special wire, so that the router could not move them, left 119 violations after 64 iterations with guides laid before the hold, and 441 after 13 with guides laid after it, all spacing and shorts against held wires. The round's detailed routing therefore works as in the ECO and fix rounds.
- The extraction at the start of the first tries ran in the routing session, and it takes the router's minimum-area patches out of every wire that it reads (7,410 before, 0 after); it now runs in a session of its own.
- repair_antennas crashed (signal 11, in dbInst::getBBox from RepairAntennas::setDiodeLoc) on this database, in the routing session and again in a session of its own; the antenna session places its diodes itself.


The antenna session then ran two rounds: 5 diodes on 5 nets in the first, 1 in the second, and 0 nets over a ratio at the end; each round's detailed routing took 25 to 30 minutes.

Sign-off after the patch round
------------------------------

Sign-off ran in full on the final database of the patch round (``signoff run signoff/malekula_dce.toml -j 8``; build folder a0r7d, made by ``flow/final.tcl`` and ``flow/stream.sh`` with FINAL_STAGE=eco_patch, sign-off folder a0r7d). The machine that held the build folder was replaced before the run's excerpt was written and before ``--record`` renewed runs/signoff.csv, so no excerpt of this run is committed and runs/signoff.csv still holds the fix round's figures; the figures below were read from the run's output at the time.

=========================================== ====================================== ===========================================
Figure, sign-off                             a0-route-7 after the fix round         a0-route-7 after the patch round
=========================================== ====================================== ===========================================
Setup at ss, func, ns                        -0.207 (15 of 19,540 endpoints)        +0.090
Hold at ss / tt / ff, ns                     met at every corner, +0.027 at ff       +0.190 / +0.061 / +0.027
Slew violators at ss / tt (pins)             30 / 4                                 15 / 0
Capacitance violators                        0                                      0
Clock pins over 150 ps at tt                 6, worst 170.3 ps                      0
Port registers over 0.5 ns from the mean     0                                      0
Cell area, um2                               774,575                                774,730
Power, mW                                    130.63                                 130.56
Wire length, um                              5.4107e6                               5.4121e6
=========================================== ====================================== ===========================================

Of the checks, 26 passed, routing, DRC, LVS, antennas, equivalence and the RTL's among them. Three failed: slack and clocks, only because signoff/pending still held rows for them (sign-off reported that nothing failed under those rows, and they are now removed), and record, since the figures moved from runs/signoff.csv. electrical stays open under its pending row with 15 pins over the slew limit at ss:

- 10 on two clock nets that the round leaves: ``clk_port_clock``, the wire of about 2 mm from the clock port's clkbuf_16 to the roots ``clkbuf_0_clk`` and ``clkbuf_regs_0_`` (0.841 ns), and ``clknet_5_10__leaf_clk_regs`` to eight leaf buffers about 500 um away (0.787 ns). A repeater on either would shift every register below it, so the fix is a balanced one (a second driver at the roots, or the trunk on wider wire), not yet made.
- 2 gate enables at the end of the round's own enable chain (``u_tags_g_lane_stage_0__u_gate_u_cell_clone_50/GATE``, 0.974 ns): its last buf_16 drives 19 enables spread over about 300 um. Two end buffers, each at the centre of its half, would take them.
- 3 on the row-select flip-flop ``u_tags/g_lane_stage[1].row_sel[78]``, whose wire to the round's buffer at its far loads still reads 0.811 ns at Q, and that buffer's input (``patch_5/A``, 0.827 ns): the buffer stands at the far loads' centre, not near the flip-flop.

The own checks on the same database, scan-flush, reset-x, check-clocks and check-outline, each with its bad case, passed.

Changes to the patch round after its sign-off
---------------------------------------------

flow/eco_patch.tcl was changed after the sign-off above for two of the causes it names (commits 9ceab97 and 54dce3f of 2026-12-24): enables spread over more than 150 um get an end buffer for each group, at the same depth as before, and a weak driver of a multi-load net over the slew target whose far loads lie beyond 150 um is resized to its _4 twin (its nets lose their wires), or gets a buffer beside it where it has no such twin. The clock trunk nets are still left.

The changed round has not run on its own input, the fix round's database, which went with the machine. As a test of its code only, it ran without its routing on the detailed-route database of a0-make-1 (its own extraction first, at 4 threads, in a scratch folder), where 375 enables miss setup rather than 15: it ended without error, split 7 enable groups into 1 to 43 end groups, moved the far loads of 9 slew nets (none with a weak driver, so the resize was not exercised), and read setup -1.564 ns after placement, against -1.978 ns for the round of 3d43243 on the same database. That database is not what the round is made for, so these figures say only that the code runs.
