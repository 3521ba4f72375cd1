Release 1.2: power recovery
===========================

Release 1.1 takes 83.941 mW on the sustained workload at the typical corner (sign-off ``power_mw`` of ``bbm_chip_eco1``, the workload run's whole periods). Release 1.2 is a new implementation of the same function with the same ports, registers, pads, outline and macro places, built from the 1.1 sources with the enables of lp/rtl.patch and clock gates on the core clock, and it takes 77.059 mW, 6.881 mW less, against the goal of at most 78.0 mW. The figures come from the record run ``make signoff-lp SIGNOFF_FLAGS=--record`` at commit e43c201 and from ``make lp-power-table``, which reads the power reports by instance of both sign-off runs with flow/power_table.py.

Power of release 1.1
--------------------

The instance report of the 1.1 sign-off run, grouped by flow/power_table.py. The groups add up to sign-off's ``power_mw``.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - mW
   * - Registers (4,531 scan flops and 2 lockup latches)
     - 4,533
     - 28.670
   * - Macros
     - 7
     - 20.157
   * - Pads
     - 232
     - 13.697
   * - Clock buffers, clock muxes and regional gates
     - 898
     - 11.729
   * - Data buffers
     - 8,396
     - 2.673
   * - Other logic
     - 25,225
     - 7.016
   * - Total
     -
     - 83.941

By register class and clock domain:

.. list-table::
   :header-rows: 1

   * - Register class
     - Registers
     - Of them with an enable
     - mW
   * - Per-bucket datapath (divider and fit, deconvolution, correlation, accumulators)
     - 3,404
     - 501
     - 23.304
   * - Held with an enable (register file, host bridge, snapshot, run control, stream)
     - 684
     - 684
     - 4.013
   * - Free-running control
     - 65
     - 0
     - 0.380
   * - FIFO storage (dco)
     - 211
     - 177
     - 0.921
   * - SPI (sclk)
     - 156
     - 79
     - 0.000
   * - Stream launch (``str_launch``)
     - 13
     - 0
     - 0.052

.. list-table::
   :header-rows: 1

   * - Clock domain
     - Registers
     - Register mW
     - Clock tree mW
   * - core, regions ``fe``, ``corr``, ``acc``, ``ctl``, ``aon``
     - 921, 2,129, 421, 288, 394
     - 6.232, 14.818, 2.642, 1.619, 2.386
     - 2.261, 5.178, 1.328, 1.070, 1.106
   * - dco
     - 211
     - 0.921
     - 0.615
   * - sclk
     - 156
     - 0.000
     - 0.000
   * - ``str_launch``
     - 13
     - 0.052
     - 0.114

By unit, the registers of divider and fit take 11.625 mW, deconvolution 5.845, correlation 3.193 and the accumulators 2.642 mW. A register whose output never toggled in the window takes 5.93 µW on the core clock, which is the power of its clock pin, and a regional gate takes 3.94 µW of internal power.

Measures and their expected gains
---------------------------------

Each measure was chosen from this report. A register that loads with each bucket can save at most the quarter of the cycles without one, and the estimate counts it so. The gates' own power is taken at the regional gates' 3.94 µW, for one gate to about eight registers.

.. list-table::
   :header-rows: 1

   * - Measure
     - Registers
     - Expected gain, net of the gates
   * - Enables on the pipeline stages from their valid tags (divider and fit, deconvolution, correlation, accumulators), clock gates inferred on them
     - 3,353 of 3,404 gated
     - 2.67 mW (a quarter of 19.87 mW of clock pins, less 583 gates)
   * - Clock gates on the core registers that hold (register file, host bridge, snapshot, run control, stream)
     - 542 of 684 gated
     - at most 2.85 mW (all of their clock pins, less 93 gates)
   * - Leaf gates in place of the tree's last level, and a tree without ``sg13g2_buf_16``
     - all gated registers
     - not estimated; 1.1's leaf buffers (457 ``sg13g2_buf_4``) took 4.90 mW and its 101 ``sg13g2_buf_16`` 3.34 mW
   * - Sizing recovered after routing
     - all cells
     - not estimated

The FIFO storage and the SPI registers are left out: they are on the dco and sclk trees, which stay as built, and the SPI registers take no power in the workload.

Results
-------

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1, mW
     - 1.2, mW
     - Difference, mW
   * - Registers
     - 28.670
     - 21.145
     - -7.524
   * - Macros
     - 20.157
     - 20.155
     - -0.002
   * - Pads
     - 13.697
     - 13.695
     - -0.003
   * - Clock buffers (893 in 1.1, 596 and 394 leaf buffers in 1.2)
     - 11.702
     - 8.169
     - -3.532
   * - Regional gates
     - 0.027
     - 0.025
     - -0.001
   * - Leaf gates (676)
     - 0.000
     - 4.316
     - +4.316
   * - Data buffers
     - 2.673
     - 2.733
     - +0.060
   * - Other logic
     - 7.016
     - 6.820
     - -0.196
   * - Total (sign-off ``power_mw``)
     - 83.941
     - 77.059
     - -6.881

By measure, with each leaf gate and leaf buffer counted with the registers it drives:

.. list-table::
   :header-rows: 1

   * - Measure
     - 1.1, mW
     - 1.2, mW
     - Difference, mW
     - Leaf gates, leaf buffers
   * - Enables on the datapath stages (registers, their gates and buffers)
     - 23.304
     - 24.618
     - +1.314
     - 583, 346
   * - Gates on registers that hold
     - 4.013
     - 1.691
     - -2.322
     - 93, 48
   * - Clock tree above the gates (clock buffers and regional gates)
     - 11.728
     - 5.999
     - -5.729
     -
   * - Everything else
     - 44.895
     - 44.751
     - -0.144
     -

The datapath registers themselves fall from 23.304 to 18.437 mW, 4.87 mW, more than the quarter of their clock pins, because their data no longer moves in cycles without a bucket. Their 583 gates (4.03 mW) and 346 buffers (2.15 mW) take more than that back, because each gate pays its own clock pin on every cycle and its output now carries the load that a leaf buffer of the tree carried in 1.1. That load left the tree, whose power above the gates falls by 5.73 mW, from 893 buffers, 4,153 core registers and 11 macro pins among their loads, to 596 buffers that reach the clock pins of 676 gates, 258 ungated core registers and the same macro pins, the dco, sclk and launch trees included in both. The datapath measure and the tree together save 4.42 mW. A leaf gate takes 6.9 µW against the 3.94 µW of the estimate, which left out its output.

The gates on the registers that hold save 2.32 mW of an upper bound of 2.85. Sizing after routing took 3,110 um\ :sup:`2` of cell area out of 1,197,175 (0.26%, ``build/lp/recover/log.txt``); its share of power was not measured apart.

By clock domain, the core registers fall from 27.70 to 20.17 mW and the dco, sclk and ``str_launch`` registers are unchanged to 2 uW.

Inferred gates
--------------

Synthesis (tools/synth_lp.tcl) names the core-clock units alone, so every gate sits on the core clock below a regional gate. It infers 506 gates for 3,895 register bits (``SEQ-011``, ``build/lp/synth/log.txt``), of at most eight bits each, and leaves 23 bits of small sets and 87 bits of late or untimed enables with their multiplexers. The layout regroups each enable's registers by place into 676 gates of at most eight registers (301 enables, 170 gates added), and 394 of them drive their group through one ``sg13g2_buf_2`` because the gate alone would exceed an estimated 30 fF.

.. list-table::
   :header-rows: 1

   * - Clock domain
     - Leaf gates
     - Registers behind them
     - Registers without
   * - core, region ``fe``
     - 187
     - 908
     - 13
   * - core, region ``corr``
     - 345
     - 2,104
     - 25
   * - core, region ``acc``
     - 61
     - 402
     - 19
   * - core, region ``ctl``
     - 45
     - 270
     - 18
   * - core, region ``aon``
     - 38
     - 211
     - 183
   * - dco, sclk, ``str_launch``
     - 0
     - 0
     - 380

The enable check (``make lp-enables``) counts the clock edges at every leaf gate in the workload window of the final netlist: 10,923 core cycles and 8,192.7 buckets. Every gate of a per-bucket stage sees 8,192 edges (8,193 at the accumulator read registers, whose enable also takes the idle-bank reads), 0.750 of the core clock, and no gate sees more than its bound of buckets plus 29 cycles of pipeline. A copy of the netlist with one datapath gate's enable tied high fails with 10,923 edges over 8,222, and a copy of the activity in which that gate never opens fails too (``make lp-enables-bad``).

Clock tree
----------

The regional gates, the hub and the trunk are built as in 1.0 (lp/cts.tcl). The leaf gates are sinks of the regional trees, the tree balances them with their delay in, and their nets get no tree. The tree is built without ``sg13g2_buf_16``. The region balancing walks through the leaf gates to the registers and reached 0.073 ns between the region means in three rounds.

.. list-table::
   :header-rows: 1

   * - Target (slow corner, 5% OCV)
     - Limit
     - 1.1
     - 1.2
   * - Core insertion from the pad
     - 3.5 ns
     - 2.540 ns
     - 2.896 ns
   * - Core skew over every sink and macro clock pin
     - 0.6 ns
     - 0.474 ns
     - 0.521 ns
   * - Arrival spread at the four regional gates
     - 0.15 ns
     - 0.099 ns
     - 0.099 ns
   * - dco capture skew
     - 0.5 ns
     - 0.133 ns
     - 0.132 ns

The leaf gates' delay from clock pin to output is 0.169 to 0.217 ns on average by region at slow, 0.106 to 0.137 ns at typical (``make lp-check-clock``, ``build/lp/clock/final``). Sign-off's clock-pin slew at typical is within 150 ps at every register. A first layout (commit e070efc) split each enable's registers until every gate drove an estimated 35 fF directly: it needed 890 gates, took 78.694 mW and reached 154 ps at 32 clock pins. One that bounded the groups by count alone, with a buffer behind every gate over the bound, reached 510 ps behind wide groups. The layout recorded here bounds a gate's own load at an estimated 30 fF and a buffered group at 50 fF, which needs 676 gates and 394 buffers.

Layout
------

.. image:: lp_final.png
   :width: 480

The outline, pad ring, macro places, keep-out and rows are those of 1.1 (lp/floorplan.tcl takes the outline of 1.1, and the pads and macros of the floorplan DEF match 1.0's, instance for instance). Placement, tree, routing and the finishing stage are new; power recovery on the routed chip (lp/recover.tcl) gives spare setup slack above 0.2 ns at slow to smaller cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Synthesized cells (sign-off ``size``)
     - 32,527
     - 30,635
   * - Worst setup slack, ``func``, slow
     - +0.433 ns
     - +0.471 ns (stream output ``str_data[5]``); +0.478 ns with the fill's coupling
   * - Worst hold slack, fast
     - +0.128 ns
     - +0.109 ns (a memory address, ``A_ADDR[6]`` of ``u_acc_ch1``)
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Placed cells, cell area, utilization
     - 39,052, 619,393 um\ :sup:`2`, 52.35%
     - 37,709, 617,810 um\ :sup:`2`, 52.28%
   * - Clock-pin slew at typical, worst register (sign-off ``clocks``)
     - 98 ps
     - 125 ps
   * - Static IR drop
     - 0.31% (3.77 mV)
     - 0.29% (3.50 mV)

Setup and hold of every mode and corner (``make lp-paths-checks``, flow/worst_paths.tcl, within 4 ps of sign-off):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``, slow
     - +0.474
     - +0.406
   * - ``func``, typical
     - +0.722
     - +0.230
   * - ``func``, fast
     - +0.921
     - +0.109
   * - ``shift``, slow
     - +7.086
     - +0.406
   * - ``shift``, fast
     - +5.721
     - +0.109

The worst setup paths at slow are the stream outputs, bound by their 5.5 ns budget and the pads' 4.62 ns into 10 pF, as in 1.1. The worst core path ends at ``u_peak_fit.delta_den[24]``. The worst hold path at fast runs into a memory address, bound by the memory's 0.357 ns of hold. With the fill's coupling (``make fill-coupling``) setup at slow is +0.478 ns and hold at fast +0.118 ns.

Sign-off
--------

The record run gave::

    PASS  bench        18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  goals        3 of 3 items passed
    figures: power_mw=77.059 period_ns=7.505 setup_slack_ns=0.47055 hold_slack_ns=0.10909
    SIGNOFF PASS bbm_chip_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage is 99.55% of lines and 99.06% of branches, and the mutants 93% (28 of 30) and 90% (18 of 20) in control. Four mutants survive. Mutants 20 (a regional gate's test enable inverted) and 21 (``rx_capture.word_valid`` without reset) survive in 1.0 and 1.1 as well. Mutants 97 (``correlator.sv``, ``~flush`` stuck at 1 in ``out_valid``) and 106 (``peak_fit.sv``, ``flush`` stuck at 0 in ``diff_valid``) only hold an enable open: during a flush they let the next stage's data registers load once more, while that stage's own valid is still cleared by the flush, so the outputs are the same and only power is spent. In 1.1 sign-off proved both equivalent, and with the data registers now holding, the proof ends undecided. The enable check does not see them, since no flush falls in the workload window. ``make lp-flush`` binds a check into the five datapath units (lp/flush_check.sv) that every valid tag is clear in the cycle after a flush cycle, and runs it in the bench's resets run and in a unit bench that flushes the correlator and the fit at random while buckets flow (lp/flush_unit_tb.sv, 975 flush cycles). It passes on the 1.2 RTL, and ``make lp-flush-bad`` writes each mutant into a copy: mutant 97 fails in both runs (1 and 539 cycles) and mutant 106 in the unit bench (385 cycles). The check was added after the release commit and ran on the same RTL at a later commit.

Own checks
----------

Each ran in ``make signoff-lp`` on the final chip, and each was seen to fail on its bad inputs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of the synthesized, placed and final netlists with the 1.2 RTL (``lp-equiv``)
     - proved, each in under a minute; against the 1.0 RTL NOT-EQUIVALENT, as it must be
   * - Model tests of the copy (``lp-model``)
     - 179 passed; the model of 1.1 needed no change
   * - Clock targets (``lp-check-clock``)
     - met, table above; 20 bad reports each refused for its own reason, among them one that stops at the leaf gates
   * - Floorplan, scan and layers of the final DEF (``lp-check-floorplan``)
     - met; the copy with signal wiring on TopMetal2 fails on its five findings
   * - Enables of the gated stages (``lp-enables``)
     - every per-bucket gate at 0.750 of the core clock; an enable tied high and a gate that never opens fail
   * - Scan shift through every chain
     - 2,076, 2,088 and 365 cycles, every sample matching; a cut chain fails
   * - Outputs known after reset, netlist and RTL
     - met; the copies without a reset fail
   * - Idle standard-cell power
     - 3.112 of 35.740 mW, 8.71% (limit 15%)
   * - Gate probes on the 1.2 RTL
     - 12 of 12 windows in both simulators
   * - Worst paths and fill coupling
     - within 4 ps of sign-off; +0.478 ns setup and +0.118 ns hold with fill
   * - Power tables (``lp-power-table``)
     - add up to sign-off's ``power_mw``; 12 bad reports fail
   * - Valid tags after a flush (``lp-flush``), added after the release commit
     - clear after every flush in both runs; mutants 97 and 106 fail

Against the 1.1 RTL, the proof of the final netlist finds differences at the pins of the accumulator memories (``B_ADDR``), which gated registers drive and which hold in cycles without a bucket where those of 1.1 load. The memories are compared at their pins, so no proof against 1.1 can hold, and the locked bench, which passes on the 1.2 RTL and on the final netlist, shows the function at the ports.

Not checked
-----------

- The power of the sizing after routing apart from the rest: it was not run without it.
- Glitch power: the activity comes from a run without cell delays.
- Scan capture: there are no capture-mode constraints, as in 1.0 and 1.1.
- The leaf gates' test enables are covered by the scan shift simulation alone; the enable check reads the functional workload.
