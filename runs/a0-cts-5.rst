a0-cts-5: trees on the root nets only
=====================================

The own clock check, run on the a0-route-4 database after the hold stage with placement parasitics, failed at ss::

    ss clock gates: 2039, 1554 of them ahead by over 0.6 ns, worst u_context/u_row_gate/u_cell by 0.868 ns (16 registers)
    FAIL ss u_mesh3/u_macro/clk1 arrives at 5.862 ns, after its capture register u_mesh3/rd_data[29]$_DFF_P_ at 5.009 ns

A clone of 16 registers was meant to drive them directly, but the tree builder had built a tree below each gate as well (the gate of u_context drives clkbuf_0_u_context/row_clk, whose input it reaches 0.40 ns after its own clock pin). The flow's figure of the lead had read only the gate's direct loads and missed this. The later clock edges at the registers also pulled the register mean away from the SRAM read clocks, and four of them ended after their capture registers.

The stage now passes ``-clk_nets {clk lite_clk}`` to the tree builder, so it builds the root trees only and leaves each clone's net as the clone placed it. The run used the a0-route-4 placement (RTL a1ca4a4) and the stage of flow commit 1a9a048, and was not taken further.

============================================ ============ ============
Figure (after the tree, placement RC)         a0-route-4   a0-cts-5
============================================ ============ ============
Setup, ``func``, ss, ns                       -0.031       +0.034
Hold, ss, ns                                  +0.057       +0.051
Gates over the 0.6 ns lead at ss              1,554        0
Worst gate lead at ss, ns                     0.868        0.543
SRAM clock pins after their capture register  4            0
Port registers outside 0.45 ns at ss          9            0
``clk`` register skew at ss / ff, ns          2.343 / 0.967 1.029 / 0.393
Electrical violators in the stage's report    64           15
============================================ ============ ============

The own clock check passes on this database at ss and at ff. It has not run on a routed database of this flow, and clock-pin slew at tt was not measured.
