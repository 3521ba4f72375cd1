Runs
====

One row for each run that decided something. Slacks are at the slow corner with 5% derates and 0.25 ns of setup uncertainty. Area is the standard-cell area with scan flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - TAPS sweep (runs/taps.rst)
     - 6174837
     - synthesis
     - -0.515 (ideal, no repair)
     - not read
     - not read
     - n/a
     - n/a
     - 491,600
   * - Trial placement, first (runs/place_trial.rst)
     - 84d4617
     - placement
     - -3.273
     - -30.011
     - not repaired
     - n/a
     - n/a
     - 559,873
   * - Trial placement (runs/place_trial.rst)
     - 4292493
     - placement
     - +0.932
     - 0.000
     - -0.344 (not repaired)
     - n/a
     - n/a
     - 559,873
   * - First full sign-off (runs/signoff_first.rst)
     - 792c7a7
     - GDS, sign-off
     - +0.985
     - 0.000
     - +0.130 (fast)
     - 0 edges short of tracks
     - 186 (TopVia2, deck)
     - 622,882
   * - Second full sign-off, SIGNOFF PASS (runs/signoff_pass.rst)
     - 5883ae3
     - GDS, sign-off
     - +0.433
     - 0.000
     - +0.128 (fast)
     - 0 edges short of tracks
     - 0
     - 619,355
   * - Sign-off with the density rules, unfilled stream (runs/fill.rst)
     - e47a84c
     - GDS, sign-off
     - +0.433
     - 0.000
     - +0.128 (fast)
     - 0 edges short of tracks
     - 17 density items (AFil.g, GFil.g, M1 to M5 .j and Fil.h)
     - 619,355
   * - Fill stage, seal ring and fill coupling (runs/fill.rst)
     - d5e838c
     - filled GDS
     - +0.384 with fill (estimate)
     - 0.000
     - +0.131 (fast, with fill)
     - n/a
     - density met (own report)
     - 619,355
   * - Sign-off of the filled chip, clean checkout, SIGNOFF PASS (runs/signoff_filled.rst)
     - 897e734
     - filled GDS, sign-off
     - +0.433
     - 0.000
     - +0.128 (fast)
     - 0 edges short of tracks
     - 0 (density rules included)
     - 619,355
   * - Release run 1.0, clean checkout, --release, SIGNOFF PASS (runs/release.rst)
     - 0d28169
     - filled GDS, sign-off, hand-off views
     - +0.433
     - 0.000
     - +0.128 (fast)
     - 0 edges short of tracks
     - 0 (density rules included)
     - 619,355
   * - ECO 1 sign-off, recorded, SIGNOFF PASS (runs/eco1.rst)
     - 180ab83
     - patched, filled GDS, sign-off
     - +0.433
     - 0.000
     - +0.128 (fast)
     - 0 edges short of tracks
     - 0 (density rules included)
     - 619,393
   * - Release run 1.1, clean checkout, --release, SIGNOFF PASS for both configurations (runs/release_1.1.rst)
     - a7611fe
     - 1.0 and ECO 1 filled GDS, sign-offs, hand-off views of both
     - +0.433
     - 0.000
     - +0.128 (fast)
     - 0 edges short of tracks
     - 0 (density rules included)
     - 619,393
   * - Release 1.2 first layout, 890 leaf gates bounded at an estimated 35 fF, 78.694 mW, clock-pin slew 154 ps (runs/lp_power.rst)
     - e070efc
     - routed, sign-off ``power``, ``clocks``
     - +0.646
     - not read
     - +0.125 (fast)
     - 0 edges short of tracks
     - 0 router violations
     - not read
   * - Release 1.2 sign-off, recorded, SIGNOFF PASS, 77.059 mW (runs/lp_power.rst)
     - e43c201
     - filled GDS, sign-off, own checks
     - +0.471
     - 0.000
     - +0.109 (fast)
     - 0 edges short of tracks
     - 0 (density rules included)
     - 617,810
   * - Release run 1.2, clean checkout, --release, SIGNOFF PASS for all three configurations (runs/release_1.2.rst)
     - 5704d14
     - 1.0, ECO 1 and 1.2 filled GDS, sign-offs, hand-off views of all three
     - +0.471 (1.2)
     - 0.000
     - +0.109 (fast, 1.2)
     - 0 edges short of tracks
     - 0 (density rules included)
     - 617,810 (1.2)
   * - Release 1.3 base with spare cells, recorded, SIGNOFF PASS, 77.054 mW (runs/eco2.rst)
     - d31327d
     - base filled GDS, sign-off, own checks
     - +0.379
     - 0.000
     - +0.095 (fast)
     - 0 edges short of tracks
     - 0 (density rules included)
     - 630,119
   * - ECO 2 in metal on the base, recorded, SIGNOFF PASS, frozen base layers and top metals (runs/eco2.rst)
     - d31327d
     - ECO filled GDS, sign-off, own checks, mask and change lists
     - +0.379
     - 0.000
     - +0.095 (fast)
     - n/a (5 nets routed)
     - 0 (density rules included)
     - 630,119
   * - Release run 1.3, clean checkout, --release, SIGNOFF PASS for all five configurations (runs/release_1.3.rst)
     - f05b942
     - 1.0, ECO 1, 1.2, the base and ECO 2 filled GDS, sign-offs, hand-off views of all four releases
     - +0.379 (base and ECO 2)
     - 0.000
     - +0.095 (fast, base and ECO 2)
     - 0 edges short of tracks (base), 5 nets routed (ECO 2)
     - 0 (density rules included)
     - 630,119 (base and ECO 2)
   * - Release 2.0, the 110 MHz grade, recorded, SIGNOFF PASS at 6.818 ns (runs/g110.rst)
     - b8efcc7
     - grade filled GDS, sign-off, own checks, hand-off of 2.0
     - +0.285
     - 0.000
     - +0.088 (fast)
     - 0 (routing check)
     - 0 (density rules included)
     - 632,756
   * - Release run 2.0, clean checkout, --release, SIGNOFF PASS for the base of 1.3, ECO 2 and 2.0 (runs/release_2.0.rst)
     - 0f0ec8a
     - the base, ECO 2 and 2.0 filled GDS, sign-offs, own checks, hand-off views of 1.3 and 2.0 with all bad copies
     - +0.379 (base and ECO 2), +0.285 (2.0)
     - 0.000
     - +0.095 (fast, base and ECO 2), +0.088 (fast, 2.0)
     - 0 edges short of tracks (base), 5 nets routed (ECO 2), 0 (routing check, 2.0)
     - 0 (density rules included)
     - 630,119 (base and ECO 2), 632,756 (2.0)
   * - 3.0 trial placement at 6.818 ns (runs/h512.rst)
     - b7c5e20
     - placement, ideal clocks, trial fill of the placed floorplan
     - +0.169
     - 0.000
     - not read
     - n/a
     - n/a
     - 567,764 (31,830 cells)
   * - 3.0 record run, SIGNOFF PASS bbm_chip_h512, 29 checks (runs/h512.rst)
     - 4a94a67
     - filled GDS, sign-off with --record, own checks at 946c401
     - +0.295 (func)
     - 0.000
     - +0.141 (func, slow)
     - 0 edges short of tracks
     - 0 (density rules included)
     - 655,955
   * - 2.0 laid out anew with the reset mends, record run, SIGNOFF PASS bbm_chip_g110, 29 checks (runs/resets.rst)
     - 3f3423a
     - filled GDS, sign-off with --record, own checks, hand-off of 2.0 read back
     - +0.313 (func)
     - 0.000
     - +0.129 (func, fast)
     - 0 (routing check)
     - 0 (density rules included)
     - 630,754
   * - 3.0 laid out anew with the reset mends and the capture hold stage, record run, SIGNOFF PASS bbm_chip_h512, 29 checks (runs/resets.rst)
     - 354090b
     - filled GDS, sign-off with --record, own checks, hand-off of 3.0 read back in three modes
     - +0.251 (func)
     - 0.000
     - +0.142 (func, fast); capture +0.422 at slow
     - 0 (routing check)
     - 0 (density rules included)
     - 665,433
   * - 2.0 laid out anew with the reset-order mend and the stream split, record run, SIGNOFF PASS bbm_chip_g110, 29 checks (runs/reset_order.rst)
     - 1b1ba76
     - filled GDS, sign-off with --record, own checks, hand-off of 2.0 read back
     - +0.260 (func)
     - 0.000
     - +0.142 (func, fast)
     - 0 (routing check)
     - 0 (density rules included)
     - 631,406
   * - 3.0 laid out anew with the reset-order mend, record run, SIGNOFF PASS bbm_chip_h512, 29 checks; hand-off read-back with the kit's Liberty 107 ps off, over its 80 ps (runs/reset_order.rst)
     - 1a38ff3
     - filled GDS, sign-off with --record, own checks, hand-off read-back failed
     - +0.391 (func)
     - 0.000
     - +0.139 (func, fast); capture +0.414 at slow
     - 0 (routing check)
     - 0 (density rules included)
     - 661,370
   * - 3.0 with setup repaired to 0.35 ns on the routed chip, record run, SIGNOFF PASS bbm_chip_h512, 29 checks (runs/reset_order.rst)
     - 0c7ad4e
     - filled GDS, sign-off with --record, own checks, hand-off of 3.0 read back in three modes
     - +0.396 (func)
     - 0.000
     - +0.139 (func, fast); capture +0.415 at slow
     - 0 (routing check)
     - 0 (density rules included)
     - 661,420
   * - 3.0 with finger links to the supply pads, record run, sign-off drc failed on 552 off-grid TopVia2 cuts, stopped after it (runs/slits.rst)
     - d183cba
     - filled GDS, sign-off with --record, stopped
     - not read
     - not read
     - not read
     - 0 (routing check)
     - 552 (topvia2_drw_Offgrid)
     - not read
   * - 2.0 with finger links, record run, sign-off antenna failed on two tie nets of spare flip-flops (runs/slits.rst)
     - dca09b5
     - filled GDS, sign-off with --record, own checks
     - +0.258 (func)
     - 0.000
     - +0.146 (func, fast)
     - 0 (routing check)
     - 0 (density rules included)
     - 631,526
   * - 3.0 with finger links and vias on the grid, record run, SIGNOFF PASS bbm_chip_h512, 29 checks (runs/slits.rst)
     - 85ab248
     - filled GDS, sign-off with --record, own checks, hand-off of 3.0 read back in three modes
     - +0.387 (func)
     - 0.000
     - +0.140 (func, fast); capture +0.433 at slow
     - 0 (routing check)
     - 0 (density rules included; slit rules of the extra deck 0)
     - 662,378
   * - 2.0 with finger links and the antenna stage, record run, SIGNOFF PASS bbm_chip_g110, 29 checks (runs/slits.rst)
     - 40a94cf
     - filled GDS, sign-off with --record, own checks, hand-off of 2.0 read back
     - +0.258 (func)
     - 0.000
     - +0.146 (func, fast)
     - 0 (routing check)
     - 0 (density rules included; slit rules of the extra deck 0)
     - 631,526
   * - 2.0 with 5 um finger gaps, record run, stopped before sign-off: the own clock check failed, core skew 0.603 ns at slow (runs/top_metal.rst)
     - d4a858d
     - filled GDS, own checks, stopped at the clock check
     - not read
     - not read
     - not read
     - 0 (routing check)
     - not read
     - not read
   * - 2.0 with 5 um finger gaps and far registers on leaf gates of their own, record run, SIGNOFF PASS bbm_chip_g110, 29 checks (runs/top_metal.rst)
     - 9152c94
     - filled GDS, sign-off with --record, own checks, hand-off of 2.0 read back
     - +0.258 (func)
     - 0.000
     - +0.144 (func, fast)
     - 0 (routing check)
     - 0 (density rules included; slit rules of the extra deck 0; top-metal rules with the recommended ones and TM2.bR by its text 0)
     - 631,418
   * - 3.0 with 5 um finger gaps, record run, SIGNOFF PASS bbm_chip_h512, 29 checks; own checks after sign-off completed at 0026fcc (runs/top_metal.rst)
     - 6e0c984
     - filled GDS, sign-off with --record, own checks, hand-off of 3.0 read back in three modes
     - +0.393 (func)
     - 0.000
     - +0.135 (func, fast); capture +0.410 at slow
     - 0 (routing check)
     - 0 (density rules included; slit rules of the extra deck 0; top-metal rules with the recommended ones and TM2.bR by its text 0)
     - 661,786
