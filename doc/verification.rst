.. ----------------------------------------------------------------------------
.. verification.rst -- rift-tcon top-level test plan
.. ----------------------------------------------------------------------------

=====================================
rift-tcon verification plan
=====================================

1 Testbench
===========

The top-level testbench ``rift_tcon_tb`` (tb/rift_tcon_tb.sv) is written from
the design specification and the interface specification alone. It drives
the chip only at its pins and instantiates ``rift_tcon`` once as ``dut``. It
builds with Verilator (``--binary --timing``) and takes one run per
``+test=NAME`` argument, with ``+period_ns`` setting the core clock. Every run
ends in ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog of 2 ms of
simulated time (3 ms for ``workload``, 5 ms for ``rate_mix`` and 6 ms for
``reset_random``).

Each clock runs at its specified period from a random phase. The reset
``rst_n`` is held low for 100 ns, the specification's minimum. A run takes
its random choices from ``+seed`` where given and otherwise from the
simulator's seed.

The bench contains four parts.

* The host link model counts credits exactly as in section 2.2 of the
  interface specification. It reads ``hl_credit`` 3 ns after each ``hl_clk``
  edge, where it already holds its value for the next edge. It counts one
  credit per edge at which ``hl_credit`` is 1 and sends a word in every cycle
  after one in which it holds a credit. Data change at a random time from
  1.0 to 4.5 ns after the edge, inside the input window. It stops sending
  before the ring frame that sets ``LINK_RST`` or ``DEC_RST``, counts the
  credits that still come during the frame, and zeroes its count at the
  first rr_clk edge after it. It checks that ``hl_credit`` is 0 from 63.3 ns
  after the rr_clk edge that samples the frame's last bit until the release,
  that the first 32 credits after a release come in 32 successive cycles
  and that it never holds more than 32 credits. A case can be sent several
  times over in one stream. In test mode the model follows ``core_clk``,
  which then clocks the link.
* The register ring master sends 25-bit frames as in section 4.1 of the
  interface specification. It drives ``rr_din`` 20 ns after the rising edge
  and reads ``rr_dout`` 60 ns after it. In test mode it follows ``core_clk``
  at the same fractions of its period. Frames can follow each other with no
  idle cycle. The master checks that ``rr_dout`` is 0 outside the data bits
  of a read frame.
* The panel monitor samples the panel outputs on the rising edge of
  ``pnl_clk``. After each release of the pixel domain it counts the edges to
  the first vertical sync, which places the raster at the first line of the
  vertical front porch. From there it predicts ``pnl_de``, ``pnl_hs`` and
  ``pnl_vs`` for every pair from the committed timing and polarity, and it
  compares every pixel of every mapped frame with NAME.pixels.hex. While the
  pixel domain is in reset it checks that the outputs are idle and that
  ``pnl_clk`` is low.
* The sequences load the cases of tests/cases/, program the ring, queue the
  stream and read the status counters after a ``SNAP``.

A stream frame is mapped onto the panel frame that the decoder must join.
Streams start at the release of ``PIX_RST`` or at least 2 us from any panel
frame start, so the frame that the decoder joins is known. Frames that a
reset abandons leave the map. ``PIX_RST`` alone leaves the words that the
chip has taken in its FIFO and stream buffer, up to 2762 of them, so the
frames held there are mapped ahead of any stream sent after the release. A
run fails when a mapped frame is not seen.

The testbench sizes the horizontal blanking of the small cases so that one
line time covers the largest block row of the case at 80% of the link rate.
The vertical blanking is 4 lines. The workload keeps the reset values of
horizontal timing, because the rate bound in section 3.5 of the design
specification is given for them.

2 Runs
======

