a0-make-3: the fix round's routing in cycles, then with room made around its congestion
=======================================================================================

``make eco_fix`` on the build folder of a0-make-2 (build/flow), whose ECO round's stamp stands, so that each try begins at the fix round. RTL af8651a; 8 threads. The fix round's extraction and ss sessions gave a0-make-2's eighth-try figures again in every try (reports/eco_fix/slack.txt): setup -1.234 ns (TNS -108.685) and hold -0.202 ns at ss on the ECO round's routed result, +0.043 ns and +0.071 ns after the repair; hold at ff -0.056 ns before the hold session's repair and +0.050 ns after, with 86 hold buffers; 169 nets new or changed.

Where the ECO round's result misses (scratch timing sessions on its database with the fix round's extraction, no database written):

- Setup at ss: 290 endpoints below 0. 287 of them are clock-gate enables (the gate clones of the tag unit's lane stages, of the interpolator lanes and of the coordinate output's skid gates), all on paths from ``u_tags/g_row[8].source[1]``, worst -0.859 ns. The other three are ``u_regs/lite_rdata[12]`` to ``[14]``, worst -1.234 ns.
- Hold at ff with scan free: 97 endpoints below the round's margin of 0.05 ns, 19 of them below 0, worst -0.134 ns (``u_tags/chain_out[3]``, a scan data pin).
- The ss session's repair placed 21 cells, removed 6, resized 25 and moved 1; the hold session placed 86 hold buffers. Of these, 8 placed, 9 resized, 1 removed and 12 hold buffers lie in the tag unit's east part (x 2,100 to 2,700 um, y 900 to 1,350 um).

First try: routing in cycles (flow 1ff1571, 2026-12-24 23:05 to 2026-12-25 00:34 UTC)
-------------------------------------------------------------------------------------

flow/eco_route_cycles.tcl routes in cycles: an attempt stops after 20 iterations, the nets that its report names lose their wires, a global route gives them new guides, and the next attempt starts from there.

- The first attempt went 1,543, 381 and 399 violations and stopped with DRT-0206 on ``u_tags/_02148_``, ``u_tags/_10912_`` and ``net28351``, as in a0-make-2's eighth try; the three nets lost their wires and got new guides.
- The next attempt reached 172 violations at its 18th iteration and ended at its 20th with 172 on 79 nets, as the eighth try had (it was deterministic up to there).
- Cycle 1: 75 of those nets lost their wires. The attempt went from 2,542 to 178 violations by its 15th iteration and stayed at 178 to its 20th, on 84 nets.
- Cycle 2 had started when the run was stopped by hand, since the cycles were not converging.

The attempt's report (172 violations) showed the cause. 40 violations lay on one net, ``u_tags/net26834``, from the buffer ``u_tags/wire26870`` at (2,442, 721) um to ``u_tags/_35045_`` at (2,580, 971) um, a nor2 that the ss session resized, so that the net lost its A0 wires. The net's guide ran up one met4 column at x 2,573 to 2,580 um from y 738 to 972 um, and the router left it shorted to nine other nets between y 889 and 972 um on met2 to met4. Another 28 lay on ``u_tags/g_row[19].source[11]``, a long met1 run at y 918 um shorted to its neighbours. The cycles gave these nets the same guides again.

Global-route trials (scratch runs of the hold session to its global route, 3 or 4 threads, the same database, none written)
---------------------------------------------------------------------------------------------------------------------------

The fix round's closing global route had 50 congested gcells, every one with a capacity of 0. The nets that keep their A0 wires take their tracks, and the global router counts them; the layer adjustments of flow/settings.tcl (0.35, 0.25, 0.05 and 0.05 on met1 to met4), which keep room for pin access in a route from scratch, come on top of that.

============================================================= ===================== ==================
Global route                                                  nets that lost wires  congested gcells
============================================================= ===================== ==================
flow's adjustments                                            none                  50
flow's adjustments, nets within 2 gcells of congestion ripped 4,762                 3,619
no adjustments                                                none                  34
no adjustments, nets within 0, 1, then 2 gcells ripped        2,011, 3,901, 1,910   52, 52, 52
no adjustments, nets within 2, then 4 gcells ripped           4,296, 1,946          11, 11
============================================================= ===================== ==================

