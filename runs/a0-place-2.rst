a0-place-2: placement after the L2 restructure
==============================================

The same flow scripts on the RTL of commit 01be9e9 placed A0 with positive setup slack at ss: +1.196 ns worst, no failing endpoint, ideal clocks and placement parasitics. Hold was +0.146 ns at ss before any clock tree. The global-route estimate of the placed database showed 22 overflows on 2,163,619 resources, all single tracks::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            561992        211947           37.71%             1 /  0 /  4
    met2            582755        194708           33.41%             0 /  1 /  9
    met3            622886        199916           32.10%             1 /  0 /  6
    met4            395986         81119           20.49%             1 /  1 /  3

The worst endpoints were no longer in the lookup stage::

    u_context/lbptr_value[5]$_SDFFE_PP0P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.28   10.09    1.20 (MET)
    u_context/ev_ecc_uncorr_c$_SDFF_PN0_/D (sky130_fd_sc_hd__sdfxtp_1)   11.46   10.22    1.24 (MET)
    u_tags/req_wait[3]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.31    9.85    1.47 (MET)
    u_interp/g_lane[1].u_lane/g_coord[1].u_gate_right/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)   11.47    9.86    1.62 (MET)

The stall reaches the interpolator's clock-gate enables with 1.62 ns to spare, which covers the 0.6 ns by which each gate's clock will lead its flip-flops after the clock tree.

The placed design holds 80,548 cells besides 44,577 taps: 7,301 flip-flops, 149 clock gates and 10,917 buffers. Cell area is 596,572 um2, and with taps and macros the utilization is 49.46% of a core of 5,541,327 um2, against 48% at the floorplan.

Not checked in this run: the clock tree, routing, the shift mode and the fast corner.
