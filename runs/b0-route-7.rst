b0-route-7: the B0 ECO on a0-route-7 after its fix round
=========================================================

eco/b0.tcl of commit 2638ebe was run on the final database of a0-route-7 after its fix round (build folder a0r7b), with A0's own ss extraction as the starting parasitics, at 8 threads, in build folder b0_a0r7c (2,039 s, beside sign-off's run of A0 and other B0 trials, so the time says little; 850 s alone on the database before the fix round). The GDS followed with flow/stream.sh. The script was the one committed; the run used a copy of it, since the working copy was being edited.

Before this run the script had been changed for a database that has been through A0's ECO rounds (commit 2638ebe): on a0-route-7 after the ECO round it stopped on RSZ-0074, since the global routes stored in the database miss pins of the nets those rounds changed. It now never loads the stored routes of a routed start, times every untouched net on A0's extraction with B0's own nets overlaid from their global-route estimate, routes only nets without wires, and holds every net and cell outside B0's set.

=============================================== ==============================
Figure                                          b0-route-7
=============================================== ==============================
Coordinate pins moved to the north edge         179, x = 2,099.84 to 2,899.84 um
A0 instances without fill and taps              97,393
Limit, 3%                                       2,921
Added                                           27
Removed                                         0
Resized                                         168
Moved                                           160
Changed, each once                              195
Worst slack from coord inputs at ss, ns         +0.725
Worst slack to coord outputs at ss, ns          +2.262
Worst slack from axi inputs at ss, ns           +0.855
Block setup at ss, flow's extraction, ns        -0.210 (A0: -0.207)
Pins over a limit on the 371 nets B0 routed     0 of 817
=============================================== ==============================

Slack is on the flow's extraction with B0's constraints (reports/slack.txt of the run).

Clock arrival against A0, each with its own SPEF (make compare-clocks with COMPARE_B0 set to the run's final folder): at ss 254 of 7,724 clock pins moved by more than 10 ps, worst +30.0 ps at ``u_coord_out/g_lane[2].port_y[9]``; at ff none, worst +7.6 ps. The B0 script's own figure, against its start at ss, is 278 over, worst 31.5 ps. Every clock wire is held in place; the shift comes from the coupling of B0's moved coordinate nets to the clock leaves of the coordinate registers. make compare-clocks-bad failed on its shrunk clock buffer at both corners on that buffer's own sinks, as it must.

The own checks on B0's database: check-clocks and check-outline passed; check-b0-budgets passed and check-b0-budgets-bad failed A0's constraints on every port of B0's budgets, as it must (on a0-route-7's placed database).

Sign-off
--------

Sign-off of signoff/malekula_dce_b0.toml on this B0 (``-j 8 -D flow=build/a0r7b -D b0=build/b0_a0r7c``), excerpt in b0/signoff_route_7.txt: SIGNOFF FAIL with 24 checks passed (frozen among them); failed rtl, routing, lvs and record; open slack, clocks and electrical.

- Setup -0.210 ns at ss on 15 endpoints and the 30 slew pins and 6 clock pins over their limits are A0's (rows malekula_dce:slack, clocks, electrical), since B0 holds every net and cell outside its own.
- Routing: 2 shorts on met1, each between a net that B0 made (``net28238``, ``net28230``) and a clock net that it held in place (``u_coord_out_g_lane_1__u_gate_port_u_cell_clone_3_clock``, ``clknet_leaf_286_clk``). The detailed router reported 0 violations, with the clock wires written FIXED during its run, so its own count does not see these; the cause is not yet read.
- rtl: failed only on the pending row malekula_dce_b0:rtl, which nothing failed under any more; the row was removed.
- record: the figures moved from b0-dev-1's (cell area 776,410 um2, setup -0.210 ns); they were not recorded, since this B0 is not the one to keep.

A trial after it
----------------

eco/b0.tcl of commit 1d46b71, which holds every A0 wire FIXED and keeps B0's wires one track off straight clock wires on met2 to met4 while it routes, ran on the same A0 in build folder b0_a0r7d (1,660 s): coord in +0.746, coord out +2.207, axi in +0.855 ns, 195 of 2,921 instances changed, and 163 clock pins over 10 ps at ss by the script's own count (worst 22.5 ps, against 278 and 31.5 ps in b0-route-7); make compare-clocks read 161 of 7,724 over 10 ps at ss (worst +21.4 ps) and none at ff (worst +6.2 ps). Sign-off's routing and frozen checks on it (``--only routing,frozen -j 6``) passed frozen and failed routing: 30 met1 shorts, 1 met1 spacing error and 1 open net (``u_coord_out/net24963``), most of them between B0's nets and A0 wires held FIXED, while the detailed router had counted 0. So the router does not check its own wires against FIXED ones here, which is also the likely cause of b0-route-7's 2 shorts with the FIXED clock wires. The change was reverted, and eco/b0.tcl is again that of 2638ebe, which made b0-route-7.

Trials of 2026-12-23, second session
------------------------------------

The shorts against FIXED wires agree with what sign-off's notes on ECOs now say: the detailed router moves neighbours and clock trunks whatever their wire type, and the way to hold a wire is to make its net special, with its shapes as special wires. Trials did that on the same A0 (build folder b0_a0r7e, eco/b0.tcl run by hand at 6 threads), each stopped in detailed routing:

- Every A0 wire held as a special wire, and B0's nets on met3 and met4 alone to keep them off the clock leaves on met1 and met2. The router stopped at once on DRT-0218 until the held nets' stored guides were cleared. It then went from 1,067 violations to 964 after 20 iterations. The wire path iterator leaves out the router's minimum-area patches, so those held wires lacked them; with the patches read from the wire data (7,402), it went from 12,935 to 1,243 after 14 iterations. With the A0 nets over B0's placed cells released (93 nets; 10 clock nets over them could not be), it went from 21,071 to 5,107 after 12 iterations, and with the global route laid after the hold, from 11,489 to 6,274 after 3. The report at iteration 5 named met3 spacing and shorts between B0's coordinate nets and held A0 wires and supply via stacks.
- Only the clock nets held (3,079 nets, 63,266 shapes, 164 patches): 15,714 violations at the first iteration and 5,844 after 2 with B0's nets on met3 and met4 alone. With every layer open to them it went from 3,658 to 180 after 15 iterations, when it was stopped. At iteration 10, 191 of its 200 violations were met1 spacing and shorts against held clock wires, spread over the tag unit and the interpolator, on A0 nets that closing the incremental global route had stripped of their wires.

None of these made a B0 database. eco/b0.tcl on main stayed that of 2638ebe, which made b0-route-7, until it stopped writing the clock wires FIXED after b0-proxy-2 (runs/b0-proxy-1.rst); the script of the last trial is kept on the branch b0-held-clock-trial (commit c0eedd6). The likely next step is to keep the closing incremental global route from stripping untouched A0 nets, so that only B0's own nets meet the held clock wires.
