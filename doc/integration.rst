Kloof-BBM integration
=====================

Kloof-BBM is delivered as one flat chip, ``bbm_chip``, in IHP SG13G2. The die holds the core, seven SRAM macros, a ring of IHP I/O pads and a 70 x 70 um bond pad in front of every pad, and its layout stream carries the kit's seal ring and fill, so you bond it as it is and add nothing but the process and temperature monitor in its keep-out. This page tells you what the hand-off views contain, how the die is laid out at its edge, and what the board must supply. The pins, registers and behaviour are specified in the interface document (doc/interface.rst).

Five releases stand (README.rst and doc/release.rst), up to release 2.0, the 110 MHz grade, and release 3.0 is signed off in its record run. The views of release 1.0 land in ``build/handoff/``, those of release 1.1, which is release 1.0 with ECO 1, in ``build/handoff_1.1/``, those of release 1.2, a new implementation of 1.1 for power, in ``build/handoff_1.2/``, those of release 1.3, release 1.2 with spare cells and ECO 2, in ``build/handoff_1.3/``, those of release 2.0 in ``build/handoff_2.0/``, and those of release 3.0, not yet released, in ``build/handoff_3.0/``. Everything on this page holds for all six, except where the sections on releases 1.1 to 3.0 say otherwise.

Figures marked "hand-off run" were read from the views that ``make handoff`` wrote from the routed chip, and every later run prints them again in the file named beside each. Figures marked "plan" are derived in doc/plan.rst.

Release 3.0
-----------

Release 3.0 (``bbm_chip_h512``, not yet released) is the function of release 2.0 for rings of 64 to 512 buckets, at the clocks of 2.0 and of 1.3. Its ports, their pads and their order on each side are those of 2.0, so a board built for 1.3 or 2.0 takes it, but the die is 2,556 um square (6.53 mm2) against 2,260 um, so the package's bond diagram changes with it. What differs:

- Each side of the pad ring is 296 um longer, and I/O filler takes the added length. The west and north pads keep their distance from the north-west corner, so the digitizer group keeps its pitch around ``dig_dco`` and the dco spine its length. The east and south rows move by half the added length, so the stream and SPI pads stay beside their supply pairs and ``core_clk`` keeps its offset from the middle of the south edge.
- After reset H is 256 and the part behaves as 2.0. To serve another ring, clear ``RUN``, wait for ``IDLE``, drain or acknowledge the last bank, then write H (64 to 512) to ``HARMONIC`` at 0x07 and read it back. A write refused because a run, a due bank or a frame is still going sets ``STATUS.REFUSED`` and keeps the old H. The chip then realigns on the next marker.
- Templates and gains for buckets 256 to H-1 are written with command bit 3 set, and a bank of more than 256 buckets is read over SPI in two frames, buckets 0 to 255 with bit 3 clear and 256 to H-1 with bit 3 set, each from address 0. Acknowledge the bank after both. A stream frame carries 4 + 8H bytes, 4,100 at H = 512.
- At the pads with 10 pF the stream keeps +0.415 ns of setup at slow and +0.602 ns of hold at fast, and at least +0.118 ns on either side at every corner, against the 5.5 ns that the receiver needs about each ``str_clk`` edge (``make h512-check-stream``, runs/top_metal.rst). The window is off centre at slow, where the data outputs spread over 0.41 ns.
- The sustained workload at H = 512 takes 70.9 mW (70.937) at the grade's clocks, less than 2.0, because each memory half draws clock power only while it is accessed.
- ``make h512-handoff`` writes the views into ``build/handoff_3.0/``, the same files as 2.0's and ``bbm_chip_capture.sdc`` for the capture mode, in which ``test_mode`` high sends ``tck`` to every register and the functional inputs and outputs are timed against ``tck`` with the tester's budgets of 5 to 15 ns. Time the model of 3.0 on the board as for 2.0 (``g110/model_top.sdc``). The read-back gave sign-off's slacks to 0.1 ps in all three modes with sign-off's Liberty, and at most 22 ps less with the kit's (func setup at slow, +0.372 against +0.393 ns), runs/top_metal.rst. The layout of 3.0 repairs setup on the routed chip to 0.35 ns with the kit's Liberty, because that revision is slower than sign-off's on long logic paths (the correlator's adders by 3 to 10% a cell).
- 3.0 carries the reset mends of 2.0, the reset-order mend included, with the same behaviour at the ports.
- As in the current layout of 2.0, each VDD and VSS pad joins the core ring through two or three fingers of at most 20 um on TopMetal1 or TopMetal2, 5 um apart, so that no top metal needs slits by the kit's rules and the long fingers keep the 5 um of the kit's TM2.bR (runs/slits.rst, runs/top_metal.rst). Nothing at the pins changes.

