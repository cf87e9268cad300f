a0-make-7: A0 rebuilt on the current RTL
========================================

The machine was replaced between sessions and the build folder went with it, so ``make final`` was started from an empty build folder on 2026-12-26 at 04:09 UTC, at 8 threads, on RTL 33bf43e (the three changes for the mesh rows of a frame start, mesh bursts after ``lite_rst_n`` and ``ECC_INJECT``). The flow is that of a0-make-6 (fc6b60e) with one change to the global route stage, below.

Global route
------------

The first try stopped at the end of the global route stage, in the last incremental route after the second setup repair::

    [INFO RSZ-0038] Inserted 38 buffers in 37 nets.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first incremental route of the stage, after 1,630 buffers and 6,300 resizes, had ended without overflow, and the full route at the start of the stage had cleared its overflow in 17 extra iterations. The incremental route keeps the guides of every net it does not rip up, so it has fewer ways round a congested gcell than a full route. The stage now ends its last incremental route with congestion allowed and then makes every guide again with a full route of 30 congestion iterations, which stops the stage on any overflow (639cbc5). The second try's full route left no overflow (met1 39.2%, met2 34.8%, met3 28.3%, met4 20.3% of resources), in 1 minute 51 seconds.

========================================= ===================== =====================
Stage (ss, func)                           a0-make-7             a0-make-1 (RTL af8651a)
========================================= ===================== =====================
synth, floorplan to place, s               64, 159, 128          70, 21, 208, 197
cts: setup, hold, ns                       +0.028, +0.061        +0.034, +0.068
global_route: setup (TNS), hold, ns        -0.954 (-228.9),      +0.014, +0.118
                                           -0.054
global_route: time, s                      2,056                 1,985
cell area without taps, um2                763,692               not kept
========================================= ===================== =====================

The slack after the stage is far below a0-make-1's. Its worst paths (scratch session on the stage's database, global-route parasitics) run from the tag snapshot chain's ``u_tags/chain_out[31]`` through seven buffers that repair_design put on its long wire (2.6 ns) and through ``u_tags/_32646_`` (nor2_8, 0.206 pF on one load, 0.95 ns) into the stall term at the tag unit's clock gate enables, the path class that the ECO round repairs after detailed routing (a0-route-7: -0.778 ns before it, +0.010 ns after its first session). Detailed routing was started on this database.
