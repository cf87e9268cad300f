# Malekula-DCE

Malekula-DCE is the dewarp context engine of an automotive surround-view ISP. It turns the warp meshes of eight views (four cameras, two views each, 1280x720 at 30 frames per second) into source coordinates for the neighbouring resampler, four a cycle, keeps the tags of the resampler's source cache, and swaps a view's context at every tile boundary. It is a flat sky130hd block at 82.5 MHz (ss, 1.60 V, 100 C) with eight SKY130 SRAM macros. Revision A0 is built here. Revision B0, an I/O ECO on the routed A0 database, is not started.

![A0 after placement](runs/a0_place/layout.png)

The picture is the A0 database after detailed placement in run a0-place-3: the three rows of SRAM pairs in the west with soft blockages in their channels, and the logic in the east region.

## Targets and results

The design is not signed off. Placement is the last stage reached, so every timing figure below rests on estimated parasitics, ideal clocks and the typical-only SRAM models, and is an estimate.

| target | specification | result | run, commit |
|---|---|---|---|
| coordinates a cycle, tiles without a miss | 4 or more | 4.0 | bench test=workload, 43436e3 |
| cycles of a context swap | 56 or less | 36 | bench test=workload, 43436e3 |
| coordinates a cycle, eight views, swap at every tile | 2.682 or more | 3.204 | bench test=workload, 43436e3 |
| core clock at ss | 12.121 ns | worst setup slack +1.012 ns after placement with ideal clocks; +0.033 ns after the clock tree | a0-place-3, RTL 73fd01c, flow d534f98; a0-cts-1, flow fe58539 |
| hold at ss | 0 ns or more | +0.147 ns after placement with ideal clocks; -0.124 ns after the clock tree | a0-place-3; a0-cts-1 |
| utilization, 3:2 outline | 48% | 47.98% at the floorplan, 49.47% after placement; die 2,909.97 x 1,939.98 um | a0-place-3 |
| routing layers | met1 to met4, met5 for the grid | met1 to met4 for signals, met5 for the supply straps; global-route estimate with 7 overflows | a0-place-3 |
| static IR drop | 2% a rail | not measured | |
| port budgets, A0 | as the specification | constrained, and the early sign-off run passes; not timed after a clock tree | a0-place-3 |
| B0 targets | as the specification | not started | |
| cells | about 35,000 | 39,769 at four lanes (flat count), 72,507 from the flow's synthesis | scripts/count_cells.sh and synthesis, 01be9e9 |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/malekula_dce.toml --only lock,design,bench,mutants`, synthesis and the flow through global placement with its checks (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies), `signoff run --early` on the placed database, and the floorplan check. Other targets are `make bench`, `make model` (the Murphi models of the tag protocol, outside CI), `make synth`, `make floorplan`, `make pins`, `make pdn`, `make global`, `make place`, `make report` and `make cts` (the clock trees, outside CI). Results go under build/, which may be a link to a cache folder.

The project needs the sign-off command `signoff` (version 1.6), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the sky130A kit with its SRAM macros in `$PDK_ROOT`. `make model` installs the Debian package rumur.

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, with `dce_pkg` (LANES) |
| model/ | the reference model used by the testbench |
| tb/ | the self-checking top-level testbench |
| models/ | the Murphi models of the tag protocol |
| constraints/ | the SDC of the `func` and `shift` modes |
| flow/ | the synthesis settings and the floorplan, pin, grid, placement and clock-tree stages |
| scripts/ | the floorplan check and the dependency check |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table, run records and report excerpts |

## Status

Closed: the specification and interface, the protocol models, the RTL of every unit at four lanes, the testbench with its eleven runs (mutants pass at 29 of 30, and 16 of 20 in control logic), and the flow through detailed placement, whose worst setup slack at ss is positive. ``LANES`` is 4: three lanes come nearest the planned 35,000 cells but miss the limit of four coordinates a cycle (Specification, section Size).

Open: see signoff/pending, one row a check that has not passed yet. Five mutants of the draw survive. Four cannot be seen at the ports in a short test: the owner reset of lines that are always written before they are read, a 33rd chain shift that moves zeros into an all-zero chain, bit 28 of the miss counter, and a swap request for the view already loaded, which the interpolator never raises. The fifth, a scheduler delay counter, shifts the moment a new pick is shown by a few cycles, which the interface leaves free. The clock-tree stage has run once by hand (a0-cts-1) and leaves a hold miss at ss and 13 clock slew violations. Routing, the GDS, the whole sign-off run, coverage and RTL freeze are the next work, followed by the B0 ECO.
