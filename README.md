# Malekula-DCE

Malekula-DCE is the dewarp context engine of an automotive surround-view ISP. It turns the warp meshes of eight views (four cameras, two views each, 1280x720 at 30 frames per second) into source coordinates for the neighbouring resampler, four a cycle, keeps the tags of the resampler's source cache, and swaps a view's context at every tile boundary. It is a flat sky130hd block at 82.5 MHz (ss, 1.60 V, 100 C) with eight SKY130 SRAM macros. Revision A0 has the coordinate bus on the east edge. Revision B0, an I/O ECO on the routed A0 database, moves it to the north edge.

![A0 after routing](runs/a0_route_7/layout.png)

The picture is the routed A0 of run a0-route-7 after its patch round (met2, met3 and cell outlines): the three rows of SRAM pairs in the west, their channels carrying the AXI and descriptor wiring, and the logic in the east. The B0 made from the same run after its fix round, with the coordinate bus on the north edge, is in runs/b0/layout.png.

## Targets and results

Neither revision is signed off, and release 1.0 is not named: no run of `make signoff` from a clean checkout has been made, A0 still misses the slew limit on 15 pins at ss, and B0 carries A0's misses of the fix round and two shorts of its own (below). The RTL was frozen at commit 01be9e9, and the changes made after the freeze, each with its report as the reason, are listed in the Specification, section Changes after the freeze. The outline is fixed (section Die size).

A0 figures come from sign-off's full run on run a0-route-7 after its patch round (RTL af8651a; flow 5ea05c7 to detailed routing, c2be05d for the ECO round, 2667547 for the fix round, 3d43243 for the patch round; build folder a0r7d). The machine holding that build folder was replaced before the run's excerpt was written and before runs/signoff.csv was renewed, so the A0 figures were read from the run's output at the time and runs/signoff.csv still holds the fix round's. B0 figures come from eco/b0.tcl of commit 2638ebe on the final database of a0-route-7 after its fix round (build folder b0_a0r7c) and sign-off's full run of signoff/malekula_dce_b0.toml on it; the B0 made from the patch round's A0 (b0-route-8) was not judged by sign-off before the machine was replaced. Both were made by hand with the commands of the makefiles, not by one `make signoff`. Records: runs/a0-route-7.rst, runs/b0-route-7.rst, runs/b0-route-8.rst; excerpts in runs/a0_route_7/ (up to the fix round) and runs/b0/. Every figure that rests on the SRAMs is an estimate, since their models are typical only.

