Release 1.0
===========

Release 1.0 of Kloof-BBM is the filled and sealed chip ``bbm_chip`` in IHP SG13G2, with its hand-off views. The release commit is 0d28169, tagged ``v1.0``. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilds the chip from the RTL and ends in SIGNOFF PASS with every check of the project's own passing, and ``make handoff`` writes the views. The release run gave ``SIGNOFF PASS bbm_chip: 29 passed`` with the recorded figures compared, and is recorded in runs/release.rst.

What you receive
----------------

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - Layout stream with seal ring and fill
     - ``build/handoff/bbm_chip.gds``
   * - Netlists with and without supply pins
     - ``build/handoff/bbm_chip.v``, ``bbm_chip_power.v``
   * - Constraints of ``func`` and ``shift``
     - ``build/handoff/bbm_chip_func.sdc``, ``bbm_chip_shift.sdc``
   * - Parasitics and Liberty models at the slow, typical and fast corners
     - ``build/handoff/bbm_chip_CORNER.spef``, ``bbm_chip_CORNER.lib``
   * - Abstract of the die and the bond pad list
     - ``build/handoff/bbm_chip.lef``, ``bbm_chip_bondpads.csv``
   * - Trunk plan with measured arrivals
     - doc/trunk.rst
   * - Integration notes
     - doc/integration.rst

Each view is listed with its size and SHA-256 sum in ``build/handoff/manifest.txt``. The layout stream carries the time at which it was written, so its sum differs from run to run.

What it meets
-------------

Every target of the specification is met. The README gives each against its figure, and runs/signoff_filled.rst and runs/release.rst hold the reports. The worst setup slack is +0.433 ns (``func``, slow corner), +0.384 ns with the estimated coupling of the fill, and the worst hold slack +0.128 ns (fast corner). The idle standard-cell power is 9.52% of full load.

What stays open
---------------

The open items are listed in the README. None of them is a sign-off item, and signoff/ holds no pending row.
