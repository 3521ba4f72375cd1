Release 3.0: the derivative for 64 to 512 buckets
=================================================

Release 3.0, ``bbm_chip_h512``, is the function of release 2.0 with a harmonic number H from 64 to 512, memories in halves of the 256-word macros (fourteen macros), an outline of its own and a third sign-off mode, ``capture``. Its patches go over the 2.0 sources in build/h512/src (``make h512-src``), and its layout runs the scripts of 2.0, copied into build/h512/scripts with the derivative's settings, pads, macros and backend edits (h512/derive.py, h512/derive_backend.py). Every layout run below is at commit 5374e8c, the record sign-off at 4a94a67 and the own checks at 946c401 (the same layout and final DEF), on 8 threads in the working build folder, unless another is named.

First synthesis and the outline
-------------------------------

The RTL patch adds 49 register bits to release 2.0's 4,529 (run control and the index tags 2 and 5 in the front end, the regfile's ``HARMONIC`` 10, the peak fit's side data 15, the accumulator's bank select copies and half selects 7, one half-select bit each in the correlator, snapshot and host bridge, 2 each in the SPI and stream units). Synthesis gives 31,894 cells (31,120 in 2.0) with 4,578 registers and 513 clock gates, and the synthesized area grows from 1,745,864 to 2,330,568 um2, almost all of it the seven added macros. The floorplan counts (``make h512-floorplan``)::

   floorplan: 31830 cells 567764 um2 (4578 flops as scan flops), 14 macros 1152510 um2
   floorplan: core 1843.68 x 1844.64 um at (356.16, 355.32), die 2556 x 2556 um (6533136 um2)
   floorplan: pads at 81 um pitch, 296 um of I/O filler added to each side
   floorplan: keep-out 300 x 300 um, starting utilization 51.96% (target 52.0%)

The plan's estimate was 590,000 um2 of cells and a die of 2,563 um. The delay cells that hold repair adds come after synthesis. The die of 6,533,136 um2 lies 3.5% below the goal of 6,770,000 um2.

Floorplan and trial fill
------------------------

The sums take two columns in the north-east, bank 0 at x = 713.76 um and bank 1 at x = 1,476.96 um, 60 um apart, each column holding from the top the phase halves and the charge halves, each pair facing across a 60 um channel. The template and gain pairs lie on the south edge at x = 696 and 1,333 um, east of the keep-out, and the snapshot pair over the keep-out at y = 722 to 1,022 um. The placed trial was streamed and filled once before routing (``make h512-trial-fill``, 2,931 s). Every one of the 36 windows of 800 um is within its limits on every layer, the worst being Metal1 at 27.62% (minimum 25%) over logic at (1200, 800). The sum macros cover at most 47% of any window, so no block or channel was moved. On the unrouted trial four global densities fail (GatPoly 13.47% against 15%, Metal2 to Metal4 60.84 to 64.01% against 60%), which the routed and filled chip does not show (see below). ``make h512-trial-fill-bad`` runs the window report on the unfilled stream, which fails on 86 windows.

Trial placement
---------------

The derivative was placed at 6.818 ns with scan flops (``make h512-trial``). Paths are timed at slow with clock gates, the 5% OCV derates and the 0.25 ns setup uncertainty, with ideal clocks::

   group          worst setup (ns)
   core           +0.169
   dco            +2.085
   sclk           +8.179
   asynchronous   +2.944

No endpoint fails, and 335 lie within 0.5 ns of failing (accumulator 58, peak fit 192, correlator 85). The trial is well inside the 5% of the period (-0.34 ns) at which the RTL would have been cut, so no pipeline cut was listed or written, and the derivative's only added bits are those of its function above. Utilization is 51.96% on the floorplan and 53.21% after placement, both inside 52 +/- 1.5% (``make h512-check-floorplan``, whose bad copy fails on exactly its two planted faults, a pad one slot off and a 30 um channel between the sum columns).

Memory paths at placement, worst setup slack at slow in ns (``make h512-paths``, against the 2.0 placement)::

   memory                    read through the half select   write data   2.0 read
   sums, bank 0 column       0.399 to 0.416                 0.83 to 0.94  0.584 to 0.702
   sums, bank 1 column       0.169 (charge high) to 0.412   0.36 to 0.64
   templates                 0.305 / 0.342                                0.409
   gain and baseline         0.380 / 0.387
   snapshot                  0.523 / 0.539

The multiplexer on address bit 8 takes about 0.2 to 0.3 ns of the read cycle, as the plan's 0.57 ns allows. The worst read, ``ch_read[1][26]``, is slow because placement put that register about 430 um south of its macro while the other bits sit in the face channel. The swap reaches the four bank select copies with +4.835 ns and the eight macros from them with +2.403 ns (2.0: +4.881 and +1.477 ns).

Layout
------

