Reset-order mends of 2.0 and 3.0
================================

The reset mends of runs/resets.rst left two faults in the sources that releases 2.0 and 3.0 share, both in run_control.sv. g110/reset_order.patch mends them and goes over g110/resets.patch in the chain of both releases, so the derivative inherits it. Both chips are laid out anew from the mended RTL. No ECO or metal change was made, so no such script or patch waits in the tree. The release commit of 2.0 (0f0ec8a) and releases 1.0 to 1.3 keep the second fault, and no released layout has the first.

Faults and mends
----------------

A stopped swap. The wrap that ends a period flips ``active_bank``, the bank that every later bucket is tagged with. The earlier mend stops the swap and the ``IDLE_BANK`` flip when ``PIPE_RESET`` arrives in the core cycle after that wrap, but it left ``active_bank`` flipped. From then on until ``rst_n`` each period accumulated into the bank that the stream and space 4 read, and a drain returned the sums of an earlier period under the header of the new one: on 2.0 at 7.505 ns, bucket 0 read 0x00000956 / 0x00001AA2 where the period's sums are 0xFFFFC000 / 0x000000C1, and nothing in ``STATUS`` showed it. The flush branch now flips ``active_bank`` back when the swap was pending, so the wrap's change of bank takes effect at every place or at none.

A marker from before a receiver reset. The words that reach the FIFO between a ``RX_RESET`` write and the receiver stopping, two ``dig_dco`` rises after the register sets, wait there while ``PIPE_RESET`` holds the FIFO. The receiver then stops, so the FIFO does not overflow and the loss toggle of the earlier mend marks none of them. When both resets cleared, a marked word among them realigned the chip, the next marker came at another index and ``MARK_ERR`` set (``STATUS`` 0x10C in place of 0x0C). A flag in run_control, set by ``RX_RESET`` and cleared once the FIFO runs empty with ``RX_RESET`` clear, now blocks realignment on those words, whichever reset clears first.

The bench cases
---------------

The bench holds twelve runs, so both cases went into existing runs that no earlier must-fail target reads. In ``access`` (3.0 at H = 512), ``PIPE_RESET`` writes go out from the rise that presents bucket 0 of the wrap ending an N = 3 period, 2 ns apart up to 16 ns either side, until one stops the swap (``PERIODS`` counts the period while ``IDLE_BANK`` is kept). A run with N = 0 follows and is stopped in its third period, and entries 0 to 23 of space 4 must equal that period's sums from the bench's reference. A sweep that never stops the swap fails. In ``windows`` (3.0 switched to H = 256), ``PIPE_RESET`` and ``RX_RESET`` are written together in ``IDLE`` 2.5 to 4.75 ``dig_dco`` periods before a bucket 0 and cleared together three turns later, and ``STATUS`` read four turns after that must show ``ALIGNED`` and the earlier ``IDLE_BANK`` with ``MARK_ERR`` clear.

``make g110-order-bench-bad`` and ``make h512-order-bench-bad`` build the chain without g110/reset_order.patch and pass only if each run fails with its own message alone, at 6.818 and 7.505 ns:

.. code-block:: text

   g110-order-bench-bad: access at 6.818 fails as it must, 8 checks 'sums of the period after a stopped swap'
   g110-order-bench-bad: windows at 7.505 fails as it must, 4 checks 'realignment on a marker from before a receiver reset'
   h512-order-bench-bad: access at 7.505 fails as it must, 8 checks 'sums of the period after a stopped swap'
   h512-order-bench-bad: windows at 6.818 fails as it must, 4 checks 'realignment on a marker from before a receiver reset'

On the mended RTL both runs pass at both periods in both releases (``make g110-order-bench h512-order-bench``), for example ``stopped swap: last sclk rise 2.0 ns after the rise of bucket 0, STATUS 0x00010a08, PERIODS 4 to 5`` and ``sums of the period after a stopped swap: 24 sums match turns 708 to 708`` (3.0 at 7.505 ns), and ``both resets: last sclk rise 2.50 dco periods before bucket 0, STATUS 0x0000000c``. The targets of the earlier mend now build their copy without both patches and still pass.

Release 2.0 laid out anew
-------------------------

