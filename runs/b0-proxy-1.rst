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
