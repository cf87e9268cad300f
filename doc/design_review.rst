Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. Each row is a fault that was shown with a concrete case. The plan, now the specification, carries every fix. R13 to R17 were found in a second review of the plan, after the fixes of R1 to R12.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``coord_ready`` is high in two cycles running. The port register cannot load the next group at the edge that transfers the first, so the first group is transferred twice. ``axi_arready``, ``lite_bready`` and ``lite_rready`` repeat an address or a response in the same way.
     - high
     - Each ready input of a channel on which the block sends drives the load enable of its output register, backed by a skid register.
     - bench runs test=random (seeds 1 and 2), and test=workload with ready held high
   * - R2
     - 216,000 tiles a second leave 381.9 cycles a tile. If a miss stalls all lanes until its refill returns, a refill latency of 50 cycles gives about 1,176 cycles a tile, enough for 2.6 views.
     - high
     - A hit on a busy line of the running view leaves with its line number and the resampler waits for the refill. Lanes stall only to allocate, and up to eight refills overlap.
     - bench run test=workload, ``workload_coords_per_cycle`` at least 2.682
   * - R3
     - With ``coord_ready`` low, a group in the skid buffer names a line of block A. The next group misses on block B of the same set while the other three ways are busy, so the named line is chosen and refilled with B before A's coordinate is read.
     - high
     - Victims exclude every line named in the skid buffer, and the resampler writes a refill requested in cycle t only after reading every coordinate transferred before t.
     - bench run test=sets
   * - R4
     - After power-up the snapshot memories hold random words, so the first restore of a view decodes errors or random valid tags. After ``rst_n`` in mid-traffic a stale saved entry can pass the owner check.
     - high
     - Eight ``saved`` bits are cleared by ``rst_n``. A view not saved since then is restored with invalid tags and frame-start state, and nothing is read.
     - bench run test=reset_core; gate simulation from random memory contents is not run yet
   * - R5
     - ``rst_n`` alone with eight refills and a burst outstanding. The credit count returns to eight while old credits still arrive, clear ``busy`` on reallocated lines and overrun the fetch unit's eight slots. Stale read beats are taken as the first beats of a new row.
     - high
     - ``rst_n`` also resets the fetch unit's request queue and this master's interconnect port, as the Integration notes require.
     - bench run test=core_reset
   * - R6
     - The supply rings of both SRAM macros lie behind obstructions on met1 to met4 and can be reached only by via4 from met5, which the block may not use for its own grid.
     - high
     - The top's met5 grid is pushed down into the block. Its straps are the supply pins and land on the SRAM rings and the block's met4 straps. Signals stay on met1 to met4.
     - sign-off's grid, ir and routing checks passed on the final A0 of run a0-make-7 (static drop 0.047% on VDD, 0.043% on VSS), and its grid and ir checks and every routing item on B0 of run b0-make-7; the placed grid lands 236 via4 on each SRAM ring net
   * - R7
     - At six lanes, five lanes need five blocks of one four-way set. Four are allocated, the fifth finds no victim because the other four are hit, and the group stalls for good.
     - medium
     - When a set cannot give every lane a line, the lanes with lines leave under ``coord_mask`` and the rest are looked up again as a group of their own.
     - protocol model of the pipeline at three lanes on two ways, bench run test=sets
   * - R8
     - ``lite_rst_n`` alone changes the view enables and mesh base registers at an arbitrary point of the ``clk`` cycle, on paths timed as synchronous. ``rst_n`` does the same to the interrupt status inputs.
     - medium
     - Flip-flops read by the other domain take their own domain's synchronized reset as a synchronous reset, and a register reset leaves every view disabled after the running tile. R14 completes the fix.
     - bench runs test=reset_lite and test=reset_core; sign-off's crossings check passed on run a0-make-7
   * - R9
     - The south row of macros was 2,446 um long against a west half of 1,420 um. With both members of a pair at R0 each shared address ran about 723 um, and the west strip of under 14 um could hold no taps.
     - medium
     - Three rows of pairs in the west with the state pair east of mesh A, one member of each pair mirrored, and a 40 um routing strip with a placement blockage at the west edge.
     - placement runs a0-place-2 and a0-place-3 (a few single-track overflows remain in the estimate), floorplan check in CI
   * - R10
     - A mesh address holds one AXI beat of 64 data bits, with no room for check bits. Coding one point an address would need 972 rows a pair against 512.
     - medium
     - None in the design. The code covers the tag snapshot and state pairs, and the specification states the soft-error limitation of the mesh.
     - bench run test=ecc on the coded pairs, requirements trace of the specification
   * - R11
     - The L2 budget allowed 0.8 ns for clock-to-output and setup. The scan flip-flop and the clock gate's enable setup take 1.24 ns, and the clock reaches the gate about 0.6 ns before its flip-flops.
     - low
     - Budget corrected in the specification, and L2 still closes.
     - placed timing at ss in runs a0-place-1 and a0-place-2, which led to allocation one cycle after the lookup
   * - R12
     - An SRAM's ``dout`` may drive only 27.6 fF, which a long wire to a distant capture register exceeds.
     - low
     - Capture registers are placed within about 120 um of the macro pins.
     - capture registers held within 120 um of the pins by global placement; sign-off's electrical check on run a0-make-7 found no pin over the capacitance or the slew limit at any corner
   * - R13
     - One view magnifies source pixels (0, 0) to (79, 44) onto its whole output. Its 60 blocks all stay cached, so in the next frame every lookup hits, no refill is requested and the resampler shows the old frame again.
     - high
     - At the first tile of a frame every valid bit of the view is cleared before its first lookup, whether its tags were restored or kept. ``busy`` and ``owner`` are unchanged.
     - bench run test=frames, protocol models
   * - R14
     - ``lite_rst_n`` falls just before a ``lite_clk`` edge. A synchronizer with asynchronous clear changes its output inside the setup window of the view-enable flip-flops, so the core can read a partly cleared or metastable setting. ``rst_n`` has the same fault toward the register domain.
     - medium
     - Each reset passes through two flip-flops without asynchronous clear, so assertion is clocked as well as release, and every flip-flop uses the result as a synchronous reset.
     - bench runs test=reset_lite and test=reset_core; sign-off's crossings check passed on run a0-make-7, and its slack check passed every item but setup at ss, whose 140 misses all start at the tag unit's snapshot chain and row sources, none at a reset synchronizer
   * - R15
     - View 5 is disabled while the source keeps sending its descriptors until its queue is full. Holding ``desc_ready`` low then blocks all eight views, and dropping the descriptor silently misleads the source.
     - high
     - Descriptors for a disabled view are accepted, discarded and counted, and disabling a view empties its queue. ``desc_ready`` is low only for a full queue of an enabled view.
     - bench runs test=errors (full queue, dropped descriptors) and test=edf (a view disabled while it runs)
   * - R16
     - Source position (7.5, 7.5) needs pixels 7 and 8 in both directions, which lie in four 8x8 blocks, while the lane looks up one block and sends one line number. About 23% of coordinates cross a block edge.
     - high
     - A refill of block (bx, by) brings the 9 by 9 pixels from (8 bx, 8 by), so one line covers bilinear interpolation anywhere in the block. Stated in the Interface and the Integration notes.
     - the Interface and the Integration notes; the bench checks that each coordinate's line holds its block, and nothing here reads pixels
   * - R17
     - The tile clock is 1000, view 0 is overdue at deadline 999 and view 1 is due at 1010. As an unsigned distance modulo 2^16, view 0 is 65,535 away and loses to every view whose deadline is still ahead.
     - medium
     - The key is the signed 16-bit value of deadline minus tile clock, smallest first. The tile clock ticks every 256 cycles and deadlines must stay within 32,767 ticks of it.
     - bench run test=edf, wrapped and overdue deadlines against the reference model
   * - R18
     - View 7 queues tile (0, 0) of a new frame while its own burst is outstanding, and is disabled before that burst ends. The fetch unit holds the frame restart back until the burst ends, but the restart request falls when the queue is emptied, so after the view is enabled again and sent tile (6, 3) it runs on rows of the old frame, or waits for rows that are never fetched. Found by a trial test written for a surviving mutant of an extra draw, after RTL freeze.
     - medium
     - Fixed in the RTL after freeze. The fetch unit keeps a restart held back by the view's own burst in a flag of the view until the burst ends, and the view holds no mesh rows while it waits, so no tile of it is picked on rows of the old frame. The Interface rule that a view enabled again starts with tile (0, 0) stays, because a tile (0, 0) discarded before it reaches the head of its queue still starts no frame, as a trial test shows.
     - bench run test=restart, outside the rule on purpose, with the view enabled again during and after the burst (without the fix the first case fails on rows of the old frame and the second stops at the watchdog)
