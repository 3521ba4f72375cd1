Finger gaps of the supply links: 2.0 and 3.0
============================================

The layouts of 2.0 and 3.0 with finger links (record runs at 40a94cf and 85ab248, runs/slits.rst) split each supply pad link into fingers 3 um apart. On 2.0 two of those gaps broke the kit's recommended rule TM2.bR, which sign-off's drc did not report: TopMetal2 lines wider than 5 um that run side by side for more than 50 um need 5 um between them. Both chips are laid out anew with 5 um gaps, a check of the kit's top-metal rules joins their record runs, and 2.0 gains a stage that gives far registers of a leaf clock group a gate of their own, since its new layout missed the core skew limit without it. Their RTL, constraints and other scripts are unchanged.

The fault
---------

flow/pdn.tcl drew each link as equal fingers of at most 20 um with 3 um between them (``link_finger_gap``). On the west side of 2.0 the core ring is TopMetal1, so the TopMetal2 fingers of the VDD and VSS links run from the pad's bus to past the ring with nothing of TopMetal2 between them but the end of a strap. Two gaps ran for more than 50 um beside fingers of 17 to 20 um:

.. code-block:: text

   top_metal: own TM2.bR at (326.41, 372.33) 3.00 um apart over 59.82 um
   top_metal: own TM2.bR at (330.66, 457.61) 3.00 um apart over 61.32 um

These are the centres of the gaps of ``u_pad_vdd_west`` (fingers 351.165 to 370.83 and 373.83 to 393.5 um, from x = 296.5 to 356.32 um) and ``u_pad_vss_west`` (438.22 to 456.11 and 459.11 to 477 um, from x = 300 to 361.32 um). The check below found them on the filled stream of 2.0 as built from 1ec6f93 in a separate build folder, and on a stream of that commit's floorplan alone (pads, memories and supply grid). No other gap of 2.0 gave a marker, and a floorplan stream of 3.0 at 1ec6f93 gave none.

The kit's TM2.bR, as installed, measures the space between TopMetal2 and the parts of the same layer that are wider than 5 um, with KLayout's separation check, which is shielded by default. It gave no marker on these gaps, nor on two separate 10 um bars 3 um apart over 70 um, while a 4 um bar beside a 10 um one gives one. The same separation check in KLayout's Python module gave no marker on the two 10 um bars with shielding and marked them with shielding off, so where both lines are wide, the first layer's copy of the far line seems to shield the pair. The check below therefore measures TM2.bR as its text states it, beside running the deck.

The mend
--------

- The gap is 5 um (``link_finger_gap``, 2b5ec40). A VDD link of 65 um now has three fingers of 18.33 to 18.34 um, and the VSS links two or three fingers of 12.68 to 18.50 um (floorplan logs).
- A 5 um gap moved the upper finger of 2.0's west VSS link to start 0.11 um below the end of a VSS strap that overlaps the link, which left a TM2.b notch of 0.11 um (found by the check below on the floorplan stream). Each gap now lies wholly inside or wholly clear of every shape of the link's own net on the link's layer, and the fingers are as equal as that allows (818b88a).
- The 2.0 stage ``g110-antennas`` stopped on a router query when it found no antenna to repair, since the stage itself had routed nothing; it now keeps the routes as recovered in that case, and the final stage judges them with the router's own check (7fe2ccb).

