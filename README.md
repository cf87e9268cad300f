# Malekula-DCE

Malekula-DCE is the dewarp context engine of an automotive surround-view ISP. It turns the warp meshes of eight views (four cameras, two views each, 1280x720 at 30 frames per second) into source coordinates for the neighbouring resampler, four a cycle, keeps the tags of the resampler's source cache, and swaps a view's context at every tile boundary. It is a flat sky130hd block at 82.5 MHz (ss, 1.60 V, 100 C) with eight SKY130 SRAM macros. Revision A0 has the coordinate bus on the east edge. Revision B0, an I/O ECO on the routed A0 database, moves it to the north edge.

![A0 of run a0-make-7](runs/a0_make_7/layout.png)

The picture is the final A0 of run a0-make-7 (met2, met3 and cell outlines, `make picture`): six 2 KB SRAMs in three rows of pairs in the west, their channels carrying the AXI and descriptor wiring, the two 1 KB SRAMs of the tag snapshots in the south, and the logic in the east. The B0 made from it, with the coordinate bus on the north edge, is in runs/b0_make_7/layout.png.

## Targets and results

Neither revision is signed off, and release 1.0 is not named. The RTL was frozen at commit 01be9e9, and every change made since, with its reason, is listed in the Specification, section Changes after the freeze. The outline is fixed (section Die size).

The A0 figures come from sign-off's full run on the final database of run a0-make-7, `make final` on RTL 33bf43e (flow 51197b7 to detailed routing, 6c75c6b for the ECO round, d80e10f for the fix round, 912a538 for the patch round). The B0 figures come from sign-off's full run on run b0-make-7, `make b0` (eco/b0.tcl of 22ab67b) on that final database. Both sign-off runs were started by hand with the command of `make signoff`, each with its own --out, and not by one `make signoff`. Records: runs/a0-make-7.rst and runs/b0-make-7.rst; excerpts in runs/a0_make_7/ and runs/b0_make_7/. Every figure that rests on the SRAMs is an estimate, since their models are typical only.