The first layout from the mended RTL passed sign-off's slack check, but at +0.083 ns of setup at slow on ``str_data[7]``, under the 0.1 ns that the stream check keeps. Hold repair after the tree had put a 0.6 ns delay cell (``sg13g2_dlygate4sd3_1``) at the output of the ``str_data[7]`` register, ahead of the whole net, for the hold of the next scan flop that the same net feeds, and ``str_data[5]`` got two smaller cells. A new stage after the spare islands, ``g110-stream-split`` (g110/stream_split.tcl), gives the logic and scan loads of every stream register a buffer of their own and keeps the wires from each register to its pad, through the ``str_clk`` delay and pad buffer, from repair. The same layout then read +0.260 ns setup and +0.142 ns hold in sign-off's slack and electrical checks.

``make signoff-g110 SIGNOFF_FLAGS="-j 8 --record"`` at 1b1ba76, on 8 threads, took 32 minutes (1,924 s) after a layout of about 15 minutes, 13 of them the fill.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 59 s
   PASS  slack        36 of 36 items passed, 76 s
   PASS  lvs          26 of 26 items passed, 815 s
   PASS  drc          3 of 3 items passed, 842 s
   PASS  gatesim      24 of 24 items passed, 1018 s
   PASS  mutants      2 of 2 items passed, 1135 s
   figures: bench_bucket_rate_mhz=110.01 synth_cells=31126 die_area_um2=5.1076e+06 power_mw=85.358 period_ns=6.818 setup_slack_ns=0.26017 hold_slack_ns=0.14232
   SIGNOFF PASS bbm_chip_g110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 with the reset mends, 3f3423a (runs/resets.rst)
     - 2.0 with the reset-order mend, 1b1ba76
   * - Setup (func, slow), hold (fast)
     - +0.313, +0.129 ns
     - +0.260, +0.142 ns
   * - With the fill's coupling
     - +0.298, +0.125 ns
     - +0.260, +0.148 ns
   * - Enable and swap paths at slow (base of 1.3: 1.319 and 2.949 ns)
     - +1.106, +2.669 ns
     - +1.227, +2.807 ns
   * - Core insertion, skew, regional gates, dco capture skew
     - 2.753, 0.564, 0.100, 0.152 ns
     - 2.820, 0.541, 0.099, 0.146 ns
   * - Stream at the pads, setup at slow, hold at fast
     - +0.289, +0.590 ns
     - +0.254, +0.641 ns
   * - Power, sustained workload; idle ratio
     - 85.336 mW; 8.61%
     - 85.358 mW; 8.74%
   * - Synthesized cells, registers
     - 31,152, 4,537
     - 31,126, 4,538
   * - Utilization on the final DEF
     - 55.01%
     - 55.04%
   * - Coverage, mutants; bench time
     - 99.559% lines, 99.072% branches; 28 of 30, 18 of 20
     - 99.564%, 99.085%; 28 of 30, 18 of 20; 29.2 s
   * - Hand-off read-back (sign-off's Liberty, kit's)
     - to 0.1 ps, within 36 ps
     - to 0.1 ps, within 33 ps

Every own check passed with its bad inputs failing as they must: clock, stream, floorplan (4,538 scan flops stitched), enables (667 leaf gates), spares (57 islands, 1,160 cells, every core register within 134.4 um of an island), the paths against the base of 1.3, scan shift (2,081, 2,081 and 375 cycles), the reset check from random starts, idle power, gate probes, fill coupling, the reset cases of both mends and their failure without each mend. ``make g110-handoff g110-handoff-check g110-handoff-check-bad`` read the views back against this run's report, and all eight bad copies failed in the part that reads them.

.. image:: reset_order_g110.png
   :width: 480

Release 3.0 laid out anew
-------------------------

The derivative was laid out from the mended RTL with its scripts unchanged. Its record run at 1a38ff3 passed sign-off (setup +0.391 ns, hold +0.139 ns, capture +13.712 / +0.414 ns at slow, 45 minutes), but the hand-off read-back failed with the kit's standard-cell Liberty:

.. code-block:: text

   check_handoff: FAIL func setup at slow_1p08V_125C with the kit Liberty: +0.284 ns read back, sign-off +0.391 ns, -107 ps, beyond 80 ps

The layout reads the kit's Liberty (revision 0.1.4), and sign-off the flow platform's (0.1.3). Sign-off's worst path was a memory read path (``ch_read[0][4]``), which the two revisions time alike, while the kit's worst was a correlator adder path (``template_q[14]`` to ``merge_sum[2][21]``). Timed alone with ideal clocks, that path read +0.606 ns with the platform's cells and +0.417 ns with the kit's: the kit's NAND, AOI, XNOR and OR cells are 3 to 10% slower, which adds up over 20 stages. The capture hold stage on the routed chip now repairs setup to 0.35 ns with the kit's Liberty, in place of the recovery stage's 0.2 ns (0c7ad4e). On the same routed chip it fixed 48 endpoints with 20 larger cells and 4 buffers, and the fill, extraction and everything after were redone.

