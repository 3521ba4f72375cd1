Kloof-BBM plan
==============

Kloof-BBM is a bunch-by-bunch charge and arrival-phase monitor for a storage ring with 99.93 MHz RF and 256 buckets. It sits behind a 10-bit digitizer that samples the filtered button sum twice per bucket and forwards its clock. The chip deconvolves the samples, correlates every bucket with its template at three lags, fits a parabola for phase and charge, and sums both over 2^N turns in ping-pong banks that you drain over SPI or an 8-bit DDR stream. It is one flat chip in IHP SG13G2 with its pad ring, named ``bbm_chip``, with the core logic in ``bbm_core``. The pins, registers and arithmetic are specified in the interface document (doc/interface.rst); this plan gives the structure, the clocking, the floorplan and the budgets.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Bucket rate (RF)
     - 99.93 MHz, 10.007 ns a bucket
   * - Turn
     - 256 buckets, 2.5618 us
   * - Core clock
     - 133.24 MHz (4/3 RF), 7.505 ns, 341.3 cycles a turn
   * - Input
     - one bucket a ``dig_dco`` cycle, three buckets every four core cycles
   * - Phase unit
     - 2^-16 bucket, 0.1527 ps
   * - Stream
     - one byte every 15.01 ns, 66.6 Mbyte/s
   * - One bank
     - 256 buckets of two 32-bit sums, 2048 bytes, 2052 with the header

A stream frame takes 2052 x 15.01 ns = 30.8 us, which is 12.0 turns, so the stream keeps up from N = 4 (16 turns) on. An SPI burst read of a bank takes (2 + 2 + 2048) bytes x 8 x 50 ns = 0.82 ms, about 321 turns, so SPI alone needs N = 9 (512 turns) or more.

Units
-----

The core takes one bucket per cycle whenever the FIFO holds one. A valid bit and the bucket's tags (index, marker, bank, first turn, accumulate) travel with every bucket, so the pipeline needs no global schedule and a gap in the input costs nothing.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Clock region
     - Function
   * - ``rx_capture``
     - dco
     - Registers ``dig_data`` and ``dig_mark`` at the pads on the dco rise.
   * - ``rx_fifo``
     - dco, always-on
     - Dual-clock FIFO of 8 words of 21 bits with Gray pointers and an overflow toggle.
   * - ``run_control``
     - always-on
     - Bucket and turn counters, marker check, alignment, run state, bucket tags, regional gate enables, bank swap, buckets in flight per bank.
   * - ``deconv``
     - front end
     - Window of buckets and ``2 x TAPS`` Booth products for the two deconvolved samples of each bucket.
   * - ``snapshot``
     - front end
     - Writes one turn of raw words into ``u_snap`` after the host arms it.
   * - ``correlator``
     - correlator
     - Template read from ``u_tpl`` and six Booth products of the bucket's own two samples for three lags.
   * - ``peak_fit``, ``divider``
     - correlator
     - Parabolic fit with a 17-bit pipelined divider, peak amplitude, baseline and gain from ``u_gbl``.
   * - ``accumulator``
     - accumulators
     - Read-modify-write of the sums in the four bank macros, bank select copies, drain and host read ports.
   * - ``spi_slave``
     - sclk
     - Mode 0 frame logic, holding registers and the toggle handshake.
   * - ``host_bridge``, ``regfile``
     - control
     - Register file and memory access for SPI, with the request synchronizer on the always-on branch.
   * - ``stream_tx``
     - control, ``str_launch``
     - Drain engine, the ``str_launch`` divider, stream output registers.
   * - ``booth_mul``, ``compressor_4to2``
     - front end, correlator
     - Radix-4 Booth recoding, partial products reduced by 4:2 compressors to two rows, as in the Booth multiplier reference (sections 2.1 and 2.2).

Memories, clock gates, clock muxes and synchronizers sit behind the wrappers ``sram_*``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and ``reset_sync``.

``TAPS`` is the sizing parameter: even, 4 to 10, planned 6. It changes only the width of the deconvolution, never the rate. Its value is set from the synthesized cell count against the planned 31,000 cells (see Size below).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_tpl``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.5 x 118.8
     - templates, read for every bucket
   * - ``u_gbl``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.5 x 118.8
     - gain and baseline, read for every bucket
   * - ``u_acc_ph0``, ``u_acc_ph1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - phase sums of bank 0 and 1
   * - ``u_acc_ch0``, ``u_acc_ch1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - charge sums of bank 0 and 1
   * - ``u_snap``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.6 x 118.8
     - one turn of raw words