Release 2.0
-----------

Release 2.0 is the function of release 1.3 timed for a 110 MHz ring: core clock 6.818 ns (146.67 MHz), ``dig_dco`` 9.091 ns, ``str_clk`` 27.272 ns, with ``spi_sclk`` and ``tck`` unchanged. It is pin-compatible with release 1.3: the ports, bond pads and their order, the outline, the keep-out, the pad ring, the supplies and the macro places are the same, so a board built for 1.3 takes it. Every port budget is in ns from a clock edge, so a 2.0 part also meets the 99.93 MHz clocks of 1.3, and its bench runs at both. What differs:

- The functional constraints are ``bbm_chip_func.sdc`` of ``build/handoff_2.0/`` (constraints/g110_func.sdc): the grade's periods, crossings bounded at 6.8 ns, and ``sout`` generated from ``core_clk`` through the whole tree to the ``str_clk`` pad. There is no ``str_launch`` clock. The shift constraints are those of 1.3.
- The stream registers and ``str_clk`` run on the core clock with alternate-cycle enables, each beside its pad at the east edge, and ``str_clk`` is placed in the middle of the measured window. At the pads with 10 pF the stream keeps +0.254 ns of setup at slow and +0.641 ns of hold at fast against the 5.5 ns that the receiver needs about each ``str_clk`` edge (``make g110-check-stream``, runs/top_metal.rst). Each stream register drives its pad over a wire of its own, and its other loads through a buffer. When you time the model of ``build/handoff_2.0/`` on the board, take the stream outputs' hold one core cycle later, as the grade's constraints do (``g110/model_top.sdc`` shows how), since a byte never changes on the core edge that moves ``str_clk``.
- After ``rst_n``, ``str_clk`` starts toggling one byte earlier than in 1.3 and its level is inverted against 1.3's until the next reset. Data and frame are unchanged, and a receiver that samples on both edges, as the interface document asks, sees no difference.
- 1,160 spare cells stand in 57 islands, every register within 135 um of one. The 20 spare flip-flops are sinks of the clock tree beside registers of their branch, so a later ECO times them like any register.
- The sustained workload takes 85.4 mW (85.351) at the grade's clocks (goal at most 88.0 mW). The core clock's insertion is 2.826 ns and its skew 0.554 ns at slow with OCV (runs/top_metal.rst).
- Four behaviours at the ports differ from the release commit 0f0ec8a and from 1.0 to 1.3, whose RTL keeps them: a frame begun during ``rst_n`` is taken in full or ignored in full, never one bit late; after a pipeline reset that overflowed the input FIFO the chip realigns on the first marker after the lost words, without ``MARK_ERR``; after a pipeline reset and a receiver reset together it realigns on a marker that reached the pins after the receiver reset, without ``MARK_ERR``; and a pipeline reset at the wrap that ends a period either stops the swap, and the next bank to fill stays the one that ``IDLE_BANK`` does not name, or lets ``OVERRUN`` set with it (doc/interface.rst). The ports, pads and constraints of a board do not change.
- Each VDD and VSS pad joins the core ring through two or three fingers of at most 20 um on TopMetal1 or TopMetal2, 5 um apart, where the release commit 0f0ec8a and releases 1.0 to 1.3 have one shape of up to 65 um that the kit's rules want slotted (runs/slits.rst, runs/top_metal.rst). Nothing at the pins changes.

Release 1.3
-----------

Release 1.3 is the base of release 1.2 laid out anew with spare cells, with ECO 2 made on it in metal only. Nothing that you connect changes: ports, bond pads and their order, the outline, the keep-out, the pad ring, the supplies, the macro places and both SDC files are those of release 1.2. The base's cells are placed and routed anew from 1.2's placement, so use the 1.3 views as a set. What differs:

- Header bit 5 of a period is also set when the wrap that ends it carries no marker on bucket 0, so an extra word in a period's last turn now flags that period (interface document, Runs, periods and banks).
- 1,140 spare cells stand in 56 islands over the core, every register within 137 um of one (spare-cell guide). ECO 2 used the OR2 of island i30. The other 55 islands are whole, and island i30 keeps all its other cells: two inverters, two NAND2, two NOR2, the AND2, XOR2, MUX2, AOI21, OAI21, the buffer, both diodes and the flip-flop. ``build/sp/spares/islands.tsv`` gives the centre of every island and ``cells.tsv`` every cell's place and tie nets.
- The 20 spare flip-flops run on the clock of their neighbours' branch, so they add 0.142 mW. The sustained workload takes 77.1 mW (77.055), as in 1.2.
- The worst setup slack is +0.379 ns at the stream outputs at slow and the worst hold slack +0.095 ns at fast, against +0.471 and +0.109 ns in 1.2, since the tree and routing are new. The core clock's insertion is 2.997 ns and its skew 0.571 ns at slow with OCV.

