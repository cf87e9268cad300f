a0-cts-1: clock trees and timing repair
=======================================

The new stage flow/cts.tcl ran on the placed database of the committed flow, with the ss (1.60 V, 100 C) and ff (1.95 V, -40 C) libraries loaded and the SRAMs' typical view at both. It took 451 s on 8 threads and 1.25 GB. The tree builder made its trees from clkbuf_16 alone, with clock gates and dividers as roots of their own::

    Total number of Clock Roots: 153.
    Total number of Buffers Inserted: 991.
    Total number of Sinks: 7450.

The SRAM clock pins are taken off ``clk`` before the tree is built. Each is then hung on the nearest ungated net of the register tree whose driver switches at least 0.1 ns before the macro's earliest capture register. The wire to the pin made three clk0 pins late, and each moved one level up the tree. Every read pin (clk1) then leads its capture registers at both corners, by 69 ps at least at ss and by 54 ps at ff. One write pin does not: u_mesh2/u_macro/clk0 arrives 15 ps after the earliest capture register of its macro at ff, though 347 ps ahead at ss. The stage compares arrivals at the slow corner only.

Three faults were found and fixed on the way. The lite_clk tree came out 2.53 ns shorter than the clk tree at ss. Every crossing took that as skew, hold repair spent 1,144 buffers, and four delay cells on a cone shared with the lite_clk crossing left u_mesh_fetch/axi_araddr[21] 0.160 ns short of setup. Twelve clkbuf_16 at the lite_clk root now bring its mean arrival within 0.1 ns of that of clk. The tree builder also moves each clock gate to its registers, up to 515 um from the logic that drives its enable, which gave the u_tags owner gates an enable slew of 5.24 ns. repair_design now follows the tree::

    [INFO RSZ-0034] Found 79 slew violations.
    [INFO RSZ-0039] Resized 77 instances.
    [INFO RSZ-0038] Inserted 52 buffers in 70 nets.

Last, with test_mode and scan_en free, setup repair spent its time on the reset bypass and the scan enable, which never switch at speed, and stopped at -0.716 ns on the tag row gates. Setup is now repaired with both held at 0 as in ``func``, and hold with both free, so that shift paths are repaired too. The table follows the stage through the root delay and the electrical repair, each read by the stage itself with both corners loaded.

============================== ================ ============== ==============
Result                         No root delay    Root delay     Final
============================== ================ ============== ==============
Setup at ss, ``func``, ns      -0.160           +0.033         +0.033
Hold buffers                   1,144            257            257
Cells resized for hold         41               525            525
Slew violations after repair   159              159            13
============================== ================ ============== ==============

The figures below were read afterwards with one corner loaded, as sign-off reads them, in mode ``func`` and with placement parasitics. Insertion delays are late arrivals at the flip-flops' clock pins, clock gates and macros aside.

===================================== ================== ==================
Figure                                ss                 ff
===================================== ================== ==================
clk insertion, ns                     3.622 to 5.429     1.424 to 2.156
clk mean insertion, ns                4.461              1.764
lite_clk insertion, ns                4.292 to 4.498     1.662 to 1.724
lite_clk mean insertion, ns           4.359              1.687
Setup slack, ns                       +0.033             +4.541
Hold slack, ns                        -0.124             +0.052
===================================== ================== ==================

The worst setup path is still the lockstep stall into the interpolator's clock-gate enables, now with +0.033 ns against +1.012 ns with ideal clocks. The gate's clock arrives 1.50 ns before that of the row select register that starts the path (2.73 against 4.23 ns at ss), where the budget allows 0.6 ns, and setup repair made up the difference::

    Startpoint: u_tags/g_lane_stage[0].row_sel[1]$_SDFF_PP0_
    Endpoint: u_interp/g_lane[1].u_lane/u_gate_misc/u_cell
       0.003    4.228 ^ u_tags/g_lane_stage[0].row_sel[1]$_SDFF_PP0_/CLK (sky130_fd_sc_hd__sdfxtp_4)
       0.007   14.315 ^ u_interp/g_lane[1].u_lane/u_gate_misc/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
       0.001   14.846 ^ u_interp/g_lane[1].u_lane/u_gate_misc/u_cell/CLK (sky130_fd_sc_hd__sdlclkp_4)
                0.033   slack (MET)

Open after this run:

- The clk registers spread over 1.81 ns at ss and 0.73 ns at ff. Gated branches span up to 1,100 um (the u_tags row gates), and the builder balances them against the free branches only coarsely.
- Hold at ss misses by 0.124 ns on outputs (miss_line, miss_block, coord_x) with one corner loaded. With both corners loaded, the port budgets count from another register, and the repair saw +0.309 ns there.
- Thirteen slew violations remain, all on clock nets: the three clk0 pins that moved up the tree (1.20 to 1.30 ns), and the clk port and root at 0.77 ns.
- u_mesh2/u_macro/clk0 is 15 ps late at ff, as above.

Not checked in this run: routing and extracted parasitics, the ``shift`` constraints, the antenna rules and sign-off itself. The stage was run directly in build/cts, not through the make target, whose earlier stamps were not there.
