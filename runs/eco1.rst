ECO 1 on the routed chip
========================

Release 1.0 judged markers from wrap to wrap, so a marker one bucket early lost alignment and broke the period in progress, where one bucket late only set ``MARK_ERR``. ECO 1 judges markers in windows centred on bucket 0 (doc/interface.rst, marker windows in release 1.1). In the RTL, the two window error registers turn over at bucket 128 instead of bucket 0, and the repeated-error term selects between them at bucket 128. The change is made on the routed, filled database of release 1.0 by ``make eco1`` (flow/eco_patch.py and flow/eco1.tcl), and this record comes from the build at commit 180ab83.

Patch
-----

Synthesis of the patched RTL with the release's script gives 32,527 cells against the release's 32,887, with the change spread over the whole netlist, so the patch is not a difference of the two netlists. flow/eco_patch.py cuts the release netlist at three nets instead:

- ``_01724_``, the inverted select of the previous window's error, found in both netlists by its function over the eight bucket counter bits and the two error registers (exhaustive, 1,024 patterns). In the release it is driven by ``_30024_`` (``a22oi``) and reaches the loss of alignment, the run state, the gate enables and the swap through cells that stay.
- The D inputs of ``error_this_turn`` and ``error_last_turn``.

The new logic for these nets is copied from the patched synthesis. Where a net of the release carries the same function after the cut (4,096 random patterns, with the counter drawn mostly from 0, 1, 2, 126 to 130, 254 and 255), the copy reads that net instead of its own cells. The equivalence proof below settles every such match.

.. list-table::
   :header-rows: 1

   * - Figure
     - Patch
     - Sign-off (``frozen``, goals)
   * - Cells added
     - 17: 4 ``nand3``, 3 ``inv``, 3 ``nand2``, 2 ``nor4``, ``a22oi``, ``o21ai``, ``a21oi``, ``nand2b``, ``buf``
     - 17 (goal at most 17)
   * - Cells removed
     - 12, the release's select driver and the two D-input cones
     - 12 (goal at most 12)
   * - Cells resized or moved
     - none
     - 0 and 0 (goals 0)
   * - Nets
     - 38 touched (16 new), 11 removed, 5 of the release's reused
     - 51 rerouted (goal at most 54)
   * - Fill cells
     - 77 cleared around the new cells, 31 gone and 34 new after the finishing stage
     - not compared (physical only)

The new decode of bucket 128 reads ``bucket_index[4]``, which already drove 8 inputs, the fanout limit. The patch adds a buffer that takes the new reader and the scan input of ``bucket_index[3]``, whose path has the slack of a whole shift cycle. A first layout without it failed sign-off's ``electrical`` check with 9 loads on that register.

Layout
------

``flow/eco1.tcl`` reads ``build/final/final.odb`` of the release, starts an incremental global route, and applies the edits (``patch.odb``). Each new cell goes to the centre of the cells it connects, the fill cells within 6 um of it are removed, every other cell is locked, and the legalizer places the new cells alone (largest move 7.1 um, ``place.odb``). The wires of the 22 touched nets that had any are removed, the incremental global route gives them new guides (``groute.odb``), and the detailed router routes them with 0 violations and 0 antenna violations (``route.odb``). The release's finishing stage then fills the gaps (79,407 fill cells against 79,404; against the release, 31 fill cells are gone and 34 stand new), and the stream, seal ring, fill and extraction run as for the release. The detailed router moved two nets that the patch did not touch, ``_01719_`` and ``_28570_``.

The clock tree, the placement of every other cell, the pins and the outline are unchanged (sign-off ``frozen``). The clock reports of both chips differ by at most 1 ps at any sink group.

.. image:: eco1_window.png
   :width: 480

The picture shows the run-control area around the new cells (x 1112 to 1184 um, y 932 to 982 um).

Model and bench
---------------

The patched model (eco/model.patch) moves the window turnover to bucket 128, keeps ``STATE`` at the state in which alignment was lost until the realigning marker (review row 18) and clears the restart flag at a run start (row 22). Its tests cover every row of the interface's table of marker windows, each single case also across a period end, the turnover at buckets 127 and 128, and the sequences of review rows 16 to 19 and 22: 179 tests pass on the patched copy (``make eco1-model``). The vectors of the five marker cases come from the patched model (eco/vectors.patch, written by eco/vectors_patch.sh), and a stale vector file fails the model tests.

