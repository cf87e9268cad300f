b0-make-7: the B0 ECO on a0-make-7's final database
===================================================

``make b0`` on the build folder of run a0-make-7, after ``make final`` had written A0's final database (RTL 33bf43e), on 2026-12-26 at 8 threads: eco/b0.tcl on ``build/flow/final/malekula_dce.odb`` with A0's own ss extraction as the starting parasitics, then flow/stream.sh. It ran on two final databases: the first, of the patch round of 664b14d, and the second, of the patch round of 912a538, which balances port registers on their arrival midway between early and late (runs/a0-make-7.rst). The second is B0 of the current RTL.

First try
---------

The first try (15:47 UTC, 505 s) stopped with signal 11 in ``repair_antennas`` (``dbInst::getBBox`` from ``RepairAntennas::setDiodeLoc``), after its first detailed route, on 3 antenna violations of nets that B0 routed. It is the first start on which B0's own nets broke the antenna ratio: on the fix round's final database of the same run (a scratch trial, tmp/fixb0) and on b0-proxy-6 the antenna rounds found nothing to repair. The patch round had met the same crash and places its diodes itself (flow/eco_patch_antennas.tcl). eco/b0.tcl now does the same: a diode beside each pin of B0's nets that the antenna check names, placed with every other cell locked, and those nets routed again, up to three rounds.

B0 of the first final database
------------------------------

The second try (16:06 UTC, 855 s) ran to the end. Figures read at the time from build/b0/logs/b0.log, build/b0/reports/slack.txt and build/b0/reports/eco_count.txt, which the next run overwrote:

=============================================== =============================================================
Figure                                          b0-make-7, first final database
=============================================== =============================================================
Coordinate ports moved                          179
Changed, each once                              206: 35 added, 171 resized, 166 moved, 0 removed (limit 2,916
                                                of 97,216 instances)
Setup at ss, flow's extraction: start, final    -0.260 ns, -0.249 ns (TNS -9.382, -9.067; A0's own paths)
Port slack against B0's budgets, final          coord in +0.264, coord out +2.383, axi in +0.525 ns
Hold at ss, final                               +0.096 ns
Antenna round                                   3 diodes on 3 of B0's nets, then 0 violations
Pins over a limit on B0's nets                  0 of 923 pins on the 382 nets that B0 routed
Clock pins over 10 ps at ss, the script's own   420, worst 44.8 ps (``u_coord_out/g_lane[3].port_y[14]``)
count against its start
=============================================== =============================================================

Its sign-off, ``signoff run signoff/malekula_dce_b0.toml -j 10 --record --out build/signoff/b0-make-7`` (16:21 to about 17:00 UTC, excerpt runs/b0_make_7/signoff_first.txt), ended SIGNOFF FAIL on A0's own setup (-0.249 ns, 130 endpoints) and port skew (13 of 391 registers), and on pending rows of b0-route-7 with nothing left under them: routing and LVS were clean (0 shorts), and no pin was over a slew limit. compare-clocks failed at ss (356 of 7,755 pins over 10 ps, worst +42.7 ps) and passed at ff; check-clocks, check-outline and check-b0-budgets passed.

B0 of the second final database
-------------------------------

``make b0`` again (17:12 UTC, beside A0's sign-off), with the same eco/b0.tcl. Its antenna rounds placed 2, 1 and 1 diodes, and its last antenna check found 0 violations on every net. Figures from build/b0/logs/b0.log, build/b0/reports/slack.txt and build/b0/reports/eco_count.txt:

=============================================== =============================================================
Figure                                          b0-make-7, second final database
=============================================== =============================================================
Coordinate ports moved                          179
Changed, each once                              207: 36 added, 171 resized, 167 moved, 0 removed (limit 2,917
                                                of 97,245 instances)
Setup at ss, flow's extraction: start, final    -0.189 ns, -0.189 ns (TNS -9.359, -9.113; A0's own paths)
Port slack against B0's budgets, final          coord in +0.143, coord out +2.299, axi in +0.788 ns
Hold at ss, final                               +0.097 ns
Antenna rounds                                  4 diodes on B0's nets in three rounds, then 0 violations
Pins over a limit on B0's nets                  0 of 924 pins on the 382 nets that B0 routed
Clock pins over 10 ps at ss, the script's own   439, worst 37.4 ps (``u_interp/g_lane[3].u_lane/y[6]``)
count against its start
=============================================== =============================================================

Sign-off
--------

``signoff run signoff/malekula_dce_b0.toml -j 8 --record --out build/signoff/b0-make-7b`` (17:39 to 18:11 UTC), which wrote B0's rows of runs/signoff.csv. Excerpt: runs/b0_make_7/signoff.txt. SIGNOFF FAIL, 28 passed; failed: clocks (only its stale pending row); open: slack.

- slack: setup at ss -0.189 ns on 141 endpoints (TNS -9.113), A0's own paths (the tag unit's gate enables and ``u_coord_out/coord_valid``), which B0 keeps.
- clocks: port skew passed at every corner; the check failed only on its pending row, written for the first final database, under which nothing fails, and which is removed.
- hold passed at every corner (+0.097 ns at ss, +0.000155 ns at tt, +0.046 ns at ff); clock slew at tt, every slew, capacitance and fanout item, routing (0 shorts), LVS, DRC, antenna, frozen, equiv, rtl, gatesim (24 of 24), ir (0.047% VDD, 0.043% VSS) and the rest passed.

Own checks
----------

Run with the makefiles' targets on B0's final database (``CHECKS_ODB``, ``CHECKS_SPEF`` and ``CHECKS_BUILD`` as in ``make signoff``), and B0's own checks:

- check-clocks: passed; 2,016 clock gates, 0 more than 0.6 ns ahead of their registers at ss (worst 0.520 ns, ``u_mesh_fetch/u_address_gate/u_cell``).
- check-outline: passed.
- check-b0-budgets: passed; check-b0-budgets-bad saw A0's constraints fail on every port that B0's entries name.
- compare-clocks: failed. At ss, 439 of 7,755 clock pins arrive more than 10 ps later than in A0 (worst +35.6 ps, ``u_interp/g_lane[3].u_lane/y[6]``, then coordinate port registers); at ff none does (worst +9.7 ps). compare-clocks-bad saw the shrunk clock buffer fail at both corners on its own sinks. Row b0_clock_arrival. The coupling behind it was not analysed for this run.
