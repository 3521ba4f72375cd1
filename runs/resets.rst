Reset mends of 2.0 and 3.0
==========================

Releases 2.0 and 3.0 share three faults at their ports, each in logic that both inherit from 1.3. Their RTL is mended by g110/resets.patch, which goes over the grade's patches and so into the derivative's chain as well, and both chips are laid out anew from the mended RTL. The release commit of 2.0 (0f0ec8a) and releases 1.0 to 1.3 keep the faults. No ECO or metal change was made for the mends, so no such script or patch waits in the tree.

Faults and mends
----------------

A frame begun during ``rst_n``. The frame logic was held in reset until a flag in the core clock saw, through a two-flop synchronizer, that the frame had no sclk rise yet. A first sclk rise in the two core cycles before the flag rose started the frame logic one bit late: a write of 0x637 and 0x5D8 to address 0x10 left ``COEF0_0`` and ``COEF0_1`` at 0 and wrote 0xFFFFFC6E to ``COEF1_0``. The frame logic is now reset by ``spi_cs_n`` alone and counts every frame from its first bit, and a flag in the sclk domain, loaded at the frame's first sclk rise, takes the frame only if the core was out of reset then. ``rst_n`` clears the flag, so the rest of a frame that it cuts is still ignored. A mend that synchronized ``spi_cs_n`` into the core clock was tried first and dropped: its path from the port carries the port's 30 ns input delay against sclk, so its bound would have been a ``set_max_delay`` of 36.8 ns, over the 6.8 ns that the limits allow (sign-off ``sdc``: "set_max_delay: 36.8 (at most 6.8)").

A stale marker after a pipeline reset. During the reset the 8-word input FIFO fills and every later word is lost. The overflow pulse took away only an alignment made before it arrived, so a marked word among the last two in the FIFO realigned the chip after the release, the next markers came at another index and ``MARK_ERR`` set (``STATUS`` 0x30C in place of 0x20C). Each FIFO word now carries the loss toggle as it was at the word's write, and the toggle turns once for each run of lost words. A word whose toggle differs from the synchronized one was written before a loss that the core knows of, and never realigns the chip.

A swap without ``OVERRUN``. The period end reached the bank flip through two registers that the pipeline reset did not stop, while the stream unit cleared ``DUE`` on the reset and masked ``OVERRUN``. A reset one or two core cycles after the wrap flipped ``IDLE_BANK`` and dropped the ``OVERRUN`` that the swap owed. The reset now stops the swap and the flip in the cycle after the wrap, and ``OVERRUN`` is no longer masked, so either both happen or neither does.

The bench cases
---------------

Each fault has a case in the grade's and the derivative's bench, in existing runs, since the bench takes twelve runs. ``make g110-resets-bench-bad`` and ``make h512-resets-bench-bad`` build the patch chain without g110/resets.patch and pass only if each of the three runs fails with its own message alone, at 6.818 and 7.505 ns:

.. code-block:: text

   g110-resets-bench-bad: spi_reset at 6.818 fails as it must, 12 checks 'frame begun in rst_n taken in part'
   g110-resets-bench-bad: resets at 6.818 fails as it must, 14 checks 'realignment on a marker from before the lost words'
   g110-resets-bench-bad: faults at 6.818 fails as it must, 7 checks 'swap without OVERRUN at the start of a pipeline reset'
   h512-resets-bench-bad: resets at 7.505 fails as it must, 6 checks 'realignment on a marker from before the lost words'
   h512-resets-bench-bad: faults at 7.505 fails as it must, 10 checks 'swap without OVERRUN at the start of a pipeline reset'

On the mended RTL every run passes at both periods. Of the 36 frames begun during ``rst_n``, 22 are taken in full and 14 ignored in full at 6.818 ns (``spi_reset: frames begun in rst_n, 22 taken in full and 14 ignored of 36``). The old bench left alive a mutant that turns the loss toggle on every lost word, which the ``resets`` case now kills.

Release 2.0 laid out anew
-------------------------

