Specification
=============

Malekula-DCE is the dewarp context engine of a surround-view ISP. It turns the warp meshes of eight views (four cameras, two views each, 1280x720 at 30 frames per second) into source coordinates for the neighbouring resampler, ``LANES`` coordinates a cycle, and keeps the tags of the resampler's source cache. At every tile boundary it can change view. It then saves the outgoing view's cache tags and line-buffer pointer and restores those of the incoming view. The block is flat, in sky130_fd_sc_hd, and runs at 82.5 MHz in the ss, 1.60 V, 100 C corner with eight SRAM macros and about 35,000 standard cells.

The behaviour at the ports and registers is fixed by the Interface. This document describes how the block is built to meet it.

============================================ ==================================================
Item                                         Name
============================================ ==================================================
Top module and sign-off level of revision A0 ``malekula_dce``
Revision B0, the I/O ECO of the A0 database  ``malekula_dce_b0``
Core clock and its reset                     ``clk`` (12.121 ns), ``rst_n``
Register clock and its reset                 ``lite_clk`` (24.242 ns), ``lite_rst_n``
Modes                                        ``func``, and ``shift`` (scan shift at 20 MHz)
Sizing parameter                             ``LANES`` in ``dce_pkg``, 4 by default, 3 to 6
Module prefix                                ``dce_``
============================================ ==================================================

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Modules
     - Function
   * - Stream ingress
     - ``dce_ingress``
     - Accepts tile descriptors, checks them, writes each with its check bits into its view's queue in the state memory, and keeps every view's head descriptor in registers.
   * - EDF scheduler
     - ``dce_scheduler``
     - Picks the next tile among the eligible views by earliest deadline and keeps the tile clock.
   * - Mesh interpolator
     - ``dce_interp``, ``dce_interp_lane`` (``LANES`` copies), ``dce_mesh_fetch``
     - Walks the tile, selects the four corner points of each lane's mesh cell and interpolates them to an s11.4 source coordinate. ``dce_mesh_fetch`` is the AXI4 read master that brings mesh rows into the mesh memories.
   * - Tag unit
     - ``dce_tags``, ``dce_miss_link``
     - Holds the 128 tags in flip-flops, looks up every lane each cycle, raises the lockstep stall, allocates victims and sends misses on the credit link.
   * - Context engine
     - ``dce_context``, ``dce_secded_enc``, ``dce_secded_dec``
     - Saves the outgoing view's tags and view state and restores the incoming view's, with the (64,57) code on every word.
   * - Coordinate output
     - ``dce_coord_out``
     - Two-entry skid buffer whose head is the set of coordinate port registers, and the line-buffer pointer.
   * - Registers
     - ``dce_regs``
     - AXI4-Lite slave, control and status registers, event counters and the interrupt.

The kit cells are reached only through wrappers: ``dce_sram_512x32`` and ``dce_sram_256x32`` (port 0 writes, port 1 reads, read data registered beside the macro), ``dce_clock_gate`` (sky130_fd_sc_hd__sdlclkp with its test enable on ``scan_en``) and ``dce_reset_sync``. The top module instantiates the eight SRAM wrappers and connects the units.

Pipeline
--------

A tile is 64x16 output pixels, so a frame of a view is 20x45 tiles. The mesh has one point every 16 pixels, 81x46 points a view. A tile spans four mesh cells across and one down, so it uses the ten points in columns 4 tx to 4 tx + 4 of rows ty and ty + 1. At four lanes a tile is 256 groups and takes 256 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - I1
     - Tile walk. Pixel position of each lane, mesh cell and fractions.
   * - I2
     - Corner points of each lane's cell selected from the window registers.
   * - I3, I4
     - Bilinear sum of four products, rounding to s11.4 and clamping to the source frame, as the Interface defines under Coordinates. A 16x9 multiply with its add fits one stage.
   * - L1
     - Source block of each lane, registered one-hot bank and set selects, registered same-block flags for every pair of lanes.
   * - L2
     - Tag read by AND-OR on the one-hot row selects, four-way compare and the lockstep stall. Allocation follows in the next cycle, from registers.
   * - O1
     - Coordinate skid buffer of two entries, the first of which is the port register set.

The interpolator takes a tile when ``pick_valid`` is high, the tile being issued has at most 16 groups left to issue (or none is being issued), and its next-tile slot is free. On the take the scheduler pops the view's head descriptor, the context engine prepares the restore if the view changes, and the interpolator reads the tile's ten mesh points into the window registers of the next-tile slot. ``preload_done`` marks the end of that read, after which the fetch unit may replace the rows. The first group of the next tile follows the last group of the current one with no bubble, unless, in the cycles before the take, a descriptor enters the empty queue of an enabled view or the picked view is disabled. The scheduler offers no pick while an enabled view's queued head is still being read, nor until a whole sweep has run after it, and it withdraws a pick whose view is disabled, so the take can come after the 16-groups point. The next tile then follows at most 6 cycles later than it would have (2 for a disable), at four and at six lanes, and each further such descriptor or disable in those cycles can add at most 12 cycles. No data changes and the deadline order is kept. The first group of a tile carries ``swap`` when its view differs from that of the tile taken before it, and on the first tile after reset. It carries ``frame_start`` when the tile is (0, 0).

The L2 stall holds I1 to L2 in the cycle in which it is raised. It is raised while a group in L2 still has a lane without a line, while a first group waits for its swap, in the frame-start clear cycle, and while ``out_space`` is low with a group in L2. The stall is late in the cycle, so it drives only the enables of the clock gates of the stage registers (enable = ~stall) and reaches no other logic. It is computed in ``LANES`` + 2 copies, each from source flip-flops of its own, so that no single net carries the whole fanout (section L2 stall and register copies).

``coord_ready`` drives the load enable of the port registers directly, with the second skid entry behind them, so a group is never repeated or dropped when ready stays high. ``out_space`` comes from a register. It is high when the skid buffer held at most one group at the end of the previous cycle, so a group pushed in this cycle always has room.

The line-buffer pointer of the running view lives in ``dce_coord_out``. A group pushed with both ``first`` and ``frame_start`` set takes zero, any other group takes the pointer register, and the register becomes the group's value plus one. The context engine loads the register during a swap, when no group is pushed.

Descriptor queues and scheduling
--------------------------------

A descriptor transferred at the port is registered and then written to the ingress input buffer of three entries, in order of arrival. The descriptor at the head of the buffer is checked. One with a reserved bit set or a tile outside the frame is discarded and counted as ``ev_desc_err``. One for a view whose ``VIEW_EN`` bit is clear is discarded and counted as ``ev_desc_drop``. Any other descriptor is encoded and written to row ``tail`` of its view's queue in the state memory, at address view x 32 + ``tail``. Each view's queue is a ring of rows 0 to 29 with its own head pointer and count in flip-flops. The head descriptor of each view is held decoded in a register. It is always read from the state memory, also for a descriptor that enters an empty queue. A head read whose word has a double error discards the descriptor and reads the next one.

The head of the input buffer waits while its view is enabled and its queue holds 30, and while a save has the state memory's write port. The ``desc_ready`` register is set a cycle ahead and keeps room for a transfer still in the port register. The Interface, section Descriptor format, gives when ``desc_ready`` is high. When a ``VIEW_EN`` bit falls, ingress empties that view's queue in the next cycle. A tile of the view that has already been taken, including one waiting in the next-tile slot, completes.

