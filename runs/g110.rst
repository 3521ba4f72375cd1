Release 2.0: the 110 MHz grade
===============================

Release 2.0 is the function of release 1.3 (ECO 2 in the RTL) closed at the clocks of a 110 MHz ring: core 6.818 ns, dco 9.091 ns, ``sout`` 27.272 ns, with sclk and tck unchanged. It keeps the pads and their order, the outline, the macros and their places, the grid and the trunk plan of release 1.3. The grade's patches go over the 1.3 sources in build/g110/src (``make g110-src``), and its layout runs the scripts of 1.2 and 1.3, copied into build/g110/scripts with the launch clock taken out (g110/derive.py). Every run below is at commit b8efcc7 (the layout, fill and sign-off of ``make signoff-g110 SIGNOFF_FLAGS=--record``, with the base of the 1.3 path comparison taken from the release run of 1.3) on 8 threads unless another is named. The record sign-off is ``signoff run signoff/bbm_chip_g110.toml --record``.

Trial placement
---------------

The 1.3 RTL was synthesized with the 1.3 constraints at the grade's clocks (g110/trial_sdc.py), placed on the 1.3 floorplan and given the 1.2 tree (``make g110-trial``). Paths are timed at slow with scan flops, clock gates, the 5% OCV derates and the 0.25 ns setup uncertainty, at placement with ideal clocks but the stream clocks, after the tree with every clock propagated. No endpoint fails at either stage. The tables list every unit's worst setup slack and the endpoints within 0.687 ns of failing, the margin that the shorter period takes away::

   unit              placed   after the tree   endpoints within 0.687 ns (placed / tree)
   stream outputs     0.540        0.005          9 / 9
   u_accumulator      0.686        0.269          1 / 36   (sum_bank into the memories, ph_read)
   u_peak_fit         0.611        0.614         97 / 65   (product_scaled, entry_q and host_rdata from the memory)
   u_correlator       0.617        0.643         92 / 46   (template_q and host_rdata from the template memory)
   u_host_bridge      0.691        0.763          - / -
   u_snapshot         0.799        0.889          - / -
   u_run_control      0.948        0.801          - / -
   u_deconv           1.181        1.009          - / -    (Booth arrays and 4:2 trees)

The divider's worst endpoint is inside ``u_peak_fit`` and is not among the worst. Synthesis gave 31,125 cells with 511 clock gates, and placement 51.5% utilization. With the worst core path at +0.269 ns after the tree, the trial is well inside the 5% of the period (-0.34 ns) at which the RTL had to be cut, so no pipeline register is added and no cut was listed: the grade adds 0 register bits. The one RTL change is the stream launch of review row 36.

The stream with the launch of 1.3, from the trial's tree (``sout`` path group and the stream table of the clock report)::

   corner   setup    hold    str_clk rise/fall at the pad   data earliest/latest   mismatch
   slow     0.005   0.295        9.697 / 9.372               9.355 / 9.790          0.418
   typ      0.198   0.478        6.057 / 5.643               5.656 / 6.117          0.474
   fast     0.372   0.614        4.137 / 3.755               3.756 / 4.174          0.419

The RTL of the grade
--------------------

g110/rtl.patch changes two files. In ``stream_tx`` the byte and frame registers load on the core clock's rising edge when the phase register ``launch_divider`` rises, and ``str_clk`` toggles when it falls, so the pins change on the same core edges as in 1.3. ``bbm_core`` loses the launch clock's test clock mux and its two-flop reset synchronizer. The synthesized netlist has 4,529 registers against the trial's 4,531, the same 511 clock gates, and 31,120 cells. The stream outputs' hold multicycle of one core cycle rests on ``make g110-stream-proof``: no core edge moves ``str_clk`` and a stream output together, and a byte holds for two cycles (proved by PDR in 0.2 s, three mutated copies fail). After ``rst_n`` the grade's first ``str_clk`` edge comes one byte earlier than in 1.3, whose launch synchronizer took the first two launch edges, so its level is inverted against 1.3's until the next reset; the receiver uses both edges (doc/interface.rst, release 2.0).

Layout
------

The layout stages are those of 1.3 with four of the grade's own:

