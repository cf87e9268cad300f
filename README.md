# Malekula-DCE

Malekula-DCE is the dewarp context engine of an automotive surround-view ISP. It turns the warp meshes of eight views (four cameras, two views each, 1280x720 at 30 frames per second) into source coordinates for the neighbouring resampler, four a cycle, keeps the tags of the resampler's source cache, and swaps a view's context at every tile boundary. It is a flat sky130hd block at 82.5 MHz (ss, 1.60 V, 100 C) with eight SKY130 SRAM macros. Revision A0 has the coordinate bus on the east edge. Revision B0, an I/O ECO on the routed A0 database, moves it to the north edge.

![A0 after routing](runs/a0_route_7/layout.png)

The picture is the routed A0 of run a0-route-7 after its patch round (met2, met3 and cell outlines): the three rows of SRAM pairs in the west, their channels carrying the AXI and descriptor wiring, and the logic in the east. The B0 made from the same run after its fix round, with the coordinate bus on the north edge, is in runs/b0/layout.png.

## Targets and results

Neither revision is signed off, and release 1.0 is not named. The RTL was frozen at commit 01be9e9, and every change made since, with its reason, is listed in the Specification, section Changes after the freeze. The last three (the mesh rows of a frame start, mesh bursts after `lite_rst_n`, and `ECC_INJECT`) came after every layout below, and run a0-make-7 rebuilds A0 with them (section Status). The outline is fixed (section Die size).

The A0 figures come from sign-off's full run on run a0-route-7 after its patch round, the last A0 that the whole flow took to sign-off (RTL af8651a; flow 5ea05c7 to detailed routing, c2be05d for the ECO round, 2667547 for the fix round, 3d43243 for the patch round). No excerpt of that run was kept, since its machine was replaced first, so its figures were read from the run's output at the time. The B0 figures come from sign-off's full run on run b0-route-7, eco/b0.tcl of commit 2638ebe on a0-route-7 after its fix round. Both were made by hand with the makefiles' commands, not by one `make signoff`. Records: runs/a0-route-7.rst and runs/b0-route-7.rst; excerpts in runs/a0_route_7/ (up to the fix round) and runs/b0/. Every figure that rests on the SRAMs is an estimate, since their models are typical only.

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
| flow/retired/ | the fix round's patches for the layout of RTL af8651a (a cell move, three nets laid whole, an npc.2 gap), which name that layout's cells and nets; nothing runs them, and they run as part of the fix round at commit d2e2f35 |
| scripts/ | the own checks (floorplan, outline, scan flush, four-state reset, clocks, B0 clock arrival), the hand-off views and the dependency check |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table, run records and report excerpts |

## Status

`make signoff` builds A0 to GDS (synthesis to detailed routing, the ECO, fix and patch rounds, and the final database), makes B0 from A0's final database (`make b0`, with its instance count printed), and runs sign-off on both configurations with the own checks: scan-flush, reset-x, check-clocks and check-outline with their bad cases on A0, check-clocks and check-outline on B0, check-b0-budgets and compare-clocks with their bad cases. It takes about 12 hours at 8 threads, more than one working session, so it finishes only where the build folder survives between sessions. No run of it as a whole has been made.

Run a0-make-7 is `make final` on the current RTL from an empty build folder, at 8 threads (runs/a0-make-7.rst). Its global route stage keeps the last incremental route's few congested gcells (15, of one track each) for detailed routing, which ended with 0 violations after 5,513 s. The ECO round ended with 0 routing and 0 antenna violations. Sign-off on a final database made from its result in a scratch folder gave SIGNOFF FAIL with setup -0.664 ns at ss on 212 endpoints (the tag unit's paths to clock-gate enables, which the fix round repairs), hold -0.008 ns at ff on one scan data pin, 52 pins over the slew limit at ss, 11 clock pins over 150 ps at tt and 64 of 391 port registers over 0.5 ns from the clock mean. Routing, LVS, DRC, antennas, equivalence and the gate-level bench passed. The port registers were moved by the ECO round's split of a clock net after its own balancing, so the patch round now balances them again after routing (flow/eco_ports.tcl). The fix round then ended with 0 routing and 0 antenna violations, and the flow's own extraction of its result read setup -0.248 ns (TNS -9.543) and hold +0.096 ns at ss. The patch round made its edits, which leave every port register within 0.4 ns of the mean on the estimate, and was stopped in its routing when the working session closed. The next `make final` starts at the patch round. No final database, GDS, sign-off or B0 of the current RTL exists yet, so the targets table above still gives a0-route-7 and b0-route-7.

`make handoff` built every view of both revisions from the final databases of a0-route-7 after its fix round and of b0-route-7 (GDS, LEF abstract, Liberty models at ss, tt and ff, netlists, SPEF of each corner, SDC of each mode, pin order), and make handoff-model-bad saw the models' guard stop on a SPEF without one net.

Open items, one row each in signoff/pending:

- malekula_dce, electrical, slew at ss: 15 pins over in a0-route-7 after its patch round (worst 0.974 ns), on two clock trunk nets, two gate enables and one row-select net. The ECO, fix and patch rounds have since been changed for each of these causes, and none of those changes has reached sign-off in a run of the whole flow.
- b0_port_budgets (tool): sign-off binds the locked A0 port entries ahead of B0's own, so make check-b0-budgets holds B0's budgets.
- b0_clock_arrival: b0-route-7 moves 254 of 7,724 clock pins by more than 10 ps at ss (worst +30.0 ps); ff is within 10 ps.
- malekula_dce_b0, slack (setup at ss, -0.210 ns on 15 endpoints), clocks (slew at tt, 6 pins) and electrical (slew at ss, 30 pins, and at tt, 4 pins): b0-route-7 carries the misses of the A0 it was made from, a0-route-7 after its fix round, since it keeps every cell and net outside its own.
- malekula_dce_b0, routing (shorts, met1 shorts) and lvs (shorts): 2 met1 shorts in b0-route-7 between B0's new nets and clock nets that it held FIXED while routing. eco/b0.tcl holds no clock wire FIXED any more and has not yet run on A0's final database.

`make function` on the current RTL and bench (commit 4b8bdea) passes bench, coverage (100% of lines and branches) and mutants (29 of 30 and 17 of 20 caught). Four mutants of the draw survive, none of which can be seen at the ports in a short test: the owner reset of lines that are always written before they are read, a 33rd chain shift that moves zeros into an all-zero chain, bit 28 of a wrapping event counter, and a swap request for the view already loaded, which the interpolator never raises. The scheduler's quiet-cycle counter, which survived before, is caught by the take-delay case of the edf run. The bench's cases of a lite_rst_n at a burst start and of ECC_INJECT on the view state hit a window of a few cycles, swept over a range of delays, and depend on the fetch and save timing of the current RTL.

Finding R18 of the design review is fixed in the RTL for a burst outstanding at the disable (bench run test=restart). The interface rule that a view enabled again starts with tile (0, 0) stays, since a tile (0, 0) discarded behind another tile still loses its restart.
