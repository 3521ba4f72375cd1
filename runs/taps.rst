TAPS from the first synthesis
=============================

``TAPS`` was set from the cell count of the first whole-chip synthesis at the slow corner, against the planned 31,000 cells. Each value was synthesized from the same commit (a0d224b plus the integration of 6174837), with only the default of ``TAPS`` in ``bbm_core`` changed, at 4 threads.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Buffers
     - Cells without buffers and ties
     - Registers
     - Core slack, ideal clocks (ns)
   * - 4
     - 29,069
     - 1,503
     - 27,564
     - 4,252
     - -0.428
   * - 6
     - 32,515
     - 1,591
     - 30,922
     - 4,530
     - -0.515
   * - 8
     - 35,698
     - 1,766
     - 33,930
     - 4,821
     - -0.495
   * - 10
     - 39,383
     - 1,949
     - 37,432
     - 5,123
     - -0.505

The counts include the 47 signal pads and the seven macros. ``TAPS`` = 6 comes nearest the plan, at 30,922 cells without buffers and ties, so it stays at its planned value. Each step of two taps adds four Booth products and about 3,300 cells.

The slack is the synthesis timer's with ideal clocks and before any repair, so it is not the placement figure; see the placement record for that.