The macros take 576,000 um2. ``A_DLY`` and ``B_DLY`` are tied to 1, the BIST inputs are tied off, and the bit masks and unused data inputs are constants. Read data leaves a macro 5.26 to 5.40 ns after its clock at the slow corner, so each output is registered in a read register next to the macro pins and used one cycle later:

.. code-block:: text

   7.505 ns  - 5.40 (clock to data) - 0.27 (5% derate) - 0.25 (uncertainty)
             - 0.15 (register setup) - 0.60 (worst skew inside the window)  =  0.83 ns for the wire

That margin holds for about 50 um of wire, which is why every read register sits within 50 um of its macro's pins. The inputs need up to 1.2 ns of hold at the slow corner. Delay cells on the inputs that toggle meet it, so the macro clocks stay inside the 0.6 ns skew window.

In the accumulator, a bucket reads its bank on port A in cycle k, the read register holds the sum in cycle k+1, and the adder output is written on port B at the end of cycle k+2. Successive buckets have different indices, and the same index comes back only 256 buckets later, so no bypass is needed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``core``
     - ``core_clk``
     - 7.505 ns
     - everything behind the FIFO
   * - ``dco``
     - ``dig_dco``
     - 10.007 ns
     - capture registers, FIFO write side
   * - ``str_launch``
     - divider register, core/2
     - 15.01 ns
     - stream data and frame registers, and the ``str_clk`` register on its fall
   * - ``sout``
     - ``str_clk``, forwarded
     - 30.02 ns
     - none inside; the board captures on it
   * - ``sclk``
     - ``spi_sclk``
     - 50 ns
     - SPI frame logic
   * - ``tck``
     - ``tck``
     - 40 ns
     - every register, in scan shift only

All clocks are asynchronous to each other except ``str_launch`` and ``sout``, which are derived from ``core``. Crossings use the FIFO, two-flop synchronizers and a toggle handshake with quasi-static holding registers. Each is bounded with ``set_max_delay`` of at most 7.5 ns.

The stream eye follows from the divider. The data registers load on the ``str_launch`` rise and the ``str_clk`` register toggles on its fall, 7.505 ns later. Both paths are one register and one ``sg13g2_IOPadOut16mA``, so the board sees each ``str_clk`` edge in the middle of a 15.01 ns byte:

.. code-block:: text

   setup and hold margin = 15.01 / 2 - 5.5 = 2.0 ns, less the mismatch of the two paths

The mismatch budget is 1.0 ns at each corner, which leaves 1.0 ns on each side.

Core trunk
----------

The core trunk is planned by script, not left to the tree builder. It runs from the ``core_clk`` pad in the middle of the south edge through the test clock mux, north to the clock hub at the die centre. The hub holds five gates in a row: the four regional gates (``sg13g2_slgcp_1``) for the front end, correlator, accumulators and control, and an always-enabled gate of the same cell for the ungated branch. The matched cell keeps all five arrivals together. The ungated branch clocks the FIFO read side and marker check in the west strip, the run-control group beside the hub, and the SPI request synchronizers in the east strip. Each region's macros hang on their own buffer after the region's gate.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at the slow corner
   * - pad and test clock mux
     - 0.8 ns
   * - trunk, south pad to hub
     - 0.7 ns
   * - regional gate
     - 0.3 ns
   * - regional tree to registers and macro clock pins
     - 1.5 ns
   * - insertion, total
     - 3.3 ns (target 3.5 ns)
   * - skew over every core sink
     - 0.6 ns
   * - arrival spread at the five gates
     - 0.15 ns

The gate enables leave run-control registers at full insertion (3.3 ns) and must reach the gate latches before the gates' own clock rises one cycle later, at 0.8 + 0.7 = 1.5 ns of insertion:

.. code-block:: text

   7.505 + 1.5 - 3.3 - 0.45 (clock to Q) - 1.0 (wire from the run-control group) - 0.25 - 0.1  =  3.9 ns of slack

The run-control group therefore sits beside the hub.

The ``dco`` tree is a spine along the west edge from ``dig_dco``, which sits in the middle of the digitizer pads. It is built to 0.25 ns either side of the mean arrival at the capture registers, which meets both the 0.5 ns capture skew and the sign-off rule of 300 ps from the mean. With the input window of 2.0 to 5.5 ns after the dco rise, the capture registers have 4.5 ns of setup window less the pad and wire delay, and hold needs the dco insertion to stay below the earliest data arrival, 2.0 ns plus the input pad delay. At the slow corner the earliest data reach the capture flops about 2.14 ns after the edge, against 1.05 x insertion + 0.05 ns + the flop's hold, so the insertion budget is at most 1.8 ns.