The following table lists the runs and the specification sections that each
one checks. Sections marked I are in the interface specification and the
others in the design specification.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - Checks
     - Sections
   * - ``workload``
     - Case workload, 1920 x 16 pixels, three frames of every block mode near
       the rate bound, with the link at its full rate. Every pixel, every
       counter, no underrun in joined frames, 32 credits back at the end.
       Prints ``FIGURE decode_mpixel_s`` from ``STAT_BLOCKS`` and
       ``STAT_BUSY`` after a ``SNAP``. Then ``STAT_UNDERRUN`` exactly: 60 x 16
       for the next panel frame, which the decoder does not join. The first
       workload frame is then sent alone into a 1920 x 20 panel frame, so the
       decoder stalls after eight of its ten block rows and exactly the 60 x 4
       chunks of the last four lines are underruns. That frame also counts in
       ``STAT_LATE`` and adds 1920 blocks.
     - 3, 3.5, 3.6, 4.2, 6, 8, I 2, I 3
   * - ``modes``
     - Case modes, every block mode and field edge, payload words 0xFFF.
       Every pixel and every counter from NAME.info.hex. Then case narrow,
       32 x 8 pixels, committed as a new picture size. At this width every
       dy = 1 vector is served from the current block row (section 4.3 of the
       design specification), including dx = 31 at the start of a block row,
       where the reconstructed column is forwarded, and beyond the right edge
       and in block row 0, where it is not. Every pixel, and every counter
       summed over both cases, with each chunk of the frames between them
       counted as an underrun.
     - 3.3, 3.4, 4.3, 6.2
   * - ``errors``
     - Case errors, short and long frames, an invalid marker, a reserved mode,
       a residual width of 9 and a midpoint q of 9, each followed by a good
       frame. Every pixel and every counter. At a search range of 64 no
       vector can be out of range, so that error is not in the case.
     - 3.6, 6.2
   * - ``rate_mix``
     - Two cases at the reset timing, the link at its full rate. Case
       rate_mix has two frames of 1920 x 8 whose block rows hold 165
       midpoint blocks of 6 bits and 75 prediction blocks of 400 bits, the
       small ones first in even rows and last in odd rows, 2583 or 2584
       words each. Case rate_stuffed follows, one frame of 1920 x 80 whose
       block rows hold 38 prediction blocks of 400 bits with every residual
       -1, so that each whole residual word is 0xFFF and stuffed, and 202
       midpoint blocks of 6 bits, large ones first in even rows, 2558 to
       2560 words each. Every row is within the rate bound. Every pixel and
       every counter, no underrun in either case, and exactly 60 x 8 for the
       panel frame between them, which the decoder does not join.
     - 3.5, 5.3, 6.3, I 2.2
   * - ``credits``
     - 32 credits after reset and none more without a word. With the panel
       in reset the decoder waits to join, and case frames, sent three
       times over, fills FIFO and stream buffer until credits stop. The chip must
       then have taken 2762 to 2795 words: 32 in the FIFO and 2730 in the
       buffer, and at most the rest of the buffer's stage and queue (204
       bits), the marker, the 12 payload words and the two-word stage of
       the unpacker beyond. Words sent with the FIFO full and no credit are
       dropped, counted exactly in ``STAT_DROPPED`` and kept out of the
       stream. Words sent in ``LINK_RST`` are not counted. 32 credits after
       ``LINK_RST`` and after ``DEC_RST``, one credit per word read. Then
       ``rst_n`` over snapshots of nonzero ``STAT_BLOCKS``, ``STAT_BUSY``,
       ``STAT_FRAMES`` and ``STAT_DROPPED``: every counter reads 0 until
       the next ``SNAP``.
     - 5.2, 5.3, 8, I 2.2, I 4, I 5
   * - ``ring``
     - ID, reset value of every register, read back, bits above each range,
       writes to read-only registers and to unused addresses, W1C of
       ``FLAGS``. A ``COMMIT`` while one is pending is refused and flagged
       and leaves the bank. A pending commit applies at the release of
       ``PIX_RST``. A shadow write after ``COMMIT`` waits for the next
       commit. A new picture size applies in both domains at one frame start.
       Counters read the snapshot until the next ``SNAP``. Nine commits land
       between about 170 ns before and 50 ns after a frame start, each with
       a stream of the new size joining that frame start. The first
       horizontal sync of the frame shows which bank the panel took, and the
       joined frame must then match in the same size. The run fails unless
       the commits fall on both sides of the frame start.
     - 7, 8, I 4
   * - ``reset_link``
     - Case frames sent four times over, so that FIFO and stream buffer
       fill while the decoder follows the panel. ``LINK_RST`` of minimum
       length in mid-frame with the buffer full, and at the first vertical
       blanking that finds FIFO and buffer full and no credit held. Credits
       may come until 63.3 ns after the rr_clk edge of the ``CTRL`` frame
       and never after. Words in every cycle around each release until the
       first credit. The first word goes out in the cycle after the first
       credit. The next full frames match at the right lines, and the
       counters agree.
     - 2.2, 2.3, 5.2, 5.3, I 2.2
   * - ``reset_dec``
     - As ``reset_link`` for ``DEC_RST``. The panel raster runs on unbroken
       and underruns are counted.
     - 2.2, 2.3, 6.2, 6.3
   * - ``reset_pix``
     - ``PIX_RST`` in mid-frame with the host streaming and a commit pending.
       Idle outputs in reset, the raster restarts at the vertical front
       porch with the committed bank, the interrupted frame counts in
       ``STAT_LATE`` and the next stream frame joins the next frame start.
       Then ``PIX_RST`` with the decoder idle.
     - 2.2, 6.2, 7, I 3.2
   * - ``reset_chip``
     - Idle outputs from the second pix_clk edge at power-up. ``rst_n`` of
       100 ns in mid-frame, in vertical blanking and with every soft reset
       set. Words in every cycle around the release, a ring read of ``ID``
       in the first ring cycle after the synchronizer releases, the full
       frames after it. Then, with SYNC_POL 2 running, ``rst_n`` falls
       between two pix_clk edges while both syncs are active, and from the
       next edge until ``PIX_RST`` clears hsync is 0, vsync 1, ``pnl_de``
       and ``pnl_data`` 0. ``PIX_RST`` written to take effect in the same
       place keeps SYNC_POL 2, so from the first pix_clk edge in reset the
       syncs show 1 and 0.
     - 2.2, 2.3, I 2.2, I 3.2, I 4.1
   * - ``reset_random``
     - Two sequences of six resets in one run, the first from ``+seed`` and
       the second from the next seed, each from power-up. The twelve resets
       are each of the nine kinds once and three more, in random order:
       ``LINK_RST``, ``DEC_RST`` and ``PIX_RST`` alone or together at
       minimum length, ``rst_n`` alone, or ``rst_n`` during soft resets,
       each from a random point of the traffic. Before ``PIX_RST`` alone the
       host ends the frame that it is sending and stops. The decoder
       abandons its frame at the release unless the panel had read the last
       chunk of line V_ACTIVE - 4, which its last block row waits for,
       before the reset. The frames held in the chip then follow in order,
       one per panel frame, ahead of the stream sent after the release. The
       next full frames after each reset match.
     - 2.2, 2.3, 3.6, 5.3, 6.1
   * - ``test_mode``
     - ``test_mode`` rises while ``PIX_RST`` holds the panel with a commit
       pending, and the raster starts at once with the committed bank, clocked
       by ``core_clk``. Every soft reset bit is set in mid-frame with the host
       streaming and reads back, but the stream, credits and raster run on.
       The bits are cleared while the decoder works on a block row, and
       ``test_mode`` falls 6 ns after that write, within the two ``core_clk``
       cycles that a synchronizer cleared by a soft reset bit would take to
       release. Every frame before and after matches, with every counter.
       ``scan_out`` is not checked here, because a scan-stitched netlist
       drives the chain on it. Then, after a reset of 100 ns in functional
       mode, the link carries 42 words, whose Gray write pointer (63) has
       every bit set, and the decoder, with the panel running, reads them
       all. ``rst_n`` of 100 ns follows with every clock stopped low, in
       test mode, where every domain takes ``rst_n`` directly, so that the
       reset alone must clear every flop. After the release the clocks run
       on in test mode and the host must get exactly its 32 credits, in one
       run. Test mode then ends with the clocks stopped, and after a reset
       of 100 ns in functional mode every frame of the case and every
       counter matches.
     - 2.1, 2.2, 2.3, 9, I 1, I 2.2

