Kloof-BBM interface
===================

Kloof-BBM takes two 10-bit samples of every bucket from the digitizer, forms a phase and a charge for each bucket, and sums both over 2^N turns in one of two banks while you drain the other. You configure it and read it over SPI, and you can receive every finished bank on the 8-bit DDR result stream. This page gives what you see at the pins and in the registers, with enough detail to verify the chip from it.

Ports
-----

Every signal port passes through an IHP I/O pad. Outputs use ``sg13g2_IOPadOut16mA`` and are specified for a 10 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - core
     - Core clock, 133.24 MHz (7.505 ns), four thirds of the RF.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Assertion is asynchronous. Release is synchronized in each clock domain.
   * - ``dig_dco``
     - in
     - dco
     - Digitizer clock, 99.93 MHz (10.007 ns). One bucket per rising edge.
   * - ``dig_data[19:0]``
     - in
     - dco
     - Two samples of one bucket, 10-bit two's complement each. Bits 9:0 hold the earlier sample (s0), bits 19:10 the later one (s1).
   * - ``dig_mark``
     - in
     - dco
     - Revolution marker. High with bucket 0 of every turn.
   * - ``str_clk``
     - out
     - sout
     - Forwarded stream clock, 33.31 MHz (30.02 ns). Each edge lies midway between two data changes.
   * - ``str_data[7:0]``
     - out
     - sout
     - Stream byte. A new byte every 15.01 ns, valid about each ``str_clk`` edge.
   * - ``str_frame``
     - out
     - sout
     - High for every byte of a stream frame, low between frames.
   * - ``spi_sclk``
     - in
     - sclk
     - SPI clock, up to 20 MHz, mode 0 (idle low, data sampled on the rise).
   * - ``spi_cs_n``
     - in
     - sclk
     - SPI chip select, active low. High ends a frame.
   * - ``spi_mosi``
     - in
     - sclk
     - SPI data in, MSB first, sampled on the sclk rise.
   * - ``spi_miso``
     - out
     - sclk
     - SPI data out, MSB first, changed on the sclk fall. Low outside the data phase of a read.
   * - ``tck``
     - in
     - tck
     - Scan shift clock, 25 MHz. Used only with ``test_mode`` high.
   * - ``test_mode``
     - in
     - static
     - Low in functional mode. High selects ``tck`` for every register, holds every reset released and holds every clock gate open with ``scan_en``.
   * - ``scan_en``
     - in
     - tck
     - Scan shift enable.
   * - ``scan_in[2:0]``
     - in
     - tck
     - Scan chain inputs.
   * - ``scan_out[2:0]``
     - out
     - tck
     - Scan chain outputs, held low while ``test_mode`` is low.

Tie ``test_mode`` and ``scan_en`` low and ``tck`` to either level in functional use.