Resets
------

``rst_n`` asserts asynchronously everywhere. Its release is synchronized by ``reset_sync`` in the core, dco and ``str_launch`` domains. The SPI frame logic is reset while ``spi_cs_n`` is high, so it always counts a frame from its first bit. A flag in the sclk domain takes a frame only if the core was out of reset at the frame's first sclk rise, and ``rst_n`` clears it, so a frame is taken in full or ignored to its end, and the rest of a frame cut by ``rst_n`` is ignored. The flag samples the core's release once a frame, eight bits before the first request that it gates, so a release that meets the first sclk rise settles either way. This holds in releases 2.0 and 3.0. In releases 1.0 to 1.3 the frame logic is held in reset until the core has seen no sclk rise in the frame, which a first sclk rise within two core cycles of that moment can pass, so such a frame can be taken one bit late. ``test_mode`` holds every reset released in scan shift. The FIFO pointers are reset only by ``rst_n``, on both sides at once. The pipeline reset and the receiver reset are register bits, described in the interface document.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - core, dco, ``str_launch``, sout, sclk
   * - ``shift``
     - 1
     - 1
     - tck on every register, through a mux at each domain's root

Scan flops (``sg13g2_sdfrbpq_1``) replace the plain flops after the floorplan, and three chains are stitched by placement after global placement. Chains 0 and 1 hold the core domain. Chain 2 holds the dco and sclk domains with a lockup latch between them. No chain ends on a synchronizer's first stage. ``scan_out`` passes an AND gate with ``test_mode``, so it stays low in ``func``.

Pads
----

A pad is 80 x 180 um and a corner 180 x 180 um. Every signal and supply pad has a 70 x 70 um bond pad (``bondpad_70x70``) in front of its bond edge, and a 70 um allowance for the seal ring lies outside the bond pads, so the pad rows sit 140 um inside the die edge. A slot is 81 um, the pad and at least 1 um of I/O filler, and twenty slots on a side need

.. code-block:: text

   die side = 2 x (70 bond pad + 70 seal ring + 180 corner) + 20 x 81 slot  =  2,260 um

A core side of about 1,512 um needs 1,512 + 2 x (140 + 180 + 35) = 2,222 um, so the die is pad-limited at 2,260 x 2,260 um. The bond pads hold every metal up to TopMetal2, and the ports are pinned on their TopMetal1.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
     - Slots used
   * - West
     - ``dig_dco``, 15 of ``dig_data`` (16)
     - VDD, VSS, IOVDD, IOVSS beside the keep-out (4)
     - 20
   * - North
     - 5 of ``dig_data``, ``dig_mark``, ``rst_n``, ``tck``, ``test_mode``, ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]`` (16)
     - VDD, VSS (2)
     - 18 of 20
   * - East
     - ``str_clk``, ``str_data[7:0]``, ``str_frame``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso`` (14)
     - 2 IOVDD, 2 IOVSS (4)
     - 18 of 20
   * - South
     - ``core_clk`` (1)
     - VDD and VSS either side, IOVDD, IOVSS
     - as the grid needs

The four west slots beside the keep-out take supply pads, so no digitizer signal reaches around it, and ``dig_dco`` sits in the middle of the 22 digitizer pads.

Floorplan
---------

The data flows from west to east and the floorplan follows it. The core is square and sized for 52% starting utilization, counting the synthesized cells with scan flops and the macros over the core area less the keep-out:

.. code-block:: text

   core side = sqrt((cell area + 576,000 um2) / 0.52 + 300 x 300 um2)

The flow computes it from the synthesized netlist. The die is the larger of the core plus the pad ring, the bond pads, the seal ring allowance and a gap of at least 35 um to the core, and the pad-limited 2,260 um.

.. list-table::
   :header-rows: 1

   * - Area
     - Contents
   * - South-west corner
     - 300 x 300 um keep-out for the process and temperature monitor and its clamp: no cells and no signal wires
   * - West strip and north-west corner
     - capture registers behind their pads, dco spine, FIFO beside ``dig_dco``
   * - West centre
     - front end, with ``u_snap`` on the south edge, pins facing north
   * - Centre
     - clock hub with the five gates and the run-control group, correlator
   * - North-east
     - the four accumulator macros in two facing pairs, each pair around a channel with its adders and read registers
   * - South-east
     - ``u_tpl`` and ``u_gbl`` as a facing pair around their read registers, peak fit and divider between them and the accumulators
   * - East strip, 100 um
     - SPI, stream output registers and the ``str_launch`` divider beside their pads, register file, drain engine