After placement the derivative runs the stages of 2.0 (``make h512-gds``):

- One delay cell ahead of the ``str_clk`` pad buffer centres the forwarded clock, as in 2.0.
- 82 spare islands. Each of the 20 spare flip-flops sits beside the nearest register of its branch where that spot lies within 95 um of its island, else in its island's slot, and is an ordinary sink of its branch. They stand at most 92.5 um from their islands (median 21.6 um), against 401 um (median 135 um) in 2.0. The spares check of 1.3 passes on the final DEF.
- The trunk of 2.0, with the accumulators' 16 macro clock pins on two buffers after their gate, one at the pins' centre of each bank column. The 16 pins arrive within 7 ps of each other, and all 22 macro clock pins between 2.415 and 2.482 ns at slow.
- Global routing had no edge short of tracks. Slack before repair was +0.034 ns setup and +0.119 ns hold at slow, +0.393 and +0.025 ns at fast, and after repair +0.264 / +0.112 and +0.528 / +0.085 ns. Detailed routing ended with no violation and no antenna fault. Three antenna diodes go on the ``tck`` routes.
- The filled stream passes every density rule on the 2,556 um die (fill 2,840 s, of which Activ and GatPoly 2,614 s)::

     layer        before    after   global limit  window  worst low        at (um)
     Metal1       27.78%   43.37%        35..60%     800     28.21%       1200,800
     Metal4       33.43%   55.08%        35..60%     800     30.44%        800,800
     Metal5       33.03%   51.31%        35..60%     800     27.61%        800,800

Clock figures at slow with OCV (``make h512-check-clock``, 21 bad copies each failing for its own reason)::

   figure                                      limit    2.0      3.0 nominal   3.0 as judged
   insertion                                   3.5      2.845    2.682         2.816
   core skew, 4,252 sinks with 22 macro pins   0.6      0.486    0.266         0.521
   core skew without the spare flip-flops               -        0.266
   regional gate arrivals                      0.15     0.099    0.0001        0.110
   dco capture skew                            0.5      0.168    0.029         0.153

The 2.0 column is that of its record run (runs/g110.rst), judged with OCV.

Timing of the final chip, on the extracted layout (``signoff run signoff/bbm_chip_h512.toml --only slack,electrical``), worst slack in ns, setup / hold::

   mode      slow              typical           fast
   func      0.295 / 0.141     0.404 / 0.251     0.506 / 0.142
   shift     7.701 / 0.419     6.592 / 0.251     5.973 / 0.142
   capture   13.919 / 0.384    18.074 / 0.251    18.963 / 0.142

The worst func path at slow is a read of ``u_acc_ch1_high`` into ``ch_read[1][26]``. The worst output hold is ``str_data[0]`` at +0.141 ns, and the stream's output setup +0.332 ns at slow. The stream window is not centred at slow: its data outputs spread over 0.58 ns there, against a centred window at typical (+0.398 / +0.385 ns) and fast.

Scan capture
------------

``capture`` was first read on the routed chip of 2.0 with the derivative's constraints. Every group passed at slow and fast except ``spi_miso`` at -5.361 ns against a strobe 15 ns before the ``tck`` rise: its register launches on the fall and its pad alone takes about 4.9 ns into 10 pF. The constraints therefore strobe ``spi_miso`` against the ``tck`` fall with the same budget (+14.64 / +20.57 ns setup at slow and fast on the 2.0 chip). Hold in ``capture`` on the 2.0 chip, worst per group (slow / fast): FIFO storage and write pointer into the read side 0.791 / 0.314 ns, SPI handshake 0.773 / 0.229 ns, clock gate enables 0.594 / 0.192 ns. The derivative's final chip holds +0.384 ns at slow and +0.142 ns at fast in ``capture``, with the roots balanced on ``tck`` by the trunk of 2.0, so no delay was added on crossing paths for this mode.

Sign-off
--------

