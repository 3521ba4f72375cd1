Releases
========

Release 1.1
-----------

Release 1.1 of Kloof-BBM is release 1.0 with ECO 1, made on the routed and filled database of 1.0. The release commit is a7611fe. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilds release 1.0 from the RTL, applies the ECO to its database and runs both sign-offs and every check of the project's own, and ``make handoff RUN=name`` writes the views of both. The release run gave ``SIGNOFF PASS bbm_chip: 29 passed`` and ``SIGNOFF PASS bbm_chip_eco1: 30 passed`` with the recorded figures compared and every own check passing, and is recorded in runs/release_1.1.rst.

What changes
~~~~~~~~~~~~

Markers are judged in windows centred on bucket 0, so that a marker one bucket early is treated as one bucket late: it sets ``MARK_ERR`` and header bit 5, the chip stays aligned and the period goes on. Errors in two windows in a row make the chip unaligned, as in release 1.0. The interface document gives the rules and a table of cases for both releases (runs, periods and banks, marker windows in release 1.1). Ports, registers, clocks, pins and the die are those of release 1.0.

In the layout, 17 cells are added and 12 removed in run control, 51 nets are rerouted, and every other cell, the clock tree, the pins and the outline are as in 1.0 (runs/eco1.rst). The change list for integration, with every cell, net and layer that differs and the slacks before and after, is doc/changes_1.1.md, written by ``make eco1-changes`` from the release run.

What you receive
~~~~~~~~~~~~~~~~

The views of release 1.1 are those of release 1.0 below, written from the patched chip into ``build/handoff_1.1/``, with ``changes.md`` beside them. ``manifest.txt`` lists each with its size and SHA-256 sum.

What it meets
~~~~~~~~~~~~~

Every target of the specification is met, as for release 1.0. The worst setup slack is +0.433 ns (``func``, slow corner) and the worst hold slack +0.128 ns (fast corner), as in 1.0. The worst paths into the enable and swap registers lose 0.165 ns to two loads that the patch adds and keep 1.59 and 2.52 ns.

What stays open
~~~~~~~~~~~~~~~

The open items are listed in the README, among them the limit of header bit 5 for an extra word in the last turn of a period, which the ECO leaves as it was. signoff/ holds no pending row.

Release 1.0
-----------

Release 1.0 of Kloof-BBM is the filled and sealed chip ``bbm_chip`` in IHP SG13G2, with its hand-off views. The release commit is 0d28169. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilds the chip from the RTL and ends in SIGNOFF PASS with every check of the project's own passing, and ``make handoff`` writes the views. The release run gave ``SIGNOFF PASS bbm_chip: 29 passed`` with the recorded figures compared, and is recorded in runs/release.rst.

What you receive
~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~

Every target of the specification is met. The README gives each against its figure, and runs/signoff_filled.rst and runs/release.rst hold the reports. The worst setup slack is +0.433 ns (``func``, slow corner), +0.384 ns with the estimated coupling of the fill, and the worst hold slack +0.128 ns (fast corner). The idle standard-cell power is 9.52% of full load.

What stays open
~~~~~~~~~~~~~~~

The open items are listed in the README. None of them is a sign-off item, and signoff/ holds no pending row.
