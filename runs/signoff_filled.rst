Sign-off of the filled chip: SIGNOFF PASS
==========================================

The chip was rebuilt from RTL to the filled, sealed layout stream in a clean checkout of commit 897e734, with an empty build folder, by ``make signoff SIGNOFF_FLAGS=--record THREADS=8``. The sign-off command ran in both modes at the slow, typical and fast corners, with the kit's density rules on the filled stream, and wrote runs/signoff.csv. The project's own checks, the hand-off views and their read-back followed (``make handoff handoff-check handoff-check-bad``). make signoff took 34 minutes, 15 of them in the fill stage.

.. image:: signoff_filled.png
   :width: 480

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 41 s
   PASS  bench        14 of 14 items passed, 54 s
   PASS  grid         11 of 11 items passed, 55 s
   PASS  parasitics   3 of 3 items passed, 57 s
   PASS  crossings    10 of 10 items passed, 60 s
   PASS  electrical   19 of 19 items passed, 60 s
   PASS  corners      12 of 12 items passed, 61 s
   PASS  slack        36 of 36 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  constrained  19 of 19 items passed, 97 s
   PASS  sdc          25 of 25 items passed, 97 s
   PASS  clocks       16 of 16 items passed, 97 s
   PASS  exceptions   3 of 3 items passed, 100 s
   PASS  macros       15 of 15 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  gatesim      16 of 16 items passed, 165 s
   PASS  rtl          6 of 6 items passed, 166 s
   PASS  power        5 of 5 items passed, 220 s
   PASS  routing      6 of 6 items passed, 268 s
   PASS  mutants      2 of 2 items passed, 284 s
   PASS  ir           2 of 2 items passed, 290 s
   PASS  drc          3 of 3 items passed, 594 s
   PASS  lvs          26 of 26 items passed, 776 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bbm_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in the clean checkout, which has no locked limits beside it. The limits that it compares are the ones in signoff/, and CI runs the lock check in the repository. drc ran the kit's main rules and its density rules ("ran 591 KLayout rules, density") with no marker. The mutants check caught 28 of 30 (93%); the two survivors are listed below.

Figures
-------

The layout is the same as that of the second sign-off run (runs/signoff_pass.rst): synthesis, placement, routing and extraction gave the same slacks, cells and wire to the last digit. The filled stream and the changed testbench account for every difference.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.433 / +0.833 / +0.996 ns
   * - Hold slack, func, slow / typical / fast
     - +0.386 / +0.218 / +0.128 ns
   * - Setup slack, shift, slow / typical / fast
     - +6.789 / +6.037 / +5.617 ns
   * - Hold slack, shift, slow / typical / fast
     - +0.386 / +0.218 / +0.128 ns
   * - Power, sustained workload
     - 83.9 mW (macros 20.2, pads 13.7, clock 11.7)
   * - Static IR drop
     - 0.31% (3.77 mV)
   * - Die area
     - 5,107,600 um2 (2,260 um square), goal at most 5,110,000
   * - Utilization, placed cells, registers
     - 52.3%, 39,047, 4,531
   * - Wire length
     - 1.83 m, none on Metal1 or TopMetal2
   * - Mutants caught
     - 93% of 30, 100% of 20 in control logic

Worst paths
-----------

From ``make worst-paths`` on the same database and the parasitics of ``make extract``, which equal sign-off's to the picosecond on every worst slack. Setup is at the slow corner, hold at the fast one. The setup paths after the first are the stream outputs, whose budget of 5.5 ns before each ``str_clk`` edge and the pads' 4.5 ns into the 10 pF board load leave 0.64 ns. The hold paths are direct register-to-register hops and memory inputs with no margin to spare beyond the 50 ps uncertainty.


