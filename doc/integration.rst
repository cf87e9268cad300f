Integration notes
=================

Malekula-DCE is delivered as a flat hard block in two revisions. A0 has the coordinate bus on the east edge, and B0, the I/O ECO of the A0 database, has it on the north edge. Both have the same RTL and the same ports, which the Interface describes. The top must provide the clocks, resets, neighbours, power grid and pin environment below, since the block's sign-off assumes them.

Clocks
------

``clk`` is the 82.5 MHz core clock. ``lite_clk`` is the top's divide-by-two of ``clk`` and must reach its own pin, with each of its rising edges produced by a rising edge of ``clk``. There is no synchronizer between the two domains, and the paths between them are timed as ordinary synchronous paths. The block's constraints declare ``lite_clk`` as a generated clock of ``clk`` with aligned edges. The delay of the top's divider and its clock routing is not given as source latency, which the sign-off does not accept on a generated clock. It is covered instead by extra uncertainty between the two clocks: 0.85 ns of hold from ``clk`` to ``lite_clk`` and 1.16 ns of setup from ``lite_clk`` to ``clk``, which take the late end of the window where it shortens a path and give its early end no credit.

The top must therefore hold the delay from a rising edge of ``clk`` at the ``clk`` pin to the rising edge of ``lite_clk`` that it produces at the ``lite_clk`` pin inside that window, at every corner. A phase outside the window is not covered by the block's sign-off.

=================================================== ========
Quantity                                            Value
=================================================== ========
Delay of ``lite_clk`` after ``clk``, least          0.2 ns
Delay of ``lite_clk`` after ``clk``, most           0.8 ns
=================================================== ========

Both clocks must run while their resets are held, because every flip-flop has a synchronous reset. In scan shift the tester drives both clock pins in phase with the 20 MHz shift clock.

Resets
------

``rst_n`` and ``lite_rst_n`` are active low and may be asserted at any time, each independently of the other. Each must be held for at least four cycles of its clock. ``test_mode`` must be held low in operation.

``rst_n`` must also reset the fetch unit's request queue, the resampler's queue of coordinates not yet read, and this master's port of the AXI interconnect, asserted at least as long as the block's own reset. A coordinate that survives the reset would wait for a refill that was flushed. Otherwise a credit or a read beat from before the reset can arrive after it, clear ``busy`` on a line that has been allocated again, or be taken as the first beat of a new mesh row.

Resampler and fetch unit
------------------------

A refill of block (bx, by) writes into its line the 9 by 9 pixels whose top left pixel is (8 bx, 8 by), so one line holds every pixel that bilinear interpolation at any coordinate of the block needs. Pixels beyond the source frame are the fetch unit's choice.

The resampler must write a refill requested in cycle t only after it has read every coordinate transferred before cycle t. The block never chooses as victim a line named by a coordinate still waiting in its own skid buffer, so together the two rules ensure that no line is overwritten while a coordinate that names it is still to be read. A coordinate may name a line whose refill is still in flight, and the resampler must hold it until that refill has been written.

The fetch unit returns one credit with the line number for every refill, once the refill has been written. The block holds eight credits after ``rst_n`` and never has more than eight refills in flight.

Mesh memory and descriptor source
---------------------------------

The mesh of each view lies at ``MESH_BASE[v]`` in the address map of the AXI interconnect, a 512-byte row for each mesh row, as the Interface gives under Mesh format. The master has one burst of 41 beats outstanding at a time and holds ``axi_rready`` high out of reset.

The descriptor source must send the descriptors of each view in raster order within a frame, must not send a view more descriptors than its queue holds, and must keep each deadline within 32,767 ticks of the tile clock. Descriptors for a disabled view are accepted, discarded and counted. When a view is enabled again, its first descriptor must be tile (0, 0).

Power grid
----------

The block uses met1 to met4 for signals. Met5 belongs to the top's grid, whose straps are pushed down into the block and are its supply pins. Inside the block they land by via4 on the SRAM supply rings and on the block's met4 straps. The met5 straps are 1.6 um wide at a pitch of 27.2 um, and the top's grid must match them.

