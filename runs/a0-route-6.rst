a0-route-6: clk port buffer, SRAM clock repeaters and slew repair with scan free
================================================================================

The placement of a0-route-5 (RTL a1ca4a4, flow 1a9a048 up to placement) was taken through the clock-tree, hold, global-route, detailed-route and final stages of flow commit 412812f, and then through the ECO stage of flow commit 433bc9d. Against a0-route-5 the flow changed in three places, each for a violator class of a0-route-5's global-route report:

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

Detailed routing
----------------

Detailed routing took 13,469 s at 8 threads: about 100 minutes to 0 violations, then three antenna rounds, which left 237, 19, 6 and finally 0 nets over the flow's ratio. The first round placed many diodes and took about 85 minutes, the second about 35. The final stage (final.tcl from the route stage) wrote the database, netlists, the flow's SPEF and the GDS. Sign-off then ran on that database (signoff -j 6, 24 minutes, excerpt in a0_route/signoff_checks.txt, figures written to signoff.csv).

=========================================== ============ =====================
Figure, sign-off unless named                a0-route-1   a0-route-6, pre-ECO
=========================================== ============ =====================
Setup at ss, func, ns                        -2.597       -0.926 (365 endpoints)
Hold, worst corner, ns                       -0.296 (ss)  -0.008 (ff, 5 endpoints)
Slew violators at ss                         5,795        3,783
Capacitance violators at ss                  11           1
Clock pins over 150 ps at tt                 2,138        79 of 7,708
Port registers over 0.5 ns from the mean     28 of 391    3 of 391 (0.554 ns)
Antenna                                      5 nets       pass
RTL registers without a partner              171          75
Cell area, um2                               684,597      725,414
Verdict                                      FAIL         FAIL (antenna and record pass once their rows go)
=========================================== ============ =====================

The flow's own extraction of the same database reads setup -0.498 ns at ss, against sign-off's -0.926 ns, and 2,589 slew violators against 3,783. The flow extracts with the typical OpenRCX rules, while sign-off uses the kit's max rules at ss, so the flow's repairs after routing aim short. The own clock check (scripts/check_clocks.tcl with the flow's SPEF) passed the gate lead at ss and ff (worst 0.566 ns at ss) and found every clock net in the SPEF, but u_mesh2/u_macro/clk0 arrives 0.045 ns after its capture register at ss, where the clock-tree stage had it 0.148 ns ahead with placement parasitics.

ECO stage
---------

The ECO stage (flow commit 433bc9d) listed 84 clock pins over 140 ps at tt on the flow's extraction, split their clock gates or gave far leaf pins a clkbuf_8, and repaired 413 slew violations and setup from -0.498 to +0.012 ns on that extraction. Its detailed routing of 532 new or changed nets had not finished when this record was written, so the ECO database has no sign-off run.
