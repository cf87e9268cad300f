Interface
=========

Malekula-DCE has two clocks. Every port except the register slave and ``lite_irq`` is timed by ``clk``. The register slave and ``lite_irq`` are timed by ``lite_clk``, whose rising edges coincide with every second rising edge of ``clk``. Each input is taken into a register before any logic, and each output leaves from a register. The exceptions are ``coord_ready``, ``axi_arready``, ``lite_bready`` and ``lite_rready``, which load the output register of their channel. Widths below are given for ``LANES`` = 4.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
Port           Dir   Width Function
============== ===== ===== ==========================================================
``clk``        in    1     Core clock, 82.5 MHz
``rst_n``      in    1     Reset of the ``clk`` domain, active low
``lite_clk``   in    1     Register clock, ``clk`` divided by two
``lite_rst_n`` in    1     Reset of the ``lite_clk`` domain, active low
``scan_en``    in    1     Scan shift enable; clock gates pass the clock while it is high
``test_mode``  in    1     Bypasses both reset synchronizers; held low in operation
``scan_in``    in    8     Scan chain inputs
``scan_out``   out   8     Scan chain outputs; they toggle in operation and are ignored then
============== ===== ===== ==========================================================

Tile descriptors
~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
Port           Dir   Width Function
============== ===== ===== ==========================================================
``desc_valid`` in    1     A descriptor is offered
``desc_ready`` out   1     The block accepts a descriptor in this cycle
``desc_data``  in    64    Descriptor, format below
============== ===== ===== ==========================================================

A descriptor is transferred in each cycle in which ``desc_valid`` and ``desc_ready`` are both high. ``desc_ready`` may be high while ``desc_valid`` is low.

Mesh read master
~~~~~~~~~~~~~~~~

The mesh read master is an AXI4 read-only master with one burst outstanding at a time.