Macros are never turned by 90 degrees, and their pins face the logic that they serve. Channels between macros are at least 40 um wide.

Power
-----

Metal1 carries the rails. Metal5 straps run over every macro to reach its Metal4 supply pins. TopMetal1 carries vertical straps and TopMetal2 horizontal straps and the core ring, fed only from the VDD and VSS pads. Each supply pad joins the ring through fingers of at most 20 um, 5 um apart: the kit's rules want slits in top metal that is wider than 30 um both ways, and fingers need none; the gap is the 5 um that the kit's TM2.bR wants beside TopMetal2 lines wider than 5 um over a run of more than 50 um. Signals use Metal1 to TopMetal1, and TopMetal2 carries power alone. The static drop is at most 2.5% on each rail. The chip is one level, so the whole limit belongs to it.

Idle power is the standard-cell power with the front end, correlator and accumulators gated and no beam, on the sustained workload's activity. It must be at most 15% of full load. In idle only the dco domain, the always-on branch and the control region when the host calls are clocked.

Timing
------

Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% OCV, 0.25 ns of setup and 50 ps of hold uncertainty. The port budgets:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge at the pad
     - SDC
   * - ``dig_data``, ``dig_mark``
     - dco rise
     - input delay 2.0 min, 5.5 max
   * - ``spi_mosi``, ``spi_cs_n``
     - sclk rise
     - input delay 10 min, 30 max
   * - ``spi_miso``
     - sclk rise, launched on the fall
     - output delay 0 min, 10 max
   * - ``str_data``, ``str_frame``
     - both edges of ``sout`` at ``str_clk``
     - output delay -5.5 min, 5.5 max
   * - ``scan_in``
     - tck rise, shift
     - input delay 5 min, 15 max
   * - ``scan_out``
     - tck rise, shift
     - output delay 0 min, 15 max

Every output drives 10 pF. ``spi_miso`` is launched on the sclk fall, 25 ns before the next rise, so 15 ns remain for the pad, the sclk tree, the register and the output pad.

Size
----

The planned size is 31,000 cells with ``TAPS`` = 6, including about 700 delay cells for the macro input hold. The cell count for each value of ``TAPS`` is recorded in runs/.

Known hazards
-------------

.. list-table::
   :header-rows: 1

   * - Hazard
     - Answer
   * - Booth arrays and divider tight at 7.5 ns
     - Pipeline cuts are fixed in the RTL from the first placed timing
   * - SRAM read data 5.4 ns after the clock
     - Read registers at the pins, macro clocks inside the 0.6 ns window
   * - SRAM input hold up to 1.2 ns at slow
     - Delay cells on the toggling inputs, constant masks
   * - All seven macros load the trunk
     - Each region's macros on one buffer after its gate, gate arrivals balanced at the hub
   * - Idle must still see markers
     - FIFO read side, run control and SPI synchronizers on the ungated branch
   * - Enables from full-insertion registers to gates one level up
     - Run-control group beside the hub, single-cycle path with 3.9 ns of slack
   * - Bank swap at four macros in one cycle
     - Bank select copy beside each macro pair, loaded from one wrap strobe, bank tags on every bucket
   * - Keep-out beside the digitizer pads
     - Supply pads beside the keep-out, ``dig_dco`` in the middle of its group

The 110 MHz grade (release 2.0)
-------------------------------

Release 2.0 is the function of release 1.3, ECO 2 included, closed at the clocks of a ring with an RF of 110 MHz. The core clock stays at 4/3 of the RF, so every rate counted in cycles is unchanged and every period is 99.93/110 of its value in release 1.3. The grade is pin-compatible with release 1.3: the same pads in the same order, the same outline, macro places and package, so a board built for 1.3 takes it. Every port budget is counted in ns from a clock edge, a longer period only widens the setup side and hold does not depend on the period, so a part that meets the grade's clocks also meets those of release 1.3. The grade is signed off at its own clocks as ``bbm_chip_g110``, and its bench runs at both clock sets.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``core``
     - ``core_clk``
     - 6.818 ns (146.67 MHz)
     - everything behind the FIFO, the stream registers included
   * - ``dco``
     - ``dig_dco``
     - 9.091 ns (110.0 MHz)
     - capture registers, FIFO write side
   * - ``sout``
     - ``str_clk``, forwarded
     - 27.272 ns, 4 x 6.818 ns
     - none inside; the board captures on it
   * - ``sclk``
     - ``spi_sclk``
     - 50 ns
     - SPI frame logic
   * - ``tck``
     - ``tck``
     - 40 ns
     - every register, in scan shift only