``make handoff`` writes the views of 1.3 from the ECO chip into ``build/handoff_1.3/``, with ``masks.txt``, the masks that ECO 2 changes against the base, ``changes.md``, the cells and nets that it changes, and ``power.rst``, the power of the base and of the ECO chip side by side. ECO 2 changes Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. The base layers, Metal1 and TopVia1 to TopMetal2 are those of the base.

To make a later ECO on the spares, start from the base's or the ECO chip's routed, filled database, bind each gate of the patch to a spare of the nearest island of its type, and route only the nets whose pins change against the rest held as fixed wiring (``eco2/eco2.tcl`` does this for ECO 2). A gate whose input net already has eight loads takes the island's buffer. The masks that change are those of the highest layer that the changed nets had or get, and every layer below it to Via1.

Release 1.2
-----------

Release 1.2 is a new implementation of the 1.1 function for lower power, and nothing that you connect changes. Ports, bond pads and their order, the die and core outlines, the keep-out, the pad ring, the supplies, the macro places and both SDC files are those of release 1.1. The cells inside the core are placed and routed anew, so use the 1.2 views as a set and mix none of them with those of 1.1. What differs:

- 676 leaf clock gates (``sg13g2_slgcp_1``) hold the clock of 3,895 core registers in cycles in which they do not load, 394 of them through one ``sg13g2_buf_2``. Their test enables are driven by ``scan_en``, so scan shift is unchanged, and the chains hold 2,076, 2,089 and 366 flops with the lockup latches of 1.1.
- The core clock arrives later at the registers: the insertion from the ``core_clk`` pad is 2.896 ns at slow against 2.540 ns (doc/trunk_1.2.rst), and the Liberty models carry the new arcs. The worst setup slack is +0.471 ns at the stream outputs and the worst hold slack +0.109 ns into a memory address at fast.
- The sustained workload takes 77.1 mW at typical against 83.9 mW, and the idle standard-cell power is 8.71% of full load (runs/lp_power.rst).

``make handoff`` writes the views of 1.2 into ``build/handoff_1.2/``, with ``power.rst``, the power of 1.1 and 1.2 side by side by group, unit, register class, clock domain and measure. ``make handoff-check`` reads them back against the 1.2 sign-off report. With the kit's own Liberty the worst setup path at slow reads 72 ps slower than sign-off (20 ps on 1.0), because the recovery after routing left smaller cells on it, so the read-back allows 80 ps there. Expect that much less setup slack when you time 1.2 with the kit's Liberty.

Release 1.1
-----------

ECO 1 changes the marker check inside run control and nothing that you connect. Ports, bond pads and their order, the die and core outlines, the clock tree, the supplies and every macro are those of release 1.0, as sign-off's ``frozen`` check shows against the 1.0 database. What differs:

- 17 cells added and 12 removed inside run control, near x 1,120 to 1,176 um, y 941 to 976 um, far from the keep-out and the pad ring. The fill around them was placed again, and the density of every layer after fill is that of 1.0 to 0.01 point.
- 51 nets rerouted, on Metal1 to Metal5 only.
- The netlists, parasitics and Liberty models of the three corners are written from the patched chip. The models' arcs at the ports are those of 1.0, since no port path passes the changed cells, and the worst setup and hold slacks of sign-off are unchanged.

``make handoff`` writes the views of every release, and ``make handoff-check`` reads each back against its own sign-off report. ``build/handoff_1.1/changes.md`` (doc/changes_1.1.md) lists every cell, net and wiring layer that differs from 1.0, the density of each layer after fill in both, the slack of each mode and corner in both, and the enable and swap paths before and after.

Views
-----

You build the views from the repository root with::

    make handoff

``make views`` writes every view but the layout stream. ``make handoff`` also streams the layout if needed, copies the GDS and writes ``manifest.txt`` with the size and SHA-256 sum of every file. Both run the flow up to the final stage first. Each group of views is built again only when the content of its inputs changes, and its log is kept in ``build/views/GROUP/log.txt`` (``layout``, ``slow``, ``typ``, ``fast`` and ``handoff``). Set ``BUILD`` to write elsewhere than ``build/``. Note that the record of each stage includes its command line, so a copy of ``build/`` under another name, or another ``THREADS``, runs every stage from synthesis again. The hand-off run did so and gave the same final DEF, netlist and SPEF files, byte for byte, and a layout stream that differs only in its time stamps. A view that cannot be written stops make with an error.