| target | specification | A0 (a0-make-7) | B0 target | B0 (b0-make-7) |
|---|---|---|---|---|
| coordinates a cycle, tiles without a miss | 4 or more | 4.0 | as A0 | 4.0 |
| cycles of a context swap | 56 or less | 36 | as A0 | 36 |
| coordinates a cycle, eight views | 2.682 or more | 3.204 | as A0 | 3.204 |
| setup at ss | 12.121 ns, slack 0 or more | -0.189 ns, 140 of 19,535 endpoints, TNS -9.359 (fails) | as A0 | -0.189 ns, 141 endpoints, TNS -9.113, A0's own paths (fails) |
| hold at every corner | 0 ns or more | +0.0002 ns at tt, the worst corner (ss +0.097, ff +0.046) | as A0 | +0.0002 ns at tt, the worst corner (ss +0.097, ff +0.046) |
| port budgets | coord 4.85 ns east, axi 5.45 ns | held by sign-off | coord 6.67 ns north, axi in 6.67 ns | held by make check-b0-budgets (row b0_port_budgets); on the flow's extraction coord in +0.143, coord out +2.299, axi in +0.788 ns |
| clock gate ahead of its registers, ss | 0.6 ns or less | own check passed: 0 of 2,016 over, worst 0.520 ns | as A0 | own check passed: 0 of 2,016 over, worst 0.520 ns |
| clock-pin slew at tt | 150 ps | 0 of 7,739 pins over, worst 137.2 ps (met) | as A0 | 0 of 7,739 pins over, worst 137.2 ps (met) |
| port registers from the clock mean | 0.5 ns | 0 of 391 over at every corner, worst 0.364 ns at ss (met) | as A0 | 0 of 391 over at every corner, worst 0.366 ns at ss (met) |
| slew, capacitance | 0.75 ns, Liberty's | 0 pins over at every corner (met) | as A0 | 0 pins over at every corner (met) |
| outline | 3:2 at 48%, die at most 5,645,300 um2 | die 2,909.97 x 1,939.98 um (5,645,284 um2), own outline check passed | same outline | frozen check passed; own outline check passed |
| routing, DRC, LVS, antennas | met1 to met4, clean | all pass | as A0 | all pass |
| equivalence to the RTL | every register proved | rtl and equiv pass (7,739 of 7,739 registers, 468 of 468 SRAM inputs) | as A0 | rtl and equiv pass |
| static IR drop | 2% a rail | pass (0.047% VDD, 0.043% VSS) | as A0 | pass (0.047% VDD, 0.043% VSS) |
| coverage | 90% lines and branches | 100% and 100% | as A0 | as A0 (pass) |
| mutants | 85% all, 70% control | 29 of 30, 17 of 20 | as A0 | as A0 (pass) |
| cells | about 35,000 planned; 39,769 with an area mapping (Specification, section Size); sign-off bar 105,000 (1.5 x 70,000) | 73,232 synthesised, mapped for delay (70,023 without buffers and ties by sign-off's count); cell area 770,740 um2 | as A0 | cell area 772,660 um2 |
| own checks | scan flush, four-state reset, clocks, outline, each with its bad case | all pass | clocks and outline on B0 | check-clocks, check-outline, check-b0-budgets and its bad case pass |
| ECO instances added, resized or moved | | | 3% of A0's instances (2,917 of 97,245) | 36 added, 171 resized, 167 moved, 0 removed: 207 (within) |
| clock arrival at every flip-flop and SRAM clock pin, B0 against A0 | | | within 10 ps at ss and ff | ss: 439 of 7,755 over, worst +35.6 ps; ff: 0 over, worst +9.7 ps (fails) |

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

`make signoff` builds A0 to GDS (synthesis to detailed routing, the ECO, fix and patch rounds, and the final database), makes B0 from A0's final database (`make b0`, with its instance count printed), and runs sign-off on both configurations with the own checks: scan-flush, reset-x, check-clocks and check-outline with their bad cases on A0, check-clocks and check-outline on B0, check-b0-budgets and compare-clocks with their bad cases. It takes about 12 hours at 8 threads, more than one working session, so it finishes only where the build folder survives between sessions. No run of it as a whole has been made: run a0-make-7 built A0 with `make final` over three working sessions on one build folder, and its B0, sign-off runs, own checks and hand-off views were made with the makefiles' targets one by one (runs/a0-make-7.rst, runs/b0-make-7.rst).

Sign-off of A0 (a0-make-7) and of B0 (b0-make-7) each end SIGNOFF FAIL on one item, setup at ss, which in B0 is A0's; every other check of both passed, routing, DRC, LVS, antennas, equivalence, port skew, slew and the gate-level bench among them. The own checks of both passed, except compare-clocks. `make handoff` built every view of both revisions from these final databases (GDS, LEF abstract, Liberty models at ss, tt and ff, one corner a session, netlists, SPEF of each corner, SDC of each mode, pin order), and make handoff-model-bad saw the models' guard stop on a SPEF without one net.

Open items, one row each in signoff/pending:

- malekula_dce and malekula_dce_b0, slack, setup at ss: -0.189 ns on 140 endpoints, all from the tag unit's snapshot chain and row sources. 139 are clock-gate enables, 108 of them the tag unit's lane-stage gate clones on the stall term's buffer tree; the one data pin is `u_coord_out/coord_valid` (-0.100 ns). The fix round's repair estimated +0.090 ns on its global routes, and the patch round's buffer chains for these enables read worse on its own estimate, so it leaves them.
- b0_port_budgets (tool): sign-off binds the locked A0 port entries ahead of B0's own, so make check-b0-budgets holds B0's budgets.
- b0_clock_arrival: B0 moves 439 of 7,755 clock pins by more than 10 ps at ss (worst +35.6 ps); ff is within 10 ps.

Weaknesses found and not mended: the ECO round keeps its own copy of the port-register procedures (flow/eco.tcl), which still takes a register's late arrival where flow/eco_ports.tcl now takes the midway one; the patch round balances the port registers again after it, and the copy goes when that round is next re-keyed anyway. Hold at tt has +0.0002 ns left (u_regs/inject_flip[57] to u_context/ctx_state_wr_data[57]). The global route leaves detours on some of the tag unit's nets. A comment in flow/global_route.tcl says that a full route sent about 1,000 nets round the tag unit, where runs/a0-make-7.rst counts about as many detoured nets after the incremental route and puts the cost on detoured nets of the critical paths; changing the comment would re-key global and detailed routing.

`make function` on the current RTL and bench (commit 4b8bdea) passes bench, coverage (100% of lines and branches) and mutants (29 of 30 and 17 of 20 caught). Four mutants of the draw survive, none of which can be seen at the ports in a short test: the owner reset of lines that are always written before they are read, a 33rd chain shift that moves zeros into an all-zero chain, bit 28 of a wrapping event counter, and a swap request for the view already loaded, which the interpolator never raises. The scheduler's quiet-cycle counter, which survived before, is caught by the take-delay case of the edf run. The bench's cases of a lite_rst_n at a burst start and of ECC_INJECT on the view state hit a window of a few cycles, swept over a range of delays, and depend on the fetch and save timing of the current RTL.

Finding R18 of the design review is fixed in the RTL for a burst outstanding at the disable (bench run test=restart). The interface rule that a view enabled again starts with tile (0, 0) stays, since a tile (0, 0) discarded behind another tile still loses its restart.