``str_launch`` no longer exists (see the stream below). Crossings and asynchronous inputs are bounded with ``set_max_delay`` of 6.8 ns, just below the core period. The uncertainties, derates, port windows, insertion and skew targets, idle ratio, IR drop, layers, outline and density are those of release 1.3. The sustained bucket rate must reach 109.5 MHz at the grade's clocks and 99.5 MHz at those of release 1.3.

Budgets at 6.818 ns
~~~~~~~~~~~~~~~~~~~

Every core path has 7.505 - 6.818 = 0.687 ns less than in release 1.3. A path that fails by that much in placed timing at slow, with scan flops, gates, OCV and uncertainty, gets a pipeline cut in the RTL before the flow is tuned. Moving an existing register, a faster final adder or a restructured select comes before a new register rank, because a rank across a Booth array costs 600 to 1,200 bits. Each cut is listed with its bits and expected power before its RTL is written.

A macro read still needs a cycle of its own:

.. code-block:: text

   6.818 ns  - 5.40 (clock to data) - 0.27 (5% derate) - 0.25 (uncertainty)
             - 0.15 (register setup)  =  0.75 ns for the wire and the skew

The read takes about 6.1 ns of the 6.818, so every macro output stays registered at its pins and nothing else shares that cycle. A skew of the whole 0.6 ns window between a macro and its read register would leave 0.15 ns of wire, so the read registers sit right at the pins.

The two fixed single-cycle paths stay single-cycle: the enables take effect in the cycle after the marker reaches the core, and the swap switches all four accumulator macros in that same cycle. Taking 0.687 ns from the slacks that release 1.3 measured at slow:

.. code-block:: text

   into the enable registers   1.319 - 0.687  =  0.632 ns
   into the swap registers     2.952 - 0.687  =  2.265 ns
   enable registers to gates   4.304 - 0.687  =  3.617 ns

The run-control group therefore stays beside the hub and the bank select copies beside their macro pairs.

The digitizer bus changes up to 5.5 ns after the dco rise, so the capture leaves 9.091 - 5.5 = 3.59 ns for the input pad, the wire and the spine. Hold does not depend on the period, so the 1.8 ns bound on the dco insertion stands. SPI and scan keep their clocks and windows.

Stream launch of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

A byte leaves every two core cycles (13.636 ns) and each ``sout`` edge falls midway between two launches, so each side of the eye has

.. code-block:: text

   13.636 / 2 - 5.5 (receiver setup or hold)  =  1.318 ns
   1.318 - 0.25 (uncertainty)                 =  1.068 ns

for all that separates the data from their clock: the derate on the clock and pad paths that the two do not share, the mismatch of the two paths and the slack. In release 1.2's stream table at slow each 1.755 ns side holds about 0.68 ns of derate (the data leave on the ``str_launch`` rise and ``str_clk`` toggles on its fall, so only the path up to the divider is shared), 0.673 ns of mismatch, of which about 0.31 ns is the pads' own rise and fall split (4.27 and 4.05 ns into 10 pF), and 0.399 ns of setup slack against 1.295 ns of hold. At 6.818 ns those terms give 1.068 - 0.68 - 0.673 = -0.29 ns on the setup side. The grade therefore launches the stream differently:

- The eight data registers, the ``str_frame`` register and the ``str_clk`` register load on the core clock's rising edge, with alternate-cycle enables from one phase register, ``launch_divider``. The byte and ``str_frame`` load in the cycle in which it rises, and ``str_clk`` toggles in the cycle in which it falls. The pins change on the same core edges as in release 1.3. Only the first ``str_clk`` edge after ``rst_n`` comes two core cycles earlier, because no launch reset synchronizer holds it (the interface, section on the 110 MHz grade).
- The shared clock path now reaches the stream group's leaf, so only the leaf, the registers and the pads are unshared. The divided launch clock, its test clock mux and its two-flop reset synchronizer go.
- Each of the ten registers is placed beside its own pad, with matched wires.
- ``str_clk`` is placed in the middle of the window measured at every corner. The side budget is derived again from the first placed database of the grade, aiming at +0.1 ns or more on each side at slow.