Every file lands in ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``bbm_chip.gds``
     - The merged layout stream of the chip, with the layouts of every cell, pad, bond pad and macro. A copy of ``build/final/bbm_chip.gds``.
   * - ``bbm_chip.lef``
     - Abstract of the whole die, 2,260 x 2,260 um, class BLOCK, with 51 pins.
   * - ``bbm_chip_slow_1p08V_125C.lib``, ``bbm_chip_typ_1p20V_25C.lib``, ``bbm_chip_fast_1p32V_m40C.lib``
     - Liberty timing model of the chip in the ``func`` mode, one cell ``bbm_chip`` in each file, one file per corner.
   * - ``bbm_chip_slow_1p08V_125C.spef``, ``bbm_chip_typ_1p20V_25C.spef``, ``bbm_chip_fast_1p32V_m40C.spef``
     - Parasitics extracted from the routed layout, one file per corner.
   * - ``bbm_chip.v``
     - Final netlist without supply connections.
   * - ``bbm_chip_power.v``
     - Final netlist with the ports ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` and the supply pins of every cell.
   * - ``bbm_chip_func.sdc``, ``bbm_chip_shift.sdc``
     - Constraints of the two modes, exactly as sign-off reads them.
   * - ``bbm_chip_bondpads.csv``
     - Every bond pad with its pad, pad cell, net and centre in um, side by side in slot order.
   * - ``manifest.txt``
     - Size in bytes, SHA-256 sum and name of each view.

The layout stream has the single top cell ``bbm_chip``. Its boundary shape (layer 189/4) lies on the die outline, so its extent is that of the abstract, 0 to 2,260 um on both axes. The stream carries the time at which it was written, so its sum in ``manifest.txt`` changes each time the layout is streamed, even when nothing else does.

The abstract closes every layer that the layout uses over the whole die, the pins' own layer included, since nothing may route across the chip. Each signal pin is the TopMetal1 shape of its bond pad. The supply pins hold the TopMetal1 shapes of their bond pads and, besides them, the supply terminals that the layout has inside the pad cells. No pin is drawn on TopMetal2, where the bond wire lands in the passivation opening, so the pins give the places of the bond pads and no routing access.

The timing models are written with one corner loaded in each session, so that each file has the delays of its own corner. Their constraints are those of ``bbm_chip_func.sdc`` without the ``set_driving_cell`` line, so the arcs contain no board driver and you apply your own. Note the following when you use them:

- They cover the ``func`` mode only. The ``shift`` mode has no model. ``tck``, ``scan_in``, ``scan_en`` and ``test_mode`` have no arcs, and ``scan_out`` has no timing group at all.
- The model holds no generated clock. To time the stream, declare ``str_clk`` as a generated clock on the chip's ``str_clk`` pin from ``core_clk`` with the edges 3, 7 and 11, and set your clocks propagated. Its latency then comes from the model's ``str_clk`` arcs.
- The chip launches ``str_clk``, ``str_data`` and ``str_frame`` on rising ``core_clk`` edges (``str_clk`` on the falling edge of the core/2 launch clock). The model writer puts the arcs of ``str_clk`` on the falling ``core_clk`` edge, which would shift ``str_clk`` by half a core period against the data, so ``make handoff`` rewrites those arcs to the rising edge and prints how many it changed.
- The model cannot tell that ``str_data`` and ``str_frame`` change only on every other ``core_clk`` edge. A hold check of the stream against ``str_clk`` is therefore one core period (7.505 ns) too pessimistic.
- The two-cycle setup from ``spi_cs_n`` to the sclk fall is left out, so the model checks ``spi_cs_n`` against a single sclk cycle, which is tighter than the SDC.
- Every output pin carries the pad's own capacitance limit, which lies below the 10 pF board load: 2.10 pF at slow, 4.21 pF at typical and 6.50 pF at fast (hand-off run, ``build/handoff/*.lib``). The delay tables reach 15 pF, so the delays at 10 pF lie inside the tables, while a limit check on the model reports 10 pF as a violation.
- ``IOVDD`` is mapped to the pad library's voltage of the corner (3.0, 3.3 and 3.6 V) and ``VDD`` to the core voltage.
- The models hold no leakage or internal power, and their ``area`` of 2,964,823 um\ :sup:`2` is not the die's 5,107,600 um\ :sup:`2`.

The SPEF files come from one extraction of the final DEF with the kit's nominal rules, by the same extractor and with the same via resistance as sign-off (``make extract``, into ``build/extract/``). The capacitance is scaled by 1.12 at slow and 0.88 at fast, the spread that sign-off gives those rules, and is written out in the values with ``*C_UNIT 1 PF``. Resistance is not scaled. The 47 nets between a bond pad and its pad carry no parasitics, because the two cells join by abutment and have no wire between them. Nor do the 128 outputs without a load, the ``B_DOUT`` pins of the four dual-port memories. The SPEF files use the net and instance names of the netlist, so you read ``bbm_chip.v``, the SPEF of a corner and the SDC of a mode together. Read the SDC after the netlist and add ``set_propagated_clock [all_clocks]``, as sign-off does on the routed chip.

Both netlists leave out the row fill cells. They keep the pads, the corner and I/O filler cells and the 63 ``bondpad_70x70`` instances. The bond pads of supply pads appear in ``bbm_chip.v`` with their pin tied to a constant, because that pin is a signal pin on a supply net. The kit has no Verilog model of ``bondpad_70x70``, so give it an empty module of your own, or drop its instances, when you simulate the netlist. The kit's pad Liberty has no cell for the bond pad, the corner cells or the I/O fillers either, so a timer links those instances as empty boxes, which is harmless since none of them lies on a timed path.

Reading the views back
----------------------

You read the views back as a user of the chip would with::

    make handoff-check

Run it after ``make handoff``. It compares with the sign-off run's figures in ``build/signoff/bbm_chip/report.json`` (``HANDOFF_REFERENCE`` names another). Its logs and ``results.json`` land in ``build/check/handoff/``. It fails on a missing view, a report that it cannot read, or a mismatch in any part, and takes about a minute.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Part
     - What is read and checked
   * - manifest
     - Every view is listed in ``manifest.txt`` with its size and SHA-256 sum, and nothing else is.
   * - netlist
     - ``bbm_chip.v``, the SPEF of a corner and the SDC of a mode in OpenSTA, one mode and corner in each session, with ``set_propagated_clock [all_clocks]``. Each is timed twice: with the standard-cell Liberty that sign-off reads (the flow platform's copy, revision 0.1.3), and with the kit's own (revision 0.1.4), which you take. The worst setup and hold slack of ``func`` at slow, typical and fast and of ``shift`` at slow and fast must lie within 5 ps of sign-off's with the first, and within 25 ps with the second. Every driver must have parasitics, except on the 47 bond pad nets and the 128 nets without a load.
   * - model
     - The abstract and the model of a corner, with the kit's standard cells, under a board top of four registers around one ``bbm_chip`` instance (``tests/handoff/model_top.v``). The die is placed on the board and the registers beside it, and a path into and out of the model on the digitizer, stream and SPI interfaces is timed at each corner. Every pin of the abstract must be a pin of the model with the same direction, and the reverse, and the stream outputs must be launched on the rising ``core_clk`` edge.
   * - layout
     - The bond pad list against the netlist (bond pad, pad, pad cell and net), against the ports (one bond pad for each signal, at least one for each supply) and against the abstract (a 70 um pin square on every bond pad centre). The top cell of the layout stream, and its extent against the abstract's size and the bond pads.

With the Liberty that sign-off reads, the views give sign-off's slacks to the picosecond, so the netlist, the parasitics and the constraints hold nothing that sign-off did not time. The kit's revision of the standard-cell Liberty is slower on the worst paths by up to 20 ps at slow, which the wider tolerance of 25 ps covers. That is 20% of the smallest hold slack (0.128 ns at fast), and it keeps any larger change in the views from passing unseen.

These are the slacks of the read-back run ``handoff-check`` on the database of the sign-off run named in the README, against that run's figures.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off
     - Setup, read back (sign-off Liberty / kit Liberty)
     - Hold, sign-off
     - Hold, read back (sign-off Liberty / kit Liberty)
   * - ``func``, slow
     - +0.433 ns
     - +0.433 / +0.414 ns
     - +0.386 ns
     - +0.386 / +0.372 ns
   * - ``func``, typical
     - +0.833 ns
     - +0.833 / +0.813 ns
     - +0.218 ns
     - +0.218 / +0.214 ns
   * - ``func``, fast
     - +0.996 ns
     - +0.996 / +0.981 ns
     - +0.128 ns
     - +0.128 / +0.120 ns
   * - ``shift``, slow
     - +6.789 ns
     - +6.789 / +6.772 ns
     - +0.386 ns
     - +0.386 / +0.372 ns
   * - ``shift``, fast
     - +5.617 ns
     - +5.617 / +5.605 ns
     - +0.128 ns
     - +0.128 / +0.120 ns

So expect up to 20 ps less slack than sign-off states when you time the chip with the kit's Liberty files.

The model read-back of the same run placed the die 100 um in from the corner of a 2,660 x 2,660 um board, with the four registers beside it, and timed these slacks. They belong to this board and are no budget for yours.

.. list-table::
   :header-rows: 1

   * - Path
     - Slow, setup / hold
     - Typical, setup / hold
     - Fast, setup / hold
   * - board register on ``dig_dco`` into ``dig_data[0]``
     - +5.478 / +1.736 ns
     - +6.973 / +1.143 ns
     - +7.713 / +0.764 ns
   * - ``str_frame`` into a board register on ``str_clk``
     - +6.642 / +0.039 ns
     - +6.827 / -0.128 ns
     - +6.927 / -0.184 ns
   * - board register on ``spi_sclk`` into ``spi_mosi``
     - +45.772 / +0.717 ns
     - +47.310 / +0.439 ns
     - +48.153 / +0.271 ns
   * - ``spi_miso`` into a board register on ``spi_sclk``
     - +19.097 / +30.116 ns
     - +21.400 / +27.845 ns
     - +22.565 / +26.754 ns

The negative hold of ``str_frame`` is the pessimism noted above. The next change of ``str_frame`` comes one core period later than the model assumes, which gives +7.32 ns at fast. All 51 pins agree between abstract and model at every corner, and the 10 stream outputs are launched on the rising ``core_clk`` edge. On a model written before ``make handoff`` rewrote the ``str_clk`` arcs, this part fails on ``str_clk``, and the generated clock on ``str_clk`` gets no latency from the model.

The layout part found the 63 bond pads of the list in ``bbm_chip_power.v`` on the same nets and pad cells, one for each of the 47 signal ports and 4 for each supply, each centred on a 70 um pin square of the abstract. The layout stream has the top cell ``bbm_chip`` alone and spans (0, 0) to (2,260, 2,260) um, the abstract's size. ``manifest.txt`` lists the 13 views with matching sizes and sums.

``make handoff-check-bad`` writes broken copies of the views with ``tests/cases/handoff/break_views.py`` and requires each to fail in the part that reads it: the abstract without ``spi_miso``, the typical SPEF cut short at a net, the ``shift`` SDC missing, the fast model with ``spi_mosi`` as an output, the typical model with ``str_clk`` on the falling edge, the bond pad list with two nets swapped, a layout stream with another top cell, and a manifest with a wrong sum. All eight fail as they must.

Die, pad ring and bond pads
---------------------------

The die is 2,260 x 2,260 um and pad-limited (plan). Each side has 20 slots of 81 um between 180 x 180 um corner cells, and every pad is 80 x 180 um. Each signal and supply pad has a 70 x 70 um bond pad outside its bond edge, with every metal up to TopMetal2 and a passivation opening, so the pad rows sit 140 um inside the die edge and the bond pad centres 105 um inside it. Along a side the bond pad of slot s has its centre 361 + 81 s um from the west or south die edge (hand-off run, ``bbm_chip_bondpads.csv``). A 70 um band outside the bond pads holds the seal ring.

Slots count from the south end of the west and east sides and from the west end of the north and south sides. Unlisted slots hold I/O fillers.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Side
     - Slot and pad
   * - West
     - 0 ``VDD``, 1 ``VSS``, 2 ``IOVDD``, 3 ``IOVSS``, 4 to 14 ``dig_data[0]`` to ``dig_data[10]``, 15 ``dig_dco``, 16 to 19 ``dig_data[11]`` to ``dig_data[14]``
   * - North
     - 0 to 4 ``dig_data[15]`` to ``dig_data[19]``, 5 ``dig_mark``, 6 ``rst_n``, 7 ``test_mode``, 8 ``scan_en``, 9 ``tck``, 10 ``VDD``, 11 ``VSS``, 12 to 14 ``scan_in[0]`` to ``scan_in[2]``, 15 to 17 ``scan_out[0]`` to ``scan_out[2]``
   * - East
     - 1 ``IOVSS``, 2 ``IOVDD``, 3 to 10 ``str_data[0]`` to ``str_data[7]``, 11 ``str_frame``, 12 ``str_clk``, 13 ``IOVDD``, 14 ``IOVSS``, 15 ``spi_miso``, 16 ``spi_mosi``, 17 ``spi_cs_n``, 18 ``spi_sclk``
   * - South
     - 6 ``IOVDD``, 8 ``VSS``, 9 ``VDD``, 10 ``core_clk``, 11 ``VDD``, 12 ``VSS``, 14 ``IOVSS``

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Every signal pad switches at the ``IOVDD`` level. The input pads have no pull resistors, so every input must be driven or tied on the board.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Use
     - Pads
     - Slow, typical, fast
   * - ``VDD``, ``VSS``
     - core logic, memories and the core side of the pads
     - 4 each: west, north, two on the south side beside ``core_clk``
     - 1.08, 1.20, 1.32 V
   * - ``IOVDD``, ``IOVSS``
     - pad drivers and receivers
     - 4 each: west, two on the east side around the stream pads, south
     - 3.0, 3.3, 3.6 V

The corners are those of the kit's libraries at 125, 25 and -40 C. The memories have no view at -40 C, so their -55 C view stands in at the fast corner. The core grid is fed only from the ``VDD`` and ``VSS`` pads, through the core ring. The pad and filler cells abut into a ring that joins every pad of one supply around the die. Connect every supply pad on the board.

Seal ring and fill
------------------

The layout stream holds the seal ring and the fill in the top cell ``bbm_chip``, with no cell above them. Neither is in the database, the DEF, the abstract or the netlists. The seal ring was drawn by the kit's ``sealring.py`` for the 2,260 um die and lies 25 to 53 um inside the die edge. The fill was drawn by the kit's ``filler.py`` on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2 (layer datatype 22), with narrower gaps between the metal squares than the kit's defaults so that every 800 um window over the logic reaches 25%. Device-layer fill stays off the outline of every memory, pad, corner cell, I/O filler and bond pad, and Metal1 to Metal4 fill stays out of the memories. The global densities and worst windows after fill are given in runs/fill.rst, and the kit's density rules pass on the stream.

Sign-off extracts the layout without its fill. An extraction with the fill as a grounded net (``make fill-coupling``) costs the worst setup path 50 ps at the slow corner, against 0.433 ns of slack, and no hold path loses slack. If you extract the chip yourself, include the fill or keep that margin.

Power
-----

On the testbench's sustained workload (the ``workload`` run, one bucket every dco cycle with the regions open and both banks in use), sign-off gives 83.9 mW at the typical corner: 20.2 mW in the memories, 13.7 mW in the pads, 11.7 mW in the clock tree and the rest in the logic. The standard cells alone take 39.751 mW at full load and 3.784 mW in the bench's idle window (no beam, regions gated), 9.52% of full load against the specification's 15% (``make power-ratio`` on the final netlist with extracted wires, runs/signoff_filled.rst). Glitch power is not included, because the activity comes from a run without cell delays.

Keep-out for the monitor
------------------------

The south-west corner of the core, 300 x 300 um from (376.32, 374.22) to (676.32, 674.22) um (hand-off run, ``build/final/bbm_chip.def``), is kept free for the process and temperature monitor and its clamp. No cell is placed there and no signal wire crosses it on Metal1 to TopMetal1. Supply wiring may cross it, and in the hand-off run five ``VDD`` and five ``VSS`` straps on TopMetal2 do. The four supply pads in the west slots 0 to 3 lie beside it, so no digitizer signal runs past it. The monitor is not part of these views, and no port or net of the chip is reserved for it. The keep-out is filled like the rest of the die, because the 800 um window over it fell to 22 to 24% on Metal2 to Metal4 without fill, under the kit's 25% minimum. When you place the monitor, remove every fill shape inside its outline (and its spacing to the fill), then run the kit's density rules on the whole stream again. The monitor's own layout must bring that window back to 25% on every metal.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Source
   * - ``core``
     - ``core_clk``
     - 7.505 ns (133.24 MHz)
     - the board, four thirds of the RF
   * - ``dco``
     - ``dig_dco``
     - 10.007 ns (99.93 MHz)
     - the digitizer, one bucket per rising edge
   * - ``sclk``
     - ``spi_sclk``
     - 50 ns (20 MHz) at the fastest
     - the SPI host, mode 0
   * - ``tck``
     - ``tck``
     - 40 ns (25 MHz)
     - the tester, used only with ``test_mode`` high
   * - ``sout``
     - ``str_clk`` (output)
     - 30.02 ns (33.31 MHz)
     - the chip, from ``core_clk`` through the core/2 launch clock

``core_clk``, ``dig_dco``, ``spi_sclk`` and ``tck`` are asynchronous to each other, so the board needs no phase relation between them. ``str_clk`` is derived from ``core_clk`` and runs while ``CONTROL.STREAM_EN`` is set. A stream byte changes midway between two ``str_clk`` edges, and you capture one byte on every edge, rising and falling.

The constraints time the pins against these windows at the pads:

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference edge
     - Window
   * - ``dig_data``, ``dig_mark``
     - ``dig_dco`` rise
     - change 2.0 to 5.5 ns after the edge
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` rise
     - valid from 20 ns before to 10 ns after the rise
   * - ``spi_miso``
     - ``spi_sclk`` fall
     - valid within 15 ns of the fall
   * - ``str_data``, ``str_frame``
     - both ``str_clk`` edges
     - valid from 5.5 ns before to 5.5 ns after each edge
   * - ``scan_in``
     - ``tck`` rise
     - change 5 to 15 ns after the edge
   * - ``scan_out``
     - ``tck`` rise
     - valid within 25 ns of the edge