In functional mode a soft reset bit is set in one ring frame and cleared in
the next, so it stays set for 25 ring cycles (2.5 us). This is the shortest length that the
ring can give, and it is above the specification's minimum of 300 ns.

3 Design review findings
========================

The following table gives the runs that cover each finding of the design
review (rift-tcon design review) that the testbench can reach.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Covered by
   * - R1
     - ``reset_link`` (FIFO full in vertical blanking, mid-traffic, words in
       each cycle around the release), ``reset_chip`` (words around the
       release of ``rst_n``) and ``credits``
   * - R2
     - ``reset_dec`` and ``reset_pix`` (mid-frame, next frame at the right
       lines), ``errors`` (short and long frames)
   * - R4
     - ``ring`` (shadow write after ``COMMIT``, ``COMMIT`` while pending,
       picture size in both domains at one frame start)
   * - R8, R10
     - ``workload`` (full link rate at the bound, no underrun, throughput
       figure)
   * - C1
     - ``reset_dec`` and ``modes`` (payload 0xFFF)
   * - C3
     - ``reset_pix`` (commit pending in ``PIX_RST``)
   * - C4
     - ``ring`` (commits around a frame start)
   * - L1
     - ``rate_mix`` (cases rate_mix and rate_stuffed, no underrun) and
       ``credits`` (words that FIFO and stream buffer take)
   * - L4
     - ``reset_link`` and ``reset_dec`` (credits until 63.3 ns after the
       ring edge, FIFO and stream buffer full at the reset),
       ``reset_random``
   * - L5
     - ``reset_random`` (frames held in the stream buffer across
       ``PIX_RST`` alone)