The tile clock is a 16-bit counter that advances once every 256 cycles of ``clk`` from the end of ``rst_n``. A view is eligible when its ``VIEW_EN`` bit is set, its head register holds a descriptor, and the fetch unit holds its mesh rows ``tile_y`` and ``tile_y`` + 1. The key of a view is the signed 16-bit value of ``deadline - tile_clock``, and the smallest key wins, so an overdue view goes first. Equal keys go to the lower view number. The eight keys are compared in a registered tree, and ``pick_valid`` falls in the cycle after a take until the pick has been recomputed with the new heads.

Mesh fetch
----------

The fetch unit keeps three mesh rows of every view in the mesh memories, row r in slot r mod 3. For each view it records the row held in each slot. A view wants the rows from its head descriptor's ``tile_y`` to ``tile_y`` + 2, up to row 45. A wanted row that is not held is fetched once the row in its slot is not needed by a taken tile that is still waiting for ``preload_done``. Rows of one view are fetched in increasing order, and a head descriptor at tile (0, 0) starts a new frame, in which every row is fetched again. Views with a row to fetch are served in round-robin order after the view last served. No burst is started for a disabled view.

One burst is outstanding at a time. The burst of row r of view v reads 41 beats from ``MESH_BASE[v]`` + 512 r. Beat k is written to address (v mod 4) x 123 + (r mod 3) x 41 + k of the view's mesh pair, with bits 31:0 to the even macro and bits 63:32 to the odd one. A response of SLVERR or DECERR raises ``ev_axi_err`` once for the burst, and the row is used as returned. ``axi_rready`` is high whenever ``rst_n`` is not in effect. The row being written is never a row being read, since a slot is refilled only after every tile that uses its old row has read it.

Tag protocol
------------

The lookup rules, the outcomes where requests meet and the rules for a swap are those of the Interface, sections Source cache and Context swap. The resampler's ordering rule for refills is stated in the Integration notes. This section fixes what L1 and L2 do in each cycle to follow those rules.

L1 forms bx = x[14:7] and by = y[14:7] of every lane, which are non-negative because the coordinates are clamped. It registers a one-hot select of the lane's row (bank and set, 32 rows), the 11-bit tag ``{by[7:2], bx[7:3]}`` and a same-block flag for every pair of lanes.

L2 holds the tag array, the per-line ``busy`` and ``owner`` states, a three-bit pseudo-LRU tree for each of the 32 sets, and the credit count (0 to 8). Its lookup cycle does the following:

1. Every lane reads the four ways of its row by AND-OR on its select and hits on a way that is valid and whose tag matches. No owner compare is needed, because every valid entry belongs to the running view: an allocation sets the owner to the running view, and ``swap_done`` clears every entry owned by another view. The protocol models hold this as an invariant.
2. The lanes that are neither hit nor served by this cycle's allocation raise the stall. The lowest-numbered of them becomes the next request, which is registered with its row select, its block, the lanes on the same block that miss, the ways of that row that the group hits, and the ways of that row that ``wait_mask`` names.

The allocation cycle works from the request registers only. The victim is a way of the row that is not busy, that the group hit in the lookup and ``wait_mask`` named then exclude, and the row's pseudo-LRU tree chooses among the rest. An allocation also needs a credit. It writes the tag, sets ``valid`` and ``busy``, sets ``owner`` to the running view, points the tree away from the way, takes a credit and raises ``miss_req``, and the lanes on the request's block take the new line in the same cycle. The group leaves when every lane in its mask has a line and ``out_space`` is high. A group with k blocks that miss therefore spends k + 1 cycles in L2. The waiting lines are taken from the lookup cycle because nothing is pushed while the group stalls, so they are a superset of those of the allocation cycle.

Every state change is written at the end of the cycle and is seen by the lookup of the next cycle, with no bypass. The victim check uses ``busy`` as it stood at the start of the cycle, so a line freed by a credit becomes a candidate one cycle later, and a line allocated in the previous cycle is already busy. A credit and an allocation in one cycle both take effect and leave the count unchanged. A credit for a line that is not busy is dropped and raises ``ev_link_err``. Credits are accepted in every cycle, including the cycles of a swap. Above four lanes, when every way of the request's row is hit by the group, the lanes that had lines leave under ``coord_mask`` and the rest stay in L2 as a group of their own. That logic is generated only when ``LANES`` exceeds the four ways.

``wait_mask`` names the lines of every valid lane of both skid entries, including the group on the port. Together with the resampler's ordering rule it ensures that no line is refilled while a coordinate that names it has still to be read.

When L2 holds a first group with ``swap`` set, it looks nothing up and allocates nothing until ``swap_done``. It raises ``swap_req`` and shifts the tag array as a chain on ``chain_shift`` (slot k takes slot k + 1, slot 31 takes ``chain_in``, ``chain_out`` is slot 0). On ``swap_done`` it clears every valid bit whose line's ``owner`` is not the incoming view. When L2 then holds a first group with ``frame_start`` set, it spends one cycle clearing every valid bit before the lookup, so no block of the previous frame is reused. ``busy``, ``owner`` and the trees are never cleared except by ``rst_n``.

Context swap
------------

A swap starts when the interpolator takes a tile whose view differs from the loaded one. The context engine then starts the restore reads of the incoming view's tag snapshot and view state and keeps them far enough ahead that the first shift does not wait for the memory. Nothing is read for a view whose ``saved`` bit is clear or whose tile starts a frame, and zeros are shifted in instead.

When ``swap_req`` rises, the context engine shifts the tag array 32 times. Each shift writes the outgoing payload (row k of the snapshot, the four entries of lines 4k to 4k + 3) to the tag snapshot at view x 64 + k, and shifts in the decoded restore payload of the same row. Nothing is saved when no view is loaded. In parallel the outgoing view's line-buffer pointer is written to row 30 of its state block and the incoming view's row 30 is read and loaded with ``lbptr_load``. A view that is not restored from memory gets zero. The context engine then pulses ``swap_done`` and sets the outgoing view's ``saved`` bit. A refill in flight keeps its line busy across the swap, so the swap never waits for one.

The budget below counts cycles from T, the cycle in which the last group of the outgoing tile is transferred with ``coord_ready`` high. The first group of the incoming tile is then already in L2.

=================== ==========================================================================
Cycle               Event
=================== ==========================================================================
T                   Last outgoing group transferred, ``swap_req`` raised
T + 1 to T + 32     32 chain shifts, view state written and read
T + 33              ``swap_done``, entries owned by other views made invalid
T + 34              Frame-start clear, first tile of a frame only
T + 35 to T + 39    Lookup of the first incoming group, then one allocation a cycle for up to four blocks
T + 40              First incoming group transferred
=================== ==========================================================================

The gap is at most 39 cycles at four lanes and 41 at six, against the 56 of the Interface. The margin of at least 15 cycles covers a slower restore path or extra register stages in the context engine. When refills are in flight, the first incoming group may also wait for a credit, which this budget does not cover.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - Instances
     - Macro
     - Pair
     - Contents
   * - ``u_mesh0``, ``u_mesh1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Mesh A
     - Views 0 to 3, even columns in ``u_mesh0``, odd columns in ``u_mesh1``
   * - ``u_mesh2``, ``u_mesh3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Mesh B
     - Views 4 to 7, even columns in ``u_mesh2``, odd columns in ``u_mesh3``
   * - ``u_tagsnap0``, ``u_tagsnap1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Tag snapshot
     - Codeword bits 31:0 and 63:32 of the saved tag rows
   * - ``u_state0``, ``u_state1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - State
     - Codeword bits 31:0 and 63:32 of the descriptor queues and view states