Board drivers and loads
-----------------------

The constraints assume a ``sg13g2_buf_8`` as the driver of every input and a load of 10 pF on every output, and the output budgets are timed with that load. The stream eye depends on the match between the ``str_clk`` path and the data paths, so keep the loads of ``str_clk``, ``str_data`` and ``str_frame`` alike. The output pads' Liberty limits of 2.1 pF and 1.2 ns lie below that load. Sign-off holds the outside pad pins to the range of the delay tables instead.

Reset and straps
----------------

``rst_n`` is the chip reset, active low. Its assertion is asynchronous and its release is synchronized inside the chip in every clock domain. Start the first SPI frame at least 100 ns after ``rst_n`` rises, with ``spi_cs_n`` high until then.

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional use
     - Scan test
   * - ``test_mode``
     - tie low
     - high: selects ``tck`` for every register and holds every reset released
   * - ``scan_en``
     - tie low
     - high while shifting
   * - ``tck``
     - tie to either level
     - scan clock, 25 MHz
   * - ``scan_in[2:0]``
     - tie low
     - chain inputs
   * - ``scan_out[2:0]``
     - held low by the chip
     - chain outputs

Modes and their constraints
---------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Straps in the SDC
     - Clocks
   * - ``func``
     - ``bbm_chip_func.sdc``
     - ``test_mode``, ``scan_en`` and ``scan_in`` at 0
     - ``core``, ``dco``, ``sclk``, and the derived ``str_launch`` and ``sout``
   * - ``shift``
     - ``bbm_chip_shift.sdc``
     - ``test_mode`` and ``scan_en`` at 1, ``rst_n`` and ``spi_cs_n`` at 1, ``dig_data``, ``dig_mark`` and ``spi_mosi`` at 0
     - ``tck``

