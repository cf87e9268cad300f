# Malekula-DCE

Malekula-DCE is the dewarp context engine of an automotive surround-view ISP. It turns the warp meshes of eight views (four cameras, two views each, 1280x720 at 30 frames per second) into source coordinates for the neighbouring resampler, four a cycle, keeps the tags of the resampler's source cache, and swaps a view's context at every tile boundary. It is a flat sky130hd block at 82.5 MHz (ss, 1.60 V, 100 C) with eight SKY130 SRAM macros. Revision A0 is built here. Revision B0, an I/O ECO on the routed A0 database, has its scripts and configuration but has not been built.

![A0 after routing](runs/a0_route/layout.png)

The picture is the routed A0 of run a0-route-1 (met2, met3 and cell outlines), the last run that reached the end of the flow: the three rows of SRAM pairs in the west, their channels carrying the AXI and descriptor wiring, and the logic in the east.

## Targets and results

Neither revision is signed off. The RTL was frozen at commit 01be9e9, and the changes made after the freeze, each with its report as the reason, are listed in the Specification, section Changes after the freeze. The outline is fixed (section Die size). Figures of a0-route-1 come from the last whole sign-off run, on the RTL of the freeze and an earlier clock-tree structure (records in runs/, figures in runs/signoff.csv). The current flow (RTL a1ca4a4, flow 1a9a048) has reached global routing (a0-route-5); its figures use the flow's own parasitics, not sign-off's. Every figure that rests on the SRAMs is an estimate, since their models are typical only. B0 has not been built, so its column holds only its targets.

| target | specification, A0 | A0 result | run, commit | B0 target | B0 result |
|---|---|---|---|---|---|
| coordinates a cycle, tiles without a miss | 4 or more | 4.0 | bench, 9baa29b | as A0 | not built |
| cycles of a context swap | 56 or less | 36 | bench, 9baa29b | as A0 | not built |
| coordinates a cycle, eight views | 2.682 or more | 3.204 | bench test=workload, 9baa29b | as A0 | not built |
| core clock at ss, setup | 12.121 ns, slack 0 or more | -2.597 ns after routing (a0-route-1); -0.089 ns at global route (a0-route-5) | a0-route-1, 4b378f6; a0-route-5, 1a9a048 | as A0 | not built |
| hold at every corner | 0 ns or more | -0.296 ns at ss, -0.177 ns at ff (a0-route-1); +0.071 ns at ss at global route (a0-route-5) | a0-route-1; a0-route-5 | as A0 | not built |
| clock gate ahead of its registers, ss | 0.6 ns or less | 0.543 ns worst, 0 of 2,039 over, placement parasitics | a0-cts-5, 1a9a048 | as A0 | not built |
| clock-pin slew at tt | 150 ps | 2,138 pins over (a0-route-1); not measured since | a0-route-1 | as A0 | not built |
| port registers from the clock mean | 0.5 ns | 28 of 391 over (a0-route-1); 0 over 0.45 ns with placement parasitics | a0-route-1; a0-cts-5 | as A0 | not built |
| port budgets | A0: coord out 4.85 ns east, axi 5.45 ns in and out | as constrained | constraints/func.sdc | coord 6.67 ns north, axi in 6.67 ns | not built |
| outline | 3:2 at 48%, die at most 5,645,300 um2 | die 2,909.97 x 1,939.98 um (5,645,284 um2) | flow/settings.tcl | same outline | not built |
| routing layers | met1 to met4 | met1 to met4, router and DRC 0, LVS match, 5 antenna nets | a0-route-1 | as A0 | not built |
| static IR drop | 2% a rail | 0.05% | a0-route-1 | as A0 | not built |
| coverage | 90% lines and branches | 100% and 100% | function check, 9baa29b | as A0 | not built |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | function check, 9baa29b | as A0 | not built |
| cells | about 35,000 planned; 39,769 with an area mapping (Specification, section Size); sign-off bar 105,000 (1.5 x 70,000) | 73,162 synthesised, mapped for delay | synthesis, a1ca4a4 | as A0 | not built |
| ECO instances added, resized or moved | | | | 3% of A0's instances | not built |
| clock arrival at every flip-flop, B0 against A0 | | | | within 10 ps at ss and ff | not built |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/malekula_dce.toml --only lock,design,bench,coverage,mutants`, the four-state reset check and the scan flush on the placed netlist, synthesis and the flow through global placement with its checks (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies), `signoff run --early` on the placed database, and the floorplan check. Other targets are `make bench`, `make model` (the Murphi models of the tag protocol, outside CI), `make synth`, `make floorplan`, `make pins`, `make pdn`, `make global`, `make place`, `make report` `make cts` (the clock trees, outside CI), `make handoff` (the hand-off views of A0 and B0 from their final databases) and `make compare-clocks` (clock arrival of B0 against A0). Results go under build/, which may be a link to a cache folder.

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

`make signoff` builds to GDS (stages cts, hold, global_route, detail_route, final) and runs sign-off with the own checks: scan-flush, reset-x, check-clocks and check-outline, each with its bad case. No routed database of the current flow exists yet: detailed routing takes about 100 minutes at 8 threads before its antenna rounds, and the last run that reached it (a0-route-4) was stopped in its first antenna round because its clock structure was replaced. Open, as listed in signoff/pending:

- rtl: 171 RTL registers without a partner in a0-route-1; the RTL after the freeze leaves 31 by the project's own count, not yet measured by sign-off.
- antenna: 5 nets into u_mesh3 din0 in a0-route-1; every SRAM input now has a buffer beside its pin, not yet measured after routing.
- slack: setup -2.597 ns and hold -0.296 ns in a0-route-1; -0.089 ns and +0.071 ns at global route in a0-route-5. The ECO round (flow/eco.tcl) has not run.
- clocks and electrical: the a0-route-1 figures; a0-cts-5 has no port register outside 0.45 ns of the mean and 15 electrical violators after the tree.
- record: runs/signoff.csv is from a0-route-1.
- clock_gate_lead, clock_sram_order, clock_spef_names: the own clock check fails on the a0-route-4 structure and passes on a0-cts-5 at both corners; it has not run on a routed database of the current flow.

Finding R18 of the design review is fixed in the RTL for a burst outstanding at the disable (bench run test=restart); the interface rule that a view enabled again starts with tile (0, 0) stays, since a tile (0, 0) discarded behind another tile still loses its restart. Revision B0 is not built and release 1.0 is not named.