================ ===== ===== =======================================================
Port             Dir   Width Function
================ ===== ===== =======================================================
``axi_arvalid``  out   1     Read address valid
``axi_arready``  in    1     Read address ready
``axi_araddr``   out   32    Byte address of one mesh row, ``MESH_BASE[v]`` + 512 x row
``axi_arlen``    out   8     Always 40 (41 beats)
``axi_arsize``   out   3     Always 3 (8 bytes a beat)
``axi_arburst``  out   2     Always 1 (INCR)
``axi_arid``     out   4     ``{1'b0, view}``
``axi_arcache``  out   4     Always 4'b0011
``axi_arprot``   out   3     Always 3'b000
``axi_rvalid``   in    1     Read data valid
``axi_rready``   out   1     High whenever the ``clk`` domain is out of reset
``axi_rdata``    in    64    Two mesh points a beat
``axi_rresp``    in    2     Response; SLVERR and DECERR are counted
``axi_rlast``    in    1     Last beat of the burst
``axi_rid``      in    4     Not checked, since one burst is outstanding
================ ===== ===== =======================================================

Coordinate bus
~~~~~~~~~~~~~~

================ ===== ======== ====================================================
Port             Dir   Width    Function
================ ===== ======== ====================================================
``coord_valid``  out   1        A group of coordinates is offered
``coord_ready``  in    1        The resampler takes the group in this cycle
``coord_view``   out   3        View of the group
``coord_first``  out   1        First group of a tile
``coord_last``   out   1        Last group of a tile
``coord_mask``   out   LANES    Lanes that carry a coordinate
``coord_lbptr``  out   12       Line-buffer pointer of the group
``coord_x``      out   16 LANES Source x of lane l in bits 16l+15 to 16l, s11.4
``coord_y``      out   16 LANES Source y of lane l in bits 16l+15 to 16l, s11.4
``coord_line``   out   7 LANES  Cache line of lane l in bits 7l+6 to 7l
================ ===== ======== ====================================================

A group is transferred in each cycle in which ``coord_valid`` and ``coord_ready`` are both high. A lane whose ``coord_mask`` bit is low carries zero in ``coord_x``, ``coord_y`` and ``coord_line``. While ``coord_valid`` is low the other outputs have no meaning.

Miss credit link
~~~~~~~~~~~~~~~~

===================== ===== ===== ===============================================
Port                  Dir   Width Function
===================== ===== ===== ===============================================
``miss_valid``        out   1     One refill request, for one cycle
``miss_view``         out   3     View that allocated the line
``miss_block``        out   16    Source block, ``{by[7:0], bx[7:0]}``
``miss_line``         out   7     Cache line to fill
``miss_credit``       in    1     One refill has been written, for one cycle
``miss_credit_line``  in    7     Line of that refill
===================== ===== ===== ===============================================

The link has no ready signal. The block sends a request only while it holds a credit, and it holds eight credits after ``rst_n``.

Register slave
~~~~~~~~~~~~~~

The register slave is AXI4-Lite with a 12-bit address and 32-bit data, on ``lite_clk``. The ports are ``lite_awvalid``, ``lite_awready``, ``lite_awaddr[11:0]``, ``lite_wvalid``, ``lite_wready``, ``lite_wdata[31:0]``, ``lite_wstrb[3:0]``, ``lite_bvalid``, ``lite_bready``, ``lite_bresp[1:0]``, ``lite_arvalid``, ``lite_arready``, ``lite_araddr[11:0]``, ``lite_rvalid``, ``lite_rready``, ``lite_rdata[31:0]`` and ``lite_rresp[1:0]``, with the meaning that AXI4-Lite gives them. ``lite_irq`` is high while any enabled interrupt status bit is set.

The slave accepts the address and data of a write independently, and responds once it holds both. It accepts a new read address while the previous read data waits for ``lite_rready``, and a new write while the previous response waits for ``lite_bready``, so back-to-back transfers run at one a cycle. Every response is OKAY. Byte strobes are honoured on read-write and write-one-to-clear registers.

Descriptor format
-----------------

======= ============ ===============================================================
Bits    Field        Meaning
======= ============ ===============================================================
2:0     ``view``     View, 0 to 7
7:3     ``tile_x``   Tile column, 0 to 19
13:8    ``tile_y``   Tile row, 0 to 44
29:14   ``deadline`` Deadline in tile clock ticks
63:30   reserved     Must be zero
======= ============ ===============================================================

A descriptor with a reserved bit set, ``tile_x`` above 19 or ``tile_y`` above 44 is accepted and discarded, and counts in ``DESC_ERR_COUNT`` alone, whether or not its view is enabled. A descriptor for a view whose ``VIEW_EN`` bit is clear is accepted and discarded, and counts in ``DESC_DROP_COUNT``. Any other descriptor is written to its view's queue, which holds 30. Ahead of the queues is an input buffer of three descriptors, written in order of arrival. A descriptor waits at the head of the buffer while its view is enabled and its queue is full, and for at most two cycles while a save writes the state memory. ``desc_ready`` is low while the ``clk`` domain is in reset and while the buffer holds three descriptors. While the buffer holds two, ``desc_ready`` is high in at most every second cycle. With no tile taken, 33 descriptors of one enabled view are therefore accepted, and a full queue of one enabled view holds back descriptors of every view behind it. The source must not send a view more descriptors than its queue holds.

Descriptors of one view must come in raster order within a frame. The tile (0, 0) starts a frame of its view.

Mesh format
-----------

A view's mesh has 46 rows of 81 points. A point is a 32-bit word holding the source position of the output pixel at (16 column, 16 row), with x in bits 15:0 and y in bits 31:16, each a signed s11.4 number. Row r of view v starts at byte address ``MESH_BASE[v]`` + 512 r and holds the points in column order, two to a 64-bit beat with the even column in bits 31:0. Beat 40 carries point 80 in bits 31:0 and an ignored word in bits 63:32. A row is fetched as one burst of 41 beats, so a row never crosses a 4 KB boundary.

The block keeps three mesh rows of each view. A row is fetched once for each frame of its view, in increasing row order, and only after the tiles that use the row it replaces have read it.

Coordinates
-----------

The output pixels of tile (tx, ty) are numbered n = 0 to 1023 in raster order within the tile, at pixel (64 tx + n mod 64, 16 ty + n div 64) of the view. Group g carries pixels n = g LANES + l on lanes l = 0 to LANES - 1. Lanes whose n exceeds 1023 are masked off. At four lanes a tile has 256 groups, every one full.

For pixel (px, py), let cx = px div 16, cy = py div 16, fx = px mod 16 and fy = py mod 16, and let P00, P10, P01 and P11 be the points at (cx, cy), (cx + 1, cy), (cx, cy + 1) and (cx + 1, cy + 1). Each of x and y is computed alone as

    S = (16 - fx)(16 - fy) P00 + fx (16 - fy) P10 + (16 - fx) fy P01 + fx fy P11

    v = floor((S + 128) / 256)

in exact signed arithmetic, and then clamped to 0 to 20464 for x (1279.0 pixels) and 0 to 11504 for y (719.0 pixels).

Each view keeps a 12-bit line-buffer pointer. It is zero at the first group of a frame and at the first group after the view was restored without a saved context, and it increases by one, modulo 4096, after every group of the view that is transferred. ``coord_lbptr`` carries its value for the group.

Source cache
------------

The resampler's source cache has 128 lines in four banks of eight sets of four ways. A coordinate (x, y) lies in source block bx = x div 128, by = y div 128 (8 by 8 pixels). Its bank is ``{by[0], bx[0]}``, its set ``{by[1], bx[2:1]}`` and its tag ``{by[7:2], bx[7:3]}``. A line number is ``{bank, set, way}``. A refill of block (bx, by) writes the 9 by 9 pixels whose top left pixel is (8 bx, 8 by) into its line, so one line holds every pixel that bilinear interpolation at any coordinate of the block needs. Pixels beyond the source frame are the fetch unit's choice.

Each line has a tag and a valid bit for the view that is running, which are saved and restored with the view, and two states shared by all views: ``busy`` (a refill is in flight) and ``owner`` (the view that last allocated the line).

Lookup rules
~~~~~~~~~~~~

1. A lane hits when a way of its set is valid, its tag matches and the line's owner is the running view. It does not matter whether the line is busy. The coordinate leaves with that line number, and the resampler holds it until the line's refill has been written.
2. A lane misses otherwise. In the cycle after the lookup that finds the miss, the lowest-numbered lane that still has no line allocates a line in its set. The victim is a way that is not busy, that no lane of the group hit in that lookup and that no group waiting in the coordinate skid buffer named in that lookup cycle. Among such ways the set's pseudo-LRU tree chooses. The line's tag is written and made valid, it becomes busy with the running view as owner, and the request leaves on the miss link. Every lane of the group that misses on the same block takes the same line. One line is allocated a cycle.
3. The group leaves in the cycle in which every lane has a line, including the lanes served by that cycle's allocation, so a group with k blocks that miss spends k + 1 cycles in the lookup stage. Until then the whole group stalls and is looked up again in the next cycle. A group also stalls while no credit is held and while no way of the set can be a victim, and the allocation is tried again in every following cycle.
4. When every way of the allocating lane's set is hit by the group, which can happen only above four lanes, the lanes that had lines at the lookup leave in the next cycle with their ``coord_mask`` bits set, and the others are looked up again in the cycle after as a group of their own. ``coord_first`` goes with the first piece and ``coord_last`` with the last, and each piece advances the line-buffer pointer by one.
5. A credit returns the line number of a refill and clears the line's ``busy``. A credit for a line that is not busy is dropped and counts in ``LINK_ERR_COUNT``. Eight refills at most are in flight.
6. The pseudo-LRU tree of a set has three bits and is updated at each allocation in the set, to point away from the allocated way. Bit 0 chooses between ways 0 and 1 (when clear) and ways 2 and 3, bit 1 between ways 0 and 1, and bit 2 between ways 2 and 3, a clear bit pointing at the lower side or way. When the pointed side holds no candidate the other side is taken. The tree is shared by all views and is not saved.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================== ==================================================================
Case                                                Outcome
=================================================== ==================================================================
Two lanes of one group miss on one block            One request, in the cycle after the lookup; both lanes leave with
                                                    the same line in that cycle
Two lanes miss on two blocks of one set             Two allocations in the two cycles after the lookup; the group
                                                    leaves in the second
A credit returns for the line being allocated       Cannot happen, since a busy line is never a victim
A credit arrives in the cycle a request leaves      Both take effect; the credit count is unchanged
A group hits a busy line of the running view        The group leaves; the resampler waits for the refill
A swap back to a view whose refill is in flight     The restored entry is valid if its owner is still the view; the
                                                    group hits the busy line and the resampler waits for the refill
A group is stalled while the next tile is decided   The decision stands; the stall only delays the swap
A descriptor arrives while a save writes the state  The save has the write port; the descriptor at the head of the
memory                                              input buffer waits at most two cycles
A head descriptor is read while a restore reads     The restore has the read port; the head read follows
A register is written and read in one cycle         The read returns the value before the write
Two views have the same deadline key                The lower view number wins
A view is disabled while its tile runs              The tile completes; its queue is emptied and no later tile of
                                                    the view is chosen until it is enabled again
A view is enabled again                             Its first descriptor must be tile (0, 0), which starts a new
                                                    frame. A tile (0, 0) discarded with the queue may not have
                                                    started its frame, so the mesh rows used by any other first
                                                    tile are undefined
=================================================== ==================================================================

The resampler must write a refill requested in cycle t only after it has read every coordinate transferred before cycle t (see the integration notes).

Scheduling
----------

A free-running 16-bit tile clock counts one tick every 256 cycles of ``clk`` from the end of ``rst_n``. When the running tile has 16 groups left to issue, or whenever no tile runs, the scheduler picks the next tile among the eligible views. A descriptor that enters the empty queue of an enabled view, or a ``VIEW_EN`` bit of the picked view that falls, just before the pick may delay it. The running view's next tile then follows its last group at most 6 cycles later than it would have, and at most 12 more for each further such descriptor or disable in those cycles. A view is eligible when its ``VIEW_EN`` bit is set, its queue holds a descriptor and its mesh rows ``tile_y`` and ``tile_y`` + 1 are held. Its key is the signed 16-bit difference ``deadline - tile_clock``, and the smallest key wins, so a view that has passed its deadline goes first. Equal keys go to the lower view number. Deadlines must lie within 32,767 ticks of the tile clock. The running view may be picked again, which needs no swap.

Context swap
------------

When the picked view differs from the running one, the running view's context is saved and the picked view's restored. The context is the tag and valid bit of every line, and the view state (the line-buffer pointer). The ``owner`` and ``busy`` states and the pseudo-LRU trees are not swapped. The gap at the coordinate port from the last group of the outgoing tile to the first group of the incoming one is at most 56 cycles when the outgoing view has no refill in flight, ``coord_ready`` is high and a credit is held for each block that the incoming first group misses. The swap itself never waits for a refill.

An entry is restored valid only if it was saved valid and the line's owner is still the incoming view. A view that has not been saved since ``rst_n``, or whose incoming tile starts a frame, is restored with every entry invalid and its line-buffer pointer at zero, and neither memory is read for it, so such a restore raises no error event. Every completed restore counts in ``SWAP_COUNT``, the first after ``rst_n`` included. At the first tile of a frame, every valid bit of the view is cleared before its first lookup, whether its context was restored or kept, so no block of the previous frame is reused.

Error correction
----------------

The tag snapshot and the state memory store 64-bit codewords of an extended Hamming (64,57) code, with the low 32 bits in the pair's first macro and the high 32 bits in its second. Codeword bit 0 is the overall parity. Bits 1 to 63 are Hamming positions 1 to 63. The check bits are at positions 1, 2, 4, 8, 16 and 32, and the payload bits 0 to 56 fill the other positions in increasing order. Check bit 2^k is the XOR of every other position whose number has bit k set. The overall parity is the XOR of bits 1 to 63.

On a read, a nonzero syndrome with odd overall parity, or a zero syndrome with odd parity, is a single error, which is corrected and counts in ``ECC_CORR_COUNT``. A nonzero syndrome with even parity is a double error, which counts in ``ECC_UNCORR_COUNT``. A double error in a tag payload restores its four entries invalid. A double error in the view state restores the line-buffer pointer as zero. A double error in a descriptor discards it.

=========== ================================================================
Payload     Bits
=========== ================================================================
Tag row k   Entry of line 4k + j in bits 12j + 11 to 12j, as {valid, tag}; bits 56:48 zero
View state  Line-buffer pointer in bits 11:0; bits 56:12 zero
Descriptor  Descriptor bits 29:3 in payload bits 26:0; bits 56:27 zero
=========== ================================================================

The mesh memories hold raw points with no check bits, since a 64-bit beat fills an address. A soft error in a mesh word corrupts the tiles that use it until that row is fetched again in the next frame.

Registers
---------

Addresses are byte addresses on the register slave. The low two address bits are ignored, so any byte address of a register selects it. Unlisted addresses read as zero and ignore writes. Counters are 16 bits and saturate unless marked as wrapping, and are cleared by ``rst_n``. A write takes effect in the ``clk`` domain by the second ``clk`` cycle after its write response. A descriptor transferred from that cycle on is handled with the new ``VIEW_EN`` bits, and an armed ``ECC_INJECT`` applies at the latest to the next codeword of its target written from that cycle on.

======= ===================== ==== ===============================================================
Address Name                  Type Fields
======= ===================== ==== ===============================================================
0x000   ``CTRL``              RW   7:0 ``VIEW_EN``, one bit a view
0x004   ``STATUS``            RO   7:0 ``SAVED``; 15:8 ``QUEUED`` (queue not empty); 18:16 ``VIEW``;
                                   19 ``RUNNING``; 23:20 ``CREDITS``; 24 ``CORE_RESET``
0x008   ``IRQ_STATUS``        W1C  0 ``ECC_CORR``; 1 ``ECC_UNCORR``; 2 ``AXI_ERR``; 3 ``LINK_ERR``;
                                   4 ``DESC_ERR``; 5 ``DESC_DROP``
0x00C   ``IRQ_ENABLE``        RW   Bits as ``IRQ_STATUS``
0x010   ``ECC_INJECT``        RW   5:0 ``BIT_A``; 13:8 ``BIT_B``; 16 ``FLIP_A``; 17 ``FLIP_B``;
                                   21:20 ``TARGET`` (0 tag snapshot, 1 view state, 2 descriptor
                                   queue, 3 reserved); 31 ``ARMED``
0x014   ``TILE_CLOCK``        RO   15:0 tile clock
0x020   ``ECC_CORR_COUNT``    RO   15:0
0x024   ``ECC_UNCORR_COUNT``  RO   15:0
0x028   ``LINK_ERR_COUNT``    RO   15:0
0x02C   ``DESC_ERR_COUNT``    RO   15:0
0x030   ``DESC_DROP_COUNT``   RO   15:0
0x034   ``AXI_ERR_COUNT``     RO   15:0
0x038   ``MISS_COUNT``        RO   31:0, wrapping
0x03C   ``SWAP_COUNT``        RO   31:0, wrapping
0x040   ``TILE_COUNT``        RO   31:0, wrapping
0x100   ``MESH_BASE0`` to     RW   31:9 base address of the view's mesh; 8:0 read as zero
to      ``MESH_BASE7``             (view v at 0x100 + 4v)
0x11C
======= ===================== ==== ===============================================================

``RUNNING`` is one while the interpolator holds groups of a tile. ``VIEW`` is the view of the tile being issued and keeps its value after that tile. ``CORE_RESET`` reads as one while the ``clk`` domain is in reset. The ``SAVED`` bits are set when a view's context is saved and cleared by ``rst_n``. ``TILE_COUNT`` counts each tile when the interpolator takes it. A burst whose response includes SLVERR or DECERR counts once in ``AXI_ERR_COUNT``, and its row is used as returned.

Writing ``ECC_INJECT`` with ``ARMED`` set flips codeword bit ``BIT_A`` (if ``FLIP_A``) and bit ``BIT_B`` (if ``FLIP_B``) in the next codeword written to ``TARGET``, and then clears ``ARMED``. A bit named by both is flipped once. With ``TARGET`` 3 nothing is injected and ``ARMED`` stays set.

An interrupt status bit is set by each event of its kind and cleared by writing one to it. An event in the cycle of the clearing write leaves the bit set. ``lite_irq`` is a register holding the OR of the ``IRQ_STATUS`` bits whose ``IRQ_ENABLE`` bits are set.

Resets
------

Both resets are active low and may be asserted at any time. Each is taken through two flip-flops of its own domain, so that assertion and release both act on a clock edge, two cycles after the pin changes. Hold each reset for at least four cycles of its clock. While a domain is in reset, no port of that domain accepts a transfer: ``desc_ready``, ``axi_rready``, ``axi_arvalid``, ``coord_valid`` and ``miss_valid`` are low during ``rst_n``, and ``lite_awready``, ``lite_wready``, ``lite_arready``, ``lite_bvalid``, ``lite_rvalid`` and ``lite_irq`` are low during ``lite_rst_n``.

``rst_n`` alone clears the whole ``clk`` domain: queues, mesh windows, tags, ``busy`` and ``owner`` states, credits (back to eight), the ``SAVED`` bits, the tile clock and every counter. The registers of the ``lite_clk`` domain keep their values, and no interrupt status bit is set by the reset. The next descriptor of a view may then be any tile of its frame, and the view's mesh rows are fetched again from row 0. The top resets the fetch unit's request queue and this master's port of the AXI interconnect with ``rst_n``, so no credit or read beat from before the reset arrives after it. Every port of the ``clk`` domain accepts a transfer in the first cycle after ``rst_n`` has taken effect and ended.

``lite_rst_n`` alone clears the registers, so every ``VIEW_EN`` bit is clear. The core finishes the tile that is running and chooses no further tile until a view is enabled again. Descriptors that arrive meanwhile are dropped and counted, since every view is disabled. The register slave accepts a transfer in the first ``lite_clk`` cycle after the reset ends.
