a0-make-5: the fix round's last short, at its cause
===================================================

``make eco_fix``, then ``make final``, on the build folder of a0-make-4 (build/flow), whose ECO round's stamp stands, so that each try begins at the fix round. RTL af8651a; 8 threads. The extraction and ss sessions gave a0-make-4's figures again (reports/eco_fix/slack.txt): setup +0.043 ns and hold +0.071 ns at ss after the repair; hold at ff -0.056 ns before the hold session's repair and +0.050 ns after; 36 congested gcells in the global route without adjustments.

Scratch runs on s1's database (tmp/rip/b1 to b4, 10:34 to 11:55 UTC)
---------------------------------------------------------------------

Each took the database of scratch run s1 (the fix round's hold session after its first attempt, with the one short between ``u_tags/_12228_`` and ``u_tags/net22000``), took wires off, made a global route without adjustments and ran detailed routing with its iterations capped at 15:

- b1 (8 threads): both nets, with met1's capacity cut by 90 percent in a region 3 um around the short (set_global_routing_region_adjustment). The guides of ``u_tags/net22000`` (seven pins within about 100 by 80 um) detoured over about 280 by 270 um, from x 2,539 to 2,829 and y 814 to 1,090 um; routing went 177, 55, 28, 26 and 26 violations and was stopped in its first stubborn-tile iteration.
- b2 (4 threads): both nets and the two others of the nand2_1 ``u_tags/_35763_``, moved four sites east. Routing began at 194 violations and stood at 80 when it was stopped.
- b3 (8 threads): ``u_tags/_12228_`` alone. Its guides went up to met4 and came down onto its pin from the north; routing went 78, 45, 28, 21 and 21, and was stopped.
- b4 (4 threads): b3 again, to iteration 1 with a report after each iteration. Of its 45 violations none lay at the short; they lay at x 2,450 to 2,810 um and y 850 to 1,000 um, 25 of them on ``u_tags/_13687_`` against two other nets at (2,542, 950.7) um. A new call of the router on the routed database thus finds violations across the tag unit's east part that the first attempt did not report; the flow's first cycle below showed the same count (79).

First try: of a violation's nets, those with the fewest pins (flow 9951359, 10:53 to 12:11 UTC)
----------------------------------------------------------------------------------------------

A cycle now takes the wires off only the nets with the fewest pins among those that a violation names, and no longer those of the cells within 10 um.

- The first attempt gave a0-make-4's counts and ended at iteration 15 with the same short.
- Cycle 1 took the wires off ``u_tags/_12228_`` and went 79, 46, 29, 22, 22, 2 and then 2 to iteration 15: the report held the same short twice, at the same place. The global route of the net ran through three gcells of capacity 0 (reports/eco_fix/congestion_cycles.rpt).
- Cycle 2 took the same net again and began at 3; the run was stopped by hand in it at 12:11 UTC, since the short came back whatever the router was given, and each of the three antenna rounds to come would have run three more cycles on it.

The cause, read in s1's database
--------------------------------

A DEF written from s1's database (tmp/rip/p1) gives every wire near pin A of the nor2_1 ``u_tags/_36051_``, a li1 pad of 0.35 by 0.25 um at (2,585.40, 893.36) um:

- met1 at y 893.01 um is ``u_tags/net22000``'s run from x 2,573.93 to 2,607.97 um; at y 893.69 um ``u_tags/net21705`` runs from x 2,576.69 to 2,598.77 um.
- On the pin's own track (y 893.35 um), ``u_tags/_11910_`` reaches x 2,584.05 um from the west, and to the east lie the pin B stub of ``u_tags/net22000`` at x 2,585.89 um and ``u_tags/net20058`` from x 2,586.35 um.
- met2 over the pin (x 2,585.43 um) carries ``u_tags/net21549`` from y 893.18 to 894.54 um, and the next track west (x 2,584.97 um) carries ``u_tags/net21952`` from y 893.18 um up.

So the pin has no legal way out: ``u_tags/_12228_`` reaches it by a met1 jog across the run of ``u_tags/net22000``, which is the short. The same row is free from x 2,587.04 to 2,597.16 um (22 sites), and the wires over it are far sparser; the cell's output load, the nand4_1 ``u_tags/_36054_``, lies east at (2,611.42, 889.44) um, and its two input drivers at x 2,577.38 and 2,582.44 um.

Second try: the nor2_1 moved into the free sites (flow d49d079, 12:12 to 13:19 UTC)
---------------------------------------------------------------------------------

The fix round's hold session moves ``u_tags/_36051_`` 13 sites east (to x 2,590.26 um) before its global route, and its three nets (``u_tags/_12228_``, ``u_tags/_12231_``, ``u_tags/_12232_``) lose their wires. The move is made only where the cell and the sites are found as listed; a scratch session on s1's database (tmp/rip/t9) saw it stop on a wrong start place, on a move onto ``u_tags/_35763_`` (2 sites) and on a missing cell, and make the listed move, after which check_placement reported nothing.

- The global route without adjustments had 42 congested gcells (36 before the move).
- The first attempt went 1,805, 468, 467, 204, 135, 103, 76, 76, 14, 14, 3, 3 and then 2 from iteration 12 to 15. The short at pin A of ``u_tags/_36051_`` was gone; the two left were met1 shorts against the rails a few um away: ``u_tags/_11376_`` (from the nor2_2 ``u_tags/_35195_`` at (2,584.74, 889.44) um to the buf_2 ``u_tags/place16472`` two rows up) across VSS at (2,584.67, 891.92) um, and ``u_tags/_11349_`` (from the nand2_1 ``u_tags/_35168_`` at (2,587.96, 889.44) um to the o21ai_0 ``u_tags/_35169_`` a row down) across VDD at (2,588.58, 889.20) um. Each is a met1 jog from one row to the next over the rail between them.
- Cycles 1 to 3 took the wires off those two nets each time and ended at 4, 6 and 6 violations, the same two shorts at the same places, listed two and three times over; cycle 1 went 13, 29, 26, 26 and then 4 from its fifth iteration. The cycles took 12 to 16 minutes each.
- The run was stopped by hand at 13:19 UTC, ahead of the antenna rounds, since each of them would have run three more cycles on the same two shorts, and so would the patch round.

Third try: cycles stop without progress (flow 025c666, from 13:20 UTC)
----------------------------------------------------------------------

Routing in cycles stops once an attempt ends with no fewer violations than the one before it. Nothing before the routing changed, so the first attempt is expected to end as the second try's did.

- The first attempt gave the second try's counts again, to the same two rail shorts; cycle 1 ended at 4, and the cycles stopped there.
- Antenna round 0 found 6 antenna violations, and after repair_antennas none. The global route that allows congestion and the routing after it went 668, 121, 81, 53, 43, 42, 42, 15, 15, 14, 14, 10, 10 and 9; its cycle, on 4 nets, went 79 and then 13, and the cycles stopped.
- Antenna round 1 found 1 pin over the ratio.

Scratch runs s2 and b5 (tmp/rip/s2, tmp/rip/b5, 6 threads)
-----------------------------------------------------------

- s2 ran the second try's hold session to the end of its first attempt and wrote the database: the same counts, iteration for iteration, as the flow's at 8 threads, and the same two rail shorts.
- In a DEF of that database, met2 around the short of ``u_tags/_11349_`` (x 2,587.27 to 2,589.57 um, y 888.2 to 890.0 um) is taken by stubs and vias of six other nets (``u_tags/_13450_``, ``u_tags/net20058``, ``u_tags/net21652``, ``u_tags/_12993_``, ``u_tags/_12441_``, ``u_tags/_13449_``), so the net's pin has no way up, and the router crosses the rail on met1. Cycles take the wires off the nets that a violation names, not off those around it.
- b5 took the wires off every signal net with a wire within 1 um of either short (21 nets, found by walking every net's wire), made a global route without adjustments and ran detailed routing on a fresh call: 976, 246, 191, 104, 62, 38, 38 and 0 violations, clean at iteration 7.

The patch round now does the same before its routing, at the violations that the fix round leaves (flow/eco_room.tcl, called from flow/eco_patch.tcl). A scratch session saw report_boxes stop on a report with an unparsed box, on a violation without a box and on a missing report, and nets_over find the same 21 nets on s2's database.