2.0's layout with 5 um gaps then failed the own clock check before its sign-off run: core skew at slow 0.603 ns against 0.6 ns, with 5% on-chip variation (insertion 2.872 ns). The latest core clock pins were two registers of one leaf clock group, ``template_q[29]`` and ``template_q[33]`` of the correlator, 151 um apart on either side of the template memory: the group's centre fell inside the memory, legalization put its gate and leaf buffer on the upper side, and the lower register, about 170 um from the buffer, hung on a wire round the memory; its clock came 52 ps after that of any register outside the group (``template_q[33]``, beside the buffer but behind the gate's own long clock wire, 40 ps). A new stage on the placed tree, ``g110-leaf-far`` (g110/leaf_far.tcl, 7311ed3), gives the registers of a leaf group that stand more than 150 um from their gate's or leaf buffer's output a gate of their own at their centre, on the group's enable and test enable, clocked from the nearest leaf net of the same regional tree with fewer than 8 loads. On this layout it added three gates, for ``take_charge[4]``, ``host_rdata[39]`` and ``template_q[29]``, and the core skew at slow became 0.554 ns (insertion 2.826 ns). The enable check counts 670 leaf gates (667 before) and passes, and the final netlist is proved equal to the RTL. 3.0 does not run this stage: its layout with 5 um gaps gave 0.534 ns.

The check
---------

``make g110-top-metal`` and ``make h512-top-metal`` (flow/top_metal.py) keep the TopMetal1, TopVia2, TopMetal2, inductor and edge seal layers of the filled stream, run the kit's main deck as installed on that copy with its topmetal1, topvia2 and topmetal2 tables and the recommended rules on, and measure TM2.bR as its text states it: every space or notch of the merged TopMetal2 under 5 um over a run of more than 50 um where at least one of the two edges runs for more than 50 um along metal wider than 5 um. It fails on any marker of either, on a deck that stops early or runs without its recommended rules, and on a report without the categories of the three tables. The bad copies (``make g110-top-metal-bad h512-top-metal-bad``) add two 10 um TopMetal2 bars 3 um apart over 70 um where no TopMetal2 stands within 10 um, and must fail on the own measure alone, with one marker. On the stream of 2.0 from 1ec6f93 the check failed with the two markers above, the deck's part giving none.

On the new streams the check passes on both chips, and the bad copies fail as they must:

.. code-block:: text

   top_metal: build/g110/final/bbm_chip.gds: kept 4 layers, dropped 53
   top_metal: deck, 9 rules of the tables topmetal1 topvia2 topmetal2, recommended ones included: 0 markers
   top_metal: own TM2.bR: 0 spaces under 5 um over more than 50 um, 0 of them beside wide metal
   top_metal: PASS no deck marker, no own TM2.bR marker
   top_metal: own TM2.bR at (1171.00, 307.36) 3.00 um apart over 70.00 um
   top_metal: own TM2.bR: 1 spaces under 5 um over more than 50 um, 1 of them beside wide metal
   top_metal: FAIL 0 deck markers (none), 1 own TM2.bR markers
   g110-top-metal-bad: the copy fails as it must, on the own TM2.bR measure alone

3.0 gave the same lines for its own stream, with the bad copy's bars at (1284.00, 286.41) um. Each run takes about 30 s. The slit check of runs/slits.rst passed on both new streams too (44 slit rules, no marker; the copy shows M2.c1 6 and Pad.kR 576 as before), with its bad copies failing on Slt.c.TM2 alone.

Release 2.0
-----------

The first record run, ``make signoff-g110 SIGNOFF_FLAGS="-j 8 --record"`` at d4a858d, stopped at the own clock check before sign-off, as told above. The record run after the leaf stage, the same command at 9152c94, took 57 minutes on 8 threads, the sign-off part 1,409 s, with the layout built beforehand in a separate build folder and copied in (every stage of the copy was rebuilt to the same final DEF, so the fill and stream were kept). Its row in runs/signoff.csv is fd1e55c.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 47 s
   PASS  slack        36 of 36 items passed, 115 s
   PASS  lvs          26 of 26 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1181 s
   PASS  gatesim      24 of 24 items passed, 1246 s
   PASS  mutants      2 of 2 items passed, 1409 s
   figures: bench_bucket_rate_mhz=110.01 synth_cells=31126 die_area_um2=5.1076e+06 power_mw=85.351 period_ns=6.818 setup_slack_ns=0.25765 hold_slack_ns=0.14388
   SIGNOFF PASS bbm_chip_g110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 with 3 um gaps, 40a94cf (runs/slits.rst)
     - 2.0 with 5 um gaps and the leaf stage, 9152c94
   * - Setup (func, slow), hold (fast)
     - +0.258, +0.146 ns
     - +0.258, +0.144 ns
   * - With the fill's coupling
     - +0.264, +0.147 ns
     - +0.263, +0.147 ns
   * - Enable and swap paths at slow (against the base of 1.3)
     - +1.187, +2.778 ns (base 1.316, 2.947 ns)
     - +1.219, +2.764 ns (base 1.316, 2.947 ns)
   * - Core insertion, skew, regional gates, dco capture skew
     - 2.819, 0.555, 0.099, 0.147 ns
     - 2.826, 0.554, 0.099, 0.147 ns
   * - Stream at the pads, setup at slow, hold at fast
     - +0.253, +0.639 ns
     - +0.254, +0.641 ns
   * - Power, sustained workload; idle ratio
     - 85.377 mW; 8.74% (3.479 of 39.791 mW)
     - 85.351 mW; 8.75% (3.478 of 39.765 mW)
   * - Static drop
     - 0.32% (3.83 mV)
     - 0.33% (3.94 mV)
   * - Utilization on the final DEF; density after fill, Activ and GatPoly
     - 55.05%; 39.83%, 15.61%
     - 55.05%; 39.82%, 15.61%
   * - Leaf clock gates
     - 667
     - 670
   * - Coverage, mutants
     - 99.564%, 99.085%; 28 of 30, 18 of 20
     - 99.564%, 99.085%; 28 of 30, 18 of 20

Every own check passed with its bad inputs failing as they must: clock, stream, floorplan, enables (670 leaf gates), spares (57 islands, 1,160 cells, every core register within 134.4 um of an island), the paths against the base of 1.3, the slit rules, the top-metal rules, scan shift (2,081, 2,081 and 375 cycles), the reset check from random starts, idle power, gate probes, fill coupling and the reset cases of both mends with their failure without each mend. The antenna stage found no violation to bridge. ``make g110-handoff g110-handoff-check g110-handoff-check-bad`` (1 minute) read the views back against this run's report: to 0 ps with sign-off's Liberty, and within 32 ps with the kit's (shift hold at slow, +0.393 against +0.425 ns; func setup at slow +0.241 against +0.258 ns), against the 80 ps allowed. All 8 bad copies failed as they must.

.. image:: top_metal_g110_west.png
   :width: 320

The west supply pads of 2.0 in the final layout (``make g110-picture``, west_links.png): the two TopMetal2 fingers of ``u_pad_vss_west`` above and the three of ``u_pad_vdd_west`` below, 5 um apart, run from the pads' buses on the left over the TopMetal1 ring.

Release 3.0
-----------

``make signoff-h512 SIGNOFF_FLAGS="-j 8 --record"`` at 6e0c984 took 61 minutes on 8 threads, the sign-off part 1,771 s, with CI running beside it; its slit checks had been run beforehand on the same stream. Sign-off passed, and its row in runs/signoff.csv is 0152df2. Its own checks after sign-off then stopped at ``h512-power-table-bad``: of its 12 bad copies, the truncated report failed as it must, on 2 fields of a cut line, while the case wanted 1, because a third of the middle line of this report ends just after its first tab. The case now expects the field count that the cut line keeps (0026fcc), and ``make h512-report-checks`` at 0026fcc ran the checks after sign-off again on the same report: all passed, with all 12 bad copies failing.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 51 s
   PASS  slack        51 of 51 items passed, 193 s
   PASS  drc          3 of 3 items passed, 1242 s
   PASS  lvs          26 of 26 items passed, 1429 s
   PASS  gatesim      24 of 24 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 1771 s
   SIGNOFF PASS bbm_chip_h512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 with 3 um gaps, 85ab248 (runs/slits.rst)
     - 3.0 with 5 um gaps, 6e0c984
   * - Setup (func, slow), hold (fast)
     - +0.387, +0.140 ns
     - +0.393, +0.135 ns
   * - Capture setup and hold at slow
     - +13.843, +0.433 ns
     - +13.849, +0.410 ns
   * - With the fill's coupling, func setup and hold at slow; capture hold at slow
     - +0.348 ns, +0.066 ns; +0.427 ns
     - +0.360 ns, +0.066 ns; +0.410 ns
   * - Enable and swap paths at slow (against 2.0 of its time)
     - +0.897, +2.543 ns (2.0: +1.187, +2.778 ns)
     - +0.889, +2.545 ns (2.0: +1.219, +2.764 ns)
   * - Core insertion, skew, regional gates, dco capture skew
     - 2.975, 0.532, 0.111, 0.134 ns
     - 2.977, 0.534, 0.111, 0.134 ns
   * - Stream at the pads, setup at slow, hold at fast
     - +0.415, +0.602 ns
     - +0.415, +0.602 ns
   * - Power, sustained workload at H = 512; memories; idle ratio
     - 70.957 mW; 6.593 mW; 9.04%
     - 70.937 mW; 6.593 mW; 9.04% (3.706 of 40.991 mW)
   * - Static drop
     - 0.27% (3.25 mV)
     - 0.27% (3.26 mV)
   * - Utilization on the final DEF; density after fill, Activ and GatPoly
     - 54.82%; 39.66%, 16.54%
     - 54.80%; 39.66%, 16.55%
   * - Coverage, mutants
     - 99.574%, 99.143%; 28 of 30, 18 of 20
     - 99.574%, 99.143%; 28 of 30, 18 of 20

Every own check passed with its bad inputs failing as they must: clock, stream, floorplan (51.95% on the floorplan, 54.80% on the final DEF), layers, enables (659 leaf gates), spares (82 islands, 1,660 cells, every core register within 129.0 um of an island), the slit rules, the top-metal rules, scan shift (2,104, 2,105 and 377 cycles), the reset check from random starts, idle power, gate probes, the worst paths in three modes, fill coupling, the paths against 2.0, the power table against 2.0, the locked bench at H = 256 on the RTL and the final netlist, the stream proof, the equivalence proofs and the reset cases of both mends. Sign-off noted that the bench's twelve runs took 47 s in all, over its guidance of 40 s.

``make h512-handoff h512-handoff-check h512-handoff-check-bad`` (3 minutes) wrote the 14 views and read them back against this run's report: to 0 ps with sign-off's Liberty in func and shift and in capture at every corner, and within 22 ps with the kit's (func setup at slow, +0.372 against +0.393 ns), against the 80 ps allowed. All nine bad copies failed as they must.

.. image:: top_metal_h512_links.png
   :width: 640

The south supply pads of 3.0 in the final layout (``make h512-final-picture``): fingers 5 um apart.

Not done here
-------------

No release run of either chip was made. CI ran on a clean clone of 6e0c984 with an empty ``HOME``: 38 steps passed in 31 minutes (1,873 s over its steps). The layouts of releases 1.0 to 1.3 and of the release commit of 2.0 have single links, with no gap between fingers, and were not checked for TM2.bR here. The kit's recommended rules other than those of its top-metal tables are judged only as sign-off's drc runs them.