``make signoff-g110 SIGNOFF_FLAGS="-j 8 --record"`` at 3f3423a, on 8 threads, from the layout built with the mended RTL (the floorplan, scripts and constraints of 2.0, unchanged). The call took 30 minutes, and the layout before it 17 minutes, 16 of them the fill.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 53 s
   PASS  slack        36 of 36 items passed, 85 s
   PASS  drc          3 of 3 items passed, 769 s
   PASS  lvs          26 of 26 items passed, 831 s
   PASS  gatesim      24 of 24 items passed, 896 s
   PASS  mutants      2 of 2 items passed, 1022 s
   figures: bench_bucket_rate_mhz=110.01 synth_cells=31152 die_area_um2=5.1076e+06 power_mw=85.336 period_ns=6.818 setup_slack_ns=0.31282 hold_slack_ns=0.12936
   SIGNOFF PASS bbm_chip_g110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0, record run at b8efcc7
     - 2.0 with the mends, 3f3423a
   * - Setup (func, slow), hold (fast)
     - +0.285, +0.088 ns
     - +0.313, +0.129 ns
   * - With the fill's coupling
     - +0.294, +0.092 ns
     - +0.298, +0.125 ns
   * - Enable and swap paths at slow (base of 1.3: 1.319 and 2.949 ns)
     - +1.171, +2.299 ns
     - +1.106, +2.669 ns
   * - Core insertion, skew, regional gates, dco capture skew
     - 2.845, 0.486, 0.099, 0.168 ns
     - 2.753, 0.564, 0.100, 0.152 ns
   * - Stream at the pads, setup at slow, hold at fast
     - +0.255, +0.614 ns
     - +0.289, +0.590 ns
   * - Power, sustained workload; idle ratio
     - 85.854 mW; 8.42%
     - 85.336 mW; 8.61%
   * - Synthesized cells, registers
     - 31,120
     - 31,152, 4,537 (11 bits added and 3 removed by the mends)
   * - Utilization on the final DEF
     - 55.11%
     - 55.01%
   * - Coverage, mutants
     - 28 of 30, 18 of 20
     - 99.559% lines, 99.072% branches; 28 of 30, 18 of 20
   * - Hand-off read-back (sign-off's Liberty, kit's)
     - within 0.5 ps, within 35 ps
     - to 0.1 ps, within 36 ps

Every own check passed with its bad inputs failing as they must: clock, stream, floorplan (4,537 scan flops stitched), enables (682 leaf gates), spares (57 islands, 1,160 cells, every core register within 134.4 um of an island), the paths against the base of 1.3, scan shift (2,080, 2,081 and 375 cycles), the reset check from random starts, idle power, gate probes and fill coupling. A spare flip-flop stands up to 405 um from its island's centre (median 132 um) on the final DEF. ``make g110-handoff g110-handoff-check g110-handoff-check-bad`` read the views back against this run's report, and all eight bad copies failed in the part that reads them.

.. image:: resets_g110.png
   :width: 480

Not checked here: the stream registers' distance from their pads' pin rows, measured at b8efcc7 only.

Release 3.0 laid out anew
-------------------------

The derivative was laid out from the mended RTL with two layout changes, each made for a cause seen in this work.

- Placement put the SPI frame block's core registers into the end of the channel between bank 1's phase and charge pairs, beside the SPI pads, 206 um from the nearest spare island with no room for one ("spares: u_core.u_spi_slave.u_block.released ... is 206.6 um from the nearest island and no island fits near it"). The strips from the macros to the core edge were blocked, but not the channel's end. h512/macros.tcl now blocks the channel up to the core edge where the pairs reach it (a4dd981).
- The first layout with the mends passed sign-off with capture hold at +0.031 ns at slow (``dig_data[5]`` into ``u_rx_capture.capture_data[5]``), against +0.384 ns on the layout of runs/h512.rst, and the own fill-coupling check failed: "fill_margin: FAIL capture hold at slow is -0.102 ns with fill". In capture, tck reaches those registers 5.38 ns after its edge, through the delay cells that level the dco branch with the core registers and through the dco tree, while the input arrives at 5.22 ns. The stages before routing time func and shift only. A stage on the routed chip, ``h512-capture-hold`` (h512/capture_hold.tcl, 354090b), times all three modes and repairs hold with the capture inputs 0.2 ns earlier than the tester's budget. It found 21 endpoints and inserted 118 hold buffers. A first try that raised capture's hold uncertainty by 0.2 ns found 6,592 endpoints and inserted 4,300 buffers over the whole chip, and was dropped.

``make signoff-h512 SIGNOFF_FLAGS="-j 8 --record"`` at 354090b, on 8 threads, took 78 minutes from the recovered layout: 27 minutes of layout (26 of them the fill) and 51 of own checks and sign-off.

