a0-make-1: A0 rebuilt by make from an empty build folder
=========================================================

The machine was replaced between sessions, and the build folders of a0-route-7 (a0r7b, a0r7d) and of b0-route-7 and b0-route-8 went with it. ``make final`` was started from an empty build folder (build/flow) on 2026-12-24 at 00:25 UTC, with the scripts of commit 3d43243 (RTL af8651a), at the makefile's 8 threads, beside CI and early sign-off runs. It was still in the ECO round when the session had to land; what it reached is below. The later commits of the session changed only flow/eco_patch.tcl among the flow's files, which this run had not reached.

Every figure it reached equals that of a0-route-7, which was made stage by stage by hand with the flow of 5ea05c7 to detailed routing and c2be05d for the ECO round; the ECO scripts were reorganised since (their repair and routing moved into flow/eco_lib.tcl and flow/eco_session.tcl in 2667547), and gave the same result.

=========================================== ============ ============================ ============================
Stage (ss, func)                             Time, s      a0-make-1                    a0-route-7
=========================================== ============ ============================ ============================
synth                                        70
floorplan, pins, pdn                         21
global                                       208
place                                        197
cts: setup, hold, placement RC, ns           195          +0.034, +0.068               +0.034, +0.068
hold                                         36
global_route: setup, hold, ns                1,985        +0.014, +0.118               +0.014, +0.118
detail_route: violations at the first        8,481        79,940 to 0; 338 nets        79,940 to 0; 338 nets
iteration and at the end; antenna nets                                                 (7,284 s)
eco_clocks: setup, TNS, hold before, ns      141          -0.778, -150.977, -0.261     -0.778, -150.977, -0.261
eco: setup and hold after repair, ns         139          +0.010, +0.071               +0.010, +0.071
eco_hold                                     not ended                                 12,962 s
=========================================== ============ ============================ ============================

Times are from build/flow/logs/times.txt of the run; figures from its reports (reports/cts/slack.txt, reports/global_route/slack.txt, reports/eco/slack.txt) and logs. Detailed routing took 1,200 s longer than in a0-route-7, with the same iterations, while the CI run and the early sign-off runs shared the machine for part of it.

So make reproduces a0-route-7 from committed files as far as it was run. The whole of ``make signoff`` would take about 12 hours at 8 threads by the times above and a0-route-7's (ECO round 3.6 hours, fix round 2.2, patch round about 1.9, B0 and both sign-off runs about 1.5), which is more than one working session: it can finish only where the build folder survives from one session to the next, and no run of it as a whole has been made.
