Kloof-BBM integration
=====================

Kloof-BBM is delivered as one flat chip, ``bbm_chip``, in IHP SG13G2. The die holds the core, seven SRAM macros, a ring of IHP I/O pads and a 70 x 70 um bond pad in front of every pad, so you bond it as it is and add nothing but the seal ring and the process and temperature monitor in its keep-out. This page tells you what the hand-off views contain, how the die is laid out at its edge, and what the board must supply. The pins, registers and behaviour are specified in the interface document (doc/interface.rst).

The chip has not passed its full sign-off yet (see README.rst). Until it does, treat the views as preliminary and take them again from the run that signs off.

Figures marked "hand-off run" were read from the views that ``make handoff`` wrote from the routed chip, and every later run prints them again in the file named beside each. Figures marked "plan" are derived in doc/plan.rst.

Views
-----

You build the views from the repository root with::

    make handoff

``make views`` writes every view but the layout stream. ``make handoff`` also streams the layout if needed, copies the GDS and writes ``manifest.txt`` with the size and SHA-256 sum of every file. Both run the flow up to the final stage first. Each group of views is built again only when the content of its inputs changes, and its log is kept in ``build/views/GROUP/log.txt`` (``layout``, ``slow``, ``typ``, ``fast`` and ``handoff``). Set ``BUILD`` to write elsewhere than ``build/``. A view that cannot be written stops make with an error.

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

The abstract closes every layer that the layout uses over the whole die, since nothing may route across the chip. Each signal pin is the TopMetal1 shape of its bond pad. The supply pins hold the TopMetal1 shapes of their bond pads and, besides them, the supply terminals that the layout has inside the pad cells.

The timing models are written with one corner loaded in each session, so that each file has the delays of its own corner. Their constraints are those of ``bbm_chip_func.sdc`` without the ``set_driving_cell`` line, so the arcs contain no board driver and you apply your own. Note the following when you use them:

- They cover the ``func`` mode only. The ``shift`` mode has no model.
- The two-cycle setup from ``spi_cs_n`` to the sclk fall is left out, so the model checks ``spi_cs_n`` against a single sclk cycle, which is tighter than the SDC.
- Every output pin carries the pad's own capacitance limit, which lies below the 10 pF board load: 2.10 pF at slow, 4.21 pF at typical and 6.50 pF at fast (hand-off run, ``build/handoff/*.lib``). The delay tables reach 15 pF, so the delays at 10 pF lie inside the tables, while a limit check on the model reports 10 pF as a violation.
- ``IOVDD`` is mapped to the pad library's voltage of the corner (3.0, 3.3 and 3.6 V) and ``VDD`` to the core voltage.

The SPEF files come from one extraction with the kit's nominal rules. The capacitance is scaled by 1.12 at slow and 0.88 at fast, the spread that sign-off gives those rules, and is written out in the values with ``*C_UNIT 1 PF``. Resistance is not scaled. The 47 nets between a bond pad and its pad carry no parasitics, because the two cells join by abutment and have no wire between them. The SPEF files use the net and instance names of the netlist, so you read ``bbm_chip.v``, the SPEF of a corner and the SDC of a mode together. Read the SDC after the netlist and add ``set_propagated_clock [all_clocks]``, as sign-off does on the routed chip.

Both netlists leave out the row fill cells. They keep the pads, the corner and I/O filler cells and the 63 ``bondpad_70x70`` instances. The bond pads of supply pads appear in ``bbm_chip.v`` with their pin tied to a constant, because that pin is a signal pin on a supply net. The kit has no Verilog model of ``bondpad_70x70``, so give it an empty module of your own, or drop its instances, when you simulate the netlist.

Die, pad ring and bond pads
---------------------------

The die is 2,260 x 2,260 um and pad-limited (plan). Each side has 20 slots of 81 um between 180 x 180 um corner cells, and every pad is 80 x 180 um. Each signal and supply pad has a 70 x 70 um bond pad outside its bond edge, with every metal up to TopMetal2 and a passivation opening, so the pad rows sit 140 um inside the die edge and the bond pad centres 105 um inside it. Along a side the bond pad of slot s has its centre 361 + 81 s um from the west or south die edge (hand-off run, ``bbm_chip_bondpads.csv``). A 70 um band for the seal ring lies outside the bond pads. The GDS has no seal ring in it, so you add your own there.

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

Keep-out for the monitor
------------------------

The south-west corner of the core, 300 x 300 um from (376.32, 374.22) to (676.32, 674.22) um (hand-off run, ``build/final/bbm_chip.def``), is kept free for the process and temperature monitor and its clamp. No cell is placed there and no signal wire crosses it on Metal1 to TopMetal1. Supply wiring may cross it, and in the hand-off run five ``VDD`` and five ``VSS`` straps on TopMetal2 do. The four supply pads in the west slots 0 to 3 lie beside it, so no digitizer signal runs past it. The monitor is not part of these views, and no port or net of the chip is reserved for it.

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
