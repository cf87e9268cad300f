a0-make-2: make final with the mending of clock nets over the slew limit
========================================================================

``make final`` on the build folder of a0-make-1 (build/flow), whose stages up to detailed routing were kept, so that the run begins at the ECO round. Flow of b9d59c4 for the first try, of 5e30e55 (the same with the change below) for the second; RTL af8651a; 8 threads.

First try (2026-12-24, 06:38 to 08:53 UTC)
------------------------------------------

The ECO round's first session ran as in a0-make-1 (setup -0.778 to +0.010 ns, hold +0.071 ns at ss) and then listed three clock nets over 0.70 ns at ss: ``clk_port_clock`` 0.847, ``clknet_1_0_0_clk`` 0.706 and ``clknet_5_10__leaf_clk_regs`` 0.789 ns. It gave ``clk_port_buffer`` two copies and ``clkbuf_1_0_0_clk`` one, and listed six nets for the upper-layer route (reports/eco/slack.txt and upper_nets.txt).

The hold session read hold at ff as -0.572 ns on 425 endpoints before its repair (a0-make-1: -0.043 ns), worst ``u_regs/r_skid_data_q[8]``, a path from ``clk`` to ``lite_clk``. The copies' new nets had no wires and so no extracted parasitics, so the ``clk`` roots were timed as if on ideal wires. The repair ended at +0.050 ns with 2 hold buffers and 1 resize (+0.1 % area). These buffers answer a clock earlier than the routed one; the fix round, which extracts the routed result, times them as they are. The first detailed route ended at 0 violations, and the upper-layer route of the six nets also ended at 0, with no other net lacking wires and a congested global route (GRT-0115, allowed). Then the first antenna round found 341 nets and placed 667, 31 and 12 diodes over its three passes, and the detailed route after it stopped after pin access with DRT-0352, input route guides congested. a0-make-1 passed the same step without the upper-layer route.

