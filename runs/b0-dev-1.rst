b0-dev-1: the B0 ECO on a0-route-6 before A0's ECO stage
========================================================

eco/b0.tcl (commit 433bc9d) was run on the final database of a0-route-6 as it stood before A0's ECO stage, with A0's own SPEF as the starting parasitics, at 8 threads (21 minutes, most of it in detailed routing), and the GDS was streamed from its DEF. The run is a trial of the scripts and checks on a routed A0. The delivered B0 must be made from A0's final database, which has since moved on to the ECO stage, so this B0 is not the delivered one.

The 179 coordinate pins went to met2 on the north edge between x = 2,099.67 and 2,900.07 um, in the order of their registers' mean x (reports/pins.txt of the run). The ECO then repaired with new and resized cells only.

=============================================== ==============
Figure                                          b0-dev-1
=============================================== ==============
A0 instances without fill and taps              95,634
Limit, 3%                                       2,869
Added                                           28
Removed                                         0
Resized                                         3
Moved                                           2
Changed, each once                              31
Worst slack from coord inputs at ss, ns         +0.348
Worst slack to coord outputs at ss, ns          +2.004
Worst slack from axi inputs at ss, ns           +1.099
=============================================== ==============

Slack is on the flow's extraction with B0's constraints. The block's own worst path is A0's (-0.496 ns, the L2 path to the coordinate skid gates).

Clock arrival against A0, each with its own SPEF (make compare-clocks): at ss 69 of 7,724 clock pins moved by more than 10 ps (worst +17.4 ps at u_mesh1/rd_data[14]), at ff none (worst +8.2 ps). The check fails. No clock cell changed cell or place, so the shift lies in the clock wires that detailed routing moved beside the ECO's nets; holding those wires during the ECO's routing is the open fix.

Sign-off of signoff/malekula_dce_b0.toml on this B0 (-j 6, about 36 minutes, excerpt in b0/signoff_checks.txt) ended in SIGNOFF FAIL with 26 checks passed: frozen (ports, clock tree, logic, outline), equiv, routing, DRC, LVS, antenna and the rest. It failed on A0's own misses (rtl, setup -0.922 ns, hold -0.008 ns at ff, 79 clock pins over 150 ps at tt, 3 port registers at 0.543 ns) and on slew, where 3,472 pins are over at ss, the worst on the moved outputs (coord_x[63] at 1.285 ns): the ECO's electrical repair does not buffer the long nets from the coordinate registers to the new pins.