The ``shift`` mode times the shift alone, with the tester holding the straps shown. The stream and SPI outputs toggle during a shift and are not timed there. The capture cycle of a scan test (``test_mode`` high, ``scan_en`` low) has no constraints of its own, so run it with a slow ``tck``.

Every clock-domain crossing in ``func`` is bounded with ``set_max_delay`` of 7.5 ns and has no hold check, and each exception carries its reason in the SDC.

Scan chains
-----------

Every flip-flop is a scan flop (``sg13g2_sdfrbpq_1``). Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and ``scan_out`` passes an AND gate with ``test_mode``. The lengths are those of the trial placement in runs/place_trial.rst (commit 4292493), and the hand-off run gives the same counts in ``build/place/log.txt``, from which the counts of each domain are taken.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Domains
   * - 0
     - 2,076
     - 0
     - core
   * - 1
     - 2,088
     - 1
     - core, and the 12 flops of the stream launch domain, apart from the core flops by the latch
   * - 2
     - 366
     - 1
     - sclk (155 flops), then dco (211 flops) behind the latch

The views hold no file of the chain order. The placement log gives the last flop of each chain.

What the board provides
-----------------------

- ``core_clk`` at 133.24 MHz, ``dig_dco`` and the digitizer bus from the digitizer, ``spi_sclk`` from the host at 20 MHz at most, and ``tck`` for scan test only.
- ``VDD`` and ``VSS`` at 1.2 V nominal on all eight core supply pads, and ``IOVDD`` and ``IOVSS`` at 3.3 V nominal on all eight pad supply pads.
- A driven or tied level on every input, with ``test_mode``, ``scan_en`` and ``scan_in`` low in functional use.
- Output loads of 10 pF, matched on the stream lines, and a receiver that captures the stream on both ``str_clk`` edges.
- The seal ring in the 70 um band at the die edge, and the process and temperature monitor in its keep-out.