Port 0 of every macro only writes and port 1 only reads. A save writes on port 0 while the restore reads on port 1, and the two never name the same view.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Pair
     - Address
     - Use
   * - Mesh
     - (v mod 4) x 123 + (row mod 3) x 41 + column div 2
     - 492 of 512 rows. A point of even column lies in the even macro, a point of odd column in the odd one.
   * - Tag snapshot
     - view x 64 + row
     - Rows 0 to 31 of each view hold one payload each, rows 32 to 63 are unused.
   * - State
     - view x 32 + row
     - Rows 0 to 29 are the descriptor queue, row 30 is the view state, row 31 is unused.

The mesh macros hold raw points in the format of the Interface, section Mesh format. The two macros of the tag snapshot and state pairs share an address and hold the two halves of one 64-bit codeword of the Interface, section Error correction, with the payloads given there.

A macro's read data leaves after the falling edge of its clock and is captured at the next rising edge by the wrapper's register, with no logic between. Decoding happens in the following cycle. Read data is thus valid in the wrapper's register two cycles after the cycle that presented the address. The SRAM models are typical only, so every timing figure that rests on them is an estimate.

Error correction
----------------

``dce_secded_enc`` and ``dce_secded_dec`` implement the code of the Interface, section Error correction. The context engine encodes and decodes tag rows and view states, and ingress encodes and decodes descriptors. A corrected word raises ``ev_ecc_corr_q`` on a descriptor read and ``ev_ecc_corr_c`` on a restore read. An uncorrectable word raises ``ev_ecc_uncorr_q`` or ``ev_ecc_uncorr_c`` in the same way. The Interface gives what follows an uncorrectable word.

An armed injection is applied as the XOR of ``inject_flip`` onto the next codeword written to its target, by ingress for the descriptor queue and by the context engine for the other two. The unit that applies it raises its ``inject_used`` level, which the register block answers by clearing ``ARMED``.

Registers and events
--------------------

The registers, the AXI4-Lite slave and the interrupt status live in the ``lite_clk`` domain. The event counters live in the ``clk`` domain, are cleared by ``rst_n``, and are read across as synchronous paths. Each event pulse is stretched to two ``clk`` cycles before the ``lite_clk`` domain samples it. Since a ``lite_clk`` edge falls on every second ``clk`` edge, exactly one of them sees the pulse. An event that coincides with a write of one to its ``IRQ_STATUS`` bit leaves the bit set, so no event is lost. ``CORE_RESET`` reads one while ``rst_n`` is in effect, and the counters then read zero.

Clocking
--------

``clk`` clocks the whole core and every SRAM. ``lite_clk`` is the top's divide-by-two of ``clk`` and enters on its own pin. It is declared as a generated clock of ``clk`` with aligned edges, and the window that the Integration notes give for the delay of the top's divider is covered by extra uncertainty between the two clocks. Paths between the two domains are ordinary synchronous paths with no synchronizer and no timing exception, and each has at least one ``clk`` period. Every clock has a setup uncertainty of 0.36 ns and a hold uncertainty of 0.05 ns.

================ ========= =========
Clock            Period    Mode
================ ========= =========
``clk``          12.121 ns ``func``
``lite_clk``     24.242 ns ``func``
both clock pins  50 ns     ``shift``
================ ========= =========

Groups of registers that are enabled together (stage registers held by the stall, tag entries, window registers) are clocked through ``dce_clock_gate``, one gate for every 16 to 64 flip-flops. A gate in front of flip-flops whose reset must act while the enable is low has the reset ORed into its enable.

The layout clones every gate for each cluster of its flip-flops, so that a gate's clock arrives at most one cell delay ahead of its flip-flops. A cluster holds at most 16 flip-flops within a box of 80 um half perimeter, and its clone is placed at the cluster's centre, with the gate's enable, test enable and clock, and drives the cluster directly. The tree builder then balances the clock pins of the gates and of the ungated flip-flops as its sinks. The L2 path allows the gate's clock 0.6 ns ahead of its flip-flops (section L2 cycle). A sky130_fd_sc_hd__sdlclkp_4 that drives 16 flip-flops over about 150 um of wire switches in about 0.3 ns at ss, so one level fits the budget, while a buffer between gate and flip-flops adds 0.35 to 0.45 ns and does not.

========================================== ==================
Figure, run a0-route-3 after the tree      Value
========================================== ==================
Clock gates in the RTL                     149
Gate clock pins after cloning              2,033
Flip-flops a gate, largest                 16
Levels between gate and flip-flops         0
Gate lead at ss, placement parasitics      0.275 to 0.420 ns
========================================== ==================

The SRAM clock pins take ``clk`` ungated and must not arrive later than their capture registers, since the read has only half a cycle. Each SRAM clock pin has its own sky130_fd_sc_hd__clkbuf_8 beside it, fed by a clkbuf_16 at the nearest tree net that switches early enough, so the long wire hangs on the clkbuf_16 and the pin sees a sharp edge. Each SRAM signal input likewise has a sky130_fd_sc_hd__buf_4 beside its pin, so that the long nets into the macros end on a cell input rather than on the macro pin, which has no antenna diode. Where the clkbuf_16 stands more than 600 um from the pin, clkbuf_16 repeaters stand on the straight line between them, one every 600 um. The ``clk`` port itself drives only clkbuf_16s beside it, which take the wires of 1.3 to 1.8 mm to the root buffers of the trees: the tree builder leaves one for both roots, and the ECO round gives each root its own (below).

The block is flat, so its timing is flat: every path is timed in one netlist from pin to pin, with no timing model of a partition in between. The clock trees are built after placement at ss alone, and hold is repaired at ff in a session of its own, because with both corners loaded a generated clock's latency mixes them. Sign-off holds the registers on port paths to within 0.5 ns of their clock's mean arrival, and the clock-tree stage moves the clock pins of those registers and their clock gates toward that mean.

A gate's lead is a cost to its own enable, which must arrive a lead earlier than a flip-flop's data would. On the routed database of run a0-route-7, after its ECO round, 264 of the 275 endpoints that missed setup were gate enables behind the tag unit's row-select logic. After the ECO round, the fix round (flow/eco_fix.tcl) therefore puts a delay cell (sky130_fd_sc_hd__clkbuf_2 or clkdlybuf4s15, 18, 25 or 50) in front of such a gate's clock pin where the gate's own flip-flops can take the later clock (useful skew): every path out of them keeps 0.15 ns of setup slack, every path into them and into the enable keeps 0.15 ns of hold slack at ss with scan free, no register on a port path is among them, and none moves past 1.2 ns after its clock's mean, against sign-off's 1.5 ns in the ``shift`` mode. Hold at ff is repaired after it. The record of run a0-route-7 gives the gates delayed and the result. In run a0-make-2 the same useful skew delayed 455 gates without moving the worst setup, and the extra clock wiring left the round's routing in the tag unit's east part at 450 violations, so the fix round no longer applies it (eco_fix_skew_passes 0 in flow/eco_fix.tcl), and the gate enables are left to timing repair and to the patch round.

The gates whose own flip-flops have no such room take the time on the enable's side instead, where the fix round's timing repair has not already built a tree for them. The patch round (flow/eco_patch.tcl), after the fix round, traces each gate enable that misses setup by less than 0.05 ns back through buffers to the first logic cell. Where the enables that meet there lie within 150 um of each other (width and height of their box together), they get a chain of their own: a sky130_fd_sc_hd__buf_16 beside that cell and one at the enables' centre, one every 900 um on the line between. In run a0-route-7 the stall term of the tag unit reached its 15 gates through five or six buf_16 in series, each with its own load group, where two suffice for the distance. Enables spread wider keep the fix round's tree: in run a0-make-7 the same term fed 136 enables in 33 groups over the tag unit, and a uniform chain or tree to them read worse than the repaired tree on the round's estimate (worst enable -0.882 ns with a chain to an end buffer in each group, -0.237 ns with a tree of three levels, against -0.189 ns), since the repaired tree gives the short branches to the critical gates. The same round gives each register that lies more than 100 um from its far buffer a sky130_fd_sc_hd__clkbuf_4 beside it, fed from the far buffer's own input, so that its clock pin sees a short wire; a register with less than 0.05 ns of setup slack at its data pins keeps its far buffer, since the new buffer brings its clock about 0.1 ns earlier.

