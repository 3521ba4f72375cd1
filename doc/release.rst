Releases
========

Release 2.0
-----------

Release 2.0 of Kloof-BBM is the function of release 1.3 closed at the clocks of a 110 MHz ring: core clock 6.818 ns, ``dig_dco`` 9.091 ns, ``str_clk`` 27.272 ns, with ``spi_sclk`` and ``tck`` unchanged. It is pin-compatible with release 1.3, and a part that meets these clocks meets those of 1.3 too. The release commit is 0f0ec8a. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` lays out the base of 1.3 on the placed 1.2 design, applies ECO 2 to it, lays out 2.0, and runs the three sign-offs with every check of the project's own, and ``make eco2-handoff g110-handoff`` writes the views of 1.3 and 2.0. The release run gave ``SIGNOFF PASS`` for ``bbm_chip_sp`` (29), ``bbm_chip_eco2`` (30) and ``bbm_chip_g110`` (29) with the recorded figures compared and every own check passing, and is recorded in runs/release_2.0.rst.

What changes
~~~~~~~~~~~~

The stream's data, frame and ``str_clk`` registers run on the core clock's rising edge with alternate-cycle enables from one phase register, each beside its pad, where 1.3 launched them from a divided clock (g110/rtl.patch). Its launch clock, test clock mux and reset synchronizer are gone, and no register is added (4,529 against 4,531). After ``rst_n``, ``str_clk`` starts toggling one byte earlier than in 1.3 and its level is inverted against 1.3's until the next reset; data and frame change on the same core edges. Every latency of the interface document holds at the grade's clocks. The grade is laid out anew on the 1.3 floorplan, pads, macros and grid, with 57 islands of spare cells (1,160 cells) and the 20 spare flip-flops as sinks of the tree beside registers of their branch.

What you receive
~~~~~~~~~~~~~~~~

The views of release 2.0, as those of release 1.0 below, in ``build/handoff_2.0/``: the filled stream, both netlists, LEF and bond pads, Liberty and SPEF at every corner, and the constraints of both modes at the grade's clocks. The integration notes (Release 2.0) say how to time the stream's hold on the board. Use the 2.0 views as a set: placement, routing and clock latencies differ from those of 1.3.

What it meets
~~~~~~~~~~~~~

Every target of release 1.3 at the grade's clocks, and the grade's power goal of at most 88.0 mW with 85.854 mW on the sustained workload; ``bench_bucket_rate_mhz`` is 110.01. The worst setup slack is +0.285 ns (``func``, slow corner) and the worst hold slack +0.088 ns (fast corner). The core clock's insertion is 2.845 ns and its skew 0.486 ns at slow with OCV, the stream keeps at least +0.230 ns on either side of each ``str_clk`` edge at every corner, and the idle standard-cell power is 8.42% of full load. The locked bench with the ECO 1 and ECO 2 patches runs at the 99.93 MHz clocks on the grade's RTL and final netlist.

What stays open
~~~~~~~~~~~~~~~

The open items are listed in the README, among them the start and level of ``str_clk`` after ``rst_n``, spare flip-flops up to 401 um from their islands, and the gate probes at the 7.505 ns period. tb/ and signoff/ hold no pending row.

Release 1.3
-----------

Release 1.3 of Kloof-BBM is release 1.2 laid out anew with spare cells, with ECO 2 made in metal on that base. The release commit is f05b942. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilds releases 1.0, 1.1 and 1.2, the base (``bbm_chip_sp``) and the ECO 2 chip (``bbm_chip_eco2``), and runs the five sign-offs and every check of the project's own, and ``make handoff RUN=name`` writes the views of all four releases. The release run gave ``SIGNOFF PASS`` for ``bbm_chip`` (29), ``bbm_chip_eco1`` (30), ``bbm_chip_lp`` (29), ``bbm_chip_sp`` (29) and ``bbm_chip_eco2`` (30) with the recorded figures compared and every own check passing, and is recorded in runs/release_1.3.rst.

What changes
~~~~~~~~~~~~

Header bit 5 of the period that a wrap without its marker on bucket 0 ends is now set, as it already was for the period after it. A period whose last turn holds an extra word is therefore flagged in its own header, where releases 1.0 to 1.2 flagged only the next period. A marker bit dropped only at a period end flags that period too, which is conservative. The interface document gives the outcome of every case across a period end for releases 1.2 and 1.3 (marker windows).

The base carries 56 islands of spare cells (1,140 cells, 20 of them flip-flops), one within 137 um of every core register, on the placement of release 1.2. ECO 2 uses one spare OR2 of island i30, 113 um from the logic it joins, and reroutes 5 nets. No cell is added, removed, resized or moved, and the base layers, Metal1, the pins, the outline, the clock tree and TopVia1 to TopMetal2 are those of the base. The masks that change are Via1 to Via4 and Metal2 to Metal5 (``masks.txt``). The spare-cell guide (doc/spares.rst) gives the islands, and the integration notes list those that remain for later ECOs and how to use them.

What you receive
~~~~~~~~~~~~~~~~

The views of release 1.3, as those of release 1.0 below, written from the ECO 2 chip into ``build/handoff_1.3/``, with the mask list ``masks.txt``, the change list ``changes.md`` (cells used, nets changed, masks) and ``power.rst``, the power of the base and of 1.3 side by side. The ports, pins, bond pads and constraints are those of 1.2, and the LEF holds the same pins and shapes. Use the 1.3 views as a set: the placement, routing and clock latencies differ from those of 1.2.

What it meets
~~~~~~~~~~~~~

Every target of the specification is met, and the power goal, at most 78.0 mW, with 77.055 mW on the sustained workload (77.054 mW for the base). The worst setup slack is +0.379 ns (``func``, slow corner), +0.427 ns with the estimated coupling of the fill, and the worst hold slack +0.095 ns (fast corner). The core clock's insertion is 2.997 ns and its skew 0.571 ns at slow, and the idle standard-cell power is 8.50% of full load.

What stays open
~~~~~~~~~~~~~~~

The open items are listed in the README. Among them, the proof from reset that the ECO chip differs from the 1.2 RTL has no verdict, the spare flip-flops hang on copies of their neighbours' leaf buffers with input wires of up to 371 um, and a missing marker with a stray one later in the same turn makes the chip lose alignment, as in releases 1.1 and 1.2. tb/ and signoff/ hold no pending row.

Release 1.2
-----------

Release 1.2 of Kloof-BBM is a new implementation of the release 1.1 function that takes 77.1 mW on the sustained workload against 83.9 mW, with the same ports, registers, behaviour, pads, outline and macro places. The release commit is 5704d14. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilds releases 1.0, 1.1 and 1.2 and runs the three sign-offs and every check of the project's own, and ``make handoff RUN=name`` writes the views of all three. The release run gave ``SIGNOFF PASS bbm_chip: 29 passed``, ``SIGNOFF PASS bbm_chip_eco1: 30 passed`` and ``SIGNOFF PASS bbm_chip_lp: 29 passed`` with the recorded figures compared and every own check passing, and is recorded in runs/release_1.2.rst.

What changes
~~~~~~~~~~~~

The data registers of the datapath pipelines load only with a bucket, on an enable from their stage's valid tag (lp/rtl.patch), and the registers with enables on the core clock get clock gates: 676 leaf gates below the regional gates, each driving up to eight registers, directly or through one buffer. The clock tree is built anew for power without its largest buffers, and spare setup slack after routing goes to smaller cells. Nothing that you connect changes, and the behaviour at the ports is that of release 1.1, as the locked bench shows on the RTL and on the final netlist.

.. list-table::
   :header-rows: 1

   * - Sustained workload, typical corner
     - 1.1
     - 1.2
   * - Total
     - 83.941 mW
     - 77.059 mW
   * - Registers
     - 28.670 mW
     - 21.145 mW
   * - Clock buffers and gates
     - 11.729 mW
     - 12.510 mW
   * - Macros and pads
     - 33.854 mW
     - 33.850 mW
   * - Other logic and data buffers
     - 9.689 mW
     - 9.553 mW

The measures and their gains are in runs/lp_power.rst.

What you receive
~~~~~~~~~~~~~~~~

The views of release 1.2, as those of release 1.0 below, written from the 1.2 chip into ``build/handoff_1.2/``, with ``power.rst`` beside them, the power of 1.1 and 1.2 side by side. The trunk with its leaf gates is doc/trunk_1.2.rst. Use the 1.2 views as a set: the placement, routing and clock latencies differ from those of 1.1.

What it meets
~~~~~~~~~~~~~

Every target of the specification is met, and the power goal of the release, at most 78.0 mW, with 0.94 mW to spare. The worst setup slack is +0.471 ns (``func``, slow corner), +0.478 ns with the estimated coupling of the fill, and the worst hold slack +0.109 ns (fast corner). The core clock's insertion is 2.896 ns and its skew 0.521 ns at slow, and the idle standard-cell power is 8.71% of full load.

What stays open
~~~~~~~~~~~~~~~

The open items are listed in the README, among them the limit of header bit 5 for an extra word in the last turn of a period, which stands as in 1.1. tb/ and signoff/ hold no pending row.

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
