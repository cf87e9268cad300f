b0-proxy-1: B0 on a detailed-route database, as a short test of B0's routing
============================================================================

B0's open rows (routing and lvs, 2 met1 shorts in b0-route-7) were found on A0's final database, which takes about ten hours to build. To see whether a shorter start shows the same fault, eco/b0.tcl of main (that of 2638ebe) ran on the detailed-route database of a0-make-1 (``B0_START=build/flow/route/malekula_dce.odb``, ``B0_SPEF`` its own ss extraction from the ECO round's first session), at 6 threads beside that run's ECO round, in a scratch folder (22 minutes). Sign-off's routing check then ran on its result alone (``signoff run signoff/malekula_dce_b0.toml --only routing -j 6``, 404 s).

=============================================== ===================================
Figure                                          b0-proxy-1
=============================================== ===================================
Changed, each once                              198 (31 added, 167 resized, 161 moved; limit 2,875 of 95,844)
Slack from coord inputs, to coord outputs,      +0.485, +2.468, +0.425 (the start's own setup,
from axi inputs at ss, flow's extraction, ns    -0.782 ns, is A0's before its ECO round)
Clock pins over 10 ps at ss, the script's own   1,411, worst 42.8 ps
Detailed router's count at the end              0
Sign-off routing                                OPEN under the pending rows: 3 met1 shorts and 1 met1
                                                spacing error, each between a net that B0 made and a held
                                                clock net (``u_coord_out_g_lane_1__u_gate_port_u_cell_clone_4_clock``
                                                twice, ``clknet_6_27__leaf_clk``,
                                                ``u_coord_out_g_lane_0__u_gate_port_u_cell_clone_3_clock``)
=============================================== ===================================

The start is not A0's final database, so none of these figures is B0's. They show that the fault of b0-route-7, shorts on met1 between B0's new nets and the clock wires that it holds FIXED while the router counts none, comes back on this start in about half an hour, so that a change to B0's routing can be judged here before a whole A0 is built. The clock-arrival count is far higher than on the final database, since this start has A0's clock tree before the ECO rounds moved its far registers; it is not a figure of B0.

b0-proxy-2: the same without FIXED clock wires
----------------------------------------------

The same run on the same start, with the one change that the clock wires were not written FIXED for the detailed routing and antenna rounds (they stay ROUTED, as every other wire), in a second scratch folder, at 6 threads (25 minutes); then sign-off's routing check on it (303 s).

=============================================== =============================== ===============================
Figure                                          b0-proxy-1, clock wires FIXED   b0-proxy-2, clock wires ROUTED
=============================================== =============================== ===============================
Changed, each once                              198                             198
Slack from coord inputs, to coord outputs,      +0.485, +2.468, +0.425          +0.482, +2.469, +0.422
from axi inputs at ss, ns
Clock pins over 10 ps at ss, the script's own   1,411, worst 42.8 ps            1,398, worst 43.8 ps
Sign-off routing                                3 met1 shorts, 1 met1 spacing   clean (it asked that the pending
                                                                                row malekula_dce_b0:routing go)
=============================================== =============================== ===============================

Writing the clock wires FIXED made the shorts and bought no clock arrival on this start, so eco/b0.tcl no longer does it (the commit of this record); the procedures that copied a wire with another type went with it. No B0 of A0's final database has been made with the changed script, so the pending rows for B0's routing and LVS, which name b0-route-7, stay until one is.

b0-proxy-3 to b0-proxy-5: clock arrival on the ECO round's routed result
------------------------------------------------------------------------

Row b0_clock_arrival is open: B0's moved coordinate nets shift the clock arrival of the coordinate registers by up to 30 ps at ss (b0-route-7). To judge changes to B0's routing on a start close to A0's final database, eco/b0.tcl ran on a0-make-2's ECO round result (``B0_START=build/flow/eco/malekula_dce.odb``, routed, 0 DRC and 0 antenna violations), with the fix round's ss extraction of that database as ``B0_SPEF``, each at 3 threads in its own scratch folder beside the A0 run, in copies of the script of 12b4ad8. The figures are the script's own: clock arrival at every register clock pin against the start, at ss. None of these databases is B0.

b0-proxy-3 is the script unchanged (35 minutes). b0-proxy-4 gives every net that B0 routes (372) a non-default rule that keeps one free track from any other wire (spacing 0.42, 0.46, 0.68 and 0.92 um on met1 to met4, from the kit's pitches less its widths), so that no B0 wire runs on the track beside a clock leaf. b0-proxy-5 routes B0's nets globally on met3 and met4 only (``set_routing_layers -signal met3-met4`` for the last global route), above the clock leaves on met1 and met2; detailed routing keeps met1 to met4 for pin access.

============================================ ================== ============================ ==================
Figure                                       b0-proxy-3         b0-proxy-4 (spaced rule)     b0-proxy-5 (met3,
                                             (unchanged)                                     met4)
============================================ ================== ============================ ==================
Detailed routing, violations by iteration    722, 109, 94, 0    11,004, 8,020, 7,360;        4,267, 2,453,
                                                                stopped by hand              2,306, ... 1, 0
Changed, each once                           196                not reached                  195
Setup at ss after B0 (flow's extraction)     -1.233 ns          not reached                  -1.234 ns
Clock pins over 10 ps at ss, worst           260, 31.9 ps       not reached                  344, 23.4 ps
Pins over a limit on B0's nets               0 of 831           not reached                  1 of 830
============================================ ================== ============================ ==================

The setup figures are those of the start (A0's ECO round result, -1.234 ns, before the fix round), not B0's.

b0-proxy-3 reads nearly b0-route-7's figure (278 by the script's own count, worst 31.5 ps), so this start shows the fault. From its SPEF files against the start's (a scratch script, not committed): 212 of the 242 pins over 10 ps at ss by make compare-clocks' arrivals are registers of ``u_coord_out`` (16 of ``u_tags``, 14 of ``u_interp``). Their clock nets are the leaf nets of the coordinate unit's gate clones (for example ``u_coord_out_g_lane_3__u_gate_skid_u_cell_clone_8_clock``, 15.0 fF in A0), and each gains 1 to 4 fF of coupling, almost all of it to B0's coordinate port nets (``coord_x[31]`` +3.2 fF, ``net24390`` +3.7 fF, ``coord_y[26]`` +2.1 fF). make compare-clocks itself stopped on this start, rightly, on a leaf buffer that drives nothing and has no parasitics (``clkbuf_leaf_473_clk``, removed by the fix round), so only its arrival files were used.

The spaced rule made the router fight every pin access and was stopped after three iterations. The upper layers lowered the worst shift to 23.4 ps but moved more pins over 10 ps (344), since vias down to the pins and wires above the leaves still couple; it does not meet the target either. eco/b0.tcl is unchanged, and the row stays open. A cause that B0 alone cannot remove is that each of these leaf nets is short and driven by its gate clone, so a few fF move its arrival by tens of ps at ss; a remedy on the A0 side (stronger or shielded leaves for the coordinate unit) would change A0's tree and was not tried.

b0-proxy-6: the current script on the current RTL's detailed-route database
---------------------------------------------------------------------------

eco/b0.tcl of main (that of b346701, which writes no clock wire FIXED) ran on a scratch final database made by flow/final.tcl with ``FINAL_STAGE=route`` from the detailed-route database of a0-make-7 (RTL 33bf43e, flow 51197b7), with that final's own ss extraction as ``B0_SPEF``, at 4 threads in a scratch folder beside a0-make-7's ECO round (about 15 minutes), then flow/stream.sh; then ``signoff run signoff/malekula_dce_b0.toml -D b0=FOLDER --only routing,lvs,antenna -j 4`` on it (routing 349 s, antenna 111 s, LVS 831 s).

============================================ =============================================================
Figure                                       b0-proxy-6
============================================ =============================================================
Changed, each once                           200 (30 added, 170 resized, 163 moved; limit 2,880 of 96,032)
Detailed router's count at the end           0
Setup at ss after B0 (flow's extraction)     -0.822 ns, TNS -153.6 (the start's own paths, before the ECO
                                             round)
Clock pins over 10 ps at ss, the script's    432, worst 37.4 ps (``u_coord_out/g_lane[3].port_y[14]``)
own
Pins over a limit on B0's nets               0 of 912
Sign-off routing                             clean: it asks that the rows malekula_dce_b0:routing:shorts and
                                             rules/Short/met1 go
Sign-off LVS                                 clean: it asks that the row malekula_dce_b0:lvs:shorts go
Sign-off antenna                             320 nets over the rule, the start's own (a0-make-7 had 322
                                             antenna nets after detailed routing, which the ECO round
                                             repairs), for example ``axi_rdata[34]``
============================================ =============================================================

The start is not A0's final database, so none of these figures is B0's; the rows for B0's shorts name b0-route-7 and stay until a B0 of A0's final database is judged. On this start the script made no short on the current RTL, as in b0-proxy-2. The clock-arrival count is again far above the final database's, since this start has the tree before the ECO rounds.
