Design review
=============

The plan was reviewed against the requirements before the RTL was written, by reviewers who had no part in it. Each row gives a failing case that they worked through, its severity, the fix now in the plan, and the bench run or flow run that covers it. Bench runs are named by their ``+test`` value. Rows 29 to 38 were found later, while the filled chip was closed, and are covered in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With the FIFO read side behind the front-end gate, the FIFO fills in 80 ns in idle, no marker reaches run control, and the host's start is never taken.
     - high
     - FIFO read side, marker check, counters, run control and the SPI request synchronizers sit on an ungated branch from the hub.
     - ``idle`` (idle then wake, no overflow, first period correct); idle power ratio from the routed netlist
   * - 2
     - A receiver reset that cleared the write pointer made the Gray pointer jump by three bits, so the core read stale words as buckets.
     - high
     - The receiver reset holds capture and the write enable off and keeps the pointers. Only ``rst_n`` clears them, on both sides at once.
     - ``resets`` (receiver reset in mid-period: stray markers ignored, BROKEN, realignment, restarted period correct)
   * - 3
     - With the SPI reset released through an sclk synchronizer, the first two bits of the first frame after ``rst_n`` were lost.
     - high
     - The frame logic is reset asynchronously by ``spi_cs_n`` high or ``rst_n`` low and released by the ``spi_cs_n`` fall. Holding registers take ``rst_n`` only.
     - ``spi_reset`` (write in the first frame after ``rst_n``, after an aborted frame, read back)
   * - 4
     - Clocking the macros 1 ns early gives about 1.1 ns of skew over all core sinks, against 0.6 ns.
     - high
     - Macro clock pins stay in the 0.6 ns window, and input hold is met with delay cells on the toggling inputs.
     - Clock report over every core sink at each corner; sign-off hold at slow and fast
   * - 5
     - With the DDR mux on the divided clock and ``str_clk`` straight from the counter, data lagged the clock and left 0.05 ns of setup.
     - medium
     - Data registers load on the ``str_launch`` rise and ``str_clk`` toggles on its fall through the same register and pad type.
     - Sign-off timing of the stream ports at every corner
   * - 6
     - Runs started at a marker with the deconvolution window holding stale samples, so bucket 0 of the first turn and bucket 255 of the last were wrong.
     - medium
     - The front end and correlator open one turn before the first accumulated turn (``FILL``) and close one turn after the last (``EMPTY``).
     - ``spi_reset`` (start and stop, first and last periods compared); ``idle`` (last bank of a stopped run streamed and read in IDLE)
   * - 7
     - Counting turns on the marker gave a bank of 2^N + 1 turns after one lost marker, which overflows the charge sum at N = 12.
     - medium
     - Turns are counted on the bucket counter's wrap. A marker error only sets the sticky flag.
     - ``faults`` (missing, extra, early and late markers at N = 12; no period end, count goes on)
   * - 8
     - Bank select copies and bucket tags both steered the macro ports, so about 34 buckets a period landed in the wrong bank.
     - medium
     - Tags steer the ports. The swap hands over ownership, and reads of the old bank wait for its last tagged write.
     - ``access`` (varying case, every bucket's sums across swaps; old-bank reads right after a swap)
   * - 9
     - Two groups of capture registers at the mean plus and minus 0.29 ns pass the 300 ps rule and fail the 0.5 ns capture skew.
     - medium
     - The dco spine is built to 0.25 ns either side of the mean.
     - Clock report of the dco capture spread; sign-off clock check
   * - 10
     - North and east were exactly full at 20 slots, so a slightly smaller die could not hold the pads.
     - medium
     - Core supply pads move to the south, and north and east keep two spare slots.
     - Floorplan check in CI (pin sides and slot counts)
   * - 11
     - The bucket counter was never realigned. After a pipeline reset of 1.2 us the FIFO overflows, the count continues from its old value, and every later bucket uses another bucket's template, gain and sum address.
     - high
     - After ``rst_n``, any domain reset, a FIFO overflow or 8 cycles without input, buckets are discarded until a marker, which loads index 0. Two turns in a row with a marker error also realign. A realignment during a period breaks it and restarts it.
     - ``resets`` (pipeline and receiver resets), ``faults`` (FIFO overflow, digitizer clock stopped for 0.75 us)
   * - 12
     - The bucket at the wrap took the tags current before the wrap, so bucket 0 went into the old bank and summed turns 1 to 2^N.
     - medium
     - The bucket at the wrap takes the next state's bank, first-turn and accumulate tags. Ownership flips in the following cycle.
     - ``access`` (varying case: bucket 0 and 255 sums against the exact period boundaries)
   * - 13
     - With writes refused during the pipeline reset, the write of 0 that would end it was refused too.
     - high
     - Writes to ``CONTROL`` are accepted during the pipeline reset, all others refused.
     - ``resets`` (writes refused, STATUS returned, PIPE_RESET cleared by SPI, access right after)
   * - 14
     - With bank select copies loaded from a marker-qualified signal, a lost marker at the period end left ownership on the accumulating bank.
     - medium
     - Period end, tags and all bank select copies come from one wrap strobe. The marker is only checked.
     - ``faults`` (marker dropped at the wrap that ends an N = 4 period)
   * - 15
     - A read just after a swap waits about 45 cycles for the old bank, so with one dummy byte the data was late and stale without an error.
     - medium
     - Reads carry two dummy bytes (800 ns at 20 MHz). A word that is still late is sent as all ones and sets ``SPI_LATE``.
     - ``access`` (reads 195 ns and 295 ns after a swap, no SPI_LATE); ``spi_drain``
   * - 16
     - ``rst_n`` released in the middle of a frame restarted the frame logic at bit 0, so the rest of a template write decoded as a command.
     - high
     - The frame logic is reset by ``spi_cs_n`` alone and counts every frame from its first bit, and a flag set at the first sclk rise takes the frame only if the core was out of reset then. ``rst_n`` clears the flag, so the rest of a frame that it cuts is ignored (releases 2.0 and 3.0; in 1.0 to 1.3 a frame begun during ``rst_n`` can be taken one bit late).
     - ``spi_reset`` (rst_n pulsed in a burst write, the rest shaped like a fresh write)
   * - 17
     - With the neighbors' deconvolved samples in the correlation window, a uniform fill gives c_{-1} = c_{+1} for every arrival phase, because the lags -1 and +1 lie exactly one bucket apart, so the fit cannot see a common phase shift.
     - high
     - The correlation sees only the bucket's own two deconvolved samples, and taps that fall on a neighbor see 0. The deconvolution has already removed the neighbors' smear.
     - Model tests (uniform fill with a shifted pulse); ``workload`` (phase follows the generated arrival phase)
   * - 18
     - With 70 um bond pads and the seal-ring allowance outside the pad rows, a 1,980 um die holds 16 pad slots a side, against the 20 that the west side needs.
     - high
     - Bond pads sit outside every pad and the pad rows 140 um inside the die edge, so the die is pad-limited at 2,260 um.
     - Floorplan check in CI (slots per side, bond pads, inset)
   * - 19
     - With the accumulators gated in IDLE, the last bank of a stopped run stalls on the stream after about 148 bytes, SPI reads of it are late, and status events in a gated register file are lost.
     - high
     - Each gate enable is an equation of run state, buckets in flight, host and stream needs and ``REGION_ON``; the register file and every status flag sit on the ungated branch.
     - ``idle`` (stopped run's last bank streamed in full and read over SPI in IDLE)
   * - 20
     - If ``spi_cs_n`` high reset the request toggle and holding registers, a write whose ``spi_cs_n`` rises 10 ns after the last sclk rise could be lost or repeated.
     - high
     - Already held in the RTL: toggles and holding registers take ``rst_n`` only. The interface now says so.
     - ``spi_reset`` (single-word writes with the shortest ``spi_cs_n`` hold, read back)
   * - 21
     - ``DRAIN_ACK`` named no bank, so an acknowledge that arrived just after a swap cleared the new bank, which had not been read.
     - medium
     - ``COMMAND`` bit 2 names the bank; an acknowledge for the other bank is ignored.
     - ``spi_drain`` (acknowledge of the wrong bank leaves ``DUE`` set)
   * - 22
     - Outcomes were missing for a sticky set against its clear, a ``CONTROL`` write at a wrap, coefficient writes during a run, a burst read across a swap and ``STREAM_EN`` changes during a frame.
     - medium
     - Each has a row in the interface's table of requests that meet.
     - ``access``, ``idle``, ``spi_drain``
   * - 23
     - The run-state machine left FILL with ``RUN`` cleared, losses of alignment in FILL and EMPTY, and the length of FILL and EMPTY undefined.
     - medium
     - The interface gives the full table of state changes; FILL and EMPTY last one turn.
     - ``spi_reset`` (start and stop), ``faults``, ``resets``
   * - 24
     - A pipeline reset that kept the buckets-in-flight counts would make every later idle-bank read wait for ever.
     - medium
     - The pipeline reset clears the counts, ``DUE`` and any frame in progress, keeps ``IDLE_BANK`` and sets ``BROKEN`` in ACCUMULATE.
     - ``resets`` (pipeline reset in mid-frame, first period after release correct)
   * - 25
     - With ``TAPS`` of 8 or more, bucket 255 needs bucket 1 of the next turn, so an input stop right after the swap leaves the old bank's last bucket unwritten.
     - low
     - None for ``TAPS`` = 6, where bucket 0 releases bucket 255 at the swap. A larger ``TAPS`` would need the window flushed on the input timeout.
     - Not covered: ``TAPS`` stays 6
   * - 26
     - The dco insertion bound of 2.0 ns fails hold at the slow corner by up to 0.32 ns.
     - low
     - The plan bounds dco insertion at 1.8 ns; the built spine has 0.89 ns.
     - Clock report and sign-off hold at every corner
   * - 27
     - The ``SRAM`` array supply ``VDDARRAY!`` was not in the power plan.
     - low
     - It joins VDD and is reached by the Metal5 macro straps.
     - Sign-off grid and macros checks
   * - 28
     - A marker one bucket early gives marker errors in two successive turns and breaks the period, while one bucket late gives both in one turn.
     - low
     - Kept as built and specified in the interface document. An error window centred on bucket 0 would treat both alike but changes run control after the freeze. Neither case puts a bucket under a wrong index.
     - ``markers`` (early: alignment lost, period restarted; late: ``MARK_ERR`` only, sums kept), model tests
   * - 29
     - The stream sent to the foundry had no fill and no seal ring, so the kit's density rules never ran. Unfilled, the die had Metal2 at 15.9% against a 35% minimum.
     - high
     - A stage after the merge draws the kit's seal ring and runs the kit's filler. Device-layer fill stays off every cell, metal fill off the memories' own layers.
     - Full sign-off with ``[decks] density``; ``make fill`` density report
   * - 30
     - Fill is in the stream only, so sign-off's extraction misses its coupling.
     - medium
     - The fill is added to a copy of the final DEF as a grounded net, extracted and timed. The margin must cover it.
     - ``make fill-coupling``
   * - 31
     - The clock targets were printed by the clock report and judged by nothing.
     - medium
     - ``check-clock`` judges insertion, skew, gate spread and dco capture skew at the slow corner with 5% OCV and fails on a miss or an unreadable report.
     - ``make check-clock``, ``check-clock-bad``
   * - 32
     - The layer rule (signals on Metal1 to TopMetal1) was checked on the placed design only.
     - low
     - The floorplan check also reads the final DEF, vias and special nets included.
     - ``make check-floorplan-final``
   * - 33
     - A dco reset synchronizer one stage short survived the bench (mutant 14), because no run checked the release latency.
     - medium
     - The interface specifies the first word taken after ``rst_n`` (fifth ``dig_dco`` rise). Every run checks it.
     - Every bench run; sign-off mutants
   * - 34
     - A regional gate held open in ``func`` (mutant 20) shows at no port, although the idle power rests on the gates.
     - medium
     - A probe top counts each regional clock in twelve windows of the idle run. The sign-off bench may not reach inside the chip, so the probe runs outside it.
     - ``make gate-probes``, ``gate-probes-bad`` (CI)
   * - 35
     - ``rx_capture.word_valid`` without its reset (mutant 21) survived.
     - low
     - None needed: the stale word that it lets into the FIFO is written over before the read side can see it, so every port behaves the same.
     - ``resets`` (``rst_n`` pulses of 2.5 ns and 1.3 us, receiver resets, first word found in the snapshot)
   * - 36
     - The hand-off parasitics came from the router's extractor, 4.3% above sign-off's, and the views read back 57 ps short of sign-off's setup slack.
     - medium
     - The views' parasitics are extracted as sign-off extracts them.
     - ``make handoff-check`` (sign-off's slacks to the picosecond)
   * - 37
     - The Liberty models put ``str_clk`` on the falling ``core_clk`` edge, half a period off the stream data.
     - medium
     - The views stage puts the arcs on the rising edge that launches ``str_clk``.
     - ``make handoff-check``, ``handoff-check-bad``
   * - 38
     - The reset check's bench held ``spi_cs_n`` high from time zero, so a random start left the frame mark set and the ID read as zero.
     - low
     - The bench pulses ``spi_cs_n`` during reset and sends an empty frame before the read. The two-state run starts from eight random states.
     - ``make xcheck``, ``xcheck-bad``

ECO 1
-----

The change of release 1.1, which judges markers in windows centred on bucket 0, was reviewed against the requirements, the interface as built and the run-control RTL before the patch was written. Its rows keep the numbers of that review. Rows 16 to 21 were found when the interface's table of marker windows and the RTL patch were read against the specification again, before the ECO stage was written, and rows 22 and 23 while the cases of rows 16 to 19 were added to the bench. The patched model has a test for each case of the interface's table of marker windows, and the patched bench a run for each.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 11
     - A marker on bucket 2 and none on bucket 0 gave errors in two windows, so the chip lost alignment and the period where release 1.0 only set ``MARK_ERR``. A missing marker with a stray one on buckets 2 to 127 of the same turn failed the same way.
     - high
     - A marker on buckets 2 to 127 is an error of the window before it, on 128 to 254 of the window after it. The error registers turn over at bucket 128.
     - ``windows`` and ``windows_edge`` (bucket 2, bucket 254, missing with a stray marker on bucket 100), each keeping alignment and the period with ``MARK_ERR`` and header bit 5
   * - 12
     - With ``RUN`` cleared and a word lost in the last turn of a period, the window error was charged to the turn after it, so 155 shifted sums were drained without header bit 5.
     - high
     - An error belongs to the period that holds the bucket on which it is seen, bucket 255 to the period that it ends. Header bit 5 means that a turn of the period may be shifted by a slipped word.
     - ``last_turn`` (a lost word in the last turn of a running period and of a stopped run, drained header with bit 5 and ``MARK_ERR``)
   * - 13
     - Copying the fan-in cones of every changed register would rebuild most of run control, so the enable and four-macro swap paths would be rebuilt from new cells in gaps.
     - high
     - The ECO cuts at the net. Only the logic that drives the repeated-error term and the D inputs of the two error registers is replaced, and the rest keeps its cells and wires. The netlist is proved equal to the patched RTL, and the enable and swap paths are timed with the new gates in series.
     - ``make eco1`` record (cells added, removed, nets rerouted against the ECO's goals), sign-off ``frozen`` on the clock tree, enable and swap slack before and after
   * - 14
     - With a marker that stays one bucket early, the second window error is seen on the marker word itself, which is dropped, so the chip realigns one turn later than release 1.0.
     - low
     - The interface gives the realignment for a marker that stays early and one that stays late. Realigning on the dropped marker would need logic outside the cut of row 13.
     - ``slips`` (realignment turn, ``BROKEN``)
   * - 15
     - The final database is filled on every row, so new cells have no room, and the removed filler cells count as moved start cells.
     - low
     - The ECO removes filler cells where the new cells go and fills again, and the ``[frozen]`` table lists filler cells and the removed logic under ``except`` with the reason.
     - ECO sign-off ``frozen``
   * - 16
     - An extra word in the last turn of a period shifts its later buckets, but the missing marker and the late one are seen in the next period, so the drained header has bit 5 clear. Release 1.0 behaves the same, and ECO 1 mends only the lost-word direction.
     - high
     - Open. Charging the error on the ending wrap to both periods needs the ended-period header register, outside the cut of row 13, and would flag the period before every missing marker at a period end. The interface states the limit and what to do when bit 5 and ``BROKEN`` come together at a period start.
     - Interface, marker windows (extra word in the last turn of a period); ``last_turn``
   * - 17
     - A missing marker with a stray one on bucket 200 of the same turn gives errors in windows k and k+1, so release 1.1 loses alignment where release 1.0 set only ``MARK_ERR``. The mirror case now keeps alignment.
     - medium
     - Accepted as the cost of a window centred on bucket 0. Both double faults are in the interface's table.
     - Model tests of both cases; ``windows``
   * - 18
     - A word lost in the last turn of a stopped run now loses alignment in ``EMPTY``. The RTL keeps ``EMPTY`` while unaligned and goes to ``IDLE`` at the realignment, while the model went to ``IDLE`` at the loss, so with ``RUN`` set again in the gap the model reached ``FILL`` one turn early.
     - medium
     - The interface states the RTL's behaviour, which needs no logic change, and the patched model follows it.
     - Model test of the case; ``last_turn``
   * - 19
     - A word lost in the ``FILL`` turn now starts the first period and breaks it one turn later, so ``BROKEN`` sets at a run start where release 1.0 realigned inside ``FILL``.
     - low
     - Accepted, and stated in the interface with the case of a word lost in the ``IDLE`` turn before ``FILL``.
     - Model tests of both cases; ``slips``
   * - 20
     - The alignment rule and the note on the release 1.0 table read as if they held for release 1.1.
     - low
     - Both are marked as release 1.0, and the rule points to the marker windows.
     - Interface, runs, periods and banks
   * - 21
     - The tests that rows 11, 12 and 14 name, the patched model and the ``[frozen]`` table did not exist yet.
     - medium
     - The model, vector and bench patches carry a case for every row of the interface's table, and the ECO's sign-off configuration has its ``[frozen]`` table and goals.
     - ``make eco1-model``; sign-off of ``bbm_chip_eco1`` (``bench``, ``frozen``, goals)
   * - 22
     - After a loss of alignment in ``ACCUMULATE`` with ``RUN`` cleared at the realignment and set again later, the model kept the restart flag into the new run's first period, while the RTL clears it at the run start, in both releases.
     - low
     - The interface states that a run start clears header bit 6, as the RTL does, and the patched model follows it.
     - Model tests of the sequence; ``last_turn``
   * - 23
     - The interface said that ``FILL`` and ``EMPTY`` last one turn and listed no entry to ``IDLE`` at a realignment, which a loss of alignment in ``EMPTY`` or with ``RUN`` cleared contradicts.
     - low
     - The run-state table gives every entry, and the one-turn rule holds while the chip stays aligned.
     - Interface, run states


Release 1.2
-----------

The power recovery of release 1.2 was reviewed against the requirements, the 1.1 RTL and the clock tree scripts before the enables were written. Its rows keep the numbers of that review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 24
     - With ``RUN`` cleared and the last period swapped, the stream drains the idle bank while no bucket flows. Read registers beside the accumulator macros that load on the bucket valid alone would never load, so all 256 words of the frame and any SPI read of that bank would carry the last bucket's sums, and during a run a drain word read in a cycle without a bucket would repeat the word before. A held valid tag would repeat a bucket in the read-modify-write, which has no bypass for it.
     - high
     - Valid tags load on every cycle. The accumulator read registers load on ``read_valid | idle1_valid``, the bucket reads and the idle-bank reads of the drain and the host. The template read register of 1.1 already loads on its own valid, and host reads of the template memory have a register of their own, so it needed no change. Each register group of the patch states its flows (lp/README.md).
     - The locked bench on the patched RTL and on the final netlist (``idle``, ``spi_drain``, ``workload``, ``access``). A copy whose read registers load on ``read_valid`` alone fails all 12 runs.
   * - 25
     - With leaf gates in place, a clock report that walks through buffers and inverters alone counts the gates' clock pins as the branch registers, so the clock-target check fails on the register count, insertion and skew end at the gate pins, and the region balancing of the tree sees a region with many leaf gates as early.
     - medium
     - The 1.2 clock report (lp/clock_report.tcl), its check (lp/check_clock.py) and the region balancing of the 1.2 tree (lp/cts.tcl) walk through the leaf gates to the registers and list the gate pins apart. The check counts the registers of each region in the netlist apart from the walk.
     - ``make lp-check-clock``, ``lp-check-clock-bad`` (among its cases a report that stops at the leaf gates)
   * - 26
     - The kit's only clock gate has the drive of ``sg13g2_buf_1``. At the centre of eight scan flops and 15 fF of wire it gives 0.167 ns of transition at typical, over sign-off's clock-pin slew limit.
     - medium
     - Each enable's registers are regrouped by place into gates of at most eight. A gate drives its group directly up to an estimated 30 fF and through one ``sg13g2_buf_2`` above it. With the bound set at an estimated 35 fF, 32 clock pins reached 154 ps.
     - Sign-off ``clocks`` and ``electrical`` on the 1.2 chip; the power record's table of measures, with the gates' and buffers' own power
   * - 27
     - Gate inference wherever the report shows a gain puts gates on the FIFO storage (dco) and the SPI registers (sclk), against the rule that every gate sits below the regional gates, and counts the FIFO's gain. About 500 of the enable registers load with each bucket and can save only a quarter.
     - low
     - Synthesis names the core-clock units alone and leaves out the launch registers, so dco, sclk and ``str_launch`` keep their trees. The estimate counts per-bucket registers at a quarter.
     - The inferred gates by clock domain in the power record; the dco capture skew in the clock report

Release 1.3
-----------

The base with spare cells and ECO 2 were reviewed against the requirements, the specification of run control, the run-control RTL of release 1.2 and the ECO 1 scripts before the spares were placed. Rows 28 to 31 keep the numbers of that review. Rows 32 to 35 were found while the base and the ECO were laid out and while the patch was read against the netlist.

The patch was read against the base's netlist before it was bound to a spare. ``ended_mark_error`` loads through a hold multiplexer (an ``sg13g2_a22oi_1`` and an inverter) whose select is the period end, so the OR gate goes in front of the multiplexer's data pin that ``period_mark_error`` drives, and the register, its select and its scan path stay as they are. ``marker_wrong`` is the D input of ``mark_error``, which loads on every cycle, so the gate takes its second input from that net. The proof of the final netlist against the patched RTL confirms both readings.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 28
     - The ECO connects a spare OR2's open output to the header register's input with the grid's layers frozen. The grid's rails and every cell pin are on Metal1, so the new vias and each input leaving its tie net change Metal1 and the frozen check fails. A router that moves nets the patch did not touch fails on any frozen layer.
     - high
     - The ECO's masks run from Metal1 to the highest layer that its routing changes, and only the layers above are frozen, named one by one. Every net that the patch leaves alone is held as special wiring while the changed nets are routed, and only their wiring is spliced into the base's DEF.
     - Sign-off ``frozen`` of ``bbm_chip_eco2`` (``base_layers``, TopVia1, TopMetal1, TopVia2, TopMetal2); the mask list (``make masks``); ``nets_rerouted`` against its goal of 5
   * - 29
     - Every spare cell fixed and kept from optimisation, flip-flops included, stops the tree builder on the flip-flops, so the base gets no tree.
     - high
     - The logic spares, ties and diodes are kept from optimisation. The flip-flops stay free until the tree is built and are then joined to it and kept (row 32). A check by name on the final database shows that no spare was resized, moved or removed.
     - The base's clock report with the flip-flops among the sinks; ``make sp-check-spares`` and ``sp-check-spares-bad``
   * - 30
     - ECO 2 made with the ECO 1 scripts destroys and creates cells of the synthesized types, sweeps dead cells, removes fill cells around new ones and adds diodes, each a change of the base layers. ECO 1's own patch needed types and counts that no island holds.
     - medium
     - The patch's one gate is bound to the spare OR2 of the island nearest to the multiplexer. No cell is created, destroyed, resized or moved, and fill cells stay. Antennas are mended by layer changes in the router, which needed no diode.
     - ECO record: the patch table; sign-off ``frozen`` and the goals of no cell added, removed, resized or moved
   * - 31
     - A spare flip-flop beside run control clocked below the correlator's regional gate sees a frozen bit in ``IDLE`` with beam, while run control judges markers on the ungated branch.
     - medium
     - A spare flip-flop takes the branch of the majority of its eight nearest core registers: the ungated branch among always-on logic, its region's gate elsewhere. The four flip-flops beside run control and the FIFO's read side are on the ungated branch.
     - The spare table of the base; ``make sp-check-spares`` (case ``flop_other_branch``)
   * - 32
     - As sinks of the tree builder, the 20 spare flip-flops reshaped the regional trees. With the same placement the front-end registers' mean arrival at the tree stage rose from 2.34 to 2.73 ns, and the routed base's core skew came to 0.636 ns, over the 0.6 ns target. Joining them at the inputs of the nearest leaf gates instead made them a leaf gate's delay early, 0.766 ns.
     - high
     - The flip-flops are joined after the tree. Each hangs on a copy of the leaf buffer of the nearest register of its branch with no leaf gate before it, placed beside the flip-flop and fed from that buffer's input net. A stub from the register's own leaf net kept the skew at 0.545 ns but ran up to 371 um and broke sign-off's clock-pin slew limit (180 ps at typical on eight pins). With the copies the core skew is 0.571 ns and the slew 129 ps.
     - ``make sp-check-clock``; sign-off ``clocks``; ``build/sp/post_cts/spare_clocks.tsv``
   * - 33
     - ``marker_wrong`` has wiring on Metal5. The router lays a net with wiring above its top layer anew, and cannot keep that wiring while it adds a pin, so an ECO routed on Metal2 to Metal4 still changes Metal5 and Via4.
     - medium
     - Metal5 and Via4 are ECO masks, and the frozen layers are the top metals and their vias. A route that keeps the Metal5 wiring and taps it needs a pin that the held wiring does not cover, which the router refused.
     - Sign-off ``frozen`` layers; the mask list
   * - 34
     - Setup repair after the tree left 26 scan enable nets of the base with 9 to 14 loads, over the eight of the tree, and the four test clock selects behind the inverter pair that synthesis puts on ``test_mode``, which the scan trace does not follow. In release 1.2 repair happened to leave neither.
     - medium
     - A stage after the tree hands the loads beyond eight to a buffer beside them and puts the selects on the buffered ``test_mode`` net. Both are logic-preserving and proved by the sign-off equivalence.
     - ``make sp-check-floorplan``, ``sp-netlist-checks`` (scan shift)
   * - 35
     - The new gate lengthens the path into the header register, and its wires the paths from ``marker_wrong`` and ``period_mark_error``.
     - low
     - The worst path into the header register keeps 3.329 ns of setup slack at slow, and the enable and swap paths move by at most 3 ps (``make eco2-paths`` in the record run of ECO 2 at commit d31327d, the same in the release run of 1.3).
     - ``make eco2-paths``, ``eco2-paths-bad``

Release 2.0
-----------

The 110 MHz grade was reviewed against the requirements, the stream tables of releases 1.0 and 1.2, the power records of release 1.2 and of the base of release 1.3, the kit's pad Liberty at slow, the locked bench with both ECO bench patches and the sign-off command's help on timing, hunting faults against the budgets and at the limits and mode changes that the faster clocks create. Its rows keep the numbers of that review. The last part of each fix gives what the trial placement and the grade's own sources show.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 36
     - The stream at 6.818 ns with the launch of release 1.3. Each side of the eye has 1.068 ns. Release 1.2's stream table spends a constant 0.683 ns of each side on the derate of the clock paths that the data (launched on the ``str_launch`` rise) and ``str_clk`` (toggled on its fall) do not share, and 0.673 ns on mismatch, of which about 0.31 ns is the pads' rise and fall split that no balancing removes. The setup side comes to about -0.29 ns with that layout, and balancing the ``str_launch`` branch (0.03 to 0.06 ns of skew) recovers almost nothing.
     - high
     - The data, ``str_frame`` and ``str_clk`` registers load on the core clock's rising edge with alternate-cycle enables from ``launch_divider``, so only the stream leaf, the registers and the pads are unshared. Each register sits beside its pad with matched wires, ``str_clk`` is placed in the middle of the measured window, and the side budget is derived again from the grade's placed database, aiming at +0.1 ns a side at slow. The enables need a hold multicycle of one core cycle to the stream outputs, with its proof. The trial's tree, with the launch of release 1.3, gives ``sout`` setup +0.005 ns and hold +0.295 ns at slow, with 0.418 ns of mismatch at the pads. The grade's final chip keeps setup +0.255 ns and hold +0.230 ns at slow, +0.382 and +0.448 ns at typical and +0.501 and +0.614 ns at fast (record run, runs/g110.rst).
     - Trial placement and the final stream table (runs/g110.rst); sign-off setup and output hold of ``str_data`` and ``str_frame`` at slow and fast; ``make g110-stream-proof`` for the hold multicycle
   * - 37
     - A power goal of 86.0 mW. Release 1.3's 77.055 mW scales to 84.82 mW at the grade's clocks, which leaves 1.18 mW, or 148 to 241 gated bits, while one rank between the 4:2 levels of the deconvolution is about 1,200 bits. The same bits as scan flops lift the starting utilization on the fixed outline from 51.9% to about 55.4%, past the floorplan check's 53.5%.
     - high
     - The goal is 88.0 mW: the scaled 84.8 mW and about 3 mW for at most about 400 added register bits, which also keeps the utilization within 52 +/- 1.5%. Moved registers, faster final adders and restructured selects come before a new rank, and each cut is listed with its bits and cost before its RTL is written. The trial placement shows no failing core path, so no cut is made and the grade adds 0 register bits (the launch clock's two-flop reset synchronizer goes). Its placement has 31,120 synthesized cells at 51.5% utilization. Sign-off gives 85.854 mW in the record run, 1.03 mW over the scaled figure, which the larger tree takes (884 clock buffers against 868).
     - Sign-off ``power_mw`` at the grade's clocks; the floorplan check's utilization; the trial placement (runs/g110.rst)
   * - 38
     - At the grade's clocks the bench falls behind its own schedule, because it plans its SPI steps in bucket positions while an SPI bit stays 50 ns. In the access run the reads after (fill+16, 208) take 33,720 ns, which end 125 buckets early at 10.007 ns a bucket and 215 to 239 buckets late at 9.091 ns, so ``wait_position`` stops with "bench schedule late". ``spi_drain`` run 1 misses by 20 buckets. A patch that only makes the dco period a run option cannot pass.
     - medium
     - The grade's bench patch makes the dco period follow the core period (4/3 of it) when the core period is given and moves the SPI steps that fall behind, keeping every check and its intent, so that every run passes at both clock sets. The locked bench takes the core period as a run option (``period_ns``) but fixes the dco period at 10.007 ns, so without the patch a run at 6.818 ns would still feed buckets at the rate of release 1.3.
     - Every bench run at the grade's clocks and at the 99.93 MHz clocks, in both simulators: sign-off ``bench`` with the grade's bench patch, and ``make g110-bench-9993``
   * - 39
     - The bench at both clock sets does not fit in sign-off. Its bench check allows twelve runs and appends the first clock's ``period_ns`` to each, and the bench with both ECO patches already has twelve, so the 99.93 MHz runs on the final netlist would never run.
     - medium
     - A script of the project, ``make g110-bench-9993``, runs the locked bench with the patches of ECO 1 and ECO 2 alone at the 99.93 MHz clocks on the grade's RTL and final netlist, in ``make signoff``, and fails on a bad copy. The grade's design description lists the same twelve runs, so sign-off has no room for a second set.
     - ``make g110-bench-9993`` and its bad copy failing
   * - 40
     - A ``sout`` period of 27.27 ns is 2 ps shorter than the generated clock of 4 x 6.818 = 27.272 ns, so the constraints' ``sout`` would be easier than the limit and sign-off's SDC check refuses it.
     - low
     - 27.272 ns in the plan and the lock. The locked limits of the grade give ``sout`` 27.272 ns, and the grade's functional constraints generate ``sout`` from the core clock with edges 1, 5 and 9, four core periods.
     - Sign-off ``sdc`` on ``bbm_chip_g110``

The derivative for 64 to 512 buckets (release 3.0)
--------------------------------------------------

The derivative was reviewed against the requirements, the specification and RTL of release 2.0, the locked bench with both ECO bench patches and the grade's patch, and the kit's memory Liberty, hunting faults in the change from 256 to H buckets, in the memories split into halves and in the third sign-off mode. Its rows keep the numbers of that review. The last part of each fix gives what the derivative's own sources and runs show.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 41
     - Bursts running on modulo 512 break release 2.0's behaviour at H = 256. The locked bench writes templates 255 and 0 in one burst and reads 254 to 257 back, and its SPI drain reads 256 sums from 0x80, so with a 512-entry space the words after 255 would land on entries 256 and up. The bench also reads 0x06 and 0xFF as unlisted registers.
     - high
     - A burst wraps modulo 256 inside the half that command bit 3 selects, so with bit 3 clear every access is that of release 2.0, and a bank above 256 buckets is read in two frames. ``HARMONIC`` sits at 0x07. The one port difference at reset is a frame with bit 3 set in spaces 1 to 4, which is now taken. The locked bench with both ECO patches and the grade's patch passes all 24 runs on the derivative's RTL at both clock sets, and a copy of the RTL whose bursts wrap modulo 512 fails the derivative's ``access`` run on the read-back across entry 255.
     - ``make h512-bench-locked`` (RTL) and ``h512-bench-locked-netlist`` (final netlist) with the faulty copy of ``h512-bench-locked-bad``; the ``access`` run at H = 512 with bursts across 255 in each half
   * - 42
     - The accumulators' eight two-port macros have 16 clock pins, twice the kit's fanout limit of 8 that sign-off applies to clocks, so one buffer after their gate fails ``electrical``. The first plan also counted 14 macro clock pins where the chip has 22.
     - medium
     - Two buffers after the accumulators' gate, one per bank column at its pins' centre, balanced as one group. The clock check counts every sink and all 22 macro clock pins.
     - Sign-off ``electrical`` and ``clocks``; ``make h512-check-clock`` and its bad copies
   * - 43
     - ``HARMONIC`` written in ``IDLE`` while a bank is still due: a 4,100-byte frame of H = 512 is still going out when H = 176 is taken, so the frame ends early or wraps, or a bank sent later carries stale buckets under a valid header.
     - medium
     - A write is taken only with ``RUN`` 0, the state ``IDLE``, ``DUE`` clear and no frame in progress, and only for 64 to 512; otherwise it is refused and sets ``REFUSED``. In this RTL ``DUE`` stays set for the whole of a frame, so the frame condition cannot be told apart at the ports from the ``DUE`` condition, and a copy without it passes the bench.
     - The ``idle`` run at H = 256: writes during a run, after ``RUN`` is cleared and before the period ends, with ``DUE`` set, during a frame and of 63 and 513, each refused, then 320 taken in ``IDLE`` with the bank drained, followed by the realignment and a snapshot of 320 buckets
   * - 44
     - The halves that are not accessed were assumed free of clock power, while the kit's Liberty gives zero only with ``MEN``, ``WEN`` and ``REN`` all low and release 2.0's wrappers tie ``A_REN`` and ``B_WEN`` high.
     - medium
     - The derivative's wrappers drive ``REN`` and ``WEN`` from the port's own enable. The goal is 91.0 mW with the added halves' pins counted, and the power table gives each group against release 2.0. A wrapper that ties ``REN`` high gives the same data at every port, so only power shows it.
     - Sign-off ``power_mw`` at H = 512; the power table by group against release 2.0
   * - 45
     - The drafted limits did not hold the plan: ``cells = 64000`` with the default size ratio allows 96,000, the capture budgets were missing, and a die area of 6,700,000 um2 left 7.7% room for cells, not 12%.
     - medium
     - ``size_ratio`` 1.0, the capture budgets and a die area of at most 6,770,000 um2 are in the locked limits. The capture constraints strobe ``spi_miso`` against the ``tck`` fall on which it is launched, since its pad alone takes about 4.9 ns into 10 pF and a strobe 15 ns before the next rise cannot be met from the fall.
     - ``signoff validate``; sign-off ``size``, ``sdc`` in ``capture`` and ``goals``
   * - 46
     - One east column for the sums and the template and gain pairs needs about 2,171 um against a core side of about 1,850 um.
     - low
     - The sums take two columns in the north-east, one bank in each, and the template and gain pairs lie along the south, nearer the correlator.
     - The trial floorplan and placement; ``make h512-check-floorplan``
   * - 47
     - At an odd H a turnover at floor(H/2) gives bucket 87 of H = 175 to the window after, although it lies nearer the window before, so a missing marker with a stray one on bucket 87 breaks the period where the nearest-window rule keeps it.
     - low
     - The turnover is ceil(H/2). A copy of the RTL with floor(H/2) fails the ``markers`` run at H = 175, and the model's test of the same case fails on a model rounded down.
     - The ``markers`` run at H = 175 (case markers_175, a missing marker with a stray one on bucket 87); the model tests