The global router's last route before the antenna repair was the one on met3 and met4 alone, and the repair reroutes its nets incrementally from the router's state. A global route on every layer, with every net wired and none for it to route, now follows the upper-layer route's detailed route (5e30e55). A test on a0-trunk-3's routed database, where the met3 and met4 route had no net to route, did not reproduce the stop with or without that route (both reached the detailed route's first iteration), so it does not show the change to be the fix.

Second try (from 09:10 UTC)
---------------------------

Started with the flow of 5e30e55 on the same build folder; its ECO round's first session gave the same figures, and its hold session the same repair at ff (-0.572 to +0.050 ns). Its first detailed route reached 0 violations at 11:23 UTC, about 2 h 10 min in, after 49 iterations; the upper-layer route and the antenna rounds, where the first try stopped, had not run when the session had to land, so whether 5e30e55 mends the stop is not known. The run ends with the session, and the next ``make final`` runs the ECO round again from its start (the round has one stamp).

Third try (2026-12-24, 11:50 to 16:38 UTC)
-------------------------------------------

``make final`` again on the same build folder, flow of b9a5d50 (scripts as at 5e30e55), 8 threads. The ECO round ran through all three sessions and wrote its stamp; the fix round stopped in its ss session.

- ECO round, first two sessions: the same figures as the first try (setup +0.010 ns, hold +0.071 ns at ss after repair; the same three clock nets listed and split, six nets for the upper-layer route).
- ECO round, hold session (15,865 s): hold at ff -0.572 ns before repair and +0.050 ns after, with 2 hold buffers, as before. The first detailed route reached 0 violations. The upper-layer route of the six nets, with 13 diodes beside their sinks and no other net without wires, reached 0 violations with a congested global route (GRT-0115, allowed). The global route on every layer that 5e30e55 added followed it.
- The detailed route after the first antenna round then read its guides without DRT-0352 and ran to 0 violations. The first try had stopped at that step, so the stop did not come back with 5e30e55. That does not prove the change is what mended it: a side test that might have shown it is described below.
- Antenna rounds: 341 nets, then 18, then 2, with 710, 31 and 2 diodes. Each detailed route ended at 0 violations, and the final check found 0 antenna violations.
- Fix round, extraction session: 133 s. Its ss session read the ECO round's routed result at ss with the round's own extraction: setup -1.234 ns (TNS -108.685), hold -0.202 ns. a0-route-7 read -0.760 ns and -0.065 ns at the same point. The worst endpoint is ``u_regs/lite_rdata[12]``; the paths were not read further.
- After useful skew, setup was still -1.234 ns (TNS -24.035). The setup repair then stopped in its first pass with GRT-0703 (no segment was found in the routing that connects to the pin position), at 192 s.

The GRT-0703 stop was probed in three runs of a copy of flow/eco_fix.tcl in a scratch folder, on the same ECO database; none wrote a database:

- With the guides of the six upper-layer nets cleared before the incremental global route: the same stop. So the stop does not come from those nets' guides.
- With no incremental global route (neither ``-start_incremental`` nor ``-end_incremental``): the repair ran to the end. It removed 5 buffers, inserted 6, resized 16 and swapped pins on 3 for setup, and setup at ss reached +0.045 ns. Hold repair at ss gave +0.071 ns with 7 buffers and 2 resizes, and 9 slew violations were mended. These are estimates on placement for the changed nets.
- The same, carried on to the end of the session's edits (split of clock nets, placement and the loss of wires on changed nets), then one ordinary global route: 13 s, with a congested route (GRT-0115, allowed). All 647 nets without wires got guides, and none of the 756,943 guides was marked congested.
- The message comes from the incremental router's merging of two nets' routes, and this repair was the first to remove buffers. The likely cause is therefore the merge at a removed buffer; the net it failed on was not found.

The side test of DRT-0352 took a0-trunk-3's database and did the upper-layer route again, with and without the global route of 5e30e55. Neither run had a congested guide after the upper-layer global route. Both were stopped in their detailed routes, still at 119 violations after 6 iterations at 3 threads, before the antenna repair they were meant to test, so they decide nothing.

From these probes, flow/eco_fix.tcl now works without the incremental global route. The nets that its ss session makes or changes lose their wires as before and get their guides from one global route at the end of the session. The next ``make final`` starts at the fix round, since the ECO round's stamp stands.

Fourth try (2026-12-24, from 17:00 UTC)
---------------------------------------

``make final`` with a99ed90 started at the fix round. Its extraction session and its ss session ran to the end, and the ss session wrote its database. Figures at ss (reports/eco_fix/slack.txt):

- Routed: setup -1.234 ns (TNS -108.685), hold -0.202 ns.
- Before the repair: 1 unloaded buffer removed, one npc.2 pair moved, and 4 of 4 clock drivers upsized for slew at tt. Useful skew delayed 289, 147 and 19 gates in three passes, and setup stayed at -1.234 ns (TNS -24.035).
- Repaired: setup +0.045 ns, hold +0.071 ns, on placement estimates for the changed nets.
- No clock net was over 0.70 ns at ss, so none was listed for the upper-layer route.

Its hold session (routing and antenna rounds, about two hours) had started when the session had to land, and the run ends with the session. The fix round has one stamp, so the next ``make final`` runs the round again from its start.

Fifth try (2026-12-24, 17:32 to 18:42 UTC)
------------------------------------------

``make final`` with 12b4ad8 (flow as a99ed90) started at the fix round again, 8 threads. The extraction session (190 s) and the ss session (311 s) gave exactly the fourth try's figures. The ss session's repair removed 5 buffers for setup, among them the delay cells that the ECO round's hold repair had chained on ``u_regs/lite_rdata[12]`` (seven ``dlygate4sd3_1`` of about 1.2 ns each at ss on the path from ``u_regs/g_count[5].g_saturate.count_q[12]``, read in a scratch timing session on the ECO round's result with the round's own extraction: setup -1.234 ns there, clk to lite_clk).

Its hold session read hold at ff -0.067 ns (TNS -1.103) on 207 endpoints, scan data pins with scan free, and repaired them to +0.050 ns with 204 hold buffers. The useful skew of the ss session, which delays the clocks of late gates, is the likely source of these; it was not read further. Detailed routing started from 12,331 violations (6,075 and 5,577 after the next two iterations) and stopped after its fourth iteration, at 3,925 violations, with DRT-0206 (checkConnectivity error): one pin not visited on each of two nets, ``net28351`` into the scan-out buffer ``output24507`` (11 guides) and ``u_tags/_02148_`` from ``u_tags/_25827_`` (16 guides). Both cells kept their master and place through the ss session (read on both databases). The guides of the session's nets came from the closing incremental global route (``global_route -end_incremental``), the same router that stopped the third try with GRT-0703.

Change for the sixth try: the fix round's hold session is now flow/eco_fix_hold.tcl, flow/eco_hold.tcl without the incremental global route and with one global route of the nets without wires after the placement, as in flow/eco_fix.tcl since a99ed90. The ECO round keeps flow/eco_hold.tcl, so its stage and stamp stand. The stop came in a rip-up iteration after three iterations that had passed the router's connectivity check, so that the guides caused it is likely but not proved.

Sixth try (2026-12-24, 18:57 to 19:20 UTC)
------------------------------------------

``make final`` with 8bddd5f, from the fix round. The extraction and ss sessions gave the same figures again. The hold session with its own global route read the same hold at ff and placed the same 204 buffers; detailed routing then started from 3,284 violations (1,545 and 1,293 after the next two iterations), about a quarter of the fifth try's 12,331, so the whole route's guides served the router better. It still stopped after its fourth iteration with DRT-0206, on the same two nets with the same guide counts (16 and 11). Both nets kept their A0 wires through the ss session (read on its database); whether the hold session's repair changed them was not read. Since the stop came back with guides from a whole route, it does not come from the incremental route's guides alone; the likely cause is the router's rip-up in that iteration, which left a piece of each net's old wiring unconnected (the segments it lists lie on met1 and met2 at about (1,893, 1,123) um and on met3 at about (2,556, 33 to 77) um).

Change for the seventh try: the fix round's hold session routes through a retry. On DRT-0206 the nets that the router names lose their wires and get guides from a global route of the nets without wires, and the routing runs again, up to three times.

Seventh try (2026-12-24, 19:24 to 21:10 UTC)
--------------------------------------------

``make final`` with b02ec80, from the fix round, 8 threads. The extraction (127 s) and ss sessions (208 s) gave the same figures again; the hold session took 4,785 s.

- Hold at ff: -0.067 ns before, +0.050 ns after, with the same 204 hold buffers.
- Detailed routing stopped after its fourth iteration with DRT-0206 on the same two nets, as in the sixth try. The retry cleared their wires and routed them globally, and the routing ran again. It started from 890 violations, not from the 3,284 of the first attempt, so the database held the stopped attempt's routing. It ended after 64 iterations at 450 violations, and did not converge: 351 shorts, 77 spacing, 20 recheck and 2 minimum-area violations, 338 of them on met1 and 94 on met2.
- The antenna check found 9 nets, which got 24 diodes and 1 jumper. That round's routing also ended at 450 violations. The final antenna check found 0 nets, and the round wrote its stamp.
- Nearly all of the 450 violations lie in the tag unit's east part, between about 2,100 and 2,700 um in x and 1,000 and 1,300 um in y. Most are shorts between A0 nets that the round did not change; the row select ``u_tags/g_lane_stage[2].row_sel[67]`` alone has 40.
- That window holds 204 of the 455 clock delay cells that the ss session's useful skew placed. Its cell area is 84,112 um2 of 165,000 um2 (82,609 before the round), so the cells fit; the window's routing is what ran out. These counts come from scratch scripts run on the two databases.

The patch round's extraction session (46 s) timed the fix round's routed result at ss: setup -1.208 ns (TNS -227.973), hold +0.016 ns. The ss session's own estimate had been +0.045 ns.

A scratch timing session on that database with that extraction read the worst path. It runs from ``u_tags/g_lane_stage[0].row_sel[5]`` to the enable of ``u_tags_g_lane_stage_1__u_gate_u_cell_clone_48``. It loses about 2 ns at one net, ``u_tags/_11810_``, a nand2_2 driving one nor2_2: 1.739 ns of slew and 1.34 ns of delay. Neither cell changed. The net's extracted capacitance went from 49.7 fF on the ECO round's result to 206.7 fF, so the router re-laid this untouched net with a long detour. The net is also among the nets with violations (17).

The fix round therefore fails for one reason: it adds more wiring than the tag unit's east region can take.
- Its useful skew splits the clock nets of the late gates there.
- Its hold repair adds buffers after them.
- The detailed router can neither finish that region nor keep A0's nets in it short.

The patch round started on this result. Its ss session moved 246 enables of ``u_tags/_00000_`` onto a chain of 54 buffers, among other edits. It was stopped by hand at 21:16 UTC while routing, since its start did not route clean.

Next:
- Judge the fix round at its global route, by the congestion map of that region, before any detailed routing.
- Keep the useful skew and the hold repair out of the region's overflow (fewer delay cells per gate cluster, or the delay put at the cluster's leaf buffer instead of at each gate).
- The duplication between flow/eco_fix_hold.tcl and flow/eco_hold.tcl (the routing tail, about 20 lines) stays for now. Moving it into a shared procedure would change flow/eco_hold.tcl and so rebuild the ECO round.

