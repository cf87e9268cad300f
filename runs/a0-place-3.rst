a0-place-3: placement with the committed flow
=============================================

The committed flow (commit d534f98) placed the RTL of commit 73fd01c. Scan flip-flops replace the plain ones at the floorplan, the outline is sized from the scan netlist to 47.98% utilization, the chains are stitched by place after global placement, and the SRAM capture registers are held within 120 um of the read pins. Soft blockages over the macro channels and a placement density of 0.38 keep the logic out of the channels.

Setup at ss has +1.012 ns of worst slack with ideal clocks and placement parasitics, and hold +0.147 ns. The worst path is now the lockstep stall from the L2 row selects to the interpolator's clock-gate enables::

    Startpoint: u_tags/g_lane_stage[0].row_sel[8]$_SDFF_PP0_
    Endpoint: u_interp/g_lane[2].u_lane/g_coord[1].u_gate_sum/u_cell
    u_interp/g_lane[2].u_lane/g_coord[1].u_gate_sum/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)   11.422   10.410    1.012 (MET)

The gate's clock will lead its flip-flops by about 0.6 ns after the clock tree, which leaves about 0.4 ns on this path. The global-route estimate has 7 overflows, all single tracks::

    met2            582755        195913           33.62%             0 /  1 /  3
    met3            622886        202793           32.56%             1 /  0 /  1
    met4            395986         79807           20.15%             0 /  1 /  3
    Total          2163559        690230           31.90%             1 /  2 /  7

The placed design holds 80,571 cells besides 44,577 taps, and its utilization is 49.47%. runs/a0_place holds the summary, the worst paths, the congestion report and the layout picture of this run.

Not checked in this run: the clock tree, routing, the shift mode and the fast corner. The global-route estimate is capped at ten congestion iterations to keep the report short, so routing proper must run all of them.
