Release run 1.1
===============

The release run of version 1.1, in a clean checkout of the release commit a7611fe with an empty build folder: ``make signoff SIGNOFF_FLAGS=--release`` (8 threads, 67 minutes, two fills of about 16 minutes each), then ``make handoff RUN=release-1.1`` and ``make handoff-check handoff-check-bad`` (73 minutes in all). The run rebuilt release 1.0 from the RTL, applied ECO 1 to its routed and filled database, and ran both sign-offs and every own check. With ``--release`` nothing may be open, and the figures of each configuration are compared with runs/signoff.csv.

Verdicts
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 572 s
   PASS  lvs          26 of 26 items passed, 674 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bbm_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 115 s
   PASS  drc          3 of 3 items passed, 558 s
   PASS  lvs          26 of 26 items passed, 636 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bbm_chip_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Every other check of both passed, with the figures of runs/signoff_filled.rst and runs/eco1.rst, which the record checks compared. The lock check was not applicable in the clean checkout, which has no locked limits beside it; CI runs it in the repository.

Own checks
----------

Of release 1.0, then of ECO 1:

.. code-block:: text

   check_clock: PASS build/clock/final
   scan: chain 0: 8684 samples match the input 2076 cycles earlier
   scan: chain 1: 8672 samples match the input 2088 cycles earlier
   scan: chain 2: 10395 samples match the input 365 cycles earlier
   power: idle standard-cell power 3.784 mW is 9.52% of 39.751 mW at full load, limit 15%
   gate_probes: both runs passed
   fill_margin: PASS, worst setup +0.384 ns and worst hold +0.131 ns with fill

   eco1-bench-bad: runs on the release RTL: ... markers fail, windows fail, windows_edge fail, slips fail, last_turn fail
   equiv: PASS (patched netlist and final netlist, Verdict: EQUIVALENT with the patched RTL)
   Verdict: NOT-EQUIVALENT (the final netlist against the release RTL, as it must)
   eco paths: every enable and swap path meets setup and hold before and after
   check_clock: PASS build/eco1/clock/final
   scan: the same three chains, every sample matching
   power: idle standard-cell power 3.785 mW is 9.52% of 39.752 mW at full load, limit 15%
   gate_probes: both runs passed
   fill_margin: PASS, worst setup +0.384 ns and worst hold +0.131 ns with fill

   check_handoff: manifest, layout, netlist, model read back passed in 62 s   (build/handoff)
   check_handoff: manifest, layout, netlist, model read back passed in 64 s   (build/handoff_1.1)

The floorplan and layer checks of both final DEF files, the reset checks, the worst paths, the goals check and every must-fail input passed: 53 must-fail inputs in the sign-off target and 16 in the read-back failed as they must.

Hand-off views of release 1.1
-----------------------------

``build/handoff_1.1/manifest.txt`` of the release run (size in bytes and the start of each SHA-256 sum). The LEF, bond pad list and constraints equal those of release 1.0. The change list ``changes.md`` of this run is doc/changes_1.1.md, below the title that flow/eco_changes.py gained after the release commit.

.. code-block:: text

   180657364  3a78712b  bbm_chip.gds
     4969045  c56db041  bbm_chip.v
     6151870  4e1efd10  bbm_chip_power.v
        5569  6addbf73  bbm_chip_func.sdc
        1908  0bbc2e77  bbm_chip_shift.sdc
        5720  91e686d0  bbm_chip_bondpads.csv
       22105  21c3986d  bbm_chip.lef
      102591  aca312ea  bbm_chip_slow_1p08V_125C.lib
    38230651  03cbf019  bbm_chip_slow_1p08V_125C.spef
      102408  a7330e11  bbm_chip_typ_1p20V_25C.lib
    38238290  8f4fb00d  bbm_chip_typ_1p20V_25C.spef
      102719  daa15f47  bbm_chip_fast_1p32V_m40C.lib
    38250388  e6155f01  bbm_chip_fast_1p32V_m40C.spef

After the release commit
------------------------

Two commits followed the release commit before this record: a description of the ECO checks' bad inputs, and a title for the change list with a must-fail input for it (``make eco1-changes-bad``). Neither changes the chip or its views.

Not checked
-----------

As in runs/signoff_filled.rst: the kit's extra DRC rules, the insides of the kit's memories, pads and bond pads, crosstalk, glitch power and capture-mode timing.