4 Limits
========

The resets land at random points, so the cycles of each transfer between
clocks that they hit are sampled and not enumerated. ``PIX_RST`` alone is
never made to take effect within 24 pixel pairs of the panel's read of the
last chunk of line V_ACTIVE - 4, because the specification does not give to
the cycle whether the decoder then ends its frame. Because the host ends
its frame before ``PIX_RST`` alone, no run cuts a frame there and lets the
next stream's marker end it short. Scan shift is not run
by this testbench. The exact count of underruns and of words dropped around
a release depends on synchronizer timing, so the bench checks them against
bounds.

Case rate_stuffed has 40 block rows, which keeps the run near 8 s. The rate
model (``make rate-model``) puts the first underrun of this pattern at row
4 with a buffer of 1024 words, at row 14 with 2000 words and at row 34 with
2100 words, and finds none in 40 rows at 2130 words. The run therefore
catches a buffer about 70 words or more below the threshold of 2168 words,
but not one just below it, whose first underrun comes after 100 or more
rows. Against the RTL of commit f7eb918, whose buffer held 1024 words, the
run fails as the model predicts: the first wrong pixels are in line 8 at
column 202 (block row 4, chunk 6), ``STAT_UNDERRUN`` reads 4560 where 480
are expected, and the frame ends late. The run ``credits`` fails there too,
with 1078 words taken.

A lost reset on the second flop of a synchronizer cannot be seen at the
pins while the clocks run through the reset: the flop takes the cleared
first stage before the release. The run ``test_mode`` stops every clock for a
reset in test mode, where the synchronizers are bypassed, so that such a
flop keeps its value into the first cycle after the release. On the FIFO's
write pointer the read side then sees words that were never written and
returns credits for them.

