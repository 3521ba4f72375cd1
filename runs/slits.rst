Supply links without slits: 2.0 and 3.0
========================================

The layouts of 2.0 and 3.0 (record runs at 1b1ba76 and 0c7ad4e, runs/reset_order.rst) broke two of the kit's rules that sign-off did not run: Slt.c.TM1 and Slt.c.TM2, which want slits in TopMetal1 and TopMetal2 that are wider than 30 um both ways. Both chips are laid out anew with the supply pads linked to the core ring by fingers, and a check of the kit's slit rules over the whole die joins the record runs of both. Their RTL, constraints and scripts are otherwise unchanged.

The 3 um gaps between the fingers of these layouts broke the kit's recommended TM2.bR twice on 2.0; the gap is 5 um since, and both chips were laid out and signed off again (runs/top_metal.rst).

The fault
---------

flow/pdn.tcl linked each VDD and VSS pad to the core ring with one shape, as wide as the stretch that the pad's pin shape and the other nets left free: 65 um for every VDD link on TopMetal2, and 38.8 to 50.7 um for the VSS links, on TopMetal2 on the west and on TopMetal1 on the north and south (floorplan logs of both chips). The eight links of each chip, with the pad's bus and the ring side that they overlap, held a 30 um square. The kit's extra deck (``sg13g2_maximal.drc``) marks them, and sign-off leaves that deck out of these chips' runs, as it does in any release run above 10,000 cells, since the main deck alone takes 16 to 17 minutes here (drc in the record runs below).

Run once on the whole stream of 2.0 as built from 943540f (before fill, all layers, 4 threads), the kit's extra deck took 77 minutes and gave:

.. code-block:: text

   Rule M2.c1: 6 error(s)
   Rule Pad.d1R: 223 error(s)
   Rule Pad.kR: 576 error(s)
   Rule Slt.c.TM1: 3 error(s)
   Rule Slt.c.TM2: 5 error(s)

The slit markers cover the eight links, the lower left corners of their boxes at: Slt.c.TM1 (970.96, 300.00), (1330.96, 300.00) and (1213.64, 1889.22) um, Slt.c.TM2 (1057.50, 281.50), (1219.50, 281.50), (281.50, 328.50), (300.00, 438.22) and (1138.50, 1906.22) um. The others are not mended here and are listed in the README: M2.c1 lies inside the SRAM row decoder ``RM_IHPSG13_2P_ROWDEC6``, Pad.kR (TopVia2 under a pad opening, a recommended rule) inside the kit's bond pad cell, and Pad.d1R (Activ within 11.2 um of a pad opening, recommended) at the I/O cells beside the bond pads, 219 of them between cells at the top and 4 inside ``bondpad_70x70``.

The mend
--------

Each link is now split into equal fingers of at most 20 um (``link_finger_width``) with 3 um between them (``link_finger_gap``), each with its own TopVia2 arrays to the ring or the pad's bus; a finger over a ring corner may find no room between the corner's arrays, but every link must find some (22ec6aa). The fingers of a VDD link are 19.66 to 19.67 um wide, three of them over the same 65 um, and those of the VSS links 14.01 to 19.50 um, two or three to a link (floorplan logs). Nothing else in the floorplan changed, but the layout downstream of it is not the same: placement, the tree and routing differ slightly, so both chips were laid out, filled and signed off anew.

The first record run of 3.0 with the fingers, ``make signoff-h512 SIGNOFF_FLAGS="-j 8 --record"`` at d183cba, failed sign-off's drc, and was stopped after it:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1111 s
           fail rule/topvia2_drw_Offgrid: 552 of '3.1 topvia2_drw_Offgrid: topvia2_drw layer is Offgrid (All features are on a drawing grid of 5 nm)' at (1141.72, 346.85) in bbm_chip, ...