Clock nets over 0.70 ns of slew at ss, against sign-off's 0.75 ns, are mended in the ECO and fix rounds (flow/eco_lib.tcl, procedures split_upper_nets and route_on_upper_layers). After a0-route-7's patch round, sign-off read 10 of its 15 slew misses on two such nets, which the router had laid largely on met1 and met2, at about 0.89 ohm/um against about 0.16 on met3 and met4: ``clk_port_clock``, from the ``clk`` port's clkbuf_16 to both root buffers (0.841 ns), and ``clknet_5_10__leaf_clk_regs`` (0.787 ns). At the end of the round's ss session, a listed net whose loads lie in groups more than 500 um apart (width and height of a group's box together) keeps the group nearest its driver, and each other group gets a copy of the driver beside it, on the same input; the port's clkbuf_16 so gets one copy for each root buffer, since the two lie 943 um apart and one driver could not take both wires (0.707 ns at its own output with the wire on met3 and met4). The round's hold session, after its first detailed route and ahead of its antenna rounds, puts a diode beside each sink of these nets and routes them again with the router's layers narrowed to met3 and met4 for that route alone. The router's clock layer range did not keep them off met1. The fix round reads the new wires in its extraction and repairs setup at ss and hold at ff on them; the patch round, which repairs no hold at ff, leaves clock nets as they are. On a0-make-1's detailed-route database the six nets so made read at most 0.515 ns at ss, and the roots arrived 0.15 to 0.21 ns earlier at ss and 70 to 95 ps earlier at ff, which took as much hold from the paths from ``clk`` to ``lite_clk`` (worst -0.057 ns at ff before any hold repair). The trials are recorded as a0-trunk-1 to a0-trunk-3.

Resets
------

Each reset enters through ``dce_reset_sync``, two flip-flops of its own domain without asynchronous clear. Assertion and release both take effect on a clock edge, two cycles after the pin changes. Every flip-flop of the block uses the synchronized reset of its domain as a synchronous reset, or has no reset where its value does not matter (stage data, window registers, SRAM capture registers). A flip-flop read by the other domain must not see a reset asserted between clock edges, because the crossing is timed as synchronous and has no synchronizer. Since every reset acts on a clock edge, the clocks must run while a reset is held. ``test_mode`` passes the reset pins around the synchronizers for scan.

While a domain is in reset, no port of that domain accepts a transfer. The Interface, section Resets, lists the outputs that are held low.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - State
     - ``rst_n`` alone
     - ``lite_rst_n`` alone
   * - Descriptor queues and head registers
     - Emptied
     - Emptied in the next cycle, since every view is disabled
   * - Tile clock, scheduler, interpolator, skid buffer
     - Cleared
     - Kept. The running tile completes and no tile is taken.
   * - Mesh slots of every view
     - Emptied
     - Kept. A burst in flight completes and no new one starts.
   * - Tags, ``busy``, ``owner``, pseudo-LRU trees
     - Cleared
     - Kept
   * - Credits
     - Eight
     - Kept
   * - ``saved`` bits, loaded view
     - Cleared, no view loaded
     - Kept
   * - Event counters
     - Cleared
     - Kept
   * - ``CTRL``, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``ECC_INJECT``, ``MESH_BASE``
     - Kept, no status bit set
     - Cleared
   * - AXI4-Lite slave
     - Accepts transfers
     - Cleared, accepts nothing

A ``rst_n`` of the block alone is safe only because the top resets the fetch unit's request queue and this master's interconnect port with it, as the Integration notes require.

L2 stall and register copies
----------------------------

The L2 lookup reads the row of every lane from the tag array through AND-OR trees that are selected by one-hot row selects, compares the four ways and raises the stall. The stall ends at the enables of the clock gates of the stage registers in ``dce_tags`` and ``dce_interp``. Both ends of this path are built from register copies, so that no single flip-flop or net carries the whole fanout.

Each lane holds four copies of its row select, one for each way (``g_lane_stage[l].row_sel[w]``). Copy w drives the valid and tag read of way w and the way's bit of the waiting-line read, and copy 0 also drives the row select of the next request. A copy therefore has 13 or 14 loads instead of 53.

The stall is computed in ``LANES`` + 2 copies, each from its own ``valid``, ``swap_wait`` and ``clear_wait`` flip-flops (``g_copy[c]``). All copies are loaded and cleared together and hold equal values at every cycle. Only the tail of the lookup (``out_space`` and whether every lane has a line) is shared.

============ ================================================ =================================
Copy         Drives                                           Port
============ ================================================ =================================
0            L2 stage gates and L2 control of ``dce_tags``    none, internal ``l2_stall``
1 to LANES   The seven gates of interpolator lane c - 1       ``stall[c-1]``
LANES + 1    I1 to I3 stage gates of ``dce_interp``           ``stall[LANES]``
============ ================================================ =================================

Yosys merges flip-flops with equal inputs and equal bits of one register, so the copies are declared with the ``keep`` attribute and each copy of the stall sources is written in a block of its own. Yosys keeps a marked net but not the flip-flop behind it. The synthesis step ``flow/synth_keep.tcl``, run through ``SYNTH_CANONICALIZE_TCL`` right after the RTL is read, therefore copies the attribute onto every flip-flop whose output net carries it. The netlist must hold 4 x 32 row-select flip-flops per lane and 3 x (``LANES`` + 2) stall-source flip-flops.

Placed at ss with ideal clocks and placement parasitics, the worst setup slack to the enables of these gates is +2.03 ns, against +1.01 ns before the copies. The path now starts at a tag flip-flop of the array rather than at a row select. The copies add 399 flip-flops, 384 of row select and 15 of stall sources.

Changes after the freeze
------------------------

The RTL was frozen at 01be9e9. Every later change and the report figure that is its reason are listed here. The R18 change and the last three alter what is seen at the ports. The R18 change acts only after a view is disabled while its own burst is outstanding.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Module
     - Change
     - Reason
   * - ``dce_tags``
     - Row select held in four copies per lane, one per way
     - a0-place worst path, +1.012 ns at ss with ideal clocks: ``g_lane_stage[0].row_sel[8]`` reaches the tag read through three buffers (1.3 ns). a0-route-1 misses this path by 2.6 ns after the clock tree.
   * - ``dce_tags``, ``dce_interp``, ``malekula_dce``
     - Stall computed in ``LANES`` + 2 copies from copied source flip-flops; ``stall`` is a ``LANES`` + 1 bit port
     - Same path: after ``all_lines`` it crosses 2.5 ns of buffers and gates to the lane clock gates.
   * - ``dce_tags``
     - Same-block and same-set flags registered once for each pair of lanes (``l2_pair_block``, ``l2_pair_set``)
     - a0-route-1 rtl check: RTL registers without a partner. The diagonal flags were constant and the lower triangle equal to the upper one.
   * - ``dce_interp_lane``
     - Blend registers keep sum bits 18:0 and carry bits 19:3; the I3 registers keep bits 23:3
     - Same check: the dropped bits were constant, equal to the bit below, or read by nothing.
   * - ``dce_interp``
     - One mesh read address register for all four macros; ``fill_pair`` and the previous view taken from ``slot_view``
     - Same check: synthesis had merged the four address registers, and ``slot_view`` and ``fill_pair`` into the previous view.
   * - ``dce_mesh_fetch``
     - A frame restart held back by the view's own burst is kept until the burst ends, and the view holds no rows meanwhile
     - Design review R18: bench run test=restart fails on the frozen RTL and passes with the change.
   * - ``dce_context``
     - The state read and write addresses register only the view, and the row bits are wired. ``lbptr_load`` is driven by the ``ev_swap`` flip-flop.
     - a0-route-6 rtl check: bits 4:1 of both state addresses loaded a constant, so 16 SRAM address inputs had no proved driver, and ``lbptr_load`` had been merged into ``ev_swap``.
   * - ``dce_interp``
     - Each lane registers a group count, and its pixel index is the count times ``LANES`` plus the lane
     - Same check: the low bits of the registered pixel index equal the lane number at four lanes and were removed as constants.
   * - ``dce_mesh_fetch``, ``dce_scheduler``
     - A view fetches mesh rows only while its head descriptor or a taken tile wants them (``need_valid``). A disabled view's window is not fresh, so its next tile (0, 0) restarts its rows.
     - Rows 0 to 2 were read at the enable, before any descriptor, and rows read before a disable served the next frame: a frame's tile (0, 0) was computed from rows of a cleared or an old ``MESH_BASE``. Bench run test=restart fails on the RTL before the change.
   * - ``dce_mesh_fetch``
     - A burst starts only while the view's ``VIEW_EN`` bit is set, and takes ``MESH_BASE`` when it starts
     - ``lite_rst_n`` clears both on one ``lite_clk`` edge, two registers before the start decision and two cycles before the address load, so a burst started after the reset from base 0. Bench run test=reset_lite fails on the RTL before the change.
   * - ``dce_regs``
     - The decoded ``ECC_INJECT`` pattern loads on the same ``lite_clk`` edge as its fields and ``ARMED``
     - The pattern followed one ``lite_clk`` edge later, so an injection in the two ``clk`` cycles after the write applied the previous pattern. Bench run test=ecc fails on the RTL before the change.

The fetch unit keeps a frame restart that the view's own burst holds back (R18). A restart is requested while the head descriptor of a view is tile (0, 0) and no taken tile of the view waits for ``preload_done``. It is carried out at once unless a burst of the view is outstanding. It is then kept in a flag of the view until that burst ends, whatever the queue does meanwhile, including being emptied when the view is disabled. From the request to the restart the view holds no mesh rows, so no tile of the view is picked and no burst is started for it. A tile (0, 0) that is discarded before it reaches the head of its queue requests no restart, so the rule of the Interface that a view enabled again starts with tile (0, 0) still holds. Bench run test=restart covers the change.

Register partners
~~~~~~~~~~~~~~~~~

The rtl check pairs every RTL flip-flop with one of the netlist. Flip-flops that synthesis removes or merges have no partner, and their next-state functions are then left to the random runs. The count below was made by elaborating the RTL in Yosys (``proc``, ``flatten``) and matching each flip-flop bit by name against the synthesised netlist, with a second pass (``opt -full``, ``opt_dff -sat``) to tell the classes apart. It is not the sign-off figure, which was 171 on the routed netlist of a0-route-1 and was not measured again.

.. list-table::
   :header-rows: 1
   :widths: 12 46 20 11 11

   * - Class
     - Registers
     - Module
     - Before
     - After
   * - Constant
     - Low carry bits of the lane blend and I3 registers
     - ``dce_interp_lane``
     - 72
     - 0
   * - Constant
     - Same-block and same-set flags of a lane with itself
     - ``dce_tags``
     - 8
     - 0
   * - Constant
     - AXI address bits 8:0 and ``axi_arid[3]``
     - ``dce_mesh_fetch``
     - 10
     - 10
   * - Constant
     - Row bits of the view state addresses
     - ``dce_context``
     - 10
     - 10
   * - Constant
     - Bit 5 of the tag snapshot addresses
     - ``dce_context``
     - 2
     - 2
   * - Merged
     - Mesh read address, copies 1 to 3
     - ``dce_interp``
     - 27
     - 0
   * - Merged
     - Top sum bit of the blend registers
     - ``dce_interp_lane``
     - 16
     - 0
   * - Merged
     - Lower triangle of the pair flags
     - ``dce_tags``
     - 12
     - 0
   * - Merged
     - ``slot_view`` and ``fill_pair`` into the previous view
     - ``dce_interp``
     - 4
     - 0
   * - Merged
     - ``lbptr_load`` into ``ev_swap``
     - ``dce_context``
     - 1
     - 1
   * - Unloaded
     - Low sum bits of the I3 registers
     - ``dce_interp_lane``
     - 24
     - 0
   * - Total
     -
     -
     - 186
     - 23

The count was taken before the R18 change, whose eight ``restart_held`` flip-flops this name match did not pair. Keeping every flip-flop in synthesis was not used, because it would keep the constant registers as cells.

Sign-off's rtl check on a0-route-6 still found 863 of 7,697 registers unproved and 75 RTL registers without a partner. Apart from the constant and merged registers of ``dce_context`` and ``dce_interp``, which the last two rows of the table of changes remove, the cause was synthesis. The SystemVerilog reader turns every unpacked array into a memory, and the memory passes join the words of one that is written only at fixed addresses and drop its constant bits, which renumbers the flip-flops that remain (``u_regs.in_data_q[1][0]`` became ``in_data_q[0][12]``). ``flow/synth_keep.tcl`` therefore maps memories to flip-flops (``memory_collect``, ``memory_map``) before any optimization, so that every bit keeps its RTL name.

Test
----

The design has full scan with eight chains. Chain 7 holds the ``lite_clk`` domain and chains 0 to 6 hold the ``clk`` domain, balanced to within 5% of each other in length. No chain mixes the two domains. The chains are stitched in placement order, with heads and tails near the scan pins on the south edge. In ``shift`` both clock pins carry the 20 MHz shift clock in phase. Clock gates pass the clock while ``scan_en`` is high, and ``test_mode`` gives the reset pins direct control. ``scan_out`` is tied low in the RTL, but once the chains are stitched each pin carries the output of the last flip-flop of its chain in every mode, so the top must ignore it outside test. The SRAM macros are not scanned, and their capture registers are.

Floorplan
---------

The floorplan follows the data flow and is confirmed by the flow. Utilization is counted as the sign-off counts it, with standard cells, taps and macros over the core. The die is 2,909.97 x 1,939.98 um, fixed at RTL freeze (see Die size).

The macros stand in three rows of pairs in the west, with channels of about 160 um between the rows. The members of a pair are 40 um apart, and one is mirrored so that the pins of their shared port face each other across the gap. A routing strip of 40 um with a placement blockage separates the west core edge from the pairs.

============ ================= ================= ============ ============= ====================== =====================
Row          x, um             y, um             Pair         Orientation   Read port faces        Write port faces
============ ================= ================= ============ ============= ====================== =====================
south        40 to 1,446       160 to 577        mesh A       R0 and MY     south-middle channel   south channel
south        1,506 to 2,506    160 to 558        state        R0 and MY     east region            south channel
middle       40 to 1,446       737 to 1,154      tag snapshot R0 and MY     middle-north channel   south-middle channel
north        40 to 1,446       1,314 to 1,731    mesh B       MX and R180   middle-north channel   north channel
============ ================= ================= ============ ============= ====================== =====================

The region east of the middle and north rows, about 1,350 x 1,150 um, holds the lookup cluster (tag array and lanes). The context engine sits against the east end of the tag snapshot pair and the coordinate registers in the north-east corner, within about 400 um of both the A0 pins (upper east edge) and the B0 pins (eastern 800 um of the north edge). The AXI and descriptor pins are on the west edge by the channels, ``miss_*`` at mid-east, and the register interface, clocks and test pins on the south edge. Each SRAM's capture register is placed within about 120 um of its ``dout`` pins, because ``dout`` may drive only 27.6 fF.

Power grid
----------

Signals use met1 to met4 only. Met5 carries only the top's grid, whose straps are pushed down into the block and are the block's supply pins. They land by via4 on the met4 rings of the SRAMs, which cannot be reached on any lower layer, and on the block's met4 straps, which feed the met1 rails. The met5 straps are 1.6 um wide at a pitch of 27.2 um. Static drop below met5 is held to 2% on each rail, with every SRAM counted with 5 mW on top of its Liberty power.

Revision B0
-----------

In B0 the top moves the resampler. The coordinate bus moves to the north edge at 6.67 ns and the AXI input budget tightens to 6.67 ns. A script on the routed A0 database moves the pins, buffers and resizes the affected nets, and routes them incrementally. The RTL does not change. Clock buffers, clock gates, clock nets and every flip-flop keep their cells and places, the clock arrival at every flip-flop stays within 10 ps of A0 at both corners, and at most 3% of instances are added, resized or moved. The B0 database is proved equivalent to the frozen RTL. Both revisions are delivered.

ECO steps
~~~~~~~~~

B0 is made from the routed A0 database in one OpenROAD session at ss, with the B0 functional constraints and A0's extracted parasitics. The steps are:

1. Every net reached from ``clk`` and ``lite_clk`` through clock buffers, inverters and clock gates is set dont_touch, and so is every buffer and inverter on those nets. Every sequential cell of the library is barred from sizing, so no flip-flop, latch or clock gate can change its cell. Flip-flops and clock gates are not set dont_touch, because a dont_touch instance also refuses a buffer in front of its data pins. The nets into instances that A0 already holds, the buffers at the SRAM pins, are set dont_touch too, because the resizer stops with an error where it would buffer in front of such an instance.
2. Fill is removed, and incremental global routing is opened.
3. The coordinate pins are moved to the north edge, as described under Coordinate pins.
4. The incremental global routing is closed and opened again, so that the moved nets are routed to their new pins, and parasitics are estimated from the global routes. The coordinate nets are repaired first, alone, with the slew and capacitance margins of the A0 flow's global routing (40% and 20%), while every other net is set dont_touch. These nets run from registers near the east edge to the north pins, up to about 1.6 mm, so they need buffers, and the margins leave room for routed wires that run longer than their global routes. Electrical repair, setup repair and hold repair with a margin of 0.05 ns then insert and resize buffers and gates across the block. Hold is repaired with ``scan_en`` and ``test_mode`` free, as in the A0 flow. No buffer is removed.
5. Every instance that kept its cell is locked during detailed placement, so only new and resized instances move. The incremental global routing is then closed and opened again, and every net that the ECO changed is repaired once more, alone and with the same margins, on its final global routes, because the incremental route lengthens some of the repaired nets. The cells that this repair adds or resizes are placed in the same way.
6. Each net whose pins changed or moved loses its wires, and incremental global routing is closed. Detailed routing, up to three rounds of antenna repair and fill follow. A round is run while a net that the ECO routed breaks an antenna rule, and its repair is confined to those nets, since a repair of A0's own nets would change nets that B0 leaves alone. The wires of every clock net stay ROUTED, so the detailed router may move those in the way of B0's nets, which changes the clock arrival. They were written FIXED for the routing and antenna rounds up to b0-route-8; on a detailed-route start that made met1 shorts between B0's nets and the FIXED clock wires that the router did not count, and without it the routing was clean with the clock arrival no worse (runs b0-proxy-1 and b0-proxy-2).
7. The database, DEF and netlists are written, and the GDS is streamed from the DEF. Each corner is extracted by OpenRCX with the kit's rules for that corner (max at ss, nominal at tt, min at ff), as A0's final stage does, into one SPEF per corner for the project's own checks and the hand-off. The slack at the end is read on the ss extraction.

The ECO reports the worst slack at the start, after the pin move and at the end, the pin order, the instance count, the change of clock arrival at every register at ss against the start, with the number of registers that moved by more than 10 ps, and the pins over a slew, capacitance or fanout limit on the nets that it routed.

Coordinate pins
~~~~~~~~~~~~~~~

The 179 coordinate pins are placed on met2 along the eastern 800 um of the north edge, which ends at the core's east edge. They are spread evenly, one every 4.49 um on average, and each is centred on a met2 track. The pins follow the x position of the cells that they connect to, from west to east. For an output that position is the mean x of the registers in its fan-in. For ``coord_ready`` it is the x of the cells behind its input buffer, the first logic that its wire reaches, because the registers that it reaches lie up to 600 um further west and a pin placed by them left its path 0.035 ns short of the budget once routed. Pins with equal positions keep bus order. The wires between the registers and the edge then do not cross, but the pin order differs from the bus order, and the top must take it from the B0 layout.

Instance count
~~~~~~~~~~~~~~

The ECO compares every instance of B0 by name with A0. An instance is added if its name is new and removed if its name is gone. It is resized if its cell changed, and moved if its origin or orientation changed. Antenna diodes, ties, buffers, clock cells and macros are counted like any other instance. Fill and tap cells are left out of the figures and of the base. Fill is removed and placed again around every routing change, so its count says nothing about the ECO, and taps carry no signal and never change. The limit is 3% of that base, rounded down, and an instance that was both resized and moved counts once toward it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Figure
     - Meaning
   * - ``a0_instances``
     - A0 instances other than fill and taps, the base of the limit
   * - ``limit``
     - 3% of ``a0_instances``, rounded down
   * - ``added``
     - B0 instances whose name A0 lacks
   * - ``removed``
     - A0 instances whose name B0 lacks
   * - ``resized``
     - Instances whose cell changed
   * - ``moved``
     - Instances whose origin or orientation changed
   * - ``changed``
     - Added and removed instances, and those resized or moved, each counted once
   * - ``within_limit``
     - ``yes`` if ``changed`` is at most ``limit``

Port budgets of B0
~~~~~~~~~~~~~~~~~~

Sign-off binds, for each port, the first port entry that names it. The locked limits, which B0's configuration includes ahead of its own entries, name every functional port, so a sign-off run of B0 holds the B0 constraints to the A0 budgets only (pending row ``b0_port_budgets``). The B0 budgets, 6.67 ns for the coordinate ports and the AXI inputs, are held by a check of the project's own (``make check-b0-budgets``). It reads the B0 functional constraints as the timer writes them back and compares every port delay with B0's own entries. Its bad case (``make check-b0-budgets-bad``) must fail with the A0 constraints on every port that those entries name.

Sizes and budgets
-----------------

Throughput
~~~~~~~~~~

Eight views of 1280 x 720 at 30 frames per second are 221.2 M coordinates a second. At 82.5 MHz that is 2.681 a cycle, and the goal is set at 2.682 to round up. A frame of a view is 900 tiles, so the block runs 216,000 tiles a second and has 381.9 cycles for each.

At four lanes a tile takes 256 cycles, and with a swap at every tile boundary 256 + 56 = 312. That leaves 69.9 cycles a tile for allocations. A warp at unit scale brings 16 new blocks a tile. Each costs one cycle of L2, so they take 16 of the 69.9.

At three lanes a tile is 342 groups, or 398 cycles with a swap. Eight views would need 86.0 M cycles a second against 82.5, so at three lanes the product carries six views.

L2 cycle
~~~~~~~~

The L2 path starts at the L1 and tag flip-flops and ends at the enables of the stage clock gates.

=========================================================== ==========
Item                                                        ns
=========================================================== ==========
Clock period                                                12.121
Setup uncertainty                                           -0.36
Clock to output of a scan flip-flop                         -0.81
Enable setup of sky130_fd_sc_hd__sdlclkp                    -0.43
Early clock of the gate against its flip-flops              -0.6
5% OCV                                                      -0.5
Available                                                   about 9.4
AND-OR tag read                                             1.0
Four-way compare                                            1.5
Victim check and stall OR                                   1.0
Stall buffer tree                                           2.0
Left for wire and select fanout                             about 3.9
=========================================================== ==========

SRAM read
~~~~~~~~~

Read data leaves a macro after the falling edge and must reach its capture register by the next rising edge. Half the period is 6.06 ns. The access time is 0.58 ns, the typical model's 0.529 ns at its largest load with the 10% derate that the constraints give the SRAMs. Less that and 0.36 ns of uncertainty, about 5.1 ns is left for the wire to the capture register and its setup. This figure is an estimate, because it rests on a typical-only model.

``coord_ready`` in B0 has 12.121 - 6.67 - 0.36 = 5.09 ns inside the block to load the port registers, for a fanout of about 180.

Die size
~~~~~~~~

The six 512x32 macros are 683.1 x 416.54 um each and the two 256x32 macros 479.78 x 397.5 um each, 2.089 mm2 in all. Taking about 0.48 mm2 for the 35,000 standard cells, a core at 48% utilization is (2.089 + 0.48) / 0.48 = 5.35 mm2. As a 3:2 rectangle that is about 2,833 x 1,889 um. Every further 0.1 mm2 of standard cells adds 0.21 mm2 of core.

The RTL was frozen at commit 01be9e9, and the outline was then fixed from its scan netlist. That netlist has 514,437 um2 of standard cells after the scan flip-flops replace the plain ones, the taps add 55,775 um2 and the macros 2,088,656 um2. The core needed at 48% is (514,437 + 55,775 + 2,088,656) / 0.48 = 5.539 mm2. The die is 2,909.97 x 1,939.98 um, 5,645,284 um2, with a core of 2,889.72 x 1,917.60 um (5,541,327 um2) inside a margin of about 10 um. The scan netlist, taps and macros then fill 47.98% of the core. Clock buffers, hold and repair buffers, antenna diodes and fill are added to the same core later. The numbers stand in the floorplan settings (``die_width``, ``die_height``).

Pins
~~~~

The signal pin count is 380 + 40 ``LANES``, which is 540 at four lanes. The supply pins are the met5 straps and are not counted.

=================================== ============================ ======== ======== ========
Group                               Pins                         A0 edge  B0 edge  Count
=================================== ============================ ======== ======== ========
Tile descriptors                    ``desc_*``                   west     west     66
AXI4 read master                    ``axi_*``                    west     west     131
Coordinate bus                      ``coord_*``, 19 + 40 LANES   east     north    179
Miss credit link                    ``miss_*``                   east     east     35
AXI4-Lite slave and interrupt       ``lite_*``                   south    south    107
Clocks, resets and test             clocks, resets, test pins    south    south    22
=================================== ============================ ======== ======== ========

In B0 the 179 pins of the coordinate bus share the eastern 800 um of the north edge, a pitch of about 4.5 um.

Throughput measurement
~~~~~~~~~~~~~~~~~~~~~~

The workload run of the testbench holds ``coord_ready`` high and models the fetch unit with a refill latency of 40 cycles from ``miss_valid`` to ``miss_credit``. Its eight views are all enabled and run 48 tiles, six a view, and descriptors are fed so that the view changes at every tile boundary. Views 0 to 3 use a warp at unit scale shifted by 3 pixels off the block grid, so each of their tiles brings 18 new blocks. Views 4 to 7 fold their whole output into eight blocks, which miss at the frame start and hit after it. The run raises 464 misses. It prints three figures.

.. list-table::
   :header-rows: 1
   :widths: 32 52 16

   * - Figure
     - Definition
     - Limit
   * - ``coords_per_cycle``
     - Lowest, over tiles that raised no miss, of the tile's coordinates over the cycles from its first to its last coordinate transfer, both counted
     - at least 4.0
   * - ``swap_cycles``
     - Largest, over view changes with no refill of the outgoing view in flight, of the cycles from the outgoing view's last coordinate transfer to the incoming view's first
     - at most 56
   * - ``workload_coords_per_cycle``
     - All coordinates of the run over the cycles from its first coordinate transfer to its last
     - at least 2.682

The same run gives the switching activity for the power analysis.

Size
----

The cell count of the whole block was taken from a flat synthesis by ``scripts/count_cells.sh``, which maps with Yosys and ABC to the ss library with the SRAMs as black boxes, at three settings of ``LANES`` (commit 01be9e9).

========= ========== ======================================================
LANES     Cells      Throughput at the coordinate port
========= ========== ======================================================
3         35,634     3 a cycle, six views
4         39,769     4 a cycle, eight views
5         46,276     5 a cycle
========= ========== ======================================================

Three lanes come nearest the planned 35,000 cells, but they give three coordinates a cycle, against the specification's limit of four, and carry only six views. ``LANES`` is therefore 4, the smallest setting that meets the throughput limits.

The flow's synthesis gives about 1.8 times the cells of the area mapping above, because the whole block is mapped for delay (``ABC_AREA`` with the delay script, no adder map, no Yosys ABC pass) while only the L2 path is tight. The trade was taken for timing. An area mapping left the L2 path 1 ns or more short at placement, and the outline was then fixed on the delay-mapped netlist, so the mapping is not changed in A0. The larger netlist costs standard-cell area and power but fits the fixed outline at about 51% utilization.

The flow's own synthesis, which maps for delay with the adders built as trees (flow/config.mk), gives 72,507 cells at four lanes, 3,310 of them buffers and ties, and placement adds about 8,000 buffers (run a0-place-2). The largest units at four lanes, from synthesis of each alone before the lookup stage was restructured, are the tag unit at about 17,000 cells and the interpolator with its four lanes at about 14,500. Both exceed the plan's estimates (10,000, and 6,000 plus 2,000 a lane). The tag unit's four 32-way AND-OR reads of the tag, state and tree bits, and the interpolator's six blends a lane, account for most of the difference.

Protocol model
--------------

The source-cache tag protocol was checked in Murphi with rumur before the tag unit was written, in two models under models/. ``make model`` runs both with every configuration and a set of variants that each switch one rule off and must fail. It runs outside CI and takes about eight minutes on four threads.

The message model lets the tag unit, the context engine, the fetch unit and the resampler take atomic steps in any order. Its messages are the miss request, the credit, the coordinate transfer from the skid buffer, the swap request, save and restore with ``swap_done``, and ``rst_n``, which resets every process of the ``clk`` domain, the resampler's queue included, but keeps the snapshot memory and the cache lines. A message that arrives in a state that does not expect it is an error: a credit for a line that is not busy, a save or ``swap_done`` while the tag unit runs, a swap request while the context engine is busy, or a request beyond the fetch unit's slots.

The pipeline model fires one rule per clock cycle. It holds L2 with its request registers, the two-entry skid buffer with its registered space flag, and the tables: the tag and valid bit of every line with a snapshot for each view, ``busy``, ``owner``, the pseudo-LRU trees and the credits. It applies the lookup rules of the Interface as the RTL times them: the lockstep stall, allocation in the cycle after the lookup, one allocation a cycle, the group leaving in its last allocation cycle, the victim exclusions, the split of groups, the swap with its owner check and the frame-start clear.

Both check ownership (every busy line has exactly one refill in flight, credits plus busy lines equal eight, a block has at most one valid line, and every valid entry belongs to the loaded view), data (a coordinate's line holds its view, frame and block when the resampler reads it, given the ordering rule for refills) and order (pieces follow their group, and no group is repeated or lost). The message model also proves that the pipeline can drain from every state. The pipeline model checks for deadlock only.

========================================================== ============ ==========
Run                                                        States       Time, s
========================================================== ============ ==========
Messages, one lane, two ways, two blocks, two views        6,214,179    103
Pipeline, two lanes, one set of two ways, two views        1,902,083    156
Pipeline, three lanes, two ways, three blocks, one view    531,593      109
========================================================== ============ ==========

The times are for two threads. Some idle fields are undefined to keep the state counts down, and the data check follows one watched coordinate at a time, which changes no behaviour. The models leave out more than one set, the three-lane pipeline with two views (it did not finish within five minutes), partial masks from the interpolator, ``coord_last`` and the line-buffer pointer, rumur's liveness check in the pipeline model, fairness beyond the existence of a draining continuation, and reset in the pipeline model.

Each switched-off rule gives a counterexample, and each counterexample is a testbench case:

========================================== =====================================================================
Rule switched off                          Counterexample
========================================== =====================================================================
Skid exclusion (pipeline)                  ``coord_ready`` low, a group on blocks A and B of one set waits on the port; the next group starts a new frame of the same view on A, which misses after the clear and takes A's old line while the waiting group still names it
Skid exclusion across a swap (messages)    Groups of view 0 wait in the skid buffer; view 1, restored meanwhile, takes one of their lines for its own block, and the refill lands before the waiting group is read
Split of groups (pipeline, three lanes)    A group on A, B and C of a two-way set: A and B are hit, C has no victim, and without the split every lane stalls for ever
Saved bits (messages)                      A snapshot from before ``rst_n`` restores an entry whose owner has reset to the same view, and the lane reads a line that was never written
Owner check (messages)                     View 1 takes a line that view 0 saved as valid; on the swap back the entry would be restored valid
Frame-start clear (both)                   A block of the previous frame of the view is hit with no new request
========================================== =====================================================================

The models settled three points of the specification: the skid exclusion must cover groups of the outgoing view, because a swap does not wait for the skid buffer to drain; the resampler's coordinate queue must be reset with ``rst_n`` together with the fetch unit's request queue; and the owner compare of a hit can be left out of the RTL because swaps keep every valid entry owned by the running view.

Reference model
---------------

The reference model is a SystemVerilog package, ``dce_ref_pkg`` in model/, written from the Interface. It gives the tile walk, the bilinear interpolation with its rounding and clamp, the block, bank, set, tag and line of a coordinate, the descriptor checks, the signed EDF key and the choice among eligible views, the (64,57) encoder and decoder, and a cache model that keeps, for every view, the blocks it has requested and the line each holds. The testbench's resampler compares every lane of every transferred group with the model, and its fetch unit model checks every miss request and returns credits in order after a fixed refill latency.

Limitations
-----------

The mesh memories hold raw points with no check bits, because a 64-bit AXI beat fills a mesh address and coding one point an address would need 972 rows a pair against 512. A soft error in a mesh word corrupts the tiles that use it until its row is fetched again in the next frame of the view.

Requirements trace
------------------

Each item of the requirements is covered in a section of this document and checked by a run.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Item
     - Requirement
     - Covered in
     - Checked by
   * - Function
     - Five units, eight views, one resampler
     - Units, Pipeline
     - bench run test=workload, test=registers
   * - Function
     - Descriptor link and queues
     - Descriptor queues and scheduling
     - bench run test=queue, test=errors
   * - Function
     - Earliest-deadline-first at each tile boundary
     - Descriptor queues and scheduling
     - bench run test=workload, directed case with an overdue view
   * - Function
     - Bilinear mesh interpolation
     - Pipeline, Reference model
     - bench run test=workload, test=frame
   * - Function
     - Tag array, lookup by every lane, misses on the credit link
     - Tag protocol
     - Protocol model, bench run test=skid_victim, test=set_conflict
   * - Function
     - Save and restore with the (64,57) code
     - Context swap, Error correction
     - bench run test=first_swap, test=ecc
   * - Function
     - AXI4 read master and AXI4-Lite registers
     - Mesh fetch, Registers and events
     - bench run test=ready_random, test=errors, test=registers
   * - Memories
     - Eight macros, save and restore on separate ports
     - Memories, Context swap
     - bench run test=first_swap, gate simulation from random memory contents
   * - Memories
     - No code on the mesh pairs
     - Limitations
     - None beyond bench run test=ecc on the coded pairs
   * - Throughput
     - Four coordinates a cycle
     - Throughput, Throughput measurement
     - bench run test=workload, ``coords_per_cycle``
   * - Throughput
     - Swap within 56 cycles
     - Context swap
     - bench run test=workload, ``swap_cycles``
   * - Throughput
     - Eight views at 2.682 a cycle
     - Throughput, Throughput measurement
     - bench run test=workload, ``workload_coords_per_cycle``
   * - Throughput
     - Refill in flight never reused
     - Tag protocol
     - Protocol model, bench run test=skid_victim
   * - Throughput
     - Three to six lanes
     - Tag protocol, Size
     - Protocol model at three lanes, bench run test=set_conflict
   * - Clocks and modes
     - 82.5 MHz, synchronous ``lite_clk``
     - Clocking
     - Sign-off timing in ``func`` at every corner, sign-off crossing check
   * - Clocks and modes
     - Scan shift at 20 MHz, full scan, clock gating
     - Test, Clocking
     - Sign-off timing in ``shift``, scan shift simulation of every chain
   * - Resets
     - Each domain's reset alone, in mid-traffic
     - Resets
     - bench run test=core_reset, test=lite_reset, four-state reset simulation
   * - Targets
     - Port budgets, edges, drivers and loads
     - Floorplan, Pins, Integration notes
     - Sign-off port budgets and timing, floorplan check in CI
   * - Targets
     - 3:2 outline at 48%
     - Floorplan, Die size
     - Floorplan check in CI, sign-off placement
   * - Targets
     - Met1 to met4, met5 for the top's grid
     - Power grid
     - Sign-off routing and grid checks
   * - Targets
     - 2% static drop a rail, 5 mW an SRAM
     - Power grid
     - Sign-off IR drop on the routed A0 and B0
   * - Known risks
     - One-cycle lookup and lockstep stall
     - Pipeline, L2 cycle
     - Placed timing report of the L2 path at ss
   * - Known risks
     - Coordinate bus on one edge, congestion in the channels
     - Floorplan, Pins
     - Placement run with congestion map and global-route overflow
   * - Known risks
     - Half-cycle SRAM read on a typical model
     - Memories, SRAM read
     - Sign-off timing, marked as estimate
   * - ECO
     - Coordinate bus north, two budgets tightened, RTL unchanged
     - Revision B0
     - Sign-off of ``malekula_dce_b0`` at its own targets, equivalence to the frozen RTL
   * - Frozen for the ECO
     - Clock tree, flip-flops, 3% of instances
     - Revision B0
     - Sign-off frozen check, clock arrival within 10 ps, ECO instance count
