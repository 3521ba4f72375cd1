Release run 2.0
===============

The release run of version 2.0, in a clean checkout of the release commit 0f0ec8a with an empty build folder, on 8 threads: ``make signoff SIGNOFF_FLAGS=--release``, then ``make eco2-handoff g110-handoff RUN=release-2.0`` and ``make eco2-handoff-check g110-handoff-check eco2-handoff-check-bad g110-handoff-check-bad``. ``make signoff`` covers the releases in production: it copied the 1.2 sources, synthesized and placed them, laid out the base of 1.3 with its spare islands (``bbm_chip_sp``), applied ECO 2 to the base's database (``bbm_chip_eco2``), laid out release 2.0 (``bbm_chip_g110``), and ran the three sign-offs, each followed by its own checks. With ``--release`` nothing may be open, and the figures of each configuration are compared with runs/signoff.csv.

A second make call in the same checkout and build folder, started 90 s before the first, built the layout of 2.0 to its filled stream (``make g110``, 37 minutes) while the first laid out the base. The two share no stage: the grade's copy, synthesis, floorplan and layout stages are its own. Every stage reruns only when the content of its inputs or its command changes, so ``make signoff-g110`` found the grade's stages built and kept them, and the layout is the one that a single call builds.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Minutes
   * - ``make g110`` beside it
     - 10:43
     - 37
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 10:45
     - 219
   * - ``make eco2-handoff g110-handoff RUN=release-2.0``
     - 14:24
     - 4
   * - ``make eco2-handoff-check g110-handoff-check eco2-handoff-check-bad g110-handoff-check-bad``
     - 14:28
     - 3

The fills took 2,085 s (base), 1,113 s (ECO 2's metal layers) and 2,096 s (2.0), and each sign-off run about 25 minutes (its LVS 1,310 to 1,430 s and its DRC about 1,520 s). Run one after the other, ``make signoff`` takes about 255 minutes on this machine (219 and the 37 of the second call).

The final DEFs of the base and of ECO 2 equal, byte for byte, those of the release run of 1.3, and that of 2.0 equals the one of its record run at b8efcc7.

Verdicts
--------

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   figures: bench_bucket_rate_mhz=99.939 power_mw=77.054 period_ns=7.505 setup_slack_ns=0.3787 hold_slack_ns=0.094505
   SIGNOFF PASS bbm_chip_sp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_bucket_rate_mhz=99.939 power_mw=77.055 period_ns=7.505 setup_slack_ns=0.3787 hold_slack_ns=0.094506
   SIGNOFF PASS bbm_chip_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  lvs          26 of 26 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 1530 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_bucket_rate_mhz=110.01 power_mw=85.854 period_ns=6.818 setup_slack_ns=0.28456 hold_slack_ns=0.088001
   SIGNOFF PASS bbm_chip_g110: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures equal those of the record runs (runs/eco2.rst for the base and ECO 2, runs/g110.rst for 2.0). The lock check was not applicable in the clean checkout, and CI runs it in the repository.

Own checks
----------

Every own check of the three targets passed, each with its bad inputs failing as it must; make ended with code 0. Excerpts from the log, several chips' lines joined on one line:

.. code-block:: text

   check_clock: PASS build/sp/clock/final, build/eco2/clock/final, build/g110/clock/final
   check_clock: core insertion 3.50 2.845 / core skew 0.60 0.486 / regional gate spread 0.15 0.0994 / dco capture skew 0.50 0.168 (2.0, slow)
   check_stream: PASS build/g110/clock/final: setup slack at slow +0.255 ns and hold slack at fast +0.614 ns, both at least +0.1 ns
   check_floorplan: PASS (base, ECO 2, 2.0); 2.0: utilization 55.11% on the final DEF (target 52.0%, allowed 50.5% to 65.5%)
   check_enables: PASS 676 leaf gates (base, ECO 2), 693 leaf gates (2.0)
   check_spares: PASS 56 islands, 1140 spare cells (base, ECO 2 with 1 used), 57 islands, 1160 spare cells (2.0)
   check_spares: PASS 4163 core registers within 150 um of an island, the worst at 133.3 um (2.0)
   check_flush: PASS every valid tag clear after every flush (2.0)
   stream proof: DONE (PASS, rc=0), prove and cover (2.0)
   equivalence: EQUIVALENT for the synthesized, placed and final netlists of 2.0; NOT-EQUIVALENT against the 1.3 RTL, as it must
   g110-bench-9993: all 12 runs passed in 14 s (RTL) and in 157 s (final netlist); the faulty copy fails
   g110-bench-sim-bad: the faulty copy fails as it must
   g110-paths-13: into the enable registers 1.319 -> 1.171, into the swap registers 2.949 -> 2.299 ns (slow setup)
   scan: chains of the three chips, every sample matching
   power: idle standard-cell power 3.390 mW is 8.42% of 40.276 mW at full load, limit 15% (2.0)
   gate_probes: both runs passed (base, ECO 2, 2.0)
   fill_margin: PASS, worst setup +0.294 ns and worst hold +0.092 ns with fill (2.0)

Hand-off
--------

``make eco2-handoff g110-handoff`` wrote build/handoff_1.3/ and build/handoff_2.0/, 13 views and the manifest each. The read-back passed for both (68 s and 72 s): every slack through sign-off's Liberty within 0.5 ps of the sign-off report, and through the kit's Liberty at most 38 ps off for 1.3 and 35 ps for 2.0 (tolerance 80 ps). All 16 bad copies, 8 of each release, failed as they must in 28 s and 29 s.

The views of releases 1.0 to 1.2 were not written in this run: ``make signoff`` does not lay out or sign off those releases, and their read-back takes its reference from their sign-off reports. ``make signoff-all`` followed by ``make handoff handoff-check handoff-check-bad`` writes and checks all five.

Not checked
-----------

- Releases 1.0, 1.1 and 1.2 were not rebuilt or signed off in this run; their last release run is that of 1.3 (runs/release_1.3.rst).
- The open items of the README stand as listed there.