The synchronizer reset probe (``make sync-probe``, ``tests/sync_probe/run.sh``)
builds the bench with each of the RTL's 68 synchronizer instances in turn
given a second flop without reset, runs every bench run of ``design.json``
against each (seed 1), and fails if a run fails on the RTL as written or if
one of the FIFO write pointer or read-ready synchronizers survives. Its run
on commit f0ea62d caught 8 of 68: the
six write pointer bits and the read side's ready level by ``test_mode``, and the
reset block's link synchronizer by ``reset_random`` (seed 2). Its run on
commit e7ab498, with the soft reset synchronizers of ``clk_rst`` and the
12 bench runs of the stream buffer, caught 9 of 68: the same seven in the
FIFO by ``test_mode``, and the two pixel reset synchronizers by
``reset_chip``; neither link domain synchronizer of the reset block is caught. Its
run on commit 99a476d (the RTL of release 1.2, at 4 jobs, 16 minutes)
caught the same 9 of 68 by the same runs. The other
59 survive every run, and are listed here as a weakness of the bench. No run
or proof shows whether they are equivalent. From reading the RTL, not from
a run: the link side's copy of the FIFO read pointer is read only once the
read side's ready level has risen, two cycles after the release, and the
slot progress, commit and snapshot synchronizers carry values that the
reset clears on both sides. The probe was seen to fail with the runs
``workload``, ``reset_chip`` and a ``test_mode`` that had no reset with
stopped clocks, since the write pointer synchronizers then survive.

A lost reset on a snapshot register shows at the pins only when the register
held a value other than 0 at ``rst_n``, since the bench check's RTL
simulation starts every register at 0. The run ``credits`` reads every
counter after ``rst_n`` with nonzero snapshots of ``STAT_BLOCKS``,
``STAT_BUSY``, ``STAT_FRAMES`` and ``STAT_DROPPED`` in place. With the reset
of the ``STAT_DROPPED`` snapshot taken out of ``hl_rx`` (its line
``snap_dropped <= 16'd0;`` left empty) in the RTL of commit 01603e9,
``signoff run --only bench`` fails the run ``credits`` alone (17 of 18
items), reading 0x002e from ``STAT_DROPPED`` after ``rst_n``. The snapshots
of ``STAT_ERRORS``, ``STAT_SHORT``, ``STAT_LONG``, ``STAT_LATE`` and
``STAT_UNDERRUN`` are 0 at that ``rst_n``, and no run reads them after an
``rst_n`` that found them nonzero, so a lost reset there is not caught; nor
is a lost reset of a bit of the other four that is 0 at that ``rst_n``,
such as a high bit of ``STAT_BLOCKS`` or ``STAT_BUSY``. This is known from
reading the bench, not from a run.

5 Checks outside the bench
==========================

The reset-domain check (``make reset-domains``, ``tests/reset_domains/``, in
``make ci``) elaborates the RTL with Yosys, flattens it, ties ``test_mode``
to 0 and follows the asynchronous reset of every flop back through buffers,
inverters and the test-mode muxes. The reset must come from ``rst_n`` or
from a flop of the reset flop's own clock. On the RTL before the soft
resets were synchronized it failed on 8 flops, and on commit 9f10906 it
passes with 1394 flops checked. It was also seen to fail on an empty
netlist, a missing module and a reset taken from a flop of another clock.
It does not check that a flop reset straight from ``rst_n`` is released
through a synchronizer.

The rate model (``make rate-model``, ``model/rate_model.py``, outside CI)
plays the rate patterns of the design specification, section 3.5, through
a cycle model of the link, credits, FIFO, stream buffer, unpacker and slot
hand-off, and fails on any underrun. It fails at a buffer of 1024 or 2000
words (``RATE_BUFFER``) and passes at the design's 2730.