.. list-table::
   :header-rows: 1

   * - Check
     - Start point
     - End point
     - Slack (ns)
     - Limited by
   * - setup, func slow
     - ``u_core.u_correlator.u_tpl.u_macro/A_DOUT[25]``
     - ``u_core.u_correlator.host_rdata[25]$_DFFE_PP_/D``
     - 0.4332
     - the SRAM read delay of u_core.u_correlator.u_tpl.u_macro (5.453 ns to A_DOUT[25]), then a chain of 2 cells (1.026 ns, the slowest sg13g2_a21oi_2 remap9711 with 0.873 ns into 172.8 fF)
   * - setup, func slow
     - ``u_core.u_stream_tx.str_data[2]$_DFF_PP0_/Q``
     - ``str_data[2]``
     - 0.6416
     - the output delay budget (5.500 ns at str_data[2]), then the pad u_pad_str_data_2 (sg13g2_IOPadOut16mA, 4.492 ns into 10.00 pF)
   * - setup, func slow
     - ``u_core.u_stream_tx.str_data[3]$_DFF_PP0_/Q``
     - ``str_data[3]``
     - 0.6436
     - the output delay budget (5.500 ns at str_data[3]), then the pad u_pad_str_data_3 (sg13g2_IOPadOut16mA, 4.492 ns into 10.00 pF)
   * - setup, func slow
     - ``u_core.u_stream_tx.str_data[4]$_DFF_PP0_/Q``
     - ``str_data[4]``
     - 0.6495
     - the output delay budget (5.500 ns at str_data[4]), then the pad u_pad_str_data_4 (sg13g2_IOPadOut16mA, 4.492 ns into 10.00 pF)
   * - setup, func slow
     - ``u_core.u_stream_tx.str_data[5]$_DFF_PP0_/Q``
     - ``str_data[5]``
     - 0.6530
     - the output delay budget (5.500 ns at str_data[5]), then the pad u_pad_str_data_5 (sg13g2_IOPadOut16mA, 4.492 ns into 10.00 pF)
   * - hold, func fast
     - ``u_core.u_stream_tx.str_frame$_DFF_PP0_/Q``
     - ``scan_lockup_1_0/D``
     - 0.1278
     - the hold uncertainty (0.050 ns), then the capture clock arriving 0.010 ns after the launch clock, after 0.179 ns of pessimism removed, against a data path of 0.141 ns (no cell between)
   * - hold, func fast
     - ``u_core.u_accumulator.stream_data[5]$_DFFE_PP_/Q``
     - ``u_core.u_accumulator.stream_data[1]$_DFFE_PP_/SCD``
     - 0.1426
     - the capture clock arriving 0.056 ns after the launch clock, after 0.080 ns of pessimism removed, then the hold uncertainty (0.050 ns), against a data path of 0.151 ns (no cell between)
   * - hold, func fast
     - ``u_core.u_snapshot.store_word[12]$_DFFE_PP_/Q``
     - ``u_core.u_snapshot.u_snap.u_macro/A_DIN[12]``
     - 0.1434
     - the macro's input hold at A_DIN[12] (0.334 ns), then the hold uncertainty (0.050 ns), against a data path of 0.459 ns (2 cells between)
   * - hold, func fast
     - ``u_core.u_snapshot.store_word[11]$_DFFE_PP_/Q``
     - ``u_core.u_snapshot.u_snap.u_macro/A_DIN[11]``
     - 0.1451
     - the macro's input hold at A_DIN[11] (0.331 ns), then the hold uncertainty (0.050 ns), against a data path of 0.459 ns (1 cell between)
   * - hold, func fast
     - ``u_core.u_snapshot.store_word[13]$_DFFE_PP_/Q``
     - ``u_core.u_snapshot.u_snap.u_macro/A_DIN[13]``
     - 0.1465
     - the macro's input hold at A_DIN[13] (0.332 ns), then the hold uncertainty (0.050 ns), against a data path of 0.460 ns (1 cell between)
   * - setup, shift slow
     - ``scan_in[2]``
     - ``u_core.u_spi_slave.miso$_DFF_NP0_/SCD``
     - 6.7933
     - the pad input delay budget (15.134 ns at scan_in[2]), then the pad u_pad_scan_in_2 (sg13g2_IOPadIn, 0.923 ns into 0.21 pF)
   * - hold, shift fast
     - ``u_core.u_stream_tx.str_frame$_DFF_PP0_/Q``
     - ``scan_lockup_1_0/D``
     - 0.1278
     - the hold uncertainty (0.050 ns), then the capture clock arriving 0.010 ns after the launch clock, after 0.148 ns of pessimism removed, against a data path of 0.141 ns (no cell between)

Fill coupling
-------------

``make fill-coupling`` extracted the final DEF with the 1,332,464 metal fill shapes of the stream as one grounded net. That adds 6.9% of net capacitance and costs the worst setup path 50 ps (+0.433 to +0.384 ns, func, slow). Hold gains 3 to 9 ps at every corner. The estimate is an upper bound for floating fill, and the 0.433 ns of slack covers it (runs/fill.rst).

Own checks
----------

.. code-block:: text

   check_clock: core insertion           3.50    2.540    1.566    1.028  PASS
   check_clock: core skew                0.60    0.474    0.292    0.219  PASS
   check_clock: regional gate spread     0.15   0.0986   0.0612   0.0398  PASS
   check_clock: dco capture skew         0.50    0.133    0.080    0.051  PASS
   check_floorplan: PASS build/final/bbm_chip.def
   scan: chain 0: 8684 samples match the input 2076 cycles earlier
   scan: chain 1: 8672 samples match the input 2088 cycles earlier
   scan: chain 2: 10395 samples match the input 365 cycles earlier
   power: idle standard-cell power 3.784 mW is 9.52% of 39.751 mW at full load, limit 15%
   gate_probes: both runs passed
   fill_margin: PASS, worst setup +0.384 ns and worst hold +0.131 ns with fill
   check_handoff: manifest, layout, netlist, model read back passed in 69 s

The clock targets are judged with 5% on-chip variation (the latest arrival late, the earliest early). The four-state and two-state runs of the reset check passed on the RTL and the final netlist, and the two-state run of the RTL also from eight random starts. Every must-fail copy failed as required: 14 clock reports, the layer faults of the final DEF, the density report's two bad inputs, a cut scan chain, three copies without a reset, two thin activity windows, the open front-end gate, four markers cases, the worst-paths and fill inputs, and eight broken hand-off views. The idle ratio is 0.01 points above that of runs/signoff_pass.rst because the parasitics now come from sign-off's extractor.

Left unchecked
--------------

The kit's extra DRC rules (off above 10,000 cells), the insides of the kit's memories, pads and bond pads (black boxes, with the kit's fill in the pads), crosstalk, glitch power, and capture-mode timing. Mutant 20 (a regional gate held open) survives the sign-off bench, which may not reach inside the chip, and is caught by ``make gate-probes``. Mutant 21 (``rx_capture.word_valid`` without reset) gives the same outputs at every port and is listed in doc/design_review.rst, row 35.
