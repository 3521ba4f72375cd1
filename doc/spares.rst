Spare cells
===========

From release 1.3 the chip carries spare cells, so that a fix found after the base layers are ordered can be made in metal alone. The spares stand in islands spread over the standard-cell area, with their inputs tied and their outputs open, and an ECO connects the cells of the nearest island by rerouting the nets whose pins change. Release 1.3 is the first such ECO (ECO 2). This page gives the plan of the spares as built in the base of release 1.3 (``bbm_chip_sp``) and its reasons. The figures of the layout come from the record runs of release 1.3, given in its run record.

Islands
-------

An island is placed after global placement by ``sp/spares.tcl`` and is fixed from then on. Islands stand on a regular grid over the core, with a pitch of 188.8 um across and 189.0 um up (8 by 8 points over the 1,510 um core). A grid point is kept where a register lies within 100 um of it, and its island goes to the free place nearest to it, off the macros, their 10 um halos and the keep-out, with 12 um of margin. Four islands more go to the centres of the registers of the units where an ECO is likeliest, where no island stands within 60 um: run control, the register file, the host bridge and the accumulator. Islands are then added at the registers left farthest from any island until every register lies within 140 um of one, which placed eight islands in the channels between the accumulator memories.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Islands
     - Count
     - Reason
   * - Grid
     - 44
     - 4 of the 64 points had no register within 100 um
   * - Centres of run control, register file, host bridge and accumulator
     - 4
     - an ECO is likeliest in control logic
   * - Reach
     - 8
     - registers between the accumulator memories and at the edge of the core
   * - All
     - 56
     - every register within 137.0 um of an island centre

Every island has the footprint of one with a flip-flop, three rows of 24 um, so that the place of any island is known to hold one. The islands are numbered ``i01`` to ``i56`` from the bottom left, row by row, and every spare cell is named ``spare_iNN_KIND_K``. ``build/sp/spares/islands.tsv`` and ``cells.tsv`` list every island and cell with its place and connections.

Cells of an island
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_1``
     - 2
     - inversions, the commonest fix
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - gating and qualifying a signal
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``
     - 1 each
     - a term added to a condition or a compare
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - two-level terms in one cell
   * - ``sg13g2_buf_2``
     - 1
     - a new load beyond the fanout limit of 8
   * - ``sg13g2_antennanp``
     - 2
     - antenna repair on a rerouted net
   * - ``sg13g2_tielo``
     - 4
     - the inputs, at most 7 on each
   * - ``sg13g2_tiehi``
     - 1
     - the reset of the flip-flop
   * - ``sg13g2_dfrbp_1``
     - 1 in 20 islands
     - a new register

The 56 islands hold 728 logic gates, 2.5% of the base's 29,211 logic cells, and 1,140 cells with the ties, diodes and flip-flops. The logic cells, ties and diodes are kept from optimisation, so that no repair after them can resize, move or remove them. Unused spares cost only their leakage.

Spare flip-flops
----------------

The 20 islands with the most registers of run control, the register file, the host bridge, the SPI bridge, the snapshot, the stream transmitter, the receive FIFO and the accumulator within 150 um take a flip-flop with reset. Its D input is tied low, its reset is held inactive by the island's ``sg13g2_tiehi`` and it is on no scan chain.

A spare flip-flop takes the clock branch of the eight core registers nearest to its island, by majority: the ungated branch among always-on logic (run control, the FIFO's read side, the synchronizers), the branch of its region's gate elsewhere. An ECO register then never stops while the logic that it serves runs. After the clock tree is built (``sp/post_cts.tcl``), the flip-flop hangs on a copy of the leaf buffer of the nearest register of that branch with no leaf clock gate before it, placed beside the flip-flop and fed from that buffer's input net, and it is then kept from optimisation. It sees the leaf delay of that register over a short wire. ``build/sp/post_cts/spare_clocks.tsv`` lists the buffer and net of each.

The flip-flops are not sinks of the tree builder. Placed as sinks, the 20 flip-flops reshaped the regional trees: with the same placement, the mean arrival of the front-end registers at the tree stage was 2.73 ns with them and 2.34 ns without, and the core skew of the routed base came to 0.636 ns, over the 0.6 ns target. Joined to the nearest ungated register's leaf net itself, the skew was 0.545 ns, but the stubs ran up to 371 um and broke the clock-pin slew limit of 150 ps. With the copied leaf buffers the core skew is 0.571 ns and the insertion 2.997 ns at slow with OCV, and the clock-pin slew 129 ps at typical. The copies' input wires still run up to 371 um (island ``i42``).

Power and checks
----------------

The spare flip-flops load the clock on every cycle of their branch, and the spare logic only leaks. The power of the base against release 1.2 is given in the run record of release 1.3.

``make sp-check-spares`` reads the final DEF and lists every spare by island, type, place and clock branch. It fails if a spare is missing, resized, moved or off its tie nets, if a flip-flop's clock walks to another branch than that of its nearest registers, or if a register lies farther than 150 um from every island. ``make sp-check-spares-bad`` shows it failing on ten bad inputs.

Using a spare
-------------

An ECO binds each gate of its patch to a spare of the nearest island of the right type, takes the spare's inputs off their tie nets and connects its output, and routes only the nets whose pins change (``eco2/eco2.tcl``). No cell is created, removed, resized or moved, and fill cells stay. Antennas on the rerouted nets are mended by layer changes or by the island's diodes. A patch with more gates of one type than the nearest island holds takes the rest from the next island. The spares that ECO 2 used and those that remain are listed in the integration notes, section Release 1.3.