The fix round judged at its global route (scratch, 21:09 to 21:15 UTC)
-----------------------------------------------------------------------

Two copies of flow/eco_fix.tcl of b02ec80 ran on the same ECO result, each in its own scratch build folder at 3 threads, with a congestion report added to the session's closing global route. One was unchanged. The other skipped the useful-skew passes.

=========================================== ======================= =======================
Figure (ss session, estimates)              with useful skew        without
=========================================== ======================= =======================
Setup after the skew passes                 -1.234 ns (TNS -24.035) -1.234 ns (TNS -108.679)
Setup and hold after repair                 +0.045 ns, +0.071 ns    +0.043 ns, +0.071 ns
Nets new or changed                         647                     78
Congested gcells in the closing global route 85 (overflow 86)       29 (overflow 29)
=========================================== ======================= =======================

The useful skew lowers the total negative slack before the repair but not the worst slack, and the repair reaches the same figure without it. It costs eight times the changed nets and three times the overflow, in the region where the seventh try's routing failed. Every congested gcell of either run has a capacity of 0 left, so even the 78 nets meet A0's full routing there.

The fix round now runs without the useful skew (``eco_fix_skew_passes 0`` in flow/eco_fix.tcl). The eighth try, ``make final`` from the fix round with that change, started at 21:16 UTC.