The block holds its own static drop below met5 to the limit given in the Specification, section Power grid. The drop of the top's grid down to the met5 straps adds to it, so the top must budget its own share on top of the block's.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 24 22

   * - Interface
     - Pins
     - A0 edge
     - A0 budget
     - B0
   * - Tile descriptors
     - ``desc_*``
     - west
     - 4.85 ns in and out
     - unchanged
   * - AXI4 read master
     - ``axi_*``
     - west
     - 5.45 ns in and out
     - 6.67 ns in, 5.45 ns out
   * - Coordinate bus
     - ``coord_*``
     - upper east
     - 4.85 ns in and out
     - north edge, eastern 800 um, 6.67 ns in and out
   * - Miss credit link
     - ``miss_*``
     - mid-east
     - 4.85 ns in and out
     - unchanged
   * - AXI4-Lite slave
     - ``lite_*``, ``lite_rst_n``
     - south
     - 10.9 ns in and out
     - unchanged
   * - Clocks, resets and test
     - ``clk``, ``lite_clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - south
     - 4.85 ns in ``func``, 10.9 ns in ``shift``
     - unchanged

Budgets are the input and output delays of the top, counted from the mean arrival of the interface's clock at the block's registers. The clock is ``lite_clk`` for ``lite_*`` and for chain 7 of the scan pins, and ``clk`` for the rest. The top drives every input through sky130_fd_sc_hd__buf_4, except ``clk`` and ``lite_clk``, which it drives through sky130_fd_sc_hd__clkbuf_8. It loads every output with 20 fF. The pin order of each revision is part of the hand-off.

Hand-off views
--------------

``make handoff`` builds the views of A0 from the final database of the flow and those of B0 from the final database of its ECO, into ``build/handoff/a0`` and ``build/handoff/b0``. Both revisions have the same file names, and ``make handoff-a0`` or ``make handoff-b0`` builds one alone. The target stops with the names of the missing files when a revision's database, GDS, netlists or constraints are absent, and when any corner's SPEF is absent from the revision's final folder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``malekula_dce.gds``
     - Layout of the block with the SRAM macros, as streamed at the end of the revision
   * - ``malekula_dce.lef``
     - Abstract written by OpenROAD from the final database
   * - ``malekula_dce_ss_100C_1v60.lib``, ``malekula_dce_tt_025C_1v80.lib``, ``malekula_dce_ff_n40C_1v95.lib``
     - Timing models of the ``func`` mode, library ``malekula_dce_<corner>``, cell ``malekula_dce``
   * - ``malekula_dce.v``
     - Flat netlist without fill and tap cells
   * - ``malekula_dce_pg.v``
     - The same netlist with supply connections
   * - ``malekula_dce.ss.spef``, ``malekula_dce.tt.spef``, ``malekula_dce.ff.spef``
     - Parasitics of every net of the block at one corner, extracted by OpenRCX
   * - ``malekula_dce_func.sdc``, ``malekula_dce_shift.sdc``
     - Constraints of the two modes as signed off
   * - ``malekula_dce.pins``
     - Pin order

Abstract
~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of 2909.97 by 1939.98 um. Signal pins are 2 um deep on met3 at the west and east edges and on met2 at the south and north edges. Li1 and met1 to met4 are each obstructed over the whole extent of the block's shapes, so the top routes nothing over the block below met5. Met5 carries no obstruction. Its only shapes are the supply pins described under Supply pins.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session with only its corner's standard-cell library loaded, because with several corners loaded the clock-to-output arcs of the fast model take the slow corner's latency. The models are generated from the ``func`` constraints with the ``set_driving_cell`` commands removed. The generator adds a port's driving cell to every arc from that port, and the top would count the driver a second time.

The generator sets aside the input and output delays, the output loads and the derates of the constraints. The arcs are therefore the block's own delays with the parasitics of the model's corner and without derate. Sign-off applied 5 % to cells and nets and 10 % to the SRAMs, and the top must apply its own derates to the model's arcs. The ``clk`` and ``lite_clk`` pins carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which give the insertion delay to the registers at that corner.

The SRAM macros have typical timing models only, and every corner of the block reads them, so every figure of the models that rests on an SRAM is an estimate.

Parasitics
~~~~~~~~~~

Each corner has a SPEF of its own, extracted by OpenRCX at the end of the revision with the kit's rules for that corner: the max rules for ss, the nominal rules for tt and the min rules for ff. The hand-off copies the three files from the revision's final folder, and each timing model reads the SPEF of its own corner. A SPEF contains the block's nets only, and every timing model session refuses one that leaves a net of the block unannotated.