The record run is ``signoff run signoff/bbm_chip_h512.toml -j 8 --record`` at commit 4a94a67 on the filled layout above, 29 checks passing in about 50 minutes beside the CI run::

   PASS  bench        18 of 18 items passed
   PASS  slack        51 of 51 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   PASS  sdc          35 of 35 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS bbm_chip_h512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its goals: ``bench_bucket_rate_mhz`` 110 (at least 109.5), ``die_area_um2`` 6,533,136 (at most 6,770,000), ``power_mw`` 71.049 (at most 91.0). Size counts 30,660 cells without buffers and ties against the ceiling of 64,000 (31,877 synthesized in sign-off's own count). Static IR drop is 0.28% on VDD (3.31 mV) and 0.25% on VSS. Coverage is 99.565% of lines and 99.123% of branches, and the mutants 28 of 30 and 18 of 20 in control, with the survivors of 2.0 (their numbers differ by the draw: 19, 21, 97 and 105). The bench's twelve runs spread over H: workload, access and spi_drain at 512, resets and windows_edge at 64, markers and slips at 175, faults and windows at 176, idle, spi_reset and last_turn at 256.

Own checks
----------

The derivative's own checks ran on the same final chip at commit 946c401 (``make h512-checks`` and, after the record run, ``make h512-report-checks``), each with its bad inputs failing as they must. 

Figures at slow unless named::

   check                                  figure                                            limit
   clock (h512-check-clock)               insertion 2.816, skew 0.521 over 22 macro pins,   3.5, 0.6,
                                          gates 0.110, dco 0.153 ns                          0.15, 0.5 ns
   stream table (h512-check-stream)       setup +0.322 slow, hold +0.585 fast,              +0.1 ns
                                          hold +0.107 slow, spread 0.578 ns
   floorplan and layers                   51.96% on the floorplan, layers Metal1 to          52 +/- 1.5%
                                          TopMetal1 on the final DEF
   spares (h512-check-spares)             82 islands, 1,660 cells, 20 flip-flops at most     about 100 um
                                          92.5 um from their islands (median 21.6 um)
   enables (h512-enables)                 704 leaf gates on 3,938 registers                 the bound of each
   enable and swap paths against 2.0      enable +1.125 (2.0 +1.171), swap +2.913           no negative slack
   (h512-paths-20)                        (2.0 +2.299) ns
   scan shift (h512-scan-xcheck)          chains of 2,105, 2,105 and 368 flops              every sample
   gate probes (h512-gate-probes)         12 of 12 windows                                  every window
   idle ratio (h512-power-ratio)          8.17% (3.358 of 41.081 mW), typical,              15%
                                          idle at H = 256
   worst paths, three modes               within 0.012 ns of sign-off in every mode         no negative slack
   (h512-worst-paths)                     and corner
   fill coupling (h512-fill-coupling)     setup +0.140 ns (func, slow, 0.154 ns below       no negative slack
                                          the unfilled chip), hold +0.141 ns

The data outputs spread over 0.58 ns at slow, which leaves the window off centre there, with 0.107 ns on the hold side at slow, which the check does not judge (as for 2.0); every side holds its budget.

Power against release 2.0
-------------------------

Power by group on the sustained workload at the typical corner and the grade's clocks, release 2.0 at H = 256 (its record run) against the derivative at H = 512 (``make h512-power-table``, from sign-off's per-instance reports; 12 bad report copies fail)::

   group                                    instances 2.0  instances 3.0  mW 2.0  mW 3.0  difference mW
   ---------------------------------------  -------------  -------------  ------  ------  -------------
   clock tree                                        1585           1594  14.439  14.523         +0.084
   memories, buckets 0 to 255                           7              7  22.183   3.297        -18.886
   memories, buckets 256 to 511                         0              7   0.000   3.296         +3.296
   hold cells                                        1900           1459   0.364   0.251         -0.113
   registers added                                      0             91   0.000   0.394         +0.394
   registers removed                                   42              0   0.219   0.000         -0.219
   registers of both, internal and leakage           4508           4508  21.537  21.412         -0.124
   data nets, switching                                 0              0   8.438   9.161         +0.723
   other logic, internal and leakage                31294          34324   3.599   3.700         +0.101
   pads                                               232            259  15.075  15.014         -0.062
   fill and tap                                     77335         105263   0.000   0.000         +0.000
   total                                           116903         147512  85.854  71.049        -14.806

The derivative's sustained workload takes 71.049 mW against 85.854 mW for release 2.0, although it has twice the macros and the plan allowed 91.0 mW. The wrappers of release 2.0 keep ``A_REN`` and ``B_WEN`` high on the two-port macros and ``REN`` or ``WEN`` high on the single-port ones, so every macro, the idle bank's among them, takes read or write power on every clock edge. The derivative's wrappers drive them from each port's enable, so only the half and the bank that a bucket uses draw that power. The memories account for the whole fall, 22.183 mW in 2.0 against 6.593 mW for the fourteen halves. The plan's estimate of 0.30 to 0.50 pJ a port on every edge, about 0.6 mW for seven halves, is far below this measured difference, which was not broken down by pin state. At H = 256 on the locked workload, the high halves, never accessed, take 0.367 mW (``make h512-power-locked``, whose own per-instance sums run about 10% under sign-off's and compare the two chips with each other only).

Not checked
-----------

- No release run from a clean checkout, and no hand-off views of 3.0 (``make handoff`` does not write them yet).
- The kit's extra DRC rules, off above 10,000 cells, as in every release.
- The derivative's bench runs on the final netlist only in sign-off's ``gatesim`` at the grade's clocks, and at the 99.93 MHz clocks only as the locked bench at H = 256 (``make h512-bench-locked-netlist``).
- Capture is timed by sign-off and the worst-path check only. The flow's repair steps time ``func`` and ``shift``.