.. code-block:: text

   capture hold: after, func_slow setup 0.354 hold 0.108, func_fast setup 0.518 hold 0.132, ..., capture_slow setup 12.060 hold 0.399, capture_fast setup 18.524 hold 0.132, cell area 1813933 um2, 0 violations and 0 antenna violations

``make signoff-h512 SIGNOFF_FLAGS="-j 8 --record"`` at 0c7ad4e, on 8 threads, took 46 minutes (2,745 s) after 26 minutes of layout from the capture hold stage, most of it the fill.

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 73 s
   PASS  slack        51 of 51 items passed, 114 s
   PASS  drc          3 of 3 items passed, 1000 s
   PASS  lvs          26 of 26 items passed, 1086 s
   PASS  gatesim      24 of 24 items passed, 1123 s
   PASS  mutants      2 of 2 items passed, 1243 s
   figures: bench_bucket_rate_mhz=110 synth_cells=31745 die_area_um2=6.5331e+06 power_mw=70.944 period_ns=6.818 setup_slack_ns=0.39609 hold_slack_ns=0.13908
   SIGNOFF PASS bbm_chip_h512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   kit func slow_1p08V_125C setup 0.3734 against sign-off 0.3961, -22.7 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 with the reset mends, 354090b (runs/resets.rst)
     - 3.0 with the reset-order mend, 0c7ad4e
   * - Setup (func, slow), hold (fast)
     - +0.251, +0.142 ns
     - +0.396, +0.139 ns
   * - Capture setup and hold at slow
     - +13.452, +0.422 ns
     - +13.712, +0.415 ns
   * - With the fill's coupling, func setup and hold at slow; capture hold at slow
     - +0.284 ns, +0.305 ns; +0.419 ns
     - +0.356 ns, +0.060 ns; +0.414 ns
   * - Enable and swap paths at slow (against 2.0 of its time)
     - +0.980, +2.851 ns
     - +0.964, +2.615 ns
   * - Core insertion, skew, regional gates, dco capture skew
     - 3.246, 0.589, 0.110, 0.135 ns
     - 2.952, 0.515, 0.111, 0.134 ns
   * - Stream at the pads, setup at slow, hold at fast
     - +0.292, +0.679 ns
     - +0.416, +0.601 ns
   * - Power, sustained workload at H = 512; memories; idle ratio
     - 70.952 mW; 6.594 mW; 8.32%
     - 70.944 mW; 6.593 mW; 9.03%
   * - Synthesized cells, registers
     - 31,816, 4,586
     - 31,745, 4,587
   * - Spare cells, islands; spare flip-flops from their islands
     - 1,640, 81; at most 80.7 um (median 27.4)
     - 1,660, 82; at most 97.4 um (median 35.7)
   * - Coverage, mutants; bench time
     - 99.569%, 99.132%; 28 of 30, 18 of 20; 38.4 s
     - 99.574%, 99.143%; 28 of 30, 18 of 20; 40.7 s
   * - Capture hold buffers of the routed stage
     - 118
     - 159
   * - Hand-off read-back (sign-off's Liberty, kit's)
     - to 0.1 ps in three modes, within 35 ps
     - to 0.1 ps in three modes, within 23 ps

Every own check passed with its bad inputs failing as they must: clock, stream, floorplan (51.95% on the floorplan, 54.79% on the final DEF), layers, enables (659 leaf gates), spares (every core register within 129.0 um of an island), scan shift (2,104, 2,105 and 377 cycles), the reset check from random starts, idle power, gate probes at 6.818 ns, the worst paths in three modes, fill coupling, the paths against 2.0, the locked bench at H = 256 on the RTL and the final netlist at both clock sets, the stream proof, the equivalence proofs and the reset cases of both mends with their failure without each mend. ``make h512-handoff h512-handoff-check h512-handoff-check-bad`` wrote the 14 views, read them back against this run's report (capture to 0 ps at every corner) and failed all nine bad copies as they must.

The repair of setup took func hold at slow from +0.203 to +0.139 ns in sign-off, and the fill's coupling takes it to +0.060 ns. The bench's twelve runs took 40.7 s together, against sign-off's guidance of 40 s, and 42.8 s in the record run before.

.. image:: reset_order_h512.png
   :width: 480

Not checked here: the distance of the worst read register from its macro, which runs/h512.rst measured on the first layout.
