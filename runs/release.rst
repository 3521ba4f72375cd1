Release run
===========

The release run of version 1.0, in a clean checkout of the release commit 0d28169 with an empty build folder: ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` (34 minutes), then ``make handoff handoff-check handoff-check-bad``. With ``--release`` nothing may be open, and the figures are compared with runs/signoff.csv instead of being written.

Verdict
-------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 600 s
   PASS  lvs          26 of 26 items passed, 737 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bbm_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed as in runs/signoff_filled.rst, whose figures the record check compared and found equal. The lock check was not applicable in the clean checkout, which has no locked limits beside it; CI runs it in the repository.

Own checks
----------

.. code-block:: text

   check_clock: PASS build/clock/final
   scan: chain 0: 8684 samples match the input 2076 cycles earlier
   scan: chain 1: 8672 samples match the input 2088 cycles earlier
   scan: chain 2: 10395 samples match the input 365 cycles earlier
   power: idle standard-cell power 3.784 mW is 9.52% of 39.751 mW at full load, limit 15%
   gate_probes: both runs passed
   fill_margin: PASS, worst setup +0.384 ns and worst hold +0.131 ns with fill
   check_handoff: manifest, layout, netlist, model read back passed in 70 s

The floorplan and layer check of the final DEF, the reset check (four-state, two-state and eight random starts), the worst paths and every must-fail input passed as in runs/signoff_filled.rst.

Hand-off views
--------------

``build/handoff/manifest.txt`` of the release run (size in bytes and the start of each SHA-256 sum). The layout stream's sum changes with the time at which it is written.

.. code-block:: text

   180653244  d4eae689  bbm_chip.gds
     4968125  bdd3faed  bbm_chip.v
     6150800  de2dfcbb  bbm_chip_power.v
        5569  6addbf73  bbm_chip_func.sdc
        1908  0bbc2e77  bbm_chip_shift.sdc
        5720  91e686d0  bbm_chip_bondpads.csv
       22105  21c3986d  bbm_chip.lef
      102594  b2c63719  bbm_chip_slow_1p08V_125C.lib
    38222317  0ededfdd  bbm_chip_slow_1p08V_125C.spef
      102405  a792e4b7  bbm_chip_typ_1p20V_25C.lib
    38229959  b99d6109  bbm_chip_typ_1p20V_25C.spef
      102717  d4351d9a  bbm_chip_fast_1p32V_m40C.lib
    38242051  01538888  bbm_chip_fast_1p32V_m40C.spef

Not checked
-----------

As in runs/signoff_filled.rst: the kit's extra DRC rules, the insides of the kit's memories, pads and bond pads, crosstalk, glitch power and capture-mode timing.