The 30 mA output pad is only about 0.02 ns faster into 10 pF, so the 16 mA pads and their order stay. The timer takes the stream registers for registers that load on every core edge and would check hold against a byte launched on the edge that moves ``str_clk``. The next byte leaves one core cycle after a ``str_clk`` edge at the earliest, so the functional constraints move the hold check to that launch with a multicycle hold of one core cycle from ``core`` to the stream outputs. A formal proof of the stream unit (``make g110-stream-proof``) shows that no core edge moves both ``str_clk`` and a stream output and that a byte holds for at least two core cycles.

Power of the grade
~~~~~~~~~~~~~~~~~~

Power scales with the clocks, and about 3 mW is allowed for added registers:

.. code-block:: text

   77.055 mW (release 1.3) x 110 / 99.93                     =  84.8 mW
   about 400 added register bits x about 8 uW                 =  about 3 mW
   goal at the grade's clocks                                 =  88.0 mW

A gated datapath bit cost 7.23 uW in release 1.2 with its share of leaf gates and buffers, about 8 uW at the grade's clocks. Added registers take enables from their stage's valid, as in release 1.2. The same 400 bits as scan flops keep the starting utilization on the fixed outline within 52 +/- 1.5%, where one rank across the deconvolution (about 1,200 bits) would not.

Outcome of the trial placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cuts were to be chosen from placed timing. The trial placement (commit 3f0a2b1, ``make g110-trial``, recorded in runs/g110.rst) synthesized the release 1.3 RTL at the grade's clocks, placed it on the release 1.3 floorplan and built a clock tree on it. Its figures at slow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial placement
   * - Synthesized cells, clock gates
     - 31,125, 511 (506 inferred and the five at the hub)
   * - Worst core setup, placed, ideal clocks
     - +0.611 ns
   * - Failing setup endpoints, placed
     - none, the worst of all groups +0.540 ns on ``str_frame``
   * - Worst core setup after the tree, propagated clocks
     - +0.269 ns (an accumulator sum into a charge macro's write data)
   * - ``sout`` setup and hold after the tree, launch of release 1.3
     - +0.005 ns, +0.295 ns
   * - Largest mismatch at the stream pads after the tree
     - 0.418 ns

No core path fails in the placed report, so the grade has no pipeline cut, and the enable and swap paths stay as they are. Synthesis's own estimate of the layout put the core clock about 0.27 ns short, but placed timing decides the cuts. The launch of release 1.3 kept only 0.005 ns on the setup side of the stream, so the stream launch above is the grade's only RTL change. It adds no register bit: the launch clock's two-flop reset synchronizer and its test clock mux are removed, and the ten stream registers move to the core clock with enables. The 3 mW that the power goal allows for added bits stays unused.

The grade's own placement, with the release 2.0 RTL and the new stream launch, has 31,120 synthesized cells (4,529 registers against the trial's 4,531), +0.409 ns of core setup slack at placement with its stream registers fixed beside their pads (record run, runs/g110.rst) and a utilization of 51.5%. The stream outputs are timed from the clock tree on, with every clock propagated. The stream table at every corner, the final slacks and the power are those of the final layout (see runs/g110.rst).

The pads, the macros and their places, the grid and the trunk's plan stay as in release 1.3. The grade carries the spare islands of release 1.3, and its spare flip-flops are placed before the tree beside registers of the branch that they join, so that the tree builder takes them as ordinary sinks.

The locked bench, with the patches of ECO 1 and ECO 2 alone, must pass unchanged on the grade's RTL and final netlist at the clocks of release 1.3, which ``make g110-bench-9993`` runs. Sign-off runs the bench at the grade's clocks with the grade's bench patch, which makes the dco period follow the core period (4/3 of it) and moves the SPI steps that fall behind their schedule at 9.091 ns a bucket, keeping every check.

The derivative for rings of 64 to 512 buckets (release 3.0)
------------------------------------------------------------

Release 2.0 serves rings of exactly 256 buckets. Release 3.0, ``bbm_chip_h512``, has the function of release 2.0 with a harmonic number H that you set from 64 to 512 in the register ``HARMONIC``, memories deep enough for 512 buckets, and the outline that they need. It is closed at the clocks of release 2.0 (core 6.818 ns, dco 9.091 ns, ``sout`` 27.272 ns) and also runs at the 99.93 MHz clocks. The top module, its ports and their order on the pad ring are those of ``bbm_chip``. At reset H is 256 and the derivative behaves as release 2.0 in every case of its specification, with one port difference given in the interface document (section on release 3.0). The derivative's RTL, model and bench are patches over the sources of release 2.0 in h512/, applied by make to a copy, so releases 1.0 to 2.0 keep their sources.