The patched bench has 12 runs. ``markers`` now expects the early marker to keep its period, and four runs are new: ``windows`` (71 turns), ``windows_edge`` (260), ``slips`` (128) and ``last_turn`` (97), together about 6 s of the bench's 24 s. Each compares ``STATUS`` turn by turn, every frame header and every period's sums with the model's files. ``make eco1-bench-bad`` runs the patched bench on the release RTL: ``markers`` and the four new runs fail there and the other seven pass.

One release run needed a change. The receiver-reset trial of ``resets`` forces markers on 49 words around bucket 100 while the chip realigns, so under the windows of release 1.1 the next turn's marker is a second window's error and the chip loses alignment before the snapshot is complete, as the specification requires. The patch drops that one marker in the trial. On the release RTL the run passes either way.

Coverage on the patched RTL is 99.5% of lines and 99.0% of branches, and 28 of 30 mutants (20 of 20 in control logic) are caught. The survivors are mutants 20 and 21 of the release, which the ECO does not touch.

Equivalence
-----------

``make eco1-equiv`` proves the netlist after the patch and the final netlist equal to the patched RTL (``Verdict: EQUIVALENT``), and ``eco1-equiv-bad`` shows the final netlist not equal to the release RTL (``Verdict: NOT-EQUIVALENT``). Sign-off's ``equiv`` compares the final netlist with the patched synthesis, and its ``rtl`` check with the patched RTL.

Enable and swap paths
---------------------

``make eco1-paths`` times each path group in its own session at the slow and fast corners, on the extracted parasitics of each chip, with the replaced cells (release) and the new cells (ECO) in series for the groups "through the cut".

::

  path group                                    corner check    before    after   change
  enable registers to the gates                 slow   setup     4.832    4.832   +0.000
  into the enable registers                     slow   setup     1.759    1.594   -0.165
  into the enable registers through the cut     slow   setup     2.346    2.347   +0.001
  into the enable registers through the cut     slow   hold      1.678    1.735   +0.057
  swap register to the memories                 slow   setup     4.572    4.572   +0.000
  swap register to the memories                 fast   hold      0.198    0.198   +0.000
  into the swap registers                       slow   setup     2.682    2.516   -0.166
  into the swap registers through the cut       slow   setup     3.269    3.287   +0.018
  enable registers to the gates                 fast   hold      0.177    0.177   +0.000

The single-cycle paths from the enable registers to the gates and from the swap register to the four memories keep their cells and wires and their slack. The worst paths into the enable and swap registers lose 0.165 ns: they start at the FIFO read pointer and pass ``_30017_`` and ``_30028_``, two nets of the release that the new D-input logic reads, whose loads grew from 2 to 4 inputs. They keep 1.59 and 2.52 ns.

Sign-off
--------

``signoff run signoff/bbm_chip_eco1.toml --record`` on this build (commit 180ab83, the patches of that commit) ended::

  PASS  electrical   19 of 19 items passed, 60 s
  PASS  slack        36 of 36 items passed, 60 s
  PASS  bench        18 of 18 items passed, 61 s
  PASS  equiv        6 of 6 items passed, 85 s
  PASS  frozen       7 of 7 items passed, 138 s
  PASS  coverage     3 of 3 items passed, 140 s
  PASS  gatesim      24 of 24 items passed, 186 s
  PASS  rtl          6 of 6 items passed, 196 s
  PASS  mutants      2 of 2 items passed, 355 s
  PASS  drc          3 of 3 items passed, 683 s
  PASS  lvs          26 of 26 items passed, 894 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: bench_bucket_rate_mhz=99.939 bench_power_from_ns=1.3526e+06 bench_power_to_ns=1.4346e+06 bench_idle_from_ns=1.3065e+06 bench_idle_to_ns=1.3244e+06 synth_cells=32527 die_area_um2=5.1076e+06 core_area_um2=2.284e+06 cell_area_um2=6.1939e+05 wire_length_um=1.8301e+06 power_mw=83.941 period_ns=7.505 setup_slack_ns=0.4333 hold_slack_ns=0.12778 timed_endpoints=19049 exceptions=23 excepted_endpoints=813 max_delays_ns=7.5 multicycles=3
  SIGNOFF PASS bbm_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote the ECO's figures into runs/signoff.csv, against which the release run compares them.

What was not checked
--------------------

- The reuse of release nets rests on random patterns; only the equivalence proofs show it right.
- The kit's extra DRC rules are off, as for the release.
- The patch generator handles the flat netlists of this flow: no ``assign`` statements, and cells with one output each, as the Liberty functions give them.
