Release run 1.2
===============

The release run of version 1.2, in a clean checkout of the release commit 5704d14 with an empty build folder: ``make signoff SIGNOFF_FLAGS=--release`` (8 threads, 115 minutes, three fills), then ``make handoff RUN=release-1.2`` and ``make handoff-check handoff-check-bad`` (125 minutes in all). The run rebuilt release 1.0 from the RTL, applied ECO 1 to its database, built release 1.2 anew from the copy with the power patch, and ran the three sign-offs and every own check. With ``--release`` nothing may be open, and the figures of each configuration are compared with runs/signoff.csv.

Verdicts
--------

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bbm_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bbm_chip_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bbm_chip_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures of 1.2 equal those of the record run (runs/lp_power.rst), power_mw 77.059 among them. The lock check was not applicable in the clean checkout; CI runs it in the repository.

Own checks
----------

.. code-block:: text

   check_clock: PASS build/clock/final
   check_clock: PASS build/eco1/clock/final
   check_clock: PASS build/lp/clock/final
   equiv: PASS (five proofs: ECO 1 patch and final, 1.2 synthesized, placed and final)
   Verdict: NOT-EQUIVALENT (ECO 1 final against the 1.0 RTL, 1.2 final against the 1.0 RTL, as they must)
   check_enables: PASS 676 leaf gates
   check_flush: PASS every valid tag clear after every flush
   scan: the three chains of each release, every sample matching (2076, 2088 and 365 cycles)
   power: idle standard-cell power 3.784 mW is 9.52% of 39.751 mW at full load (1.0)
   power: idle standard-cell power 3.785 mW is 9.52% of 39.752 mW at full load (1.1)
   power: idle standard-cell power 3.112 mW is 8.71% of 35.740 mW at full load (1.2)
   gate_probes: both runs passed (each release)
   fill_margin: PASS, worst setup +0.384 ns and worst hold +0.131 ns with fill (1.0, 1.1)
   fill_margin: PASS, worst setup +0.478 ns and worst hold +0.118 ns with fill (1.2)
   check_handoff: manifest, layout, netlist, model read back passed (build/handoff, handoff_1.1, handoff_1.2)

108 must-fail inputs in the sign-off target and 24 in the read-back failed as they must.

Hand-off views of release 1.2
-----------------------------

``build/handoff_1.2/manifest.txt`` of the release run (size in bytes and the start of each SHA-256 sum). The LEF, bond pad list and constraints equal those of 1.0 and 1.1. ``power.rst`` lies beside the views.

.. code-block:: text

   179536106  ba79911a  bbm_chip.gds
     4817182  1af68a7c  bbm_chip.v
     5959717  40f64a8c  bbm_chip_power.v
        5569  6addbf73  bbm_chip_func.sdc
        1908  0bbc2e77  bbm_chip_shift.sdc
        5720  91e686d0  bbm_chip_bondpads.csv
       22105  21c3986d  bbm_chip.lef
      102770  563cd710  bbm_chip_slow_1p08V_125C.lib
    37226335  2ef22d91  bbm_chip_slow_1p08V_125C.spef
      102422  a3fc6971  bbm_chip_typ_1p20V_25C.lib
    37234778  fdc9edc4  bbm_chip_typ_1p20V_25C.spef
      102859  07ffccdb  bbm_chip_fast_1p32V_m40C.lib
    37246010  ca67d532  bbm_chip_fast_1p32V_m40C.spef

After the release commit
------------------------

One commit followed the release commit before this record, lp/README.md's table of the 1.2 scripts, which changes neither chip nor views.