Harmonic number and its bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bucket counter, the bucket tags and every memory address grow to 9 bits, and the counter wraps after bucket H-1. The core still takes one bucket a cycle at most and the digitizer supplies three buckets every four core cycles, so a turn of H buckets lasts 4H/3 core cycles, and every rate counted per bucket is that of release 2.0. A stream frame carries 4 + 8H bytes at one byte every two core cycles, so it lasts 16H core cycles, which is 12 turns at every H. The stream therefore keeps up from N = 4 on at every H. An SPI read of a bank takes about 352 turns at every H (two frames above 256 buckets), so SPI alone still needs N of 9 or more.

The lower bound on H comes from the pipeline's latency. A bucket leaves the FIFO and reaches its bank write about 45 core cycles later, and the run relies on a whole turn being longer than that in three places:

- ``EMPTY`` lasts one turn and must carry the last bucket of the last period through the front end and the correlator before ``IDLE`` gates them. The accumulators stay clocked while any of their buckets is in flight, but the front end and correlator gates close at the wrap that enters ``IDLE``.
- The drain engine waits for the old bank's last write after a swap, about 45 core cycles, before it reads the bank. With a turn longer than that, the wait ends inside the first turn of the new period, and the frame's 12 turns fit within 16 turns from N = 4 on.
- ``FILL`` lasts one turn and must fill the deconvolution and correlation windows, a few buckets, before the first period starts.

At H = 64 a turn lasts 85 core cycles, nearly twice the latency, and that margin also covers the bursts of the digitizer's clock against the core's. Below about 34 buckets the ``EMPTY`` turn would end with buckets still in the gated regions, so the register refuses values below 64.

Memories in halves
~~~~~~~~~~~~~~~~~~

The kit's 512-word macros cannot be read in one core cycle. Their clock-to-data times at slow in the kit's Liberty reach 6.69 ns (RM_IHPSG13_1P_512x32), 6.73 ns (1P_512x64) and 6.86 ns (2P_512x32) at the largest load and slew of their tables, which is at or above the 6.818 ns period before the 5% derate, the 0.25 ns uncertainty and the register setup. The 256-word macros of release 2.0 read in 5.02 to 5.57 ns. Every memory is therefore two halves of the macro of release 2.0, buckets 0 to 255 in the low half and 256 to 511 in the high half, chosen by address bit 8.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instances
     - Macro
   * - templates
     - ``u_tpl_low``, ``u_tpl_high``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
   * - gain and baseline
     - ``u_gbl_low``, ``u_gbl_high``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
   * - phase sums, bank 0 and bank 1
     - ``u_acc_ph0_low``, ``u_acc_ph0_high``, ``u_acc_ph1_low``, ``u_acc_ph1_high``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
   * - charge sums, bank 0 and bank 1
     - ``u_acc_ch0_low``, ``u_acc_ch0_high``, ``u_acc_ch1_low``, ``u_acc_ch1_high``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
   * - snapshot
     - ``u_snap_low``, ``u_snap_high``
     - RM_IHPSG13_1P_256x32_c2_bm_bist

The fourteen macros take 1,152,700 um2, twice the area of release 2.0. A memory is still read, and for a sum written, once a bucket, in one half at a time, so every rate and read cycle is that of release 2.0. At H of 256 or less the high halves are never enabled.

The kit's Liberty gives a macro clock edge no internal power only with ``MEN``, ``WEN`` and ``REN`` all low. The wrappers of release 2.0 tie ``A_REN`` (and ``B_WEN``) high on the two-port macros and drive ``A_REN`` from the inverted write on the single-port ones, which costs 0.30 to 0.50 pJ a port on every edge. The derivative's wrappers drive ``REN`` and ``WEN`` from each port's own enable, so a half that is not accessed sits in the state without clock power. Its address and data pins still toggle with the buses that both halves share.

The read cycle keeps a multiplexer on the registered address bit 8 ahead of the one read register of each memory:

.. code-block:: text

   6.818 ns  - 5.57 (clock to data, worst table entry) - 0.28 (5% derate) - 0.25 (uncertainty)
             - 0.15 (register setup)  =  0.57 ns for the multiplexer, the wire and the skew

So the two halves of a memory face each other across their read registers, which sit between their pins. Each macro input now drives two macros, so the hold delay cells on the macro inputs double. The bank swap switches all eight sum macros in one cycle, with a copy of the bank select beside each facing pair.

