Seal ring and fill
==================

The routed chip passed its second sign-off with no fill and no seal ring in its layout stream. With the kit's density rules switched on (``[decks] density = true``), the same stream failed drc on 17 density items in the sign-off run of the database of commit 5883ae3, rebuilt at e47a84c:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 768 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M2Fil.h: 25 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           ... and M1.j, M3.j to M5.j, M1Fil.h, M3Fil.h to M5Fil.h

Fix
---

A stage after the merge (``make fill``, flow/fill.py) draws the kit's seal ring with its own ``sealring.py`` in the 70 um band at the die edge (the ring lies 25 to 53 um from the edge) and runs the kit's ``filler.py`` three times side by side, for Activ and GatPoly, for Metal1 to Metal5 and for the two top metals. Their shapes go flat into the top cell of the stream that sign-off reads. Three attempts led there:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - The router's density fill with the platform's fill rules
     - Metal2 at 29.0% of the die, under the 35% minimum; 800 um windows over the logic at 16.5 to 24.2% on Metal1 to Metal4
   * - The kit's filler with its default gaps between metal squares (1.5 um on Metal1 and Metal2, 2.0 um above)
     - every global density met; windows over the logic at 15.1 to 19.6% on Metal2 to Metal5, under the 25% minimum
   * - The kit's filler with gaps of 1.0, 0.42, 0.5, 0.8 and 1.0 um on Metal1 to Metal5 (the kit allows down to 0.42 um)
     - every rule met; 0.42 um on every layer put Metal4 and Metal5 over the 60% maximum

The metal macro runs from a copy in the build folder with those gaps. Device-layer fill (Activ, GatPoly) is kept off the outline of every memory, pad, corner, I/O filler and bond pad, since sign-off allows no device layer over a cell. Metal1 to Metal4 fill is kept out of the memories, whose arrays were characterized without it.

The monitor's keep-out is filled. Left empty, the 800 um window over it measured 24.0% on Metal2, 22.1% on Metal3 and 22.9% on Metal4, under the 25% minimum, and Metal2 was already at the smallest gap. When the monitor is placed there, its outline must be cleared of fill and the windows measured again.

Density
-------

From build/fill/density.txt of the fill stage at commit d5e838c (flow/density.py, with the kit's limits). Windows are 800 um, stepped by 400 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Global limit
     - Worst window, low / high
     - Window limit
   * - Activ
     - 30.28%
     - 39.80%
     - 35 to 55%
     - 33.49 / 44.42%
     - 25 to 65%
   * - GatPoly
     - 10.41%
     - 15.65%
     - 15% or more
     - 11.88 / 26.39%
     - none
   * - Metal1
     - 27.02%
     - 45.22%
     - 35 to 60%
     - 27.38 / 52.40%
     - 25 to 75%
   * - Metal2
     - 15.86%
     - 52.86%
     - 35 to 60%
     - 28.58 / 63.46%
     - 25 to 75%
   * - Metal3
     - 34.22%
     - 56.86%
     - 35 to 60%
     - 27.96 / 66.77%
     - 25 to 75%
   * - Metal4
     - 33.65%
     - 53.79%
     - 35 to 60%
     - 28.49 / 61.66%
     - 25 to 75%
   * - Metal5
     - 33.37%
     - 53.01%
     - 35 to 60%
     - 28.32 / 60.45%
     - 25 to 75%
   * - TopMetal1
     - 39.05%
     - 49.61%
     - 25 to 70%
     - 33.68 / 54.40%
     - none
   * - TopMetal2
     - 34.02%
     - 43.88%
     - 25 to 70%
     - 30.27 / 48.17%
     - none

The fill keeps 0.42 um from drawn shapes of its own layer on Activ and Metal1 to Metal5, 1.1 um on GatPoly and 3.0 um on the top metals. Its squares are 3.4 um (Activ), 5 x 1.4 um (GatPoly), 1 to 3 um (Metal1 to Metal5) and 5 x 10 um (top metals). The margins are small: GatPoly is 0.65 points over its global minimum, and the worst metal windows are about 3 points over 25%.

The stage takes about 15 minutes on one core for Activ and GatPoly, with 16 GB, and under 3 minutes for the rest.

Fill and timing
---------------

Sign-off extracts the database, which holds no fill. ``make fill-coupling`` estimates what the fill adds: it puts the 1,332,464 metal fill shapes into a copy of the final DEF as one grounded net, extracts it with the kit's rules as sign-off does, and times both modes on it. Grounded fill bounds the delay of floating fill from above. Total net capacitance at the typical corner rose from 261.9 to 279.9 pF (6.9%).

.. code-block:: text

   fill_margin: mode  corner   setup  filled  change    hold  filled  change
   fill_margin: func  slow     0.433   0.384  -0.050   0.386   0.396  +0.009
   fill_margin: func  typ      0.834   0.850  +0.016   0.218   0.223  +0.005
   fill_margin: func  fast     0.996   1.007  +0.012   0.128   0.131  +0.003
   fill_margin: shift slow     6.793   6.821  +0.028   0.386   0.396  +0.009
   fill_margin: PASS, worst setup +0.384 ns and worst hold +0.131 ns with fill

The estimate costs the worst setup path 50 ps (from the ``u_tpl`` read data to ``host_rdata[25]``, where one ``sg13g2_a21oi_2`` drives a long net), which the 0.433 ns of setup slack covers. Hold gains a little everywhere, because the fill slows the data more than it skews the clocks. An earlier bound that put fill at 0.42 um along both sides of every wire gave -1.16 ns of setup slack. It assumed fill where the kit's filler finds no room (the fill needs a free gap of about 1.8 um, and the routing tracks lie 0.48 um apart), so it was replaced by this extraction.

Not checked
-----------

The fill inside the pads and bond pads on the metal layers and over the memories on Metal5 and above, which sign-off takes as black boxes. The kit's extra DRC rules, which sign-off leaves out above 10,000 cells. Crosstalk through the fill. The seal ring's text labels carry the kit's own version string and area, which the kit's script writes.
