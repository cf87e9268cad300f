Runs
====

Every run of A0 that decided something, in one table. Times are at ss, 1.60 V, 100 C in mode ``func``. The figures are those of the last stage at which the run was timed: before the clock tree with ideal clocks and placement parasitics, after it with placement parasitics, at global route and in a run stopped in detailed routing with global-route parasitics, and in a sign-off run with sign-off's own extraction. Area is the standard-cell area without taps. Overflow is that of global routing on met1 to met4. "not run" marks a figure that the run stopped before, and "not kept" one that was measured but not kept. The record of each run (a0-NAME.rst) gives the cause and the fix.

========== ======= ======== ============= ======= ========= ======== ======== ======= =========
Run        RTL     Flow     Stage reached WNS, ns TNS, ns   Hold, ns Overflow DRC     Area, um2
========== ======= ======== ============= ======= ========= ======== ======== ======= =========
a0-place-1 0196683 not kept placement     -1.196  -1135.704 -0.298   not kept not run 615,238
a0-place-2 01be9e9 not kept placement     +1.196  0         +0.146   22       not run 596,572
a0-place-3 73fd01c d534f98  placement     +1.012  0         +0.147   7        not run 596,926
a0-cts-1   73fd01c fe58539  clock tree    +0.033  0         -0.124   not run  not run not kept
a0-cts-2   73fd01c 371c7d2  clock tree    +0.012  0         +0.056   not run  not run not kept
a0-place-4 73fd01c not kept clock tree    -1.792  -3.462    +0.054   not run  not run not kept
a0-cts-3   73fd01c not kept clock tree    0.000   0         +0.051   not run  not run not kept
a0-route-1 73fd01c 4b378f6  sign-off      -2.597  -324      -0.296   0        0       684,597
a0-route-2 73fd01c not kept detail route  -0.421  -4.553    -0.066   0        not run not kept
a0-cts-4   01be9e9 31f28a4  clock tree    -0.004  -0.004    +0.054   not run  not run not kept
a0-route-3 a1ca4a4 31f28a4  global route  +0.006  0         +0.056   696      not run not kept
a0-route-4 a1ca4a4 0fd5bc8  detail route  -0.084  -0.933    +0.093   0        not run not kept
a0-cts-5   a1ca4a4 1a9a048  clock tree    +0.034  0         +0.051   not run  not run not kept
a0-route-5 a1ca4a4 1a9a048  global route  -0.089  -1.026    +0.071   0        not run not kept
a0-route-6 a1ca4a4 412812f  sign-off      -0.926  -200.7    -0.008   0        0       725,414
a0-route-7 af8651a c2be05d  pre-ECO       -0.778  -151.0    -0.261   0        not run not run
a0-route-7 af8651a c2be05d  ECO round     -0.760  -84.19    -0.159   0        1       768,970
a0-route-7 af8651a 2667547  fix round     -0.207  -1.764    +0.027   0        0       774,580
a0-route-7 af8651a 3d43243  patch round   +0.090  0         +0.027   0        0       774,730
a0-make-1  af8651a 3d43243  ECO session 1 +0.010  0         +0.071   0        not run not kept
a0-make-2  af8651a b9a5d50  ECO round     -1.234  -108.685  -0.202   not read 0       not read
a0-make-2  af8651a b02ec80  fix round     -1.208  -227.973  +0.016   not read 450     not read
a0-make-3  af8651a 3e8a312  fix round     +0.043  0         +0.071   11       39,183  not read
a0-make-4  af8651a f0ab71f  fix round     +0.043  0         +0.071   36       8       not read
a0-make-5  af8651a 025c666  fix round     -1.632  -489.2    +0.041   42       4       not read
a0-make-6  af8651a fc6b60e  fix round     -0.374  -13.02    +0.040   59       31      not read
a0-make-7  33bf43e 639cbc5  global route  -0.954  -228.914  -0.054   0        not run 763,692
a0-make-7  33bf43e 51197b7  global route  -0.001  -0.001    +0.056   15       not run 763,692
a0-make-7  33bf43e 51197b7  pre-ECO       -0.794  -144.748  -0.320   15       0       not kept
a0-make-7  33bf43e 51197b7  ECO session 1 +0.031  0         +0.050   15       not run 764,997
a0-make-7  33bf43e 6c75c6b  ECO round     -0.664  -46.77    -0.008   15       0       770,015
a0-make-7  33bf43e d80e10f  fix round     -0.248  -9.543    +0.001   8        0       770,190
a0-make-7  33bf43e 664b14d  sign-off      -0.249  -9.122    +0.012   1        0       770,550
a0-make-7  33bf43e 912a538  sign-off      -0.189  -9.359    +0.000   1        0       770,740
========== ======= ======== ============= ======= ========= ======== ======== ======= =========

