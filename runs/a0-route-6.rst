a0-route-6: clk port buffer, SRAM clock repeaters and slew repair with scan free
================================================================================

The placement of a0-route-5 (RTL a1ca4a4, flow 1a9a048 up to placement) was taken through the clock-tree, hold and global-route stages of flow commit 412812f. Against a0-route-5 the flow changed in three places, each for a violator class of a0-route-5's global-route report:

- A clkbuf_16 beside the ``clk`` port drives the wire to the two root buffers, which was over 2 mm long and unbuffered (1.08 ns slew at the port). A first try with the resizer's ``repair_clock_nets -max_wire_length 600`` buffered 21 long wires inside the tree as well and put 246 port registers more than 0.45 ns from their clock's mean; it was stopped after the tree and replaced by the single buffer.
- An SRAM clock driver more than 600 um from its pin gets repeaters on the straight line (u_mesh2 clk0 at 1,501 um had 0.88 ns at its pin buffer).
- The global-route stage repairs slew with ``scan_en`` and ``test_mode`` free, since the clock-gate clones load the scan-enable nets (122 SCE pins over the limit in a0-route-5), and repeats the repair after setup and after hold repair, whose clones and delay cells broke the limit there.

=========================================== ============ ============
Figure (ss)                                  a0-route-5   a0-route-6
=========================================== ============ ============
Setup after the tree, placement RC, ns       +0.034       +0.043
Hold after the tree, placement RC, ns        +0.051       +0.050
Port registers over 0.45 ns from the mean    0            0
Setup at global route, ns                    -0.089       +0.115
TNS at global route, ns                      -1.026       0
Hold at global route, ns                     +0.071       +0.073
Global-route overflow, gcells                0            0
Antenna violations after global-route diodes 140          129
Electrical violators at global route         234          29
=========================================== ============ ============

The 29 violators left at global route are two nets: ``u_tags/net22420`` (a buf_4 on a row select, seven loads and five diodes, 1.44 ns) and one at 0.78 ns. The own clock check (scripts/check_clocks.tcl) on the global-route database, with placement parasitics, passed at ss and ff: 2,039 gate clock pins, worst lead 0.543 ns at ss and 0.185 ns at ff, and every SRAM clock pin ahead of its capture registers.