- The ten stream registers are fixed at the east edge in the row nearest their pad's input pin before placement (``g110/stream_place.tcl``). Where a memory reaches the edge (``str_data[0]``, ``[7]``, ``str_frame``) the register sits in the nearest free row, up to 44 um from its pin. Placement leaves the stream outputs out of its timing, because before the tree ``sout`` has no latency (g110/place_view.sdc).
- One delay cell (``sg13g2_dlygate4sd1_1``) goes ahead of the ``str_clk`` pad buffer (``g110/stream_center.tcl``). The first routed grade database left 0.201 ns of setup against 0.459 ns of hold at slow, 0.351 against 0.584 at typical and 0.480 against 0.701 at fast, so ``str_clk`` reached its pad about 0.12 ns early at every corner.
- The spare islands of 1.3 (57 islands, 1,160 cells on the grade's placement) go in before the tree, and each of the 20 spare flip-flops is fixed one row above the nearest register of its island's regional branch with its clock on that branch's gated net, so the tree builder balances it as an ordinary sink (``g110/spares.tcl``). Their arrivals lie within -0.062 and +0.056 ns of the core register mean, and the longest wire of a spare flip-flop's own is 22.7 um. A flip-flop now stands up to 401 um from its island (median 135 um), because registers that hang directly on a regional net are few.
- After the tree, one scan enable net with 12 loads is split and the three test clock selects are put on the ``test_mode`` net, as for the 1.3 base. Two leaf buffers whose farthest register lay 166 and 194 um away, round the template memory, are made size 4 (``g110/leaf_reach.tcl``). The first record run failed the clock slew limit at typical on one of them (177 ps against 150), and size 4 gives 103 ps.
- The grade's fill keeps a 0.6 um gap between its Metal4 squares. With 1.3's 0.8 um, one 800 um window at (400, 800) reached 24.80% against the 25% minimum.

The stream table of the final chip (``make g110-check-stream``, clock report at every corner)::

   corner   setup    hold    str_clk rise/fall   data earliest/latest   mismatch   register skew   leaf nets
   slow     0.255   0.230     7.658 / 7.466        7.193 / 7.682         0.465       0.055           3
   typ      0.382   0.448     4.665 / 4.348        4.194 / 4.690         0.472       0.030           3
   fast     0.501   0.614     3.145 / 2.826        2.731 / 3.159         0.413       0.016           3

Each side of the eye has 1.068 ns at slow. With the new launch the data and ``str_clk`` share the core tree down to three leaf nets, whose skew is 0.055 ns, and the pads' own rise and fall split and the derate on the unshared leaf, registers and pads take the rest. Both sides keep more than the aim of +0.1 ns at every corner, against a setup side of +0.005 ns with the launch of 1.3.

Clock and power against 1.3
---------------------------

Clock figures at slow with OCV (``make g110-check-clock``), against the 1.3 base::

   figure                         limit     1.3 base   grade
   core insertion                 3.5 ns    2.997      2.845
   core skew, every sink          0.6 ns    0.571      0.486
   regional gate spread           0.15 ns   0.099      0.0994
   dco capture skew               0.5 ns    0.126      0.168

Power on the sustained workload at typical, from the sign-off runs (``flow/power_table.py`` with the base of 1.3's report from its release run before and the grade's record run after). Release 1.3's 77.054 mW scaled by 110/99.93 is 84.82 mW, and the grade takes 85.854 mW against the goal of 88.0 mW. The grade adds no register bit, so the 1.03 mW over the scaled figure is not that of added registers: the clock buffers gain 1.586 mW where scaling gives 0.80, since the grade's tree has 884 clock buffers against 868 and 693 leaf gates against 676, and the two launch synchronizer flops and the launch branch (0.050 mW) are gone::

   group                   1.3 base   grade    difference
   registers                21.291    23.464    +2.173
   macros                   20.155    22.183    +2.028
   pads                     13.695    15.075    +1.380
   clock buffers             7.959     9.545    +1.586
   leaf clock gates          4.315     4.845    +0.530
   data buffers              2.727     3.022    +0.295
   other logic               6.886     7.689    +0.803
   total                    77.054    85.854    +8.800

   registers by unit       1.3 base   grade
   u_stream_tx                 169      169    (the 10 stream registers on the core clock)
   u_launch_reset_sync           2        0
   scan lockup latches           2        1    (the launch branch's lockup latch is gone)
   every other unit      unchanged

The idle standard-cell power at the grade's clocks is 3.390 mW, 8.42% of 40.276 mW at full load (limit 15%, ``make g110-netlist-checks``), against 8.50% for the 1.3 base.

Paths
-----

Worst paths at sign-off (``make g110-paths-checks``, which agrees with sign-off's report within 4 ps): setup +0.284 ns at slow on ``str_data[0]`` (the pad takes 4.500 ns into 10 pF of the 5.5 ns budget), hold +0.088 ns at fast on the scan hop from the ``str_clk`` register to ``u_accumulator.ch_read[0][31]``. The worst core register path at slow keeps +0.351 ns (clock report). With the fill's coupling the worst setup is +0.294 ns and the worst hold +0.092 ns.

The enable and swap paths at slow against the base of 1.3 (``make g110-paths-13``). Each keeps more than the plan's 0.63 and 2.26 ns::

   path                               1.3 base   grade
   into the enable registers           1.319     1.171
   enable registers to the gates       4.303     3.777
   into the swap registers             2.949     2.299
   swap register to the memories       4.979     3.537
   into the ended period's header      2.470     2.675

Sign-off
--------

``signoff run signoff/bbm_chip_g110.toml --record`` within ``make signoff-g110`` (44 minutes for the whole target from the filled layout, 26 of them sign-off)::

   PASS  lock, design, size, structure, crossings, equiv, rtl, placement, macros, grid, routing, antenna
   PASS  bench        18 of 18 items passed   (12 runs at 6.818 ns, dco 9.091 ns)
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed     (28 of 30, 18 of 20; survivors 20, 21, 97, 106)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power, ir (0.31% VDD, 0.32% VSS), drc, lvs (26 of 26), goals
   figures: bench_bucket_rate_mhz=110.01 power_mw=85.854 period_ns=6.818 setup_slack_ns=0.28456 hold_slack_ns=0.088001
   SIGNOFF PASS bbm_chip_g110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of ``make signoff-g110`` all passed, each with its bad inputs: the model tests, the stream proof, the flush check (mutants 97 and 106 fail it), the equivalence of the synthesized, placed and final netlists (EQUIVALENT) and the must-fail proof against the 1.3 RTL (NOT-EQUIVALENT), the locked bench with the ECO 1 and ECO 2 patches alone at 7.505 ns on the grade's RTL (12 runs, 11 s) and final netlist (12 runs, 98 s) with the faulty copy failing 10 runs on charge sums, the clock check (20 bad reports), the stream check, the floorplan check (55.11% on the final DEF with its buffers and spares, 51.5% at placement; the bad layers give their 5 findings), the enables (693 leaf gates), the spares (57 islands, every core register within 133.3 um of one), scan shift (chains of 2081, 2082 and 366 flops), the reset check, the idle ratio, the gate probes, the worst paths and the fill's coupling. The grade's bench in the four-state simulator (``make g110-bench-sim``, 24 runs at 6.818 and 7.505 ns, and its faulty copy) joined ``signoff-g110`` after this run and passed on its own at b5d68bd. The density of the filled stream meets every rule (Metal4 from 29.29% in the worst 800 um window to 64.30%, 56.17% overall).

``make g110-handoff g110-handoff-check g110-handoff-check-bad`` wrote build/handoff_2.0 (13 views and the manifest) and read it back: every slack of sign-off's Liberty within 0.5 ps, the kit's within 35 ps (tolerance 80 ps), and all 8 bad copies refused in 19 s.

.. image:: g110_final.png
   :width: 400

.. image:: g110_stream.png
   :width: 300

Release bars on a clean checkout
--------------------------------

``make signoff-g110 SIGNOFF_FLAGS=--release`` ran on a clean clone of b8bb5c6 with the 1.3 base of the path comparison from the release run of 1.3. The layout reached the same final DEF, byte for byte, as the record run. It stopped in ``g110-equiv-bad``, which read the 1.3 copy of the sources without making it (``make signoff`` makes that copy for ECO 2 first). With that prerequisite added (c95af76) the same clone, pulled to c95af76 and with its stages kept, went on: ``SIGNOFF PASS bbm_chip_g110: 29 passed`` under the release bars (record 21 of 21 figures within 2% of runs/signoff.csv, lock not applicable), with the same figures as the record run. Every own check of the target passed after it, each with its bad inputs, and the resumed target took 2,851 s. This is a run of 2.0 alone, not the release run of ``make signoff``. The release run of ``make signoff`` at the release commit 0f0ec8a followed, with the same final DEF and figures (runs/release_2.0.rst).

Not checked
-----------

- The bench at both clock sets in the two-state simulator on the final netlist runs only at the 99.93 MHz clocks (``g110-bench-9993-netlist``). At the grade's clocks the netlist runs in sign-off's ``gatesim``.
- The gate probes run the grade's RTL at the period of the repository's design description (7.505 ns), because their runner reads that description.
- A spare flip-flop stands up to 401 um from its island (median 135 um), where 1.3 kept it in the island. It is clocked and placed beside a register of its branch, which is what a later ECO needs to time it.
- Where a memory reaches the east edge, a stream register sits up to 44 um from the row of its pad's pin, so the wires to the pads are matched to within that.
- The proof of the stream hold multicycle covers the stream unit on its own clock. Test mode is not covered.