Clock and timing at the pins
----------------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference edge at the pad
     - Window
   * - ``dig_data``, ``dig_mark``
     - ``dig_dco`` rise
     - change 2.0 ns to 5.5 ns after the edge
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` rise
     - valid from 20 ns before to 10 ns after the rise
   * - ``spi_miso``
     - ``spi_sclk`` fall
     - valid within 15 ns of the fall
   * - ``str_data``, ``str_frame``
     - both ``str_clk`` edges
     - valid from 5.5 ns before to 5.5 ns after each edge
   * - ``scan_in``
     - ``tck`` rise
     - change 5 ns to 15 ns after the edge
   * - ``scan_out``
     - ``tck`` rise
     - valid from 15 ns before the next rise, so within 25 ns of the edge

The digitizer, SPI, core and scan clocks are asynchronous to each other. ``str_clk`` is derived from ``core_clk``.

Datapath
--------

The core reads one bucket per core cycle from its input FIFO. The digitizer supplies three buckets every four core cycles, so the core keeps up with every bucket of every turn. For each bucket b the chip computes a phase and a charge as follows. All shifts are arithmetic and round toward minus infinity unless a rounding constant is added. ``x[2b]`` is s0 and ``x[2b+1]`` is s1 of bucket b. Neighbors across the turn boundary are the buckets that came before and after in time, so bucket 0 uses bucket 255 of the previous turn.

Deconvolution, with ``TAPS`` taps (6 in this design) and the 12-bit signed coefficients ``COEF[k][j]``:

.. code-block:: text

   acc_k  = sum over j = 0 .. TAPS-1 of COEF[k][j] * x[2b - TAPS/2 + 1 + j]      (k = 0, 1)
   z[2b+k] = (acc_k + 512) >> 10                                                (16-bit signed)

Correlation with the four 12-bit signed template taps ``T[b][i]`` of bucket b, at the lags L = -1, 0 and +1. The deconvolution has already removed the neighbors' smear, so the correlation sees only the bucket's own two samples, and a tap that falls on a neighbor's sample sees 0:

.. code-block:: text

   w[n] = z[n] for n = 2b and n = 2b+1, else 0
   c_L  = (sum over i = 0 .. 3 of T[b][i] * w[2b - 1 + L + i]) >> 6             (24-bit signed)

Written out, c_{-1} = (T2 z[2b] + T3 z[2b+1]) >> 6, c_0 = (T1 z[2b] + T2 z[2b+1]) >> 6 and c_{+1} = (T0 z[2b] + T1 z[2b+1]) >> 6. With neighbors in the window, a uniform fill would give c_{-1} = c_{+1} for every arrival phase, because the lags -1 and +1 lie exactly one bucket apart.

Parabolic fit:

.. code-block:: text

   num = c_{+1} - c_{-1}
   den = 2*c_0 - c_{-1} - c_{+1}
   if den <= 0:   q = 0, n = 0
   else:          n = min(|num|, den),  q = floor(n * 2^16 / den)                 (0 .. 65536)
   phase = (q + 2) >> 2, negated when num < 0                                    (16-bit signed)
   amp   = c_0 + ((n * q) >> 19)

Charge, with the 24-bit signed baseline and the 24-bit unsigned gain of bucket b (gain 2^20 is unity):

.. code-block:: text

   diff   = amp - baseline, saturated to [-2^19, 2^19 - 1]
   charge = (diff * gain + 2^19) >> 20, saturated to [-2^19, 2^19 - 1]          (20-bit signed)

The phase is in units of 2^-16 of a bucket (0.1527 ps) and lies within plus and minus 2^14. Each bank holds, for each bucket, the 32-bit two's complement sums of the phase and of the charge over the 2^N turns of one period. The sums wrap modulo 2^32 and cannot overflow for N up to 12.

Runs, periods and banks
-----------------------

The chip counts buckets on its own counter. A bucket whose index is 0 is a wrap, and turns are counted on wraps, never on the marker.

Alignment. After ``rst_n``, after a pipeline reset, after a receiver reset, after a FIFO overflow and after 8 core cycles in a row without an input word, the chip is not aligned. At the pins, words up to 6 core cycles apart keep alignment, and a gap of 11 core cycles or more between two words loses it. While the chip is not aligned it discards every bucket until one arrives with the marker set, and after a FIFO overflow only a word written after the last lost word can realign it. That bucket gets index 0 and the chip is aligned again. While aligned, a marker on a bucket whose index is not 0, or a bucket 0 without the marker, sets the sticky ``MARK_ERR`` flag and the count goes on. In release 1.0, a marker error in two turns in a row makes the chip unaligned, so it realigns on the next marker. Release 1.1 replaces this rule by the marker windows below.

A marker one bucket off its place in release 1.0. Turns are judged from wrap to wrap of the chip's own counter, so a marker one bucket early and one bucket late are not treated alike:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Marker
     - Outcome
   * - One bucket early, once (on bucket 255)
     - The marker on bucket 255 is an error in the turn that it ends, and bucket 0 without the marker is an error in the next turn. Two turns in a row make the chip unaligned at that bucket 0. It discards buckets up to the next marker and realigns there. In ``ACCUMULATE`` the period in progress is broken, as for any loss of alignment.
   * - One bucket late, once (on bucket 1)
     - Bucket 0 without the marker and the marker on bucket 1 are errors in the same turn. ``MARK_ERR`` sets, the chip stays aligned and a period in progress goes on. Its buckets are counted as before, and bit 5 of its frame header is set.

Release 1.0 keeps both outcomes as built. Treating them alike needs an error window centred on bucket 0, a change to run control after the RTL freeze. Neither case puts a bucket into a sum under a wrong index: the early marker costs the period in progress, which ``BROKEN`` reports, and the late one is reported by ``MARK_ERR``. A marker that stays one bucket off makes the chip unaligned after two turns in either direction.

Marker windows in release 1.1. Release 1.1 (ECO 1) judges markers in windows centred on bucket 0, so that a marker one bucket early and one bucket late are treated alike. Everything else stays as in release 1.0: wraps, run states, the swap, ports and registers.

- The window of turn k holds bucket 255 of turn k-1 and buckets 0 and 1 of turn k. Its marker is due on bucket 0. A marker on bucket 255 or 1 of the window, or no marker on bucket 0, is one marker error of that window, however many of these it holds.
- A marker on buckets 2 to 127 is an error of the window before it, and on buckets 128 to 254 an error of the window after it. Buckets 128 of turn k-1 to 127 of turn k are therefore judged together as window k.
- Each error sets ``MARK_ERR``, and sets bit 5 of the header of the period that holds the bucket on which it is seen. At a period end, bucket 255 belongs to the period that it ends and bucket 0 to the next one. The chip stays aligned, the bucket count goes on and the period in progress continues. Bit 5 of a header therefore means that a turn of the period may hold buckets shifted by one.
- Errors in two windows in a row make the chip unaligned at the bucket on which the second window's error is seen. That word is dropped, and the rules of release 1.0 follow: buckets are discarded up to the next marker, ``BROKEN`` sets in ``ACCUMULATE``, and the run goes to ``FILL`` at the realigning marker if ``RUN`` is set there.

Release 1.2 has the function of release 1.1, so what this section says of release 1.1 holds for release 1.2 as well.

Header bit 5 in release 1.3. Release 1.3 (ECO 2) keeps the windows of release 1.1 and adds one rule: the wrap that ends period P and carries no marker on bucket 0 sets bit 5 in the header of P as well as in that of P+1. This holds at every period end, also the one at which a stopped run goes to ``EMPTY``. A word inserted in the last turn of P shifts the later buckets of that turn, while its only signs, the missing marker on bucket 0 and the late one on bucket 1, are seen in P+1. In release 1.3, bit 5 of a header therefore means that a turn of the period may hold buckets shifted by one, or that the wrap that ended the period had no marker. Everything else stays as in release 1.1: alignment, windows, ``MARK_ERR``, run states, the swap, ports, registers and addresses.

In the table, the marker due on bucket 0 of turn k is moved or missing. Where the case lies across a period end, the wrap of turn k ends period P and starts period P+1. A lost word is one digitizer word that never reaches the core in turn k-1, so every later marker comes one bucket early until the chip realigns. An extra word does the opposite.

.. list-table::
   :header-rows: 1
   :widths: 19 25 28 28

   * - Case
     - Release 1.0
     - Release 1.1
     - Release 1.3
   * - Marker on bucket 255 of turn k-1 once
     - Errors in turns k-1 and k. Unaligned at bucket 0 of turn k, realigned on the marker of turn k+1, period broken.
     - One error of window k, seen on bucket 255 and on bucket 0. ``MARK_ERR``, the period goes on. Across a period end, bit 5 is set in P and in P+1.
     - As in release 1.1.
   * - Marker on bucket 1 once
     - One error in turn k. ``MARK_ERR``, the period goes on.
     - One error of window k. ``MARK_ERR``, the period goes on. Across a period end, bit 5 is set in P+1 only.
     - As in release 1.1, except that across a period end bit 5 is set in P and in P+1.
   * - Marker on bucket 2 once
     - As on bucket 1.
     - One error of window k (bucket 2 belongs to the window before it). As on bucket 1.
     - As on bucket 1.
   * - Marker on bucket 254 of turn k-1 once
     - Errors in turns k-1 and k. Unaligned at bucket 0 of turn k, period broken.
     - One error of window k (bucket 254 belongs to the window after it), seen on bucket 254 and on bucket 0. ``MARK_ERR``, the period goes on. Across a period end, bit 5 is set in P and in P+1.
     - As in release 1.1.
   * - Marker missing once
     - One error in turn k. ``MARK_ERR``, the period goes on.
     - One error of window k. ``MARK_ERR``, the period goes on. Across a period end, bit 5 is set in P+1 only.
     - As in release 1.1, except that across a period end bit 5 is set in P and in P+1.
   * - Marker missing, stray marker on bucket 100 of turn k
     - One error in turn k. ``MARK_ERR``, the period goes on.
     - One error of window k. ``MARK_ERR``, the period goes on. Across a period end, bit 5 is set in P+1 only.
     - As in release 1.1, except that across a period end bit 5 is set in P and in P+1.
   * - Two markers in one window (buckets 0 and 1 of turn k, or 255 of turn k-1 and 0 of turn k)
     - One error, in turn k or in turn k-1. ``MARK_ERR``, the period goes on.
     - One error of window k. ``MARK_ERR``, the period goes on. Across a period end, bit 5 is set in P+1 for the marker on bucket 1, in P for the marker on bucket 255.
     - As in release 1.1, since bucket 0 carries its marker.
   * - Marker that stays one bucket early (a lost word in turn k-1)
     - Unaligned at bucket 0 of turn k. Realigned on the second early marker, which ends turn k, so the chip counts from there.
     - Error of window k. The second early marker, on bucket 255 of turn k, is the error of window k+1: unaligned there, and the marker is dropped. Realigned on the third early marker, one turn later than in release 1.0. In ``ACCUMULATE``, ``BROKEN`` sets.
     - As in release 1.1.
   * - Marker that stays one bucket late (an extra word in turn k-1)
     - Error of turn k on buckets 0 and 1. Unaligned at bucket 0 of turn k+1, whose word is dropped, and realigned on the next word, the second late marker.
     - The same, with errors of windows k and k+1.
     - As in release 1.1. Where the wrap of turn k ends P, bit 5 is set in P as well (an extra word in the last turn of a period).
   * - Lost word in the last turn of a running period
     - Unaligned at the bucket 0 that would end P. P is broken and starts again in the same bank, and no frame is sent for it.
     - P ends at the wrap with bit 5 set and is drained. P+1 starts with bit 5 set, is broken at the second early marker, and starts again after the realignment on the third.
     - As in release 1.1. The error on bucket 255 already sets bit 5 of P.
   * - Lost word in the last turn of a stopped run (``RUN`` cleared)
     - Unaligned at the bucket 0 that would end P. P is broken and never drained, and the chip goes to ``IDLE`` at the realignment.
     - P ends at the wrap with bit 5 set and is drained. ``EMPTY`` follows, unaligned at the second early marker (``BROKEN`` stays clear outside ``ACCUMULATE``), and ``IDLE`` at the realignment on the third.
     - As in release 1.1.

   * - Marker missing, stray marker on bucket 200 of turn k
     - One error in turn k. ``MARK_ERR``, the period goes on.
     - Errors of window k (bucket 0) and window k+1 (bucket 200). Unaligned at bucket 200, realigned on the marker of turn k+1. In ``ACCUMULATE``, ``BROKEN`` sets and the period starts again.
     - As in release 1.1. Across a period end, P is drained with bit 5 set, and P+1 is the period that is broken and starts again.
   * - Stray marker on bucket 200 of turn k-1, marker of turn k missing
     - Errors in turns k-1 and k. Unaligned at bucket 0 of turn k, realigned on the marker of turn k+1, period broken.
     - One error of window k. ``MARK_ERR``, the period goes on.
     - As in release 1.1. Across a period end, bit 5 is set in P, which holds bucket 200, and in P+1.
   * - Lost word in the last turn of a stopped run, ``RUN`` set again before the third early marker
     - ``RUN`` is sampled at the realignment: ``FILL`` there.
     - ``STATE`` stays ``EMPTY`` while the chip is unaligned, and the realigning marker ends ``EMPTY`` as a wrap does, so the chip goes to ``IDLE`` there whatever ``RUN`` is. ``FILL`` follows at the next wrap, one turn later than a realignment from ``ACCUMULATE``.
     - As in release 1.1.
   * - Lost word in the ``FILL`` turn
     - Unaligned at the bucket 0 that would end ``FILL`` (``BROKEN`` stays clear), realigned on the second early marker, ``FILL`` again, and the first period starts after it.
     - The wrap ends ``FILL`` and the first period starts with bit 5 set. The second early marker, at the end of its first turn, breaks it (``BROKEN``), and it starts again after the realignment on the third, with header bit 6 set.
     - As in release 1.1.
   * - Lost word in the ``IDLE`` turn before ``FILL``
     - Unaligned at the bucket 0 that would start ``FILL``, realigned on the second early marker, ``FILL`` there.
     - ``FILL`` starts at the wrap, the second early marker ends it unaligned (``BROKEN`` stays clear), and ``FILL`` starts again at the realignment on the third. The first period starts one turn later than in release 1.0.
     - As in release 1.1.
   * - Extra word in the last turn of a period
     - The missing marker on bucket 0 and the marker on bucket 1 are seen in P+1. P is drained with bit 5 clear, although its buckets after the extra word are shifted by one. The late marker of the next turn breaks P+1.
     - The same.
     - P ends at the wrap with bit 5 set and is drained. P+1 starts with bit 5 set and is broken by the late marker of the next turn, as in release 1.1.
   * - Extra word in the last turn of a stopped run (``RUN`` cleared)
     - P is drained with bit 5 clear and ``EMPTY`` follows. Unaligned at the next bucket 0, whose word is dropped (``BROKEN`` stays clear outside ``ACCUMULATE``), and ``IDLE`` at the realignment on the late marker.
     - The same.
     - P is drained with bit 5 set, then as in release 1.1. The first period of the next run has bits 5 and 6 clear.
   * - Extra word in the last turn of a period, word lost in turn k before bucket 255
     - Errors in turn k on buckets 0 and 1, and the marker of turn k+1 is in place again. ``MARK_ERR``, P+1 goes on with bit 5 set, and P is drained with bit 5 clear.
     - One error of window k. As in release 1.0.
     - P and P+1 are both drained with bit 5 set.

Each single case in the table keeps the chip aligned in release 1.1 when the windows before and after it hold no error. A lost word and an extra word in the same turn raise no marker error.

In releases 1.0 to 1.2, header bit 5 does not cover every slipped word. A word lost in the last turn of a period shows on bucket 255, which belongs to that period, so its header has bit 5 set. An extra word there shows only on bucket 0 of the next turn, which belongs to the next period, so the header of the period that holds the shifted buckets has bit 5 clear. If bit 5 is set in a period and ``BROKEN`` sets during its first turn, treat the period before it as suspect too.

Release 1.3 closes this gap, because the wrap without its marker flags the period that it ends, and you need not treat the period before a flagged one as suspect. What is left is a wrap whose marker is missing or late although no word slipped, such as a marker bit dropped only at a period end. It sets bit 5 of P as well as of P+1, although the buckets of P are all in place, which is conservative. As in every release, a lost and an extra word in the same turn raise no marker error, so the buckets between them are shifted with bit 5 clear.

Run states. ``CONTROL.RUN`` and ``CONTROL.N`` are sampled at each wrap. ``FILL`` and ``EMPTY`` last exactly one turn while the chip stays aligned.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Entered
     - Buckets
   * - ``IDLE``
     - 0
     - after reset, at the wrap that ends ``EMPTY``, and at a realignment with ``RUN`` cleared or out of ``EMPTY``
     - not accumulated; front end, correlator and accumulators gated
   * - ``FILL``
     - 1
     - at a wrap with ``RUN`` set while ``IDLE``, and at a realignment out of ``FILL`` or ``ACCUMULATE`` with ``RUN`` set
     - processed, not accumulated (fills the deconvolution and correlation windows)
   * - ``ACCUMULATE``
     - 2
     - at the wrap that ends ``FILL``
     - accumulated into the active bank
   * - ``EMPTY``
     - 3
     - at the period end after ``RUN`` was cleared
     - processed, not accumulated (empties the pipeline)

State changes at a wrap:

.. list-table::
   :header-rows: 1

   * - State
     - ``RUN`` = 1 at the wrap
     - ``RUN`` = 0 at the wrap
     - Loss of alignment
   * - ``IDLE``
     - ``FILL``
     - ``IDLE``
     - stays ``IDLE``
   * - ``FILL``
     - ``ACCUMULATE``, period starts
     - ``IDLE``
     - ``FILL`` again at the realigning marker if ``RUN`` is set there, else ``IDLE``
   * - ``ACCUMULATE``, not at a period end
     - ``ACCUMULATE``
     - ``ACCUMULATE``
     - ``BROKEN`` sets, then ``FILL`` at the realigning marker if ``RUN`` is set there, else ``IDLE``
   * - ``ACCUMULATE``, at a period end
     - ``ACCUMULATE``, swap, next period starts
     - ``EMPTY``, swap
     - as above
   * - ``EMPTY``
     - ``IDLE``
     - ``IDLE``
     - ``IDLE`` at the realigning marker

While the chip is not aligned, ``STATUS.STATE`` keeps the state in which alignment was lost, and the realigning marker changes it as a wrap does.

A period is 2^N turns of ``ACCUMULATE``, with N from ``CONTROL.N`` sampled at the wrap that starts the period (values above 12 count as 12). Its first turn writes each bucket's value in place of adding to it. At the wrap that ends a period, the bucket at the wrap already belongs to the new period: it takes the new bank, the first-turn tag and the new state. In the following core cycle, ownership of the two banks flips at all four accumulator memories. ``STATUS`` shows the change of ``STATE`` first, then ``IDLE_BANK``, ``DUE`` and ``OVERRUN``, one core cycle apart. A run that is stopped always ends at a period end, so the last period is complete.

Each bucket carries its bank and tags through the pipeline. A bucket of the old bank that is still in the pipeline at the swap is written into the old bank. Reads of the idle bank, by the stream or by SPI, wait until the last bucket of the old bank has been written, which takes about 45 core cycles after the swap.

If the chip loses alignment during ``ACCUMULATE``, the period in progress is broken: the sticky ``BROKEN`` flag sets, the run goes to ``FILL`` at the realigning marker if ``RUN`` is set there (else to ``IDLE``), and the period then starts again in the same bank from its first turn, with header bit 6 set.

Drain and overrun. At each swap the idle bank is due for draining. With ``CONTROL.STREAM_EN`` set, the chip sends it on the stream. Otherwise you read it over SPI and then write ``COMMAND.DRAIN_ACK`` with bit 2 set to ``STATUS.IDLE_BANK``. An acknowledge for the other bank is ignored, so a late acknowledge cannot clear a bank that has not been read. If a bank is still due at the next swap, the sticky ``OVERRUN`` flag sets and a stream frame in progress ends at once (``str_frame`` falls after the current byte). The stream needs N of 4 or more, and SPI alone needs N of 9 or more.

SPI
---

The SPI port is mode 0, MSB first. A frame starts with the fall of ``spi_cs_n`` and ends with its rise. ``spi_cs_n`` must fall at least 20 ns before the first sclk rise. Keep ``spi_cs_n`` high for at least 50 ns between frames.

.. list-table::
   :header-rows: 1

   * - Bits
     - Write frame
     - Read frame
   * - 0 to 7
     - command, bit 7 = 0
     - command, bit 7 = 1
   * - 8 to 15
     - address
     - address
   * - 16 to 31
     - data of the first word
     - two dummy bytes (``spi_miso`` low)
   * - then
     - data of further words
     - data of the first word, then further words

Command byte: bit 7 is the direction (1 for read), bits 2:0 the space, bits 6:3 are 0. A command with bits 6:3 not 0, or with an unknown space, is ignored for the rest of the frame.

.. list-table::
   :header-rows: 1

   * - Space
     - Contents
     - Word bits
     - Access
   * - 0
     - registers
     - 32
     - read and write
   * - 1
     - templates (``u_tpl``), 256 entries
     - 48
     - read and write
   * - 2
     - gain and baseline (``u_gbl``), 256 entries
     - 48
     - read and write
   * - 3
     - snapshot (``u_snap``), 256 entries
     - 32
     - read only
   * - 4
     - sums of the idle bank, 256 entries
     - 64
     - read only

Bursts. While ``spi_cs_n`` stays low, the frame goes on with the next word at the next address (modulo 256). A write word is written only when all its bits have arrived, so an unfinished word is dropped. A register write takes effect within 10 core cycles of its last sclk rise. Writes to read-only spaces are ignored.

Read timing. The chip fetches each word during the two dummy bytes, or during the previous word of a burst. If a word is not ready in time, ``spi_miso`` sends all ones for that word and the sticky ``SPI_LATE`` flag sets. A read of the idle bank right after a swap waits for the old bank's last write and is still ready within the two dummy bytes.

Word layouts:

.. list-table::
   :header-rows: 1

   * - Space
     - Bits
     - Field
   * - 1
     - 12i+11 : 12i
     - template tap ``T[b][i]``, i = 0 .. 3, 12-bit signed
   * - 2
     - 47 : 24
     - gain, 24-bit unsigned, 2^20 is unity
   * - 2
     - 23 : 0
     - baseline, 24-bit signed
   * - 3
     - 20
     - marker
   * - 3
     - 19 : 10, 9 : 0
     - s1, s0 as received
   * - 4
     - 63 : 32
     - phase sum
   * - 4
     - 31 : 0
     - charge sum

Registers
---------

Every register is 32 bits. Unlisted addresses, and unlisted bits of a register, read 0 and ignore writes. ``rst_n`` sets the reset values.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - R
     - 0x4B42_4D01
   * - 0x01
     - ``CONTROL``
     - RW
     - bit 0 ``RUN``, bit 1 ``STREAM_EN``, bits 5:2 ``N``, bits 9:6 ``REGION_ON``, bit 16 ``PIPE_RESET``, bit 17 ``RX_RESET``. Reset 0.
   * - 0x02
     - ``STATUS``
     - R, W1C
     - see below
   * - 0x03
     - ``COMMAND``
     - W
     - bit 0 ``SNAP_ARM``, bit 1 ``DRAIN_ACK``, bit 2 the bank that ``DRAIN_ACK`` acknowledges. Reads 0.
   * - 0x04
     - ``TURNS``
     - R
     - bits 15:0, wraps counted since ``rst_n``. A turn has the number that ``TURNS`` holds after its own wrap.
   * - 0x05
     - ``PERIODS``
     - R
     - bits 15:0, periods completed since ``rst_n``
   * - 0x10 + j
     - ``COEF0_j``
     - RW
     - bits 11:0, ``COEF[0][j]``, j < ``TAPS``. Reset 1024 for j = TAPS/2 - 1, else 0.
   * - 0x20 + j
     - ``COEF1_j``
     - RW
     - bits 11:0, ``COEF[1][j]``, j < ``TAPS``. Reset 1024 for j = TAPS/2, else 0.

The reset coefficients pass the samples through unchanged. A coefficient reads sign-extended to 32 bits, the one exception to the rule for unlisted bits.

``REGION_ON`` forces a region's clock on, for debugging: bit 6 the front end, bit 7 the correlator, bit 8 the accumulators, bit 9 the control region. With these bits at 0 the chip gates each region by itself. A region is clocked while the run state uses it, while buckets of its own are in flight, while the host or the stream needs its memories, and while a pipeline reset is active. The front end and correlator are used in ``FILL``, ``ACCUMULATE`` and ``EMPTY``, the accumulators in ``ACCUMULATE`` and ``EMPTY``. The control region is clocked whenever the run state is not ``IDLE``, a bank is due, ``STREAM_EN`` is set or the host calls. The status flags sit on the ungated branch, so no event is lost while a region is gated.

``STATUS``. Writing 1 to a sticky bit clears it.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 1 : 0
     - ``STATE``
     - run state code
   * - 2
     - ``ALIGNED``
     - the bucket counter is aligned to the marker
   * - 3
     - ``IDLE_BANK``
     - the bank that the stream and space 4 read. Reset 1: bank 0 fills first.
   * - 4
     - ``DUE``
     - the idle bank has not been drained
   * - 5
     - ``SNAP_BUSY``
     - a snapshot is armed or being written
   * - 8
     - ``MARK_ERR``
     - sticky: a missing, early or extra marker
   * - 9
     - ``FIFO_OVF``
     - sticky: the input FIFO was full and a word was lost
   * - 10
     - ``OVERRUN``
     - sticky: a bank was still due at a swap
   * - 11
     - ``BROKEN``
     - sticky: a period was broken by a loss of alignment
   * - 12
     - ``SPI_LATE``
     - sticky: a read word was not ready in time
   * - 13
     - ``REFUSED``
     - sticky: a write was refused during a pipeline reset
   * - 16
     - ``PIPE_RESET``
     - the pipeline reset is active
   * - 17
     - ``RX_RESET``
     - the receiver reset is active

Snapshot. Writing ``COMMAND.SNAP_ARM`` arms the snapshot. The next 256 aligned buckets from bucket 0 on are written to space 3, and ``SNAP_BUSY`` then clears. It works in every run state. A loss of alignment during the capture starts it again at the realigning marker.

Stream
------

The stream sends each bank that is due while ``STREAM_EN`` is set, as one frame of 2052 bytes, and ``str_clk`` runs while ``STREAM_EN`` is set. A byte changes midway between two ``str_clk`` edges, so you capture one byte at every edge, rising and falling, and keep the bytes with ``str_frame`` high.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - 0xB5
   * - 1
     - bit 7 bank, bit 6 this period started again after a loss of alignment (cleared at the next period end and at a run start), bit 5 a marker error seen on a bucket of the period (release 1.0: from the period's first wrap to its last turn; release 1.3: also the wrap that ends the period, if it has no marker), bit 4 ``STATUS.OVERRUN`` as the frame starts, bits 3:0 the period's N (at most 12)
   * - 2, 3
     - ``TURNS`` at the period's first turn, high byte first
   * - 4 + 8b to 11 + 8b
     - bucket b: phase sum, then charge sum, each most significant byte first

A frame takes 30.8 us. A frame that ``OVERRUN`` cut short has fewer bytes.

Resets
------

``rst_n`` resets every domain and every register. Each domain can also be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Domain
     - Reset alone
     - While in reset and after
   * - dco
     - ``CONTROL.RX_RESET``
     - Capture and the FIFO write enable are held off, so no word enters the FIFO and ``dig_data`` is ignored. The FIFO pointers keep their values. Words on the pins from the write's last sclk rise on may be lost, and the core loses alignment when the register sets. It runs the FIFO empty and realigns on the first marker after the release. The words that reached the FIFO before the receiver stopped never realign the chip, also when a pipeline reset keeps them in the FIFO until both resets are cleared, in either order: no marker realigns the chip until the FIFO has run empty with ``RX_RESET`` clear. In releases 1.0 to 1.3 and in the release commit of 2.0, a marked word among them can realign the chip after a pipeline reset, and ``MARK_ERR`` then sets.
   * - core
     - ``CONTROL.PIPE_RESET``
     - Valid bits, tags, run state, buckets in flight and drain state clear, ``DUE`` clears and a stream frame in progress ends after the current byte. ``IDLE_BANK`` is kept, except that a reset at the wrap that ends a period either stops the swap or follows it (see "Where requests meet"). A period in ``ACCUMULATE`` is lost and ``BROKEN`` sets. An armed snapshot is cancelled and ``SNAP_BUSY`` clears. Registers, coefficients, memory contents and the FIFO read pointer are kept. The input FIFO holds 8 words and stops being read, so it overflows and ``FIFO_OVF`` sets. SPI reads of any address but ``CONTROL`` and ``STATUS`` return ``STATUS`` (in the low 32 bits of a wider word, the rest 0), and SPI writes to anything but ``CONTROL`` are refused and set ``REFUSED``. Writing 0 to ``PIPE_RESET`` ends the reset. The stream is silent. After the release the run state is ``IDLE``, and the chip drops the marked words still in the FIFO from before the loss and realigns on the first marker that arrives after the words lost during the reset. The run after the release starts anew, so its first period has header bit 6 clear. In releases 1.0 to 1.3, a marker among the last words in the FIFO can realign the chip, and ``MARK_ERR`` then sets.
   * - sclk
     - ``spi_cs_n`` high
     - The frame logic (bit counter, shift register and ``spi_miso``) is held in reset. The request toggle and the holding registers are reset by ``rst_n`` only, so ``spi_cs_n`` may rise 10 ns after the last sclk rise of a write. A frame that was not finished writes nothing. A write whose last sclk rise comes less than 15 core cycles before ``rst_n`` falls may be lost. After ``rst_n`` falls during a frame, the rest of that frame is ignored even once ``rst_n`` is high again, and the next frame starts at the next fall of ``spi_cs_n``. A frame is taken only if the core has left reset at its first sclk rise, and is otherwise ignored to its end. Start the first frame at least 100 ns after ``rst_n`` rises.

Release after ``rst_n``. Each domain leaves reset on its own clock through a two-stage synchronizer. In the dco domain the receiver enable passes one more two-stage synchronizer, so the first word that enters the FIFO is the one on the pins at the fifth rising edge of ``dig_dco`` after ``rst_n`` rises, and every word before it is dropped. An edge that comes within the recovery time of the rise of ``rst_n`` may or may not count, so a receiver on the board should allow one edge more. After ``CONTROL.RX_RESET`` is cleared, the first word taken is on the pins at the third ``dig_dco`` rise after the register clears. The register clears 3 to 5 core cycles (22.5 to 37.5 ns) after the last sclk rise of the write frame, so that word is on the pins at the fifth, sixth or seventh ``dig_dco`` rise after that sclk rise. A synchronizer that settles late can make either count one higher.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - SPI access to ``u_tpl`` or ``u_gbl`` while buckets flow
     - The access waits for a cycle without a bucket at that memory, which comes within 8 core cycles. A bucket in the same turn reads the entry either before or after the write; the order is free. Write the memories outside ``ACCUMULATE`` for defined results.
   * - Stream and SPI read of the idle bank at once
     - The stream goes first. The SPI read is served in the next free cycle and is still in time.
   * - SPI read of the idle bank right after a swap
     - It waits for the last write of the old bank and returns the finished sum.
   * - SPI read of the snapshot while it is being written
     - The entry is read either before or after its write; the order is free. ``SNAP_BUSY`` tells you when the snapshot is complete.
   * - ``SNAP_ARM`` while ``SNAP_BUSY``
     - The capture restarts at the next bucket 0.
   * - ``RUN`` cleared and set again before the run has stopped
     - Only the value at each wrap counts.
   * - Any SPI access during ``rst_n``
     - Nothing is accepted. A frame that has seen an sclk rise before ``rst_n`` rises is ignored up to the next fall of ``spi_cs_n``. A frame whose ``spi_cs_n`` fell during ``rst_n`` is taken in full if its first sclk rise comes five core cycles or more after ``rst_n`` rises, and one whose first sclk rise comes earlier is either taken in full or ignored in full. In releases 1.0 to 1.3, such a frame can be taken one bit late if its first sclk rise comes within about two core cycles of the frame logic leaving reset.
   * - SPI access during the pipeline reset
     - As in the reset table.
   * - Digitizer words during the receiver reset
     - Dropped at the pins.
   * - A hardware event and a write of 1 to the same sticky ``STATUS`` bit in one cycle
     - The bit stays set.
   * - A ``CONTROL`` write in the cycle of a wrap
     - The wrap samples either the old or the new value; the order is free.
   * - ``PIPE_RESET`` set at the wrap that ends a period
     - Either the reset stops the swap, so ``IDLE_BANK`` is kept and ``OVERRUN`` does not set, or the swap completes first, so ``IDLE_BANK`` flips, ``OVERRUN`` sets if the bank was still due, and ``DUE`` then clears. In either case the bank that fills next is the one that ``IDLE_BANK`` does not name. In releases 1.0 to 1.3, a reset one or two core cycles after that wrap can flip ``IDLE_BANK`` without setting ``OVERRUN``.
   * - Coefficient writes while buckets flow
     - A bucket may use old and new coefficients mixed. Write them outside ``FILL``, ``ACCUMULATE`` and ``EMPTY`` for defined results.
   * - A burst read of space 4 that spans a swap
     - Words read after the swap come from the new idle bank. Read a bank within its own period.
   * - ``STREAM_EN`` cleared during a frame
     - The frame ends after the current byte and the bank stays due. It is sent again in full when ``STREAM_EN`` is set again.
   * - ``STREAM_EN`` set while a bank is due
     - The first byte comes within 40 core cycles of the write's last sclk rise, or of the old bank's last write if that comes later.
   * - ``DRAIN_ACK`` while the bank's frame is going out
     - ``DUE`` clears at once, and the frame goes on to its end.

The 110 MHz grade (release 2.0)
-------------------------------

Release 2.0 is the 110 MHz grade. It has the pins, pads, registers, addresses, memory spaces, frames and run control of release 1.3, and its ports behave as in release 1.3 in every case that this page gives, at the clocks of a ring with 110 MHz RF, except where the page names releases 1.0 to 1.3. The windows of the table in "Clock and timing at the pins" hold unchanged in ns. The grade adds no pipeline register, so every latency counted in core cycles, ``dig_dco`` rises or stream bytes is that of release 1.3, and only the times in ns follow the shorter periods. The grade also runs at the clocks of release 1.3, where the release 1.3 column holds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - 110 MHz grade
   * - ``core_clk``
     - 133.24 MHz, 7.505 ns
     - 146.67 MHz, 6.818 ns
   * - ``dig_dco``, one bucket a rise
     - 99.93 MHz, 10.007 ns
     - 110.0 MHz, 9.091 ns
   * - Turn of 256 buckets
     - 2.5618 us
     - 2.3273 us
   * - Phase unit, 2^-16 bucket
     - 0.1527 ps
     - 0.1387 ps
   * - ``str_clk``, a quarter of ``core_clk``
     - 33.31 MHz, 30.02 ns
     - 36.67 MHz, 27.272 ns
   * - Stream byte, every two core cycles
     - 15.01 ns
     - 13.636 ns
   * - Stream frame of 2052 bytes
     - 30.8 us, 12.0 turns, so N of 4 or more
     - 27.98 us, 12.0 turns, so N of 4 or more
   * - SPI burst read of a bank at 20 MHz
     - 0.82 ms, about 321 turns, so N of 9 or more
     - 0.82 ms, about 353 turns, so N of 9 or more
   * - Loss of alignment after a gap in the input
     - 8 core cycles, 60.0 ns
     - 8 core cycles, 54.5 ns
   * - Host access to ``u_tpl`` or ``u_gbl``, wait for a cycle without a bucket
     - within 8 core cycles, 60.0 ns
     - within 8 core cycles, 54.5 ns
   * - Bank ownership flips after the wrap that ends a period
     - in the following core cycle
     - in the following core cycle
   * - Reads of the idle bank after a swap wait for the old bank's last write
     - about 45 core cycles, about 338 ns
     - about 45 core cycles, about 307 ns
   * - SPI read of the idle bank right after a swap
     - ready within the two dummy bytes (800 ns)
     - ready within the two dummy bytes (800 ns)
   * - First word taken after ``rst_n`` rises
     - on the fifth ``dig_dco`` rise, 40 to 50 ns later
     - on the fifth ``dig_dco`` rise, 36.4 to 45.5 ns later
   * - ``CONTROL.RX_RESET`` clears after the last sclk rise of its write
     - 3 to 5 core cycles, 22.5 to 37.5 ns
     - 3 to 5 core cycles, 20.5 to 34.1 ns
   * - First word taken after ``RX_RESET`` clears
     - third ``dig_dco`` rise after the register clears, the fifth to seventh after that sclk rise
     - the same rises

The SPI timing (``spi_cs_n`` at least 20 ns before the first sclk rise, up to 10 ns after the last and at least 50 ns high between frames, the first frame at least 100 ns after ``rst_n``) and scan shift at 25 MHz are unchanged.

The stream pins change on the same core edges as in release 1.3. A byte and ``str_frame`` change on every second core rise, and ``str_clk`` changes on the core rise between two of them, so each ``str_clk`` edge still lies midway between two byte changes. One difference shows after ``rst_n``. Release 1.3 holds its stream registers in reset through the first two rises of its divided launch clock, which starts to run when ``STREAM_EN`` is first set, while the grade's stream registers leave reset with the core. The grade's first ``str_clk`` edge therefore comes two core cycles (one byte) earlier, and at every later edge ``str_clk`` has the opposite level to that of release 1.3 until the next ``rst_n``. ``str_frame`` is low and ``str_data`` is 0 through those cycles, because no frame can start before the first swap, and a receiver that captures on both edges takes the same bytes.

Release 3.0: rings of 64 to 512 buckets
---------------------------------------

Release 3.0 is a derivative of the 110 MHz grade for rings of any harmonic number H from 64 to 512. You set H in the register ``HARMONIC``, and the chip then counts turns of H buckets, judges the markers of a turn of H buckets and fills, sends and reads banks of H buckets. Every memory space of SPI spaces 1 to 4 holds 512 entries. The derivative has the pins, pads, clocks and registers of release 2.0 and runs at the clocks of both the grade and release 1.3. Where this page describes runs, periods, banks and frames, bucket 255 stands for bucket H-1 and a turn, bank or frame of 256 buckets for one of H buckets.

At reset H is 256, and the derivative behaves as release 2.0 in every case that this page gives. The one difference at its ports is that a frame with command bit 3 set in space 1, 2, 3 or 4 is taken, where release 2.0 ignores it.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x07
     - ``HARMONIC``
     - RW
     - bits 9:0, the harmonic number H. Reset 256. Reads 0 in every earlier release, so the value tells you which part you have.

Writing ``HARMONIC``. A write is taken only while ``CONTROL.RUN`` is 0, ``STATUS.STATE`` is ``IDLE``, ``STATUS.DUE`` is clear and no stream frame is in progress (a frame is in progress until ``str_frame`` falls after its last byte), and only if the whole 32-bit word written lies from 64 to 512. Any other write is refused: the register keeps its value and the sticky ``STATUS.REFUSED`` sets, as for a write refused during a pipeline reset. These rules ensure that every bank is drained with the H that filled it. To change H, clear ``RUN``, wait for ``IDLE``, drain or acknowledge the last bank, and then write the new value.

A taken write that changes H makes the chip unaligned at once, without ``MARK_ERR``. It discards buckets up to the next marker, which becomes bucket 0 of a turn of the new H. A taken write of the value that the register already holds changes nothing. ``TURNS`` goes on counting wraps through a change of H.

Turns of H buckets. The bucket counter wraps after bucket H-1, so bucket H-1 is the last bucket of a turn and the wrap is the bucket after it. The deconvolution of bucket 0 uses bucket H-1 of the turn before, and that of bucket H-1 uses bucket 0 of the turn after. Bucket b uses entry b of the templates and of the gain and baseline, so entries H to 511 are never used by a bucket. ``FILL`` and ``EMPTY`` each last one turn of H buckets, and a period is 2^N turns of H buckets.

Marker windows at H. The windows of release 1.1 and the rule of release 1.3 for header bit 5 hold at every H, with the turnover at bucket ceil(H/2) where a turn of 256 buckets has it at bucket 128:

- The window of turn k holds bucket H-1 of turn k-1 and buckets 0 and 1 of turn k. A marker on bucket H-1 or 1 of the window, or no marker on bucket 0, is one marker error of that window.
- A marker on buckets 2 to ceil(H/2)-1 is an error of the window before it, and on buckets ceil(H/2) to H-2 an error of the window after it. Buckets ceil(H/2) of turn k-1 to ceil(H/2)-1 of turn k are therefore judged together as window k.
- The wrap that ends a period without a marker on bucket 0 sets bit 5 in the headers of both periods, at every H.

The table of release 1.3 holds at every H when you read bucket 255 as H-1, bucket 254 as H-2, bucket 100 as any bucket from 2 to ceil(H/2)-1 and bucket 200 as any bucket from ceil(H/2) to H-2. At an even H the turnover is at H/2. At an odd H the middle bucket lies one bucket nearer the bucket 0 before it than the one after it, so it belongs to the window before it. At H = 175, for example, the turnover is at bucket 88. A missing marker with a stray one on bucket 87 of the same turn is one error of that turn's window: ``MARK_ERR`` sets and the period goes on. With the stray marker on bucket 88 instead, the two errors fall in two windows in a row, so the chip is unaligned at bucket 88 and a period in ``ACCUMULATE`` is broken.

Memory spaces of 512 entries. Spaces 1 to 4 hold 512 entries each, and bit 3 of the command byte is address bit 8 in these spaces, so the entry of a word is bit 3 followed by the eight address bits. A command with bits 6:4 not 0, with an unknown space, or with bit 3 set in space 0 is ignored for the rest of the frame.

.. list-table::
   :header-rows: 1

   * - Command bits
     - Field
   * - 7
     - direction, 1 for read
   * - 6 : 4
     - 0
   * - 3
     - address bit 8 in spaces 1 to 4 (entries 256 to 511 when set), and 0 in space 0
   * - 2 : 0
     - space

A burst goes on with the next address modulo 256 inside the half that bit 3 selects: after entry 255 comes entry 0, and after entry 511 comes entry 256. With bit 3 clear every access is therefore that of release 2.0. To load templates or gain and baseline for buckets 256 to H-1, write them in a frame with bit 3 set.

A bank holds the sums of buckets 0 to H-1 in entries 0 to H-1 of space 4. Entries at or above H are not written in a period and read what they last held. A bank of more than 256 buckets is read over SPI in two frames: buckets 0 to 255 with bit 3 clear from address 0, then buckets 256 to H-1 with bit 3 set from address 0. Acknowledge the bank with ``COMMAND.DRAIN_ACK`` after both frames.

Snapshot. ``COMMAND.SNAP_ARM`` writes the next H aligned buckets from bucket 0 on to entries 0 to H-1 of space 3, and ``SNAP_BUSY`` clears after bucket H-1. Entries at or above H keep what they held.

Stream frame. A frame carries the header of release 2.0 and then buckets 0 to H-1, so it has 4 + 8H bytes: 516 at H = 64, 2052 at H = 256 and 4100 at H = 512. Bucket b still takes bytes 4 + 8b to 11 + 8b.

Times at H. The derivative adds no pipeline register, so every latency counted in core cycles, ``dig_dco`` rises or stream bytes is that of release 2.0. The table gives the figures at the grade's clocks. At the clocks of release 1.3, every time counted in core cycles, ``dig_dco`` rises or stream bytes is longer by 7.505/6.818, while the SPI times stay, so an SPI drain takes about 321 turns at every H.

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 15 15

   * - Figure
     - At H
     - H = 64
     - H = 256
     - H = 512
   * - ``core_clk``
     - 146.67 MHz, 6.818 ns
     - 6.818 ns
     - 6.818 ns
     - 6.818 ns
   * - ``dig_dco``, one bucket a rise
     - 110.0 MHz, 9.091 ns
     - 9.091 ns
     - 9.091 ns
     - 9.091 ns
   * - Turn of H buckets
     - H x 9.091 ns
     - 0.5818 us
     - 2.3273 us
     - 4.6545 us
   * - Core cycles a turn
     - 4H/3
     - 85.3
     - 341.3
     - 682.7
   * - Phase unit, 2^-16 bucket
     - 0.1387 ps
     - 0.1387 ps
     - 0.1387 ps
     - 0.1387 ps
   * - ``str_clk``, a quarter of ``core_clk``
     - 36.67 MHz, 27.272 ns
     - 27.272 ns
     - 27.272 ns
     - 27.272 ns
   * - Stream byte, every two core cycles
     - 13.636 ns
     - 13.636 ns
     - 13.636 ns
     - 13.636 ns
   * - Stream frame of 4 + 8H bytes
     - (4 + 8H) x 13.636 ns, 12 + 6/H turns
     - 7.04 us, 12.1 turns
     - 27.98 us, 12.0 turns
     - 55.91 us, 12.0 turns
   * - SPI burst read of a bank at 20 MHz
     - (64H + 32 a frame) x 50 ns, one frame up to H = 256 and two above
     - 0.21 ms, about 355 turns
     - 0.82 ms, about 353 turns
     - 1.64 ms, about 353 turns
   * - Loss of alignment after a gap in the input
     - 8 core cycles
     - 54.5 ns
     - 54.5 ns
     - 54.5 ns
   * - Host access to spaces 1 and 2, wait for a cycle without a bucket
     - within 8 core cycles
     - 54.5 ns
     - 54.5 ns
     - 54.5 ns
   * - Bank ownership flips after the wrap that ends a period
     - in the following core cycle
     - 6.818 ns
     - 6.818 ns
     - 6.818 ns
   * - Reads of the idle bank after a swap wait for the old bank's last write
     - about 45 core cycles
     - about 307 ns, about half a turn
     - about 307 ns
     - about 307 ns
   * - SPI read of the idle bank right after a swap
     - ready within the two dummy bytes
     - 800 ns
     - 800 ns
     - 800 ns
   * - First word taken after ``rst_n`` rises
     - on the fifth ``dig_dco`` rise
     - 36.4 to 45.5 ns
     - 36.4 to 45.5 ns
     - 36.4 to 45.5 ns
   * - ``CONTROL.RX_RESET`` clears after the last sclk rise of its write
     - 3 to 5 core cycles
     - 20.5 to 34.1 ns
     - 20.5 to 34.1 ns
     - 20.5 to 34.1 ns
   * - First word taken after ``RX_RESET`` clears
     - third ``dig_dco`` rise after the register clears, the fifth to seventh after that sclk rise
     - the same rises
     - the same rises
     - the same rises

Bounds on N. A stream frame takes about 12 turns and an SPI drain about 353 turns at every H from 64 to 512, because both grow with H as the turn does. The stream therefore needs N of 4 or more and SPI alone N of 9 or more, as in release 2.0. The SPI figure counts only the frames' bits, so leave room for the gaps between your frames and for the ``DRAIN_ACK`` write.

The ``REFUSED`` bit of ``STATUS`` (bit 13) also sets on a refused ``HARMONIC`` write. Release 3.0 keeps every other register, address, reset value and flag of release 2.0.