Nets are ripped when the box of their pins meets a congested gcell grown by the margin; clock nets and nets whose pins span more than 600 um (width plus height) keep their wires. Without adjustments the guide of ``u_tags/net26834`` left the full column and went east round the dense area, up to x 2,829 um. The 11 gcells left after the 2-gcell rip-up lie at the edge of the ripped area (x 1,960 to 1,994 um, y 1,104 to 1,152 um, and x 2,250 um, y 1,304 to 1,331 um).

Second try: global route without adjustments and rip-up around its congestion (flow 3e8a312, from 00:35 UTC)
------------------------------------------------------------------------------------------------------------

flow/eco_route_cycles.tcl (route_with_room) now sets the adjustments to 0 for the round's global routes, reads the congestion report, takes the wires off the nets within two gcells of each congested gcell, and routes again, before the routing in cycles.

Figures (reports/eco_fix/slack.txt and the session's log):

- The global route without adjustments had 34 congested gcells; 4,296 nets near them lost their wires, and the route after that had 11, as in the scratch run.
- Detailed routing then started from 44,266 violations and went to 20,528 and 18,680 after its next two iterations, each of 5 to 8 minutes. After its fourth iteration (15,465 violations) it stopped with DRT-0206 on ``u_tags/_02148_`` and ``net28351`` once more.
- The routing began again from the database after the stop, on a new schedule, at 30,984 violations, and fell by about 1,000 an iteration: 27,597 after its eighth. It then stopped with DRT-0206 on ``u_tags/_10912_``, and the new start read 39,225, then 39,194 and 39,183.
- The run was stopped by hand at 03:10 UTC, since each stop threw away what the schedule had reached and the count rose at each new start. No attempt reached its 20th iteration, so no cycle ran.

Each stop cleared again the two nets of the first, since the retry read the names from the whole log; it now reads only what the stopped attempt wrote (9958eb6). No cell within 8 um of the two nets' unvisited pins (``u_tags/_25827_`` Y and ``output24507`` A) was placed, moved or resized by the fix round; in the log, the router's unvisited objects are the whole branch from each pin, ending in a met2 segment with no via at its far end, so the break lies where that branch met the rest of the net. The cause was not found.

A scratch run beside it (folder tmp/rip/dr1, 6 threads) made the same hold session and rip-up, took the wires off the two nets before routing, and ran one detailed route on the router's full schedule: 43,393, 20,685, 18,344, 15,517 and 14,349 violations after its first five iterations (0 to 4), with no stop. It was killed at 03:10 UTC by mistake together with the make run, whose session script it shares by name, and started again at 8 threads. Started again at 03:11 UTC, it gave the same counts to its fifth iteration (14,349 at 04:13 UTC), again with no stop, and was stopped there for the session's end; how far the full schedule gets was not seen.

What this run shows:

- Routing in 20-iteration cycles does not move the violations of the fix round's nets in the tag unit's east part. Their guides lead through gcells with no track left, and the same guides come back.
- A global route without adjustments, with the nets around the congestion routed again, leaves almost no congestion. But it hands the router about 4,300 nets in the densest part of the block, which starts at 44,000 violations and falls slowly, about as the ECO round's first routing did from 10,820 (0 after some 45 iterations, 2 h 10 min).
- Each DRT-0206 stop costs the whole schedule. The same two nets stop every first attempt at its fourth iteration; with their wires taken off beforehand, the scratch run went past that iteration.

Next: let the whole first attempt run on the full schedule, with the nets that earlier stops named taken off beforehand or the cause of the break found. That takes a session of its own, about three to four hours for the routing alone, before the antenna rounds, the patch round and sign-off.

Known weakness: the mending of a DRT-1231 stop is now written twice, in flow/eco_lib.tcl (eco_route, which the ECO round still uses) and in flow/eco_route_cycles.tcl (stopped_nets). Moving the ECO round to the new file would change its stage key and rebuild it (about 4.4 hours), so both stay for now.