A TopVia2 array is centred on the overlap that it joins, and a finger of 14.905 um put that centre, and every cut edge with it, on 2.5 nm. The box of each array is now cut to the 5 nm grid with its centre on it, one grid step smaller where needed (dca09b5); arrays that were on the grid are unchanged. On the new streams of both chips, before fill, every corner of every TopVia2, TopVia1, TopMetal1 and TopMetal2 shape lies on the 5 nm grid (a count of the flattened shapes' points, outside the repository), and the flow's final slacks (``slack.txt`` of the final stage) match those of the layout of the run that failed to the picosecond.

The first record run of 2.0 with the fingers, ``make signoff-g110 SIGNOFF_FLAGS="-j 8 --record"`` at dca09b5, passed every check but one:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 89 s
           fail nets: 2 nets break an antenna rule: spare_i35_low_0 on Metal4 at spare_i35_dff/D (ratio 249.70, at most 200.00), spare_i42_low_0 on Metal4 at spare_i42_dff/D (ratio 332.33, at most 200.00)
   SIGNOFF FAIL bbm_chip_g110 (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record

The new layout's spare flip-flops stand where the registers of their branch put them, two of them 162.5 and 533.0 um from the island whose tie cell holds their D input (spares stage log), and those two tie nets now run long on Metal4. The recovery stage's router repairs antennas only on the nets that it may change, and it reported these two as kept and left them (the final stage's log counts 2 antenna violations, which no stage then judged). A new stage on the routed chip of 2.0, ``g110-antennas`` (g110/antennas.tcl, 85ab248), bridges such nets on their detailed routes, the one repair allowed on a kept net, and fails on any antenna or routing violation left. It inserted 2 bridges for the 2 nets and left 0 antenna and 0 routing violations; the final stage, extraction, stream and fill were redone from it. The layout of 3.0 passed the antenna check as it was (below), and has no such stage.

The check
---------

``make g110-slits`` and ``make h512-slits`` (flow/slits.py) keep the metal, slit, fill, via, pad (dfpad, Passiv) and mark (recognition, MIM, SRAM, seal ring) layers of the filled stream, run the kit's extra deck as installed on that copy, and fail on any marker of a slit rule, on a deck that stops before its end, and on a report without the Slt.c categories of the seven metals. The deck's other rules run on the copy too and are only counted, since the copy has no device layers. The bad copies (``make g110-slits-bad h512-slits-bad``) add a 40 um TopMetal2 square in the middle of the die and must fail on Slt.c.TM2 alone, with one marker. On the stream of 2.0 from before the mend the check failed with the markers above; on the new layouts:

.. code-block:: text

   slits: build/g110/final/bbm_chip.gds: kept 24 layers, dropped 33
   slits: other rules on the copy, not judged here: M2.c1 6, Pad.kR 576
   slits: PASS 44 slit rules, no marker
   slits: Slt.c.TM2: 1 markers, at (1110.00, 1110.00) um
   slits: FAIL 1 markers of 1 slit rules (Slt.c.TM2)
   g110-slits-bad: the copy fails as it must, on Slt.c.TM2 alone

3.0 gave the same lines for its own stream, with the bad copy's marker at (1258.00, 1258.00) um. Each stream was checked again after each change to it, two runs side by side on 8 threads each: ``make -j2 h512-slits h512-slits-bad`` after the grid mend above (541 and 550 s) and ``make -j2 g110-slits g110-slits-bad`` after the antenna stage (422 and 429 s, the lines above); the first streams with fingers had given the same lines (505 to 603 s, four side by side). The record runs below kept those results, since the streams and the script had not changed since.

Release 3.0
-----------

``make signoff-h512 SIGNOFF_FLAGS="-j 8 --record"``, started at dca09b5, whose sign-off run began at 85ab248 (the two differ in the stage of 2.0 alone), took 47 minutes (2,797 s) on 8 threads after the layout, the slit checks and some own checks had been run beside other work. Its row in runs/signoff.csv is 40a94cf.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 66 s
   PASS  slack        51 of 51 items passed, 90 s
   PASS  crossings    12 of 12 items passed, 99 s
   PASS  gatesim      24 of 24 items passed, 981 s
   PASS  lvs          26 of 26 items passed, 1014 s
   PASS  drc          3 of 3 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 1130 s
   figures: bench_bucket_rate_mhz=110 synth_cells=31745 die_area_um2=6.5331e+06 power_mw=70.957 period_ns=6.818 setup_slack_ns=0.38669 hold_slack_ns=0.14014
   SIGNOFF PASS bbm_chip_h512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 with single links, 0c7ad4e (runs/reset_order.rst)
     - 3.0 with finger links, 85ab248
   * - Setup (func, slow), hold (fast)
     - +0.396, +0.139 ns
     - +0.387, +0.140 ns
   * - Capture setup and hold at slow
     - +13.712, +0.415 ns
     - +13.843, +0.433 ns
   * - With the fill's coupling, func setup and hold at slow; capture hold at slow
     - +0.356 ns, +0.060 ns; +0.414 ns
     - +0.348 ns, +0.066 ns; +0.427 ns
   * - Enable and swap paths at slow (against 2.0 of its time)
     - +0.964, +2.615 ns
     - +0.897, +2.543 ns (2.0: +1.187, +2.778 ns)
   * - Core insertion, skew, regional gates, dco capture skew
     - 2.952, 0.515, 0.111, 0.134 ns
     - 2.975, 0.532, 0.111, 0.134 ns
   * - Stream at the pads, setup at slow, hold at fast
     - +0.416, +0.601 ns
     - +0.415, +0.602 ns
   * - Power, sustained workload at H = 512; memories; idle ratio
     - 70.944 mW; 6.593 mW; 9.03%
     - 70.957 mW; 6.593 mW; 9.04%
   * - Static drop
     - 0.27%
     - 0.27% (3.25 mV)
   * - Utilization on the final DEF; density after fill, Activ and GatPoly
     - 54.79%; 39.66%, 16.55%
     - 54.82%; 39.66%, 16.54%
   * - Coverage, mutants
     - 99.574%, 99.143%; 28 of 30, 18 of 20
     - 99.574%, 99.143%; 28 of 30, 18 of 20

Every own check passed with its bad inputs failing as they must: clock, stream, floorplan (51.95% on the floorplan, 54.82% on the final DEF), layers, enables, spares (82 islands, 1,660 cells, every core register within 129.0 um of an island), the slit rules, scan shift, the reset check from random starts, idle power, gate probes, the worst paths in three modes, fill coupling, the paths against 2.0, the locked bench at H = 256 on the RTL and the final netlist, the stream proof, the equivalence proofs and the reset cases of both mends. The capture hold stage repaired the routed chip to func setup +0.353 ns and hold +0.109 ns at slow (its log).

``make h512-handoff h512-handoff-check h512-handoff-check-bad`` (3 minutes) wrote the 14 views and read them back against this run's report: to 0 ps with sign-off's Liberty in func and shift and in capture at every corner, and within 30 ps with the kit's (at most 22 ps on func setup at slow, +0.365 against +0.387 ns, and 30 ps on shift hold at slow), against the 80 ps allowed. All nine bad copies failed as they must.

.. image:: slits_h512_links.png
   :width: 640

The south supply pads of 3.0 in the final layout (``make h512-final-picture``).

Release 2.0
-----------

A first call of ``make signoff-g110`` at d183cba stopped before its sign-off run, since the base of 1.3, whose enable and swap paths ``g110-paths-13`` reads, had not been laid out on this machine; ``make sp-extract`` laid it out from the same scripts, finger links included. The record run after the antenna stage, ``make signoff-g110 SIGNOFF_FLAGS="-j 8 --record"`` at 40a94cf, took 36 minutes (2,189 s) on 8 threads, with the layout, the slit checks and the final netlist's proof run beforehand. Its row in runs/signoff.csv is 92c0ddf.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 41 s
   PASS  crossings    10 of 10 items passed, 70 s
   PASS  slack        36 of 36 items passed, 79 s
   PASS  lvs          26 of 26 items passed, 942 s
   PASS  drc          3 of 3 items passed, 973 s
   PASS  gatesim      24 of 24 items passed, 1054 s
   PASS  mutants      2 of 2 items passed, 1237 s
   figures: bench_bucket_rate_mhz=110.01 synth_cells=31126 die_area_um2=5.1076e+06 power_mw=85.377 period_ns=6.818 setup_slack_ns=0.25822 hold_slack_ns=0.14621
   SIGNOFF PASS bbm_chip_g110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 with single links, 1b1ba76 (runs/reset_order.rst)
     - 2.0 with finger links and the antenna stage, 40a94cf
   * - Setup (func, slow), hold (fast)
     - +0.260, +0.142 ns
     - +0.258, +0.146 ns
   * - With the fill's coupling
     - +0.260, +0.148 ns
     - +0.264, +0.147 ns
   * - Enable and swap paths at slow (against the base of 1.3 of its time)
     - +1.227, +2.807 ns (base 1.319, 2.949 ns)
     - +1.187, +2.778 ns (base 1.316, 2.947 ns)
   * - Core insertion, skew, regional gates, dco capture skew
     - 2.820, 0.541, 0.099, 0.146 ns
     - 2.819, 0.555, 0.099, 0.147 ns
   * - Stream at the pads, setup at slow, hold at fast
     - +0.254, +0.641 ns
     - +0.253, +0.639 ns
   * - Power, sustained workload; idle ratio
     - 85.358 mW; 8.74%
     - 85.377 mW; 8.74% (3.479 of 39.791 mW)
   * - Static drop
     - 0.32%
     - 0.32% (3.83 mV)
   * - Utilization on the final DEF; density after fill, Activ and GatPoly
     - 55.04%; 39.8%, 15.61%
     - 55.05%; 39.83%, 15.61%
   * - Coverage, mutants
     - 99.564%, 99.085%; 28 of 30, 18 of 20
     - 99.564%, 99.085%; 28 of 30, 18 of 20

Every own check passed with its bad inputs failing as they must: clock, stream, floorplan, enables (667 leaf gates), spares (57 islands, 1,160 cells, every core register within 134.4 um of an island), the paths against the base of 1.3, the slit rules, scan shift (2,081, 2,081 and 375 cycles), the reset check from random starts, idle power, gate probes, fill coupling and the reset cases of both mends with their failure without each mend. ``make g110-handoff g110-handoff-check g110-handoff-check-bad`` (1 minute) read the views back against this run's report: to 0 ps with sign-off's Liberty, and within 32 ps with the kit's (shift hold at slow; func setup at slow +0.242 against +0.258 ns), and all eight bad copies failed in the part that reads them.

.. image:: slits_g110_links.png
   :width: 640

The south supply pads of 2.0 in the final layout (``make g110-picture``): TopMetal1 fingers of the VSS pads and TopMetal2 fingers of the VDD pads run from the pads' buses at the bottom to the core ring.

Not done here
-------------

No release run of either chip was made. The layouts of releases 1.0 to 1.3 and of the release commit of 2.0 were not relaid or checked for the slit rules. The kit's whole extra deck ran only on the stream of 2.0 from before the mend; on the new streams only its slit rules are judged.
