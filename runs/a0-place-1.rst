a0-place-1: first placement of the whole block
==============================================

The first placement of A0 with every unit in (RTL of commit 0196683, with flow scripts that were committed later) missed setup at ss by 1.196 ns with ideal clocks and placement parasitics, over 2,372 endpoints. Every failing path started at the one-hot bank and set select registers of L2 in the tag unit.

The worst path ran from the select register through the tag read, the compare, the victim choice and the lane that takes the new line, into the line-buffer pointer of the coordinate port::

    Startpoint: u_tags/g_lane_stage[2].bank_sel[2]$_DFF_P_
    Endpoint: u_coord_out/lbptr_cur[6]$_SDFFE_PN0P_
       0.719    0.719 v u_tags/g_lane_stage[2].bank_sel[2]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
      ...
       0.530   11.854 ^ u_coord_out/_4307_/Y (sky130_fd_sc_hd__nor2_4)
    u_coord_out/lbptr_cur[6]$_SDFFE_PN0P_/D (sky130_fd_sc_hd__sdfxtp_4)   11.455   12.651   -1.196 (VIOLATED)

Grouped by endpoint, the misses were:

========================================================= ========= ===========
Endpoints                                                 Count     Worst, ns
========================================================= ========= ===========
``u_coord_out`` line-buffer pointer                       12        -1.196
``u_coord_out`` port and skid x, y and line registers     312       -1.118
``u_tags`` tag-row input select                           1,315     -1.029
``u_tags`` owner                                          323       -0.977
``u_tags`` busy                                           123       -0.836
``u_tags`` tag and valid                                  138       -0.826
``u_tags`` pseudo-LRU                                     32        -0.589
``u_interp`` stage clock-gate enables (the stall)         29        -0.497
========================================================= ========= ===========

Diagnosis. L2 did the lookup, the compare, the victim choice, the allocation writes and the stall in one cycle, and the coordinate port took the line numbers of the allocated lanes and the split mask through data multiplexers. The victim choice sat between the compare and every state write and every pushed line number.

Fix (commit 01be9e9). The architecture fixes only the lookup, the compare and the stall to one cycle. Allocation moved to the next cycle and works from registers: the request of the lowest lane without a line, its row select, its block, the lanes on the same block, the ways the group hits and the ways the waiting groups name. The group split is generated only above four lanes, so at four lanes the pushed mask is a register. The line-buffer pointer is loaded through a clock gate. The Murphi pipeline model was updated to the new timing and passes. A group now spends one more cycle in L2 for each group with a miss, and the workload figure fell from 3.222 to 3.204 coordinates a cycle.

The next run is a0-place-2.
