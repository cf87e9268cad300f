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
- Antenna round 1 found 1 pin over the ratio; its routing ended at 17 violations and its cycle at 21, and the cycles stopped. Round 2 found none. The round saved its database and wrote its stamp at 15:07 UTC (eco_fix_hold 6,225 s): 21 violations in its last report, all met1 shorts against the rails on four nets of the tag unit (``u_tags/_11376_``, ``u_tags/_11349_``, ``u_tags/_11925_``, ``u_tags/_11913_``), listed several times over.

The patch round on that result (flow dd6093b, 15:08 to 15:20 UTC)
-----------------------------------------------------------------

``make final`` went on to the patch round, with the room step below (flow/eco_room.tcl).

- Its extraction of the fix round's result at ss gave setup -1.632 ns (TNS -489.165 ns) and hold +0.166 ns, against the ss session's estimate of +0.043 ns before routing; reports/eco_patch/slew_start.rpt listed pins up to 2.72 ns of slew at ss against the round's 0.70 ns target, nearly all in the tag unit.
- The round then built enable chains of up to 53 buffers, put buffers on 16 nets over the slew target and moved 12 registers to buffers of their own; it placed 202 cells. The room step took the wires off 52 nets within 1 um of the fix round's 21 violations, and the round's global route without adjustments left 306 congested gcells.
- The run was stopped by hand at 15:20 UTC in that global route's detailed routing: the round mends a0-route-7's misses (setup -0.207 ns), not a start 1.6 ns short, and its result could not have been judged in this session.

Why the fix round's result is slow
----------------------------------

A walk over every net's wire in the fix round's database and in the ECO round's (tmp/det, a scratch session each) gives each net's routed length against the half-perimeter of its pins. 15 nets in the fix round's result are longer than 200 um and more than three times their half-perimeter (plus 20 um), against 7 in the ECO round's. The fix round made these of nets that the ECO round had routed close to their half-perimeter:

    net                                   pins  ECO round, um  fix round, um  half-perimeter, um
    u_tags/net21227                         13          477.4        2,239.9               371.3
    u_tags/g_lane_stage[2].row_sel[67]       9          333.3        1,989.6               228.0
    u_tags/g_lane_stage[0].row_sel[77]       6          237.1        1,589.9               209.5
    u_tags/g_lane_stage[1].row_sel[22]       6          385.8        1,414.7               330.7
    u_tags/_11810_                           2          197.8          875.9               149.1
    u_tags/net21711                          6          208.6          815.7               159.2
    u_tags/_12232_                           2           31.0          215.3                24.1

These are the nets behind the worst slews of the patch round's start (row_sel[77] at 2.66 ns at ss). Each was routed again on guides from one of the round's global routes, which allow congestion and run 30 congestion iterations without layer adjustments in a part of the tag unit where 36 to 42 gcells have no capacity left; the router's detours around them run to 1.5 to 1.9 mm. None of them is among the nets of the round's antenna reports (reports/eco_fix/antennas_0.rpt and antennas_1.rpt); which of the round's other routes laid each of them (the first, or a cycle's) was not read. ``u_tags/_12232_`` is the output net of the nor2_1 that the second try moved, whose pins then lay 24 um apart. The ECO round's own 7 long nets (``u_tags/net22030`` at 1,600.6 um for 288.1 um, among them) were left as they were.

Sign-off on the fix round's result (sign-off 1.6d, 15:22 to 15:51 UTC)
----------------------------------------------------------------------

flow/final.tcl with FINAL_STAGE=eco_fix and flow/stream.sh made a final database and GDS from the fix round's saved database in a scratch folder (tmp/fixfinal2, 4 threads), and sign-off ran in full on it: ``signoff run signoff/malekula_dce.toml -j 12 -D flow=/var/cache/malekula/tmp/fixfinal2 --out build/signoff/a0-make-5-fix``. It is not what ``make final`` makes, which adds the patch round. Excerpt: runs/a0_make_5/signoff_fix_round.txt. Among its results:

- slack: setup -1.632 ns at ss in mode func (616 of 19,540 endpoints, TNS -489.2 ns), from ``u_tags/g_lane_stage[3].row_sel[6]`` to a lane-stage clock gate's enable; hold passes (sign-off's figure +0.041 ns; the worst path of its ff report reads +0.045 ns).
- electrical: 75 pins over the 0.75 ns slew limit at ss (worst ``u_tags/_32030_/A``, 2.719 ns), 44 at tt and 26 at ff; 5 pins over capacitance at ss (worst ``u_tags/place21227/X``, 511.3 fF against 353.4 fF), the drivers of the detoured nets above.
- clocks: 2 of 391 port registers 0.502 ns from their clock's mean (at most 0.5 ns), and 6 clock pins over 150 ps at tt (worst ``u_miss_link/credit_valid``, 173.35 ps).
- routing: 4 met1 shorts against the rails on ``u_tags/_11349_``, ``u_tags/_11925_``, ``u_tags/_11376_`` and ``u_tags/_11913_`` (the fix round's last report named the same four), and 7 open signal nets the router did not report, among them ``u_tags/net21168`` and five of the register file's (``u_regs/_1042_``, ``u_regs/net15922``, ``u_regs/net28308`` from the hold buffer ``u_regs/hold28343``, the hold buffer ``hold28386``'s input net); lvs gives the same 7 opens and the 4 shorts as two shorts of VDD and VSS through them. parasitics fails on the same 7 nets.
- record fails on setup_slack_ns (-1.6322 against the recorded -0.2067 of a0-route-7's fix round, within 0.242).
- drc (KLayout, 1,705 s), design, bench, equiv, rtl, gatesim, coverage, mutants, structure, macros, grid, antenna, placement, corners, power, ir, sdc, constrained, exceptions and goals pass.

The run ended ``SIGNOFF FAIL malekula_dce (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, clocks, record; open: electrical``.

So the current fix round is far from a0-route-7's (setup -0.207 ns, 30 slew pins at ss, routing clean): its global routes with congestion allowed and no layer adjustments detour nets of the tag unit by up to 1.9 mm, and its routing leaves shorts and opens in the same part. The patch round, written for a0-route-7's misses, does not start from such a result. What the next session needs is read above: the routes that laid the detoured nets, and the opens, which no report of the router named.
