RTL freeze
==========

The RTL is frozen at commit 6174837, the last commit that changed rtl/. Later RTL changes need a reason from a report, a review or a failing test, and each is recorded here.

At the freeze, the first full sign-off run (runs/signoff_first.rst, commit 792c7a7) passed bench, coverage, mutants, gatesim, equiv, rtl, structure and crossings on this RTL. Lines are 99.3% covered and branches 98.2%; the mutants check catches 27 of 30 and 20 of 20 in control logic.

Synthesized size at the slow corner, from ``make synth`` at commit 6174837 with ``TAPS`` = 6:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, in all
     - 32,469 (1,650 of them buffers)
   * - Area, in all
     - 1,748,470 um2
   * - Macros (seven)
     - 576,255 um2
   * - Signal pads (47)
     - 676,800 um2
   * - Standard cells, before the scan swap
     - 495,415 um2
   * - Standard cells with scan flops, at the floorplan
     - 559,873 um2

The outline follows from these figures: a core of 1,509.6 x 1,512.0 um at 51.9% starting utilization inside a pad-limited die of 2,260 um square (runs/place_trial.rst).

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Check
   * - ``COMMAND.DRAIN_ACK`` names the bank in bit 2, and an acknowledge for the other bank is ignored (``regfile``, ``stream_tx``)
     - Design review case 21: a late acknowledge after a swap cleared the new bank, which had not been read, and no overrun followed.
     - Bench ``spi_drain`` writes an acknowledge for the wrong bank and checks that ``DUE`` stays set.