Outline, pads and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of release 1.0, computed by the flow from the synthesized netlist: a square core at 52% starting utilization, counting the cells with scan flops and the macros over the core area less the keep-out. The first synthesis of the derivative gave 31,894 cells (4,578 registers, 49 more than release 2.0, and 513 clock gates), and the floorplan counts 31,830 cells of 567,764 um2 with the scan flops swapped in:

.. code-block:: text

   core side = sqrt((567,764 + 1,152,510) / 0.52 + 300 x 300)   =  about 1,844 um
   die side  = 1,844 + 2 x (140 + 180 + 35)                      =  2,556 um, 6,533,136 um2

The die is no longer pad-limited, and 6,533,136 um2 lies 3.5% below the goal of 6,770,000 um2 (a die of 2,601 um), which admits about 16% more cell area than the first synthesis. The delay cells that the tree and hold repair add come on top of the synthesized cells, as in every release.

The pads keep their sides, their order and the 81 um slot. Each side has 296 um more than in release 2.0, and I/O filler takes it. The four supply pads stay beside the keep-out in the west, and the digitizer pads keep their distance from the north-west corner, so ``dig_dco`` stays in the middle of its group and the dco spine keeps its length. The north row does not move. The east and south rows move by half the added length, so the stream and SPI groups stay beside their supply pairs and ``core_clk`` keeps its offset from the middle of the south edge.

.. list-table::
   :header-rows: 1

   * - Area
     - Contents
   * - North-east, two columns
     - the sums, bank 0 in the west column and bank 1 in the east one, 60 um apart; each column holds from the top the phase halves facing each other and the charge halves facing each other, each pair across a 60 um channel with its read registers and adders
   * - South, east of the keep-out
     - the template pair and, east of it, the gain pair, each pair facing across its read registers, nearer the correlator than the east edge of release 2.0
   * - West, above the keep-out
     - the snapshot pair on the south edge of the front end
   * - Centre band
     - front end, hub and run control, correlator, peak fit and divider, in the data's order from west to east
   * - East strip
     - SPI, the stream registers beside their pads, register file and drain engine

The eight stacked sum macros cover at most 47% of an 800 um window. The trial floorplan, placed and filled once before routing, held every window of every layer within its limits (worst Metal1 window 27.62% against 25%), so the macro blocks and channels stand as drawn.

Scan capture
~~~~~~~~~~~~

Release 2.0 is timed in ``func`` and ``shift``. Stuck-at patterns also capture through the functional paths with ``tck`` on every register (``test_mode`` 1, ``scan_en`` 0), where the dco, sclk and core domains become one clock. No earlier mode times the functional paths between registers on ``tck``: the FIFO storage and write pointer into the read side, the SPI handshake and every path through a clock gate's functional enable. The derivative is therefore signed off in a third mode, ``capture``, with ``tck`` at 40 ns through the test clock muxes, every clock gate following its functional enable, setup and hold at every corner, and the functional ports driven and strobed against ``tck`` at their pads with the scan ports' budgets (inputs 5 to 15 ns, outputs 0 to 15 ns). Hold in ``capture`` is met by keeping the domain roots balanced on ``tck`` and by delay on the crossing paths where the report needs it.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The goal is 91.0 mW on a sustained workload at H = 512, at the grade's clocks and the typical corner:

.. code-block:: text

   release 2.0, record run                                       85.854 mW
   clock tree to eleven more macro clock pins, a wider core    about 1.5 mW
   longer data wires and the doubled hold cells                   about 1 mW
   at most about 150 added register bits x about 8 uW             about 1.2 mW
   address and data pins of the halves that are not accessed      about 1 mW
   goal                                                           91.0 mW

The power table of the derivative gives these groups against release 2.0, and the locked workload at H = 256 as well.

Outcome of the trial placement of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial placement at 6.818 ns (commit b7c5e20, ``make h512-trial``, runs/h512.rst) has no failing endpoint: the worst core setup is +0.169 ns at slow with ideal clocks, a read of the high charge half of bank 1 through its half select, well inside the -0.34 ns at which the RTL would have been cut. No pipeline cut was therefore listed or written, and the derivative adds only the 49 register bits of its function (the wider tags and counters, ``HARMONIC``, the half selects and the bank select copies), and the power table puts the registers that are new by name at 0.394 mW against 0.219 mW for those that 2.0 had under other names. The read paths through the multiplexer keep 0.17 to 0.54 ns at placement, and the swap reaches the eight sum macros from the four bank select copies with +2.403 ns.