a0-cts-1 was run by hand on a copy of the a0-place-3 database. a0-route-2 and a0-route-4 were stopped in detailed routing, a0-route-3 at its global-route overflow, for which the slack is that after the tree. The RTL of a0-cts-1 to a0-route-2 is that of the freeze (01be9e9), committed again at 73fd01c with no change to rtl/. a0-route-6 was judged by sign-off on its database before the ECO stage, whose own routing had not finished; its hold is that of ff, the worst corner. B0 was tried once on that database (b0-dev-1); b0-budgets-1 records the early runs that show B0's own port budgets do not bind in sign-off. a0-route-7 has four rows, each from sign-off on its own database: its detailed-route database before the ECO round (timing checks only), the final database after the ECO round, after the fix round (flow/eco_fix.tcl) and after the patch round (flow/eco_patch.tcl), each in full; hold is that of the worst corner. Its flow is 5ea05c7 to detailed routing, c2be05d for the ECO round, 2667547 for the fix round and 3d43243 for the patch round, whose row comes from sign-off in full on the patch round's final database (the run's output was read before the machine was replaced; no excerpt is kept). B0 was made from the fix round's final database in b0-route-7 and from the patch round's in b0-route-8. a0-make-1 is A0 rebuilt by make from an empty build folder on a new machine, timed by the ECO round's own extraction after its first session, as far as it ran in one session; every figure it reached equals a0-route-7's. a0-trunk-1 to a0-trunk-3, recorded together, are trials on a0-make-1's detailed-route database of the mending of clock nets over the slew limit that the ECO and fix rounds now make; their figures are not A0's and have no row. a0-patch-proxy-1 ran the patch round on the same database as a test of its code, and has no row either. a0-make-2 is ``make final`` on a0-make-1's build folder with the ECO round's mending of clock nets; its first try stopped in the ECO hold session's first antenna round (DRT-0352). Its third try ran the ECO round to the end and stopped in the fix round's setup repair (GRT-0703); its seventh try ran the fix round to the end. Its two rows are timed by the flow's own extraction at ss on the routed result of each round (the fix round's and the patch round's extraction sessions), so their hold is that of ss, not the worst corner; DRC is the detailed router's own count at the end of the round, and overflow and area were not read. The fix round's result did not route clean and was not judged by sign-off. An eighth try without the fix round's useful skew was cut by the session's end in the fix round's routing (runs/a0-make-2.rst). a0-make-3 is ``make eco_fix`` on the same build folder with the fix round's routing in cycles and then with its global route run without layer adjustments and the nets near its congestion routed again; its row gives the ss session's estimates at ss (slack, TNS and hold as placed), the congested gcells of that global route, and the router's count when the run was stopped by hand in its third attempt; the round did not end (runs/a0-make-3.rst). a0-make-4 is the same command without the rip-up near the congestion and with routing in capped cycles; its row gives the same estimates, the congested gcells of its global route without adjustments, and the router's count at the end of its second cycle, after which the run was stopped by hand; the round did not end (runs/a0-make-4.rst). a0-make-5 is the same command with a cycle's rip-up cut to the nets with the fewest pins of each violation, a nor2_1 moved out of a boxed-in pin row, and cycles that stop without progress; its fix round ended, and its row comes from sign-off in full on a final database made from the fix round's result by flow/final.tcl and flow/stream.sh with FINAL_STAGE=eco_fix in a scratch folder (tmp/fixfinal2), the patch round having been stopped; its DRC is sign-off's count of shorts (with 7 open nets besides), the overflow is the congested gcells of the round's global route, and hold is that of ff, the worst corner (runs/a0-make-5.rst). a0-make-6 is the same command with detoured nets given a spine within their pins' box as guides, the nets of cells resized in place taking new wires, and no cycles in the fix round; its first try, with the whole box as guides, was stopped in its first cycle. Its row comes from sign-off in full on a final database made from the second try's fix round in the same way (tmp/fixfinal3), with the same meaning of each column; its DRC is sign-off's count of shorts, with no open net (runs/a0-make-6.rst). a0-make-7 is ``make final`` from an empty build folder on the RTL with the three changes for the mesh rows of a frame start, mesh bursts after ``lite_rst_n`` and ``ECC_INJECT``; its first try stopped with GRT-0116 in the global route stage's last incremental route. Its first row is the second try, whose full route after that incremental route left no overflow but detoured nets of the critical paths; its second row is the third try, which keeps the incremental route's guides and its 15 congested gcells for detailed routing. Both rows give the stage's own figures at ss on global-route parasitics. Its pre-ECO row is the ECO round's extraction session on the routed database, with the detailed router's own count as DRC, and its ECO session 1 row the repair session's estimate after its repair, as in a0-make-1's row. Its ECO round row comes from sign-off in full on a final database made from the ECO round's result by flow/final.tcl and flow/stream.sh with FINAL_STAGE=eco in a scratch folder, as for a0-make-5 and a0-make-6; hold is that of ff, the worst corner, and DRC is sign-off's. Its fix round row comes from sign-off in full on a final database made from the fix round's result in the same way (FINAL_STAGE=eco_fix); overflow is the congested gcells of the round's global route. Its two sign-off rows are sign-off in full on the final databases of ``make final`` after the patch round, the first with the patch round of 664b14d and the second with that of 912a538, which balances port registers on their arrival midway between early and late; the second is the A0 of the current RTL (hold +0.000155 ns at tt). Overflow is the congested gcells of the patch round's global route. In both, hold is that of ff, the worst corner, and DRC is sign-off's (runs/a0-make-7.rst).