Eighth try (2026-12-24, from 21:16 UTC)
---------------------------------------

``make final`` with 4cb8e9e, from the fix round, 8 threads, without the useful skew. Figures (reports/eco_fix/slack.txt):

- Extraction session: 184 s. ss session: 216 s. The ss session repaired setup to +0.043 ns and hold to +0.071 ns at ss, on estimates.
- Hold session: hold at ff read -0.056 ns before repair and +0.050 ns after, with 86 hold buffers (204 with the skew). 169 nets were new or changed.
- The closing global route again reported congestion (GRT-0115, allowed).
- Detailed routing went 1,543, 381, 399 violations and then stopped with DRT-0206 once more. It named the same two nets as before and a third, ``u_tags/_10912_``. Those two nets have now broken in every try since the fifth, with and without the useful skew, so the fault is tied to them or their surroundings; the cause was not found.
- The retry started from 345 violations and reached 172 after 25 iterations (22:13 UTC). It was still at 172 after 40 iterations (22:31 UTC), so it had stopped converging.

Detailed routing had not ended when the session had to land, so the stop ends the run. The round has one stamp, so the next ``make final`` runs it again from its start.

Where the remaining violations lie was not read, since the router writes its report only at the end. Going by the seventh try, they are likely in the tag unit's east part again. If so, the fix round needs routing room there before it reroutes anything. A shorter answer may be to hold A0's nets in that region and route the round's nets around it; that was not tried.