| target | specification | A0 (a0-route-7, patch round) | B0 target | B0 (b0-route-7, on the fix round's A0) |
|---|---|---|---|---|
| coordinates a cycle, tiles without a miss | 4 or more | 4.0 | as A0 | 4.0 |
| cycles of a context swap | 56 or less | 36 | as A0 | 36 |
| coordinates a cycle, eight views | 2.682 or more | 3.204 | as A0 | 3.204 |
| setup at ss | 12.121 ns, slack 0 or more | +0.090 ns (met) | as A0 | -0.210 ns, 15 endpoints, the fix round's A0 paths (fails) |
| hold at every corner | 0 ns or more | +0.027 ns at ff, the worst corner (ss +0.190, tt +0.061) | as A0 | +0.027 ns, worst corner |
| port budgets | coord 4.85 ns east, axi 5.45 ns | held by sign-off | coord 6.67 ns north, axi in 6.67 ns | held by make check-b0-budgets (row b0_port_budgets); on the flow's extraction coord in +0.725, coord out +2.262, axi in +0.855 ns |
| clock gate ahead of its registers, ss | 0.6 ns or less | own check passed; after the fix round 0.598 ns worst, 0 of 2,106 over | as A0 | 0.598 ns worst, 0 of 2,106 over (own check) |
| clock-pin slew at tt | 150 ps | 0 pins over (met) | as A0 | 6 over, worst 170.3 ps, the fix round's A0 (fails) |
| port registers from the clock mean | 0.5 ns | 0 over (met) | as A0 | 0 of 391 over |
| slew, capacitance | 0.75 ns, Liberty's | 15 pins over slew at ss, 10 of them on two clock trunk nets, 0 at tt, 0 over capacitance (fails) | as A0 | 30 pins over slew at ss, the fix round's A0; 0 of 817 pins over on B0's nets (fails) |
| outline | 3:2 at 48%, die at most 5,645,300 um2 | die 2,909.97 x 1,939.98 um (5,645,284 um2), own outline check passed | same outline | frozen check: passed |
| routing, DRC, LVS, antennas | met1 to met4, clean | all pass | as A0 | 2 met1 shorts between B0's new nets and held clock nets, in routing and LVS (fail); DRC and antennas pass |
| equivalence to the RTL | every register proved | rtl and equiv pass (after the fix round: 7,720 of 7,720 registers, 468 of 468 SRAM inputs) | as A0 | rtl and equiv pass |
| static IR drop | 2% a rail | pass (after the fix round: 0.047% VDD, 0.043% VSS) | as A0 | pass |
| coverage | 90% lines and branches | 100% and 100% | as A0 | as A0 (pass) |
| mutants | 85% all, 70% control | 29 of 30, 16 of 20 | as A0 | as A0 (pass) |
| cells | about 35,000 planned; 39,769 with an area mapping (Specification, section Size); sign-off bar 105,000 (1.5 x 70,000) | 72,980 synthesised, mapped for delay (69,778 without buffers and ties by sign-off's count); cell area 774,730 um2 | as A0 | cell area 776,410 um2 |
| own checks | scan flush, four-state reset, clocks, outline, each with its bad case | all pass | clocks and outline on B0 | check-clocks, check-outline, check-b0-budgets and its bad case pass |
| ECO instances added, resized or moved | | | 3% of A0's instances (2,921 of 97,393) | 27 added, 168 resized, 160 moved, 0 removed: 195 (within) |
| clock arrival at every flip-flop and SRAM clock pin, B0 against A0 | | | within 10 ps at ss and ff | ss: 254 of 7,724 over, worst +30.0 ps; ff: 0 over, worst +7.6 ps (fails) |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/malekula_dce.toml --only lock,design,bench,coverage,mutants`, the four-state reset check and the scan flush on the placed netlist, synthesis and the flow through global placement with its checks (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies), `signoff run --early` of both configurations on the placed database, the floorplan check, and the B0 port-budget check with its bad case. Other targets are `make bench`, `make model` (the Murphi models of the tag protocol, outside CI), `make synth`, `make floorplan`, `make pins`, `make pdn`, `make global`, `make place`, `make report`, `make cts` (the clock trees, outside CI), `make eco` (the ECO round on the routed database), `make eco_fix` (the fix round on the ECO round's result), `make eco_patch` (the patch round on the fix round's result), `make final`, `make picture` (the layout picture of the final GDS), `make b0` (the B0 ECO on A0's final database), `make signoff-b0`, `make handoff` (the hand-off views of A0 and B0 from their final databases), `make handoff-model-bad` (the timing models' annotation guard on a SPEF that lacks a net) and `make compare-clocks` (clock arrival of B0 against A0). Results go under build/, which may be a link to a cache folder.

The project needs the sign-off command `signoff` (version 1.6), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the sky130A kit with its SRAM macros in `$PDK_ROOT`. `make model` installs the Debian package rumur.

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, with `dce_pkg` (LANES) |
| model/ | the reference model used by the testbench |
| tb/ | the self-checking top-level testbench |
| models/ | the Murphi models of the tag protocol |
| constraints/ | the SDC of the `func` and `shift` modes |
| flow/ | the synthesis settings and every stage from floorplan to the final database and GDS |
| scripts/ | the own checks (floorplan, outline, scan flush, four-state reset, clocks, B0 clock arrival), the hand-off views and the dependency check |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table, run records and report excerpts |

## Status

`make signoff` builds A0 to GDS (stages cts, hold, global_route, detail_route, eco, eco_fix, eco_patch, final), makes B0 from A0's final database (`make b0`, with its instance count printed), and runs sign-off on both configurations with the own checks: scan-flush, reset-x, check-clocks and check-outline with their bad cases on A0, check-clocks and check-outline on B0, check-b0-budgets and compare-clocks with their bad cases. No run of it as a whole from a clean checkout has been made: in run a0-route-7 synthesis to hold took about 14 minutes, global routing about 35, detailed routing about two hours, the ECO round 3.6 hours, the fix round 2.2 hours and the patch round about 1.9 hours at 8 threads, nearly all of the last three in routing and antenna rounds. The figures above come from the same scripts, run stage by stage by hand with the makefiles' commands (records in runs/a0-route-7.rst, runs/b0-route-7.rst and runs/b0-route-8.rst). The whole would take about 12 hours at 8 threads, more than one working session, so it finishes only where the build folder survives between sessions. Run a0-make-1 rebuilt A0 by `make final` from an empty build folder on a new machine: through the ECO round's first session, as far as it ran in one session, every figure equalled a0-route-7's (runs/a0-make-1.rst). Run a0-make-2, `make final` on that build folder with the ECO round's new mending of clock nets over the slew limit, stopped in the ECO hold session's first antenna round with DRT-0352 (guides congested) after the new upper-layer route; the flow was changed for it. A third try ran the whole ECO round, with no DRT-0352 and 0 violations and 0 antenna violations at its end. The fix round then stopped in its setup repair with GRT-0703 in the incremental global route, and works without it since. Its seventh try ran the fix round to the end, with its own hold session (flow/eco_fix_hold.tcl) and a retry of the routing on DRT-0206, but its routing ended at 450 violations in the tag unit's east part, where the round's useful skew placed 204 clock delay cells, and its routed result reads setup -1.208 ns at ss (TNS -227.973) against the +0.045 ns that the round estimated, from detours of untouched A0 nets in that region. The useful skew, judged at the session's global route, gave the same repaired setup without it (+0.043 against +0.045 ns) for 78 changed nets instead of 647 and a third of the overflow, so the fix round no longer applies it. The eighth try, without it, placed 86 hold buffers instead of 204, and its routing stood at 172 violations from its 25th to its 40th iteration, when the session ended. No sign-off was made of either try (runs/a0-make-2.rst). Run a0-make-3 ran the fix round twice more. Routing in 20-iteration cycles, each taking the wires off the nets of the last attempt's violations, stayed at 172 and then 178 violations, since those nets got the same guides through gcells with no track left. A global route without layer adjustments, with the 4,296 nets near its congestion routed again, left 11 congested gcells instead of 50, but the router then started from 44,266 violations, fell slowly, and lost its progress at each DRT-0206 stop on the same nets. It was stopped by hand at 39,183 (runs/a0-make-3.rst). Run a0-make-4 dropped that rip-up: with three nets that the router broke cleared first, the routing went from 1,731 violations to one met1 short between two nets that the fix round did not change (`u_tags/_12228_`, `u_tags/net22000`) in 13 iterations, but neither cycles on those two nets nor on every net within 10 um of the violations removed it, and the run was stopped by hand (runs/a0-make-4.rst). Run a0-make-5 moved a nor2_1 out of that boxed-in pin row, cut a cycle's rip-up to the nets with the fewest pins, and stops cycles without progress: the fix round ended (stamp written), with 4 met1 shorts against the rails in the same part of the tag unit. Sign-off on a final database made from its result without the patch round (scratch folder, FINAL_STAGE=eco_fix) gave setup -1.632 ns at ss on 616 endpoints, 75 pins over the slew limit at ss, 4 shorts and 7 open nets, and SIGNOFF FAIL; hold passes (+0.041 ns). The cause read so far: the round's global routes, with congestion allowed and no layer adjustments, laid nets of the tag unit at up to 6.7 times their ECO-round length (1.5 to 1.9 mm). The patch round, now with a step that routes again every net within 1 um of the fix round's last violations (clean in seven iterations in a scratch run), was started on that result and stopped, since it mends a0-route-7's misses, not a start 1.6 ns short (runs/a0-make-5.rst). The fix round's stamp stands, so the next `make final` starts at the patch round. Run a0-make-6 read the causes: the detoured nets were nets that the round's own repairs had changed (a hold buffer on one scan-data load of a row-select net, the setup repair's edits), which lost their wires and were laid again by a global route that finds no room in the tag unit's east part; and each of the 7 opens lay at a cell resized in place, whose nets kept wires laid to the old pin shapes. The fix and patch rounds now give a net whose guides reach more than 20.7 um beyond its pins' box a spine within that box as its guides, take the wires off the nets of cells resized in place, and the fix round runs no routing cycles. Sign-off on a final database made from that fix round's result without the patch round (scratch folder, as before) gave setup -0.374 ns at ss on 100 endpoints, 23 pins over the slew limit at ss, 0 over capacitance, hold +0.040 ns at ff, no open net, and 31 shorts that the round's last routing left in the tag unit's east part, SIGNOFF FAIL; the patch round has not yet run on it (runs/a0-make-6.rst).

`make handoff` built every view of both revisions from the final databases of a0-route-7 after its fix round and of b0-route-7 (GDS, LEF abstract, Liberty models at ss, tt and ff, netlists, SPEF of each corner, SDC of each mode, pin order), and make handoff-model-bad saw the models' guard stop on a SPEF without one net.

Open, as listed in signoff/pending:

- malekula_dce:electrical: 15 pins over the slew limit at ss after the patch round, 0 at tt: 10 on two clock trunk nets (clk_port_clock, 0.841 ns; clknet_5_10__leaf_clk_regs, 0.787 ns), 2 gate enables at the end of the patch round's enable chain (0.974 ns) and 3 on one row-select flip-flop's net (0.827 ns). flow/eco_patch.tcl has since been changed for the last two causes (an end buffer for each group of enables, a weak driver resized), but has not run on its input, so `make signoff` would now give other A0 figures than those above (runs/a0-route-7.rst, section Changes to the patch round after its sign-off). The ECO and fix rounds now mend clock nets over 0.70 ns at ss: a copy of the driver for each load group more than 500 um from the rest, and a route on met3 and met4 alone; on a detailed-route database the six nets so made read at most 0.515 ns at ss (runs/a0-trunk-1.rst, trial a0-trunk-3). The fix round's hold repair at ff comes after it, since the roots arrive up to 95 ps earlier at ff against `lite_clk`. In run a0-make-2 the ECO round with this mending routed clean, but the fix round after it did not (above), so it has not reached sign-off.
- b0_port_budgets (tool): sign-off binds the locked A0 port entries ahead of B0's own, so make check-b0-budgets holds B0's budgets.
- b0_clock_arrival: b0-route-7: ss 254 of 7,724 over, worst +30.0 ps; ff 0 over, worst +7.6 ps (fails). b0-route-8's own count: 265 over at ss, worst 37.9 ps.
- malekula_dce_b0:slack, clocks, electrical: b0-route-7 carries the fix round's A0 misses, since it holds every net and cell outside its own; the patch round has met A0's setup and clock slew since, but no B0 made from it has been judged by sign-off.
- malekula_dce_b0:routing and lvs: 2 met1 shorts in b0-route-7 between nets that B0 made and clock nets that it held FIXED while routing, which the detailed router's own count did not show; likely the router does not check its wires against FIXED ones (the reverted trial with every A0 wire FIXED made 30). On a detailed-route start the same script made 3 such shorts, and without the FIXED clock wires none, with the clock arrival no worse (runs/b0-proxy-1.rst), so eco/b0.tcl no longer writes them FIXED; it has not yet run on A0's final database.

Finding R18 of the design review is fixed in the RTL for a burst outstanding at the disable (bench run test=restart); the interface rule that a view enabled again starts with tile (0, 0) stays, since a tile (0, 0) discarded behind another tile still loses its restart. Release 1.0 is not named.
