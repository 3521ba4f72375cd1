Release run 1.3
===============

The release run of version 1.3, in a clean checkout of the release commit f05b942 with an empty build folder: ``make signoff SIGNOFF_FLAGS=--release`` (8 threads), then ``make handoff RUN=release-1.3`` and ``make handoff-check handoff-check-bad``, the last stopped after its first three bad copies for time. The run rebuilt release 1.0 from the RTL, applied ECO 1 to its database, built release 1.2 anew from the copy with the power patch, laid out the base of 1.3 with its spare islands, applied ECO 2 to the base's database, and ran the five sign-offs and every own check. With ``--release`` nothing may be open, and the figures of each configuration are compared with runs/signoff.csv.

On this machine each fill of a whole chip took 36 to 41 minutes, against about 21 in the record runs, and one ``make signoff`` would have run for almost seven hours. Once 1.0 had passed and ECO 1 was in its checks, a second make call in the same checkout and build folder built the base and ECO 2 to their filled streams (``make eco2``, 61 minutes) while the first went on with ECO 1 and release 1.2, and a third wrote the views of 1.0 and 1.1 (``make views eco1-views``, under a minute). The second call shared only the copy, synthesis, floorplan and placement of 1.2 with the first, and had finished them about half an hour before the first reached them. Every stage runs at 8 threads and reruns only when the content of its inputs or its command changes, so ``make signoff`` found each stage of the base and ECO 2 built and kept it (``sp/fill: inputs unchanged, kept``), and the layouts are those that one call builds.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Minutes
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 21:42
     - 344
   * - ``make eco2`` beside it
     - 23:35
     - 61
   * - ``make handoff RUN=release-1.3``
     - 03:26
     - 4
   * - ``make handoff-check handoff-check-bad``
     - 03:31
     - 14, stopped

The fills took 2,154 s (1.0), 2,233 s (ECO 1), 2,390 s (1.2), 2,441 s (base) and 1,048 s (ECO 2's metal layers). Run one after the other, ``make signoff`` would take about 400 minutes here (344 and the 61 of the second call).

Verdicts
--------

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bbm_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bbm_chip_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bbm_chip_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bbm_chip_sp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bbm_chip_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

The figures of the base and ECO 2 equal those of their record runs (runs/eco2.rst), power_mw 77.054 and 77.055 among them, and those of 1.0, ECO 1 and 1.2 equal their recorded rows. The lock check was not applicable in the clean checkout, and CI runs it in the repository.

Own checks
----------

.. code-block:: text

   check_clock: PASS build/clock/final, eco1, lp, sp and eco2 (core skew 0.474, 0.521 and 0.571 ns at slow for 1.0 and 1.1, 1.2, the base and 1.3)
   equiv: PASS (six proofs: ECO 1 patch and final, 1.2 synthesized, placed and final, ECO 2 final)
   Verdict: NOT-EQUIVALENT (ECO 1 final against the 1.0 RTL, 1.2 final against the 1.0 RTL, as they must)
   check_enables: PASS 676 leaf gates (1.2, the base, 1.3)
   check_flush: PASS every valid tag clear after every flush
   check_spares: PASS 56 islands, 1140 spare cells as placed (the base), 1 of them used (1.3)
   check_spares: PASS 4153 core registers within 150 um of an island, the worst at 137.0 um
   check_spares: PASS 20 flip-flops on their neighbours' branches: fe 3, aon 4, corr 5, ctl 5, acc 3
   scan: the three chains of each of the five chips, every sample matching (2076, 2088 and 365 cycles)
   power: idle standard-cell power 3.784 mW is 9.52% of 39.751 mW at full load (1.0)
   power: idle standard-cell power 3.785 mW is 9.52% of 39.752 mW at full load (1.1)
   power: idle standard-cell power 3.112 mW is 8.71% of 35.740 mW at full load (1.2)
   power: idle standard-cell power 3.031 mW is 8.50% of 35.651 mW at full load (the base)
   power: idle standard-cell power 3.031 mW is 8.50% of 35.652 mW at full load (1.3)
   gate_probes: both runs passed (each of the five)
   fill_margin: PASS, worst setup +0.384 ns and worst hold +0.131 ns with fill (1.0, 1.1)
   fill_margin: PASS, worst setup +0.478 ns and worst hold +0.118 ns with fill (1.2)
   fill_margin: PASS, worst setup +0.427 ns and worst hold +0.108 ns with fill (the base, 1.3)
   mask_list: PASS 12 of 57 layers changed, masks: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   eco2-bench-bad: exactly the changed runs fail, on the header flags: ['windows_edge', 'last_turn']
   eco2 model: 187 passed
   changes: 4 cell pins and 5 nets changed, masks Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5

110 distinct must-fail messages in the sign-off target, across the five configurations, failed as they must. ``make handoff-check`` read the views of all four releases back and passed. ``make handoff-check-bad`` was stopped after three of its 32 bad copies (``lef_pin``, ``spef_cut`` and ``sdc_missing`` of 1.1), each refused as it must, to keep the run within its time. The other copies were refused as they must in the release run of 1.2 (1.0 to 1.2) and in the record run of 1.3 (runs/eco2.rst), and the views and the checker are the same, but this run does not show it.

The read-back of 1.3, with sign-off's Liberty within 0.5 ps of the ECO's sign-off and the kit's within 38 ps (80 ps allowed), as in the record run:

.. code-block:: text

   check_handoff: sign-off  func   slow_1p08V_125C  setup    +0.379     +0.379       +0 ps       5 ps
   check_handoff: sign-off  func   fast_1p32V_m40C  hold     +0.095     +0.095       -0 ps       5 ps
   check_handoff: kit       func   slow_1p08V_125C  setup    +0.364     +0.379      -15 ps      80 ps
   check_handoff: kit       func   slow_1p08V_125C  hold     +0.321     +0.359      -38 ps      80 ps
   check_handoff: manifest, layout, netlist, model read back passed in 136 s

Hand-off views of release 1.3
-----------------------------

``build/handoff_1.3/manifest.txt`` of the release run (size in bytes and the start of each SHA-256 sum). The bond pad list and constraints equal those of 1.2, and the LEF holds the same lines as 1.2's in another order (the supply pins first). ``masks.txt``, ``changes.md`` and ``power.rst`` lie beside the views.

.. code-block:: text

    180227428  32f1b38e  bbm_chip.gds
      4917909  05142910  bbm_chip.v
      6100272  50ddf93e  bbm_chip_power.v
         5569  6addbf73  bbm_chip_func.sdc
         1908  0bbc2e77  bbm_chip_shift.sdc
         5720  91e686d0  bbm_chip_bondpads.csv
        22105  819163d5  bbm_chip.lef
       102964  ee439cda  bbm_chip_slow_1p08V_125C.lib
     37828669  1a63198f  bbm_chip_slow_1p08V_125C.spef
       102647  16bc3912  bbm_chip_typ_1p20V_25C.lib
     37836440  071c706d  bbm_chip_typ_1p20V_25C.spef
       102866  e9e7f342  bbm_chip_fast_1p32V_m40C.lib
     37848597  c0edd52b  bbm_chip_fast_1p32V_m40C.spef

After the release commit
------------------------

Three commits followed the release commit before this record. The register-by-register proof that the ECO 2 RTL differs from 1.2 (``make eco2-differs``, tools/differs.mk) joined ``signoff-eco2`` and CI, and its result was added to runs/eco2.rst and the README. The release run did not include that proof, and no chip or view changes with it.
