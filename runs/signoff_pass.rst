Second full sign-off run: SIGNOFF PASS
======================================

The second whole run of the sign-off command, signoff run signoff/bbm_chip.toml -j 8 --record, on the chip rebuilt from RTL to GDS at commit 5883ae3 (make gds clock-report THREADS=8), in both modes and at the slow, typical and fast corners. It wrote runs/signoff.csv.

.. image:: signoff_pass.png
   :width: 480

Verdict
-------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 391 s
   PASS  clocks       16 of 16 items passed, 132 s
   PASS  slack        36 of 36 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 428 s
           note: survivor 14 (all): rtl/reset_sync.sv:12: u_core.u_dco_reset_sync.stage1 stuck at 1
           note: survivor 20 (all): rtl/clock_gate.sv:9: u_core.u_gate_acc.test_enable inverted at pin SCE of u_core.u_gate_fe.u_cell
           note: survivor 21 (all): rtl/rx_capture.sv:23: u_core.u_rx_capture.word_valid is never reset
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bbm_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two fixes of the first run held: the router's final check and the deck read no TopVia2 marker, and the test clock's port skew in shift mode passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.433 / +0.833 / +0.996 ns
   * - Hold slack, func, slow / typical / fast
     - +0.386 / +0.218 / +0.128 ns
   * - Setup and hold slack, shift, slow / fast
     - +6.789 / +5.617 ns, +0.386 / +0.128 ns
   * - Power, workload window
     - 83.9 mW (clock 11.7, macros 20.2, pads 13.7)
   * - Static IR drop
     - 0.31% (3.77 mV)
   * - Utilization after routing, cells placed, registers
     - 52.3%, 39,047, 4,531
   * - Synthesized cells, logic cells
     - 32,887, 31,208
   * - Wire length
     - 1.83 m, none on Metal1 or TopMetal2
   * - Mutants caught
     - 90% of 30, 100% of 20 in control logic

Own checks on the final netlist
-------------------------------

make netlist-checks CHECK_STAGE=final CHECK_DB=build/final/final.odb CHECK_SPEF=build/final/bbm_chip.spef on the same database:

.. code-block:: text

   scan: chain 0: 8684 samples match the input 2076 cycles earlier
   scan: chain 1: 8672 samples match the input 2088 cycles earlier
   scan: chain 2: 10395 samples match the input 365 cycles earlier
   run_xcheck: netlist in the simulator passed in 0.4 s (exit code 0)
   power: idle standard-cell power 3.813 mW is 9.51% of 40.109 mW at full load, limit 15%

The broken copies (a chain cut, a flop without reset, thin activity windows) failed as they must.

Own clock report (build/clock/final/clock_slow.txt), slow corner with extracted wires: every core sink 2.174 to 2.419 ns from the pad, skew 0.244 ns; regional gate arrivals spread 0.1 ps; dco capture registers 0.023 ns of skew, largest gap to the mean 0.013 ns; str_launch sinks within 0.029 ns.

Left unchecked
--------------

The kit's extra DRC rules (off above 10,000 cells), metal density (no fill is drawn), the seal ring (none is drawn), glitch power, and the insides of the kit's macros and pads. The three surviving mutants stand in the README's list of known weaknesses.
