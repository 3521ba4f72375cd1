First full sign-off run
=======================

The first whole run of the sign-off command on the routed chip, in both modes and at the slow, typical and fast corners, at commit 792c7a7 (flow from RTL to GDS in about one minute at 8 threads, sign-off at ``-j 8`` in about 10 minutes).

.. image:: route_first.png
   :width: 480

Verdict
-------

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 132 s
           fail port_skew/shift/slow_1p08V_125C/tck: 1.263 ns (at most 1.2), u_core.u_rx_fifo.u_read_pointer_sync.q[2]$_DFF_PP0_/CLK at 1.895, mean 3.158; 1 of 6 port registers over
   FAIL  drc          3 of 5 items passed, 480 s
           fail rule/TV2.a: 72 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm' at (1234.62, 1894.24) in bbm_chip, ...
           fail rule/TV2.b: 114 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (1237.56, 1890.32) in bbm_chip, ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bbm_chip (not signed off): 27 passed; failed: drc, clocks, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, electrical, sdc, constrained, exceptions and goals.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.985 / +1.122 / +1.198 ns
   * - Hold slack, func, slow / typical / fast
     - +0.385 / +0.219 / +0.130 ns
   * - Setup and hold slack, shift, slow
     - +5.137 / +0.385 ns
   * - Power, workload window
     - 83.9 mW (clock 11.6, macros 20.2, pads 13.7)
   * - Static IR drop
     - 0.32% (3.82 mV)
   * - Die, core, utilization
     - 2,260 um square, 1,510 x 1,512 um core, 52.5% after routing
   * - Cells placed, registers
     - 39,403, 4,530
   * - Wire length
     - 1.87 m, no signal wire on TopMetal2
   * - Lines and branches covered
     - 99.3%, 98.2%
   * - Mutants caught
     - 90% of 30, 100% of 20 in control logic

Causes and fixes
----------------

The TopVia2 markers sat where the flow's pad-to-ring links placed their own via arrays over arrays that the grid generator had already put on the ring and at the ends of straps, at the same pitch but offset. The links now leave out every existing array, grown by the via spacing, and keep their spacing inside their pad's outline. The router's final check then reads 0 markers.

The port skew in shift mode comes from the test clock. The core registers see ``tck`` after the core trunk and the regional trees, about 3.2 ns at the slow corner, while the dco and sclk domains, whose test clock muxes sit at their pads, see it about 1.3 ns earlier. The six scan port registers include chain 2's dco and sclk ends. The fix balances the ``tck`` branch into those muxes by delay, which leaves the functional clocks alone.

The record check had no runs/signoff.csv to compare with; it is written with ``--record`` once the run is clean.

Unchecked in this run: the kit's extra DRC rules (left out above 10,000 cells, as at a release), metal density, the seal ring, and glitch power. ``IHP_rcx_patterns.rules`` is nominal, and the sign-off takes its maximum and minimum RC as 1.12 and 0.88 times its capacitance.
