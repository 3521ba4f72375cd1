Trial placement at 7.505 ns
===========================

The first placed chip, from the full RTL at ``TAPS`` = 6, with scan flops swapped after the floorplan and three chains stitched after global placement, the five hub clock gates in the netlist, 5% derates and 0.25 ns of setup uncertainty at the slow corner (1.08 V, 125 C). Clocks are ideal except ``str_launch`` and ``sout``, which are propagated from the launch clock mux onward, because the forwarded clock's own register and pad are part of the stream timing.

.. image:: place_trial.png
   :width: 480

First run
---------

The first run reported a worst slack of -3.27 ns, on ``str_data[7]``:

.. code-block:: text

   The worst path runs from u_core.u_stream_tx.str_data[7] ... to str_data[7], with slack -3.212.

With every clock ideal, ``sout`` at the ``str_clk`` pin had no latency, while the data still paid the register and pad delay, so the stream ports read about 4.5 ns short. A second miss of -1.39 ns was the chain 2 hop from the sclk lockup latch into a dco scan flop, which the Liberty times in functional mode because the scan data checks do not depend on the scan enable.

Fix
---

Placement now propagates ``str_launch`` and ``sout`` from the launch mux, and a buffer drives the ``str_clk`` pad, whose net the repair had left unbuffered as a clock net. The sclk to dco hop is bounded as a crossing (7.5 ns, hold not checked) in the functional constraints. Bond pads were added outside every pad, which makes the die pad-limited at 2,260 um.

Result
------

Run at commit 4292493, 8 threads, 18 s from RTL to the placed DEF.

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup slack (ns)
     - Hold slack (ns)
   * - core
     - +0.932
     - -0.344 (``u_gbl`` data input; delay cells come with the tree)
   * - dco
     - +2.903
     - +0.487
   * - sclk
     - +8.125
     - +0.480
   * - str_launch
     - +5.276
     - +0.355
   * - sout
     - +1.191
     - +0.626
   * - asynchronous
     - +3.599
     - +0.880
   * - crossings (path delay)
     - +2.356
     - not checked

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack, slow corner
     - -3.27 ns
     - +0.93 ns (target no worse than -0.375 ns)
   * - Total negative slack
     - -30.0 ns
     - 0
   * - Die
     - 1,980 um
     - 2,260 um (bond pads)
   * - Core
     - 1,509 x 1,512 um
     - 1,510 x 1,512 um
   * - Starting utilization
     - 51.85%
     - 51.88%
   * - Scan chains
     - 2,076 / 2,088 / 365 flops
     - 2,076 / 2,088 / 366 flops

Unchecked here: hold is not repaired before the clock tree, the clocks other than the stream are ideal, and the IR figure of the placement stage (0.49%) rests on an even 100 mW spread by cell area, so it is an estimate.