Constraints
~~~~~~~~~~~

The SDC files are the constraints that sign-off read for the revision. B0's files set again only the budgets that B0 changes, on top of A0's, and the hand-off copies are merged into one file each so that they stand alone. They source the sign-off tool's SDC helper, which provides ``at_mean_arrival``, and a timer without that helper cannot read them. Port budgets count from the mean clock arrival at the registers, as given under Pins.

Pin order
~~~~~~~~~

The pin order lists every signal pin shape with its port, edge, layer and the centre of the shape in um from the block's origin. Edges come in the order west, north, east and south, and the pins of each edge in increasing coordinate. Supply pins are in the abstract only.

Supply pins
-----------

The supply pins are the met5 straps of the block's grid, which stand for the top's grid pushed down into the block. They run horizontally across the block from x = 10.12 to 2899.84 um at the width and pitch given under Power grid, and the straps of the two nets alternate half a pitch apart.

============ ============ ======== ===================== =====================
Pin          Use          Straps   Lowest strap, y (um)  Highest strap, y (um)
============ ============ ======== ===================== =====================
``VDD``      power        70       37.28 to 38.88        1914.08 to 1915.68
``VSS``      ground       71       23.68 to 25.28        1927.68 to 1929.28
============ ============ ======== ===================== =====================

The SRAM supplies ``vccd1`` and ``vssd1`` are joined to ``VDD`` and ``VSS`` inside the block. The top's met5 straps must lie on the block's straps with the same width and positions, and the top connects to them on met5 only. The strap positions were read from an abstract of the database after clock tree synthesis. The power grid is not changed by later steps or by the B0 ECO, and the abstract of each revision gives the final positions.

Revisions
---------

B0 is an I/O ECO of A0's final database. The RTL, the ports, the outline, the power grid and the clock tree are those of A0.

The coordinate bus moves from the upper east edge on met3 to the eastern 800 um of the north edge on met2, with the outputs in the order of the mean x position of the registers that they come from and ``coord_ready`` by the logic behind its input buffer. The top takes more of the cycle on the coordinate bus (6.67 ns in and out, against 4.85 ns) and on the inputs of the AXI4 read master (6.67 ns, against 5.45 ns), so B0 leaves the block less time on those paths. Cells that keep their master stay where they are, and the routing is changed incrementally.

The ECO holds every buffer, inverter and net of the clock trees in place and in size. Their wires stay ROUTED while it routes, so the detailed router may move a clock wire that lies in the way of B0's new nets; holding them FIXED made shorts that the router did not count, and held the clock arrival no closer (runs b0-proxy-1 and b0-proxy-2). ``make compare-clocks`` compares the clock arrival at every flip-flop and SRAM clock pin of B0 with A0 at ss and at ff, each revision with its own parasitics and each corner in a session of its own. It fails on a difference of more than 10 ps at any pin, and on any pin that is missing in one revision or has no clock arrival. Its figures are written to ``build/checks/compare_clocks/compare_clocks.figures``.

============================= ===================================================================
View                          Difference of B0 from A0
============================= ===================================================================
GDS, netlists, SPEFs          Coordinate bus pins, and the cells and wires of the ECO
Abstract, pin order           Coordinate bus pins on the north edge
Timing models                 Arcs of the coordinate bus and of the AXI4 read master inputs
``func`` constraints          Budgets of the coordinate bus and of the AXI4 read master inputs
``shift`` constraints         None
============================= ===================================================================

Status
------

The views are built by ``make handoff`` and are not committed. They were last built from the final databases of A0 run a0-make-7 and of B0 run b0-make-7, both of the current RTL (33bf43e). Neither revision is signed off: sign-off of both fails on setup at ss (-0.189 ns on 140 endpoints inside the block, 139 of them clock-gate enables of the tag unit and other units), and the open items stand in signoff/pending. Port-register skew, port budgets and every other timing item pass.

In B0 every clock wire is identical to A0's. The clock arrival at some registers still moves: ``make compare-clocks`` fails on b0-make-7, with 439 of 7,755 clock pins more than 10 ps later than in A0 at ss (worst +35.6 ps) and none at ff. In b0-route-7 the cause was B0's coordinate nets running beside the clock leaves of coordinate registers, with 1 to 4 fF of coupling to them; for b0-make-7 the coupling was not analysed.
