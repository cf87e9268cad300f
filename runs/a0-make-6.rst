a0-make-6: the fix round's detours and opens, at their causes
=============================================================

``make eco_fix`` on the build folder of a0-make-5 (build/flow), whose ECO round's stamp stands, so that the run begins at the fix round. RTL af8651a; 8 threads. The first try (flow 3fc196d) started at 16:25 UTC and was stopped by hand at 19:30; the second (flow fc6b60e) started at 19:34. The scratch runs named below ran beside it, each in its own folder under the cache's tmp/ with its own database copy or link, and are not make products.

Which route laid each detour
----------------------------

a0-make-5's record left open which of the fix round's routes laid the tag-unit nets that came out three to seven times their ECO-round length. A scratch session (tmp/det2) read, for those nets, the wire length and the guides in three saved databases: the ECO round's result, the fix round's first session (eco_fix_repair, saved after that session's global route) and the fix round's result.

- ``u_tags/net21227`` and ``u_tags/_11810_`` had no wires after the first session, and their guides already ran 3,912 and 1,566 um in all (against 697 and 421 um of guides for their ECO-round routes): the first session's setup repair had changed them (four loads added to the first; the second's load pin swapped), and its global route laid them round the congestion.
- ``g_lane_stage[2].row_sel[67]``, ``g_lane_stage[0].row_sel[77]``, ``g_lane_stage[1].row_sel[22]``, ``u_tags/net21711`` and the two ``source`` nets still had their ECO-round wires after the first session, and lost them in the hold session. Their pins in the two databases (scratch session pins.tcl) differ by one load: the scan-data pin of the next register in the chain (for example ``g_lane_stage[2].row_sel[92]``'s SCD) was replaced by the input of a dlygate4sd3_1 that the hold repair at ff placed (``u_tags/hold28516``). The whole net so lost its wires, and the hold session's global route laid it again through the tag unit's east part, where it found no room.
- None of them is among the nets of the antenna reports, and the cycles took off only the four rail-short nets.

So each detour comes from one global route of a net that a repair had changed, in a region where the routed A0 leaves the global router no capacity: the router counts every kept wire, and the detailed router had packed that part beyond the global router's model of it.

Fewer congestion iterations and timing-driven priority (scratch runs grb, on eco_fix_repair's database, global route alone)
---------------------------------------------------------------------------------------------------------------------------

======================================== ================ ================================================
Global route of the first session's nets Congested gcells Nets with guides over 3 x half-perimeter + 100 um
======================================== ================ ================================================
30 congestion iterations (the flow's)    29               13 of 78
5 congestion iterations                  75               7 of 78, u_tags/net21227 at 2,367 um of guides
0 congestion iterations                  218              3 of 78, u_tags/net21227 at 1,325 um of guides
30, -critical_nets_percentage 10         29               12 of 78, u_tags/net21227 at 3,823 um of guides
======================================== ================ ================================================

Fewer iterations left more congestion and still detoured the worst net; the timing-driven priority changed nothing.

Change 1: detoured guides replaced by the pins' box (flow/eco_route_cycles.tcl, straighten_detours)
--------------------------------------------------------------------------------------------------

A tree that connects a net's pins lies within their bounding box. After every global route of the fix and patch rounds (round_global_route: the hold session's route, each cycle's, each antenna round's, and the patch round's), each signal net without wires whose guides reach more than 20.7 um (three gcells) beyond its pins' box loses its guides on met1 to met4 and takes that box instead, one gcell wider on each side and set on the gcell grid, on each of the four layers; the router's one-gcell access guides on li1 stay. A net whose box meets an SRAM keeps its guides, since the macro blocks the lower layers there: the routed A0 has hundreds of such nets whose wires run up to 310 um beyond their pins' box round a macro (scratch run det, on the ECO round's database). The detailed router reads only a guide's layer and box (GuideProcessor::readGuides, read in a public copy of the router's source), and in scratch run st1 it took such guides: on eco_fix_repair's database the step took 13 nets (``u_tags/net21227`` 148.7 um out, ``u_tags/net26834`` 247.1 um out), and the router took the guides and ended its first iteration at 387 violations.

Change 2: nets of cells resized in place lose their wires (rewire_resized)
--------------------------------------------------------------------------

Sign-off's routing check on a0-make-5's fix-round result named 7 open nets that the router had not reported. The masters and places of the cells at their pins, read in the ECO round's database, eco_fix_repair's and the final one (scratch run opens), show the cause: each open lies at a cell that the first session's setup repair resized where it stood, ``u_tags/_24768_`` nand3_1 to nand3_2, ``u_regs/_3614_`` nor2_1 to nor2_2, ``u_regs/_3611_`` inv_1 to inv_2, and the delay cells ``hold28386`` and ``u_regs/hold28343`` to buf_2. eco_place_and_rewire (flow/eco_lib.tcl) takes the wires off a net whose pins' cells or places changed; a cell resized in place keeps both, so its nets kept wires laid to the old master's pin shapes. The fix round's sessions and the patch round now take the wires off every signal net of a cell whose master changed as well. flow/eco_lib.tcl itself is left as it is, since it keys the ECO round, whose result is built. A scratch session (tmp/rr) saw the step find nothing on an unchanged database, 3 nets on one resized nor2, and none left on a second call. In this run the first session resized 25 cells in place, and 41 of their 63 nets lost wires that they still had.

First try: box guides (flow 3fc196d, 16:25 to 19:30 UTC)
--------------------------------------------------------

- The first session gave a0-make-5's figures (setup +0.043 ns and hold +0.071 ns at ss after the repair, on estimates for the changed nets), plus the resized cells above. The hold session repaired hold at ff from -0.056 to +0.050 ns as before.
- The hold session's global route without adjustments left 59 congested gcells (42 in a0-make-5, which routed fewer nets), and straighten_detours took 26 nets: among them ``g_lane_stage[1].row_sel[22]`` (177.9 um beyond its pins' box), ``g_lane_stage[2].row_sel[67]`` (57.6 um), ``u_tags/net21227`` (121.1 um), ``u_tags/_11810_`` (160.6 um) and ``u_tags/_20134_`` (167.0 um).
- The first attempt went 1,915, 531, 574, 347, 247, 218, 188, 183, 183, 183, 128, 127, 123, 85, 14 and 14 violations in its 16 iterations (a0-make-5: 1,805 down to 2). Its iterations 0 to 13 took 0.3 to 5.5 minutes each; its last two, in the router's guides-tiles mode, took 25 and 29 minutes at about one thread, against at most 8.5 minutes for any iteration of a0-make-5's first attempt. Four of the 14 violations lay on two nets with box guides (three on ``u_tags/net26834``, one on ``u_tags/net21227``, whose box is 248 by 166 um); six lay between ``u_tags/net21870`` and ``u_tags/net21835``. That the box guides make the guides-tiles iterations slow is likely, since such an iteration works round the guides of the nets in violation, but it was not read in the router.
- Cycle 1 took the wires off 6 nets; its global route straightened 5 (``u_tags/net21227`` and ``u_tags/net26834`` again). It began at 364 violations and went 125, 111, 105, 104 and 92, and its sixth iteration, again in guides-tiles mode, ran from about 18:25 UTC until the try was stopped at 19:30 without ending. The box guides had made the router's last resort slow enough that the round could not end in the session.

Scratch run sp1: a spine within the box (18:47 to 19:31 UTC)
-----------------------------------------------------------

The fix round's hold session ran in a scratch folder (tmp/sp1, 6 threads) on the first try's eco_fix_repair database, with straighten_detours laying a spine instead of the box: a trunk along the box's longer side at the pins' median and a branch from each pin to it, each three gcells wide on the gcell grid, on each of met1 to met4. The session stopped after its first attempt and saved its database.

- The same 26 nets took spines. The attempt went 1,971, 681, 627, 414, 330, 318, 291, 273, 273, 268, 207, 155, 136, 121, 114 and 82 violations, every iteration an ordinary one of 0.3 to 5 minutes, 44 minutes in all.
- A walk over its wires (det.tcl on its database) gives the nets that a0-make-5 had detoured close to their ECO-round lengths:

  ======================================= ============= =============== ======== ==================
  Net                                     ECO round, um a0-make-5, um   sp1, um  Half-perimeter, um
  ======================================= ============= =============== ======== ==================
  u_tags/net21227                         477.4         2,239.9         799.0    371.3
  u_tags/g_lane_stage[2].row_sel[67]      333.3         1,989.6         329.3    228.0
  u_tags/g_lane_stage[1].row_sel[22]      385.8         1,414.7         366.1    330.7
  u_tags/_11810_                          197.8         875.9           179.2    149.1
  u_tags/net26834                         377.5         1,041.4         393.9    382.8
  u_tags/g_row[19].source[11]             141.8         522.9           153.1    105.5
  u_tags/_20134_                          136.1         417.8           165.3    135.7
  u_tags/_12232_                          31.0          215.3           25.0     24.1
  ======================================= ============= =============== ======== ==================

  8 nets are longer than 200 um and three times their half-perimeter plus 20 um, against 17 in a0-make-5's result.
- Its extraction at ss (tim.tcl: flow/extract.tcl's extract_corner, then the ECO sessions' constraints), with the 82 violations left, read setup -0.385 ns (TNS -15.332 ns, 11 endpoints, all from ``u_tags/g_row[8].source[1]`` to clock-gate enables, the paths that the patch round's enable chains are written for) and hold +0.170 ns at ss, against -1.632 ns after a0-make-5's fix round. 24 pins were over the slew limit at ss, 13 of them the loads of ``u_tags/net21227`` at 0.95 ns (a buf_4 on 799 um).

Second try (flow fc6b60e, from 19:34 UTC)
-----------------------------------------

straighten_detours now lays the spine, and the fix round runs no cycles: what an attempt leaves goes to the patch round's room step. Cycles had not removed what a first attempt left in a0-make-4, a0-make-5 or the first try here, and cost 12 minutes to over an hour each; the room step took a fix-round result from 976 violations to none in scratch run b5. With the spine, sp1 is the hold session's first attempt of this try.

- The first session and the hold session's repair gave the first try's figures. The hold session's global route laid spines for the same 26 nets, and its first attempt gave sp1's counts one for one (82 violations at iteration 15), at 8 threads against sp1's 6.
- Antenna round 0 found 4 nets over a ratio (``u_tags/_01499_``, ``u_tags/net14327`` and the two far-clock nets ``clkbuf_3_1__f_lite_clk_regs_far_clock`` and ``clkbuf_5_30__f_clk_regs_far_clock``). After repair_antennas the round's global route gave 4 nets spines, and its attempt went 426, 199, 175, 171, 168, 168 and then 164 from its seventh iteration to its fifteenth. Round 1 found no antenna violation, so the rounds ended.
- The round saved its database and wrote its stamp at 20:40 UTC (eco_fix_hold 3,741 s, against 6,225 s in a0-make-5). Its last report holds 164 violations, 136 shorts and 28 spacing, all in the tag unit's east part (x 2,500 to 2,700 um, y 800 to 1,000 um), 8 of them against the rails, on ``u_tags/net19129``, ``u_tags/_11268_``, ``u_tags/_11300_``, ``u_tags/_11913_`` and ``u_tags/net21778``; the most named pairs are ``u_tags/_11912_`` with ``u_tags/net22121`` (16) and ``u_tags/net22221`` with ``u_tags/net27788`` (14). What is left goes to the patch round's room step.
- A walk over the result's wires (tmp/det6) finds 8 nets longer than 200 um and three times their half-perimeter plus 20 um, against 17 in a0-make-5's result and 9 in the ECO round's; all 8 carry their ECO-round wires (``u_tags/net22030``, 1,603 um for 288 um, among them), so the round added none. The nets of the table above read as in sp1 (``u_tags/net21227`` 799 um, ``g_lane_stage[2].row_sel[67]`` 329 um, ``u_tags/_12232_`` 25 um).

Scratch run sp1, continued: the patch round on sp1's result (19:34 to 20:41 UTC, stopped)
---------------------------------------------------------------------------------------

The patch round's three sessions ran with the scripts of fc6b60e on sp1's saved database (tmp/sp1, 6 threads), whose report held 82 violations, as a look at what the patch round will meet; sp1 has no antenna rounds, so this is not the input that make gives the patch round.

- Its extraction read the same start as sp1's own: setup -0.385 ns, hold +0.170 ns at ss.
- It built enable chains (100 enables of ``u_tags/_00000_`` on a chain of 24 buffers with 23 end groups, and four smaller ones), moved the far loads of 8 slew nets behind buffers (11 of the 12 loads of ``u_tags/net21227`` among them), gave 12 registers a clock buffer of their own beside them, and removed 15 buffers left without a load other than diodes (four far clock buffers among them): 74 cells placed.
- The room step took the wires off 180 nets within 1 um of the 82 violations; the round's global route left 170 congested gcells and gave 97 nets spines.
- Routing went 7,592, 3,096, 2,505, 2,232, 2,136, 2,021, 2,000, 1,904, 1,864, 1,615, 1,083 and 801 violations in 12 iterations, and the run was stopped at 20:41 UTC to free the cores for the sign-off run below. Whether the patch round ends clean from such a start was not seen.

Sign-off on the fix round's result (sign-off 1.6d, from 20:43 UTC)
-----------------------------------------------------------------

As in a0-make-5, flow/final.tcl with FINAL_STAGE=eco_fix and flow/stream.sh made a final database and GDS from the round's saved database in a scratch folder (tmp/fixfinal3, 8 threads), and sign-off ran in full on it: ``signoff run signoff/malekula_dce.toml -j 14 -D flow=/var/cache/malekula/tmp/fixfinal3 --out build/signoff/a0-make-6-fix``. It is not what ``make final`` makes, which adds the patch round. Excerpt: runs/a0_make_6/signoff_fix_round.txt.

=========================================== ============================== ==============================
Figure, sign-off on the fix round's result  a0-make-5 (flow 025c666)        a0-make-6 (flow fc6b60e)
=========================================== ============================== ==============================
Setup at ss, func                           -1.632 ns, 616 endpoints,       -0.374 ns, 100 endpoints,
                                            TNS -489.2 ns                   TNS -13.02 ns
Slew at ss (pins over 0.75 ns)              75, worst 2.719 ns              23, worst 0.951 ns
Capacitance                                 5 pins over                     0
Clock pins over 150 ps at tt                6, worst 173.35 ps              6, worst 171.81 ps
Port registers over 0.5 ns from the mean    2 (0.502 ns)                    1 (0.503 ns)
Routing: shorts / open nets                 4 / 7                           31 / 0
lvs                                         the 7 opens, 2 shorts           12 shorts, no open
parasitics                                  fails on the 7 opens            passes
drc (KLayout)                               passes                          12 spacing errors (m1.2, m2.2)
Hold, worst corner (ff)                     +0.041 ns                       +0.040 ns
=========================================== ============================== ==============================

- slack: the worst path runs from ``u_tags/g_row[8].source[1]`` to the clock-gate enables of the interpolator's and the tag unit's lanes, as in a0-route-7's fix round (-0.207 ns on 15 endpoints), the paths that the patch round's enable chains are written for. Hold passes.
- electrical: the worst slews are the 13 loads of ``u_tags/net21227`` (0.951 ns at ss; a buf_4 on 799 um), which the patch round moves behind a buffer (scratch run above), then the 0.85 ns loads of a second tag-unit net and the write data of ``u_tagsnap0`` din0[4] and ``u_mesh2`` din0[0].
- clocks: the 6 pins at tt are on registers far from their far buffers (worst ``u_regs/ev_q[6]``), which the patch round gives a clock buffer of their own; the port register is ``u_mesh_fetch/mesh_wr_data[61]`` at 3.551 ns against the mean of 4.054 ns.
- The run ended ``SIGNOFF FAIL malekula_dce (not signed off): 24 passed; failed: routing, drc, lvs, slack, clocks; open: electrical``. record passed (17 of 17), antenna, equiv, rtl, bench, gatesim, coverage, mutants, ir, power and the other checks passed.
- drc: 5 m1.2 and 7 m2.2 spacing errors at the places of the router's last violations (x 2,564 to 2,654 um).
- routing and lvs: the violations that the round's last attempt left, in the tag unit's east part (x 2,560 to 2,690 um), shorts of signal nets against each other and against the rails; no open net. So the opens of a0-make-5 are gone with the change to nets of cells resized in place.