.. code-block:: text

   capture hold: after, func_slow setup 0.211 hold 0.276, ..., capture_slow setup 11.798 hold 0.405, capture_fast setup 18.551 hold 0.135, cell area 1817943 um2, 0 violations and 0 antenna violations at 8 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  mutants      2 of 2 items passed, 1450 s
   figures: bench_bucket_rate_mhz=110 synth_cells=31816 die_area_um2=6.5331e+06 power_mw=70.952 period_ns=6.818 setup_slack_ns=0.25084 hold_slack_ns=0.14182
   SIGNOFF PASS bbm_chip_h512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   fill_margin: capture slow    13.459  13.199  -0.259   0.422   0.419  -0.003
   fill_margin: func    slow     0.250   0.284  +0.034   0.362   0.305  -0.058

The session of the capture hold stage times the inputs 0.2 ns early, so its capture hold reads lower than sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0, record run at 4a94a67 (runs/h512.rst)
     - 3.0 with the mends, 354090b
   * - Setup (func, slow), hold
     - +0.295, +0.141 ns
     - +0.251, +0.142 ns (fast)
   * - Capture setup and hold at slow
     - +13.919, +0.384 ns
     - +13.452, +0.422 ns
   * - With the fill's coupling, func setup at slow; capture hold at slow
     - +0.140 ns; not recorded
     - +0.284 ns; +0.419 ns
   * - Enable and swap paths at slow (against 2.0 of its time)
     - +1.125, +2.913 ns
     - +0.980, +2.851 ns
   * - Core insertion, skew, regional gates, dco capture skew
     - 2.816, 0.521, 0.110, 0.153 ns
     - 3.246, 0.589, 0.110, 0.135 ns
   * - Stream at the pads, setup at slow, hold at fast
     - +0.322, +0.585 ns
     - +0.292, +0.679 ns
   * - Power, sustained workload at H = 512; memories; idle ratio
     - 71.049 mW; 6.593 mW; 8.17%
     - 70.952 mW; 6.594 mW; 8.32%
   * - Synthesized cells, registers
     - 31,894
     - 31,816, 4,586
   * - Spare cells, islands; spare flip-flops from their islands
     - 1,660, 82; at most 92.5 um (median 21.6)
     - 1,640, 81; at most 80.7 um (median 27.4)
   * - Coverage, mutants; bench time
     - 99.565%, 99.123%; 28 of 30, 18 of 20; 52 s
     - 99.569%, 99.132%; 28 of 30, 18 of 20; 38.4 s
   * - Hand-off read-back (sign-off's Liberty, kit's)
     - no views
     - to 0.1 ps in three modes, within 35 ps

Every own check passed with its bad inputs failing as they must: clock, stream, floorplan (51.97% on the floorplan, 53.24% on the final DEF), layers, enables (705 leaf gates), spares (every core register within 128.0 um of an island), scan shift (2,104, 2,104 and 377 cycles), the reset check from random starts, idle power, gate probes at 6.818 ns, the worst paths in three modes within 7 ps of sign-off, fill coupling, the paths against 2.0, the locked bench at H = 256 on the RTL and the final netlist at both clock sets, the stream proof and the equivalence proofs. The core skew of 0.589 ns lies 11 ps inside its limit.

``make h512-handoff h512-handoff-check h512-handoff-check-bad`` wrote the 14 views into build/handoff_3.0 and read them back against this run's report:

.. code-block:: text

   read_netlist: func slow_1p08V_125C setup 0.2508 hold 0.3625
   read_netlist: func slow_1p08V_125C setup 0.2368 hold 0.3277
   h512-capture-check: capture hold at slow_1p08V_125C: +0.422 ns read back, sign-off +0.422 ns, -0 ps
   h512-capture-check: capture read back passed in 27 s
   h512-handoff-check-bad: capture_period (bbm_chip_capture.sdc) fails as it must:

The second line is the kit's Liberty. The eight bad copies of the common read-back and the capture copy with tck at 20 ns all failed as they must.

.. image:: resets_h512.png
   :width: 480

Not checked here: the distance of the worst read register from its macro, which runs/h512.rst measured on the first layout.

Run time of ``make signoff``
----------------------------

No single call was timed. From the parts above on this machine: the base of 1.3 laid out and extracted in 12 minutes, 2.0 in 17 minutes of layout and 30 of ``make signoff-g110``, and 3.0 in about 30 minutes of layout (its routing stages take about 3) and 51 of ``make signoff-h512``, about 140 minutes in all.
