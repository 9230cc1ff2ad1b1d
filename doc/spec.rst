.. ----------------------------------------------------------------------------
.. spec.rst -- rift-tcon design specification
.. ----------------------------------------------------------------------------

=====================================
rift-tcon design specification
=====================================

1 Design
========

rift-tcon is a timing controller for a 1920 x 1200 panel. It takes a
compressed stream of about 8 bits per pixel over a 12-bit host link, decodes
it in 8 x 2 pixel blocks and drives the panel with two 24-bit pixels per
pixel-pair clock, with horizontal and vertical sync and data enable. The chip
is flat in IHP SG13G2: a ring of 95 pads around one core, top module
``rift_tcon``, with the core logic in ``tcon_core``.

The decoder rebuilds one column of two pixels per core cycle, so one block
takes 8 cycles. At 120 MHz that is 240 Mpixel/s against the 138 Mpixel/s
that the panel needs. Decoded lines are handed to the pixel clock through
three line slots, and the previous block row's bottom line is kept in a
line-above store for vertical prediction. Configuration and status are on a
serial register ring. The ports, the link and ring protocols and the
register map are given in the interface specification (rift-tcon interface
specification).

The main sizes are these.

====================== ===================== =======================================
Item                   Value                 Note
====================== ===================== =======================================
Picture                1920 x 1200           width and height set by registers
Block                  8 columns x 2 lines   one block row is two lines
Blocks per block row   240                   at a width of 1920
Block rows per frame   600                   at a height of 1200
Search range R         64 columns            ``SEARCH_RANGE``, 16 to 64 in steps of 8
Colour history         32 entries            24 bits each
Host FIFO              32 words              12 bits each
Stream buffer          2730 words            bit-packed in one 512 x 64 SRAM
Line slots             3                     one panel line each
Slot chunk             32 pixels             60 chunks per line at 1920
====================== ===================== =======================================

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The design has four clocks that are asynchronous to each other and one
forwarded clock.

========== ================= ========== ==========================================
Clock      Source            Period     Logic
========== ================= ========== ==========================================
core_clk   pad ``core_clk``  8.333 ns   FIFO read side, unpacker, decoder, window,
                                        line-above store, slot write ports, counters
hl_clk     pad ``hl_clk``    10.0 ns    link capture, FIFO write side, credit return
pix_clk    pad ``pix_clk``   12.987 ns  slot read ports, timing generator, panel outputs
rr_clk     pad ``rr_clk``    100 ns     register ring
pnl_clk    port ``pnl_clk``  12.987 ns  pix_clk inverted, forwarded to the panel
========== ================= ========== ==========================================

In mode ``func`` every clock runs as listed. In mode ``shift`` the port
``test_mode`` is 1 and a clock mux at the root of hl_clk, pix_clk and rr_clk
selects core_clk, which then runs at 40 ns.

2.2 Resets
----------

``rst_n`` asserts asynchronously and is released in each domain by that
domain's two-flop synchronizer. The link follows the core stream reset, as
for ``LINK_RST`` below, and leaves ``rst_n`` at most 63.3 ns after it rises.
The register ring's ``CTRL`` register holds
three soft resets. A soft reset bit enters every domain that it clears
through a two-flop synchronizer of that domain, so the reset asserts and
releases at that domain's clock edges and never clears a flop between them.
In the core domain the stream and decoder resets are registered once more
from the synchronized bits, so that both resets of ``DEC_RST`` change at
the same core_clk edge; those two flops are reset by the core domain's
synchronized chip reset, and ``rst_n`` itself reaches only the two flops of
each synchronizer. Counted from the rr_clk edge that samples the last data bit of the ``CTRL``
frame, the core reset asserts at the third core_clk edge and the pixel reset
at the second pix_clk edge, one edge later after a metastable first stage.
The link reset follows the core reset through a synchronizer of its own and
asserts two or three hl_clk edges after it, at most 63.3 ns after the rr_clk
edge, so the FIFO's read side is always in reset before its write pointer
clears. Release takes the same paths when the bit is written back to 0. The
following table gives the scope of each reset.

=========== ================================================ ==============================================
Reset       Clears                                           Other domains
=========== ================================================ ==============================================
rst_n       everything, counters and configuration included
LINK_RST    link capture, credit return, both FIFO sides,    the decoder abandons its frame and waits for
            stream buffer, unpacker and frame control        the next frame start marker
DEC_RST     link capture, credit return, both FIFO sides,    the panel runs on and counts underruns until the
            stream buffer, unpacker, frame control and       decoder joins again at a panel frame start
            decoder
PIX_RST     timing generator and slot read side              the decoder stalls on slot space, then abandons
                                                             its frame and joins at the next panel frame start
=========== ================================================ ==============================================

The following state is cleared by ``rst_n`` alone and survives every soft
reset, so that a soft reset of one domain never creates a false edge or a
false acknowledge in another.

* every toggle that crosses clocks and the receiving side's copy of it (frame
  start, decoder join, commit request and acknowledges, snapshot request and
  acknowledges);
* the running slot progress counters and their Gray copies (section 6.3);
* the configuration in effect in the core and pixel domains, and the committed
  bank;
* the status counters and their snapshots.

The host must stop sending before the ring frame that sets ``LINK_RST`` or
``DEC_RST``, and set its credit count to zero at the first rr_clk edge after
that frame,
because the FIFO and the credit return are cleared (section 5.2). Credits can
still arrive during the 2.5 us of the frame, and ``hl_credit`` stays 0 from
the first rr_clk edge after the frame until the reset is released. After the release the host
waits for new credits.

``CTRL`` resets to ``PIX_RST`` = 1, so the panel outputs stay idle after
power-up until software has written the panel timing and cleared
``PIX_RST``. The link and the decoder run from the release of ``rst_n``.

2.3 Minimum reset lengths
-------------------------

``rst_n`` must be low for at least 100 ns, which covers one period of every
clock, so that every reset synchronizer sees it. A soft reset bit must stay
set for at least 300 ns. This covers the assertion in every domain (at most
63.3 ns for the link) and every handshake that the reset clears (section
6.3). Two
successive ring frames are 2.5 us apart, so this minimum is always met when
the bit is set in one frame and cleared in the next.

In test mode the reset synchronizers are bypassed and every domain takes
``rst_n`` directly. The soft reset bits then have no effect.

3 Stream syntax
===============

3.1 Words, stuffing and the frame start marker
----------------------------------------------

The host link carries 12-bit words. The payload is the concatenation of the
words, most significant bit first. The word value 0xFFF is an escape. In the
payload every 0xFFF is followed by a stuffing word 0x000, which the unpacker
removes. An escape followed by any other word is a marker. The two words of a
marker are never payload, so payload can never imitate a marker and a marker
is always word-aligned.

========== ======================== =========================================
Words      Meaning                  Action
========== ======================== =========================================
FFF 000    payload word 0xFFF       one payload word
FFF 001    frame start marker       ends the previous frame, starts a new one
FFF other  invalid marker           counted in ``STAT_ERRORS``, ends the frame
========== ======================== =========================================

A frame is a frame start marker followed by the blocks of the frame in raster
order, block rows from top to bottom and blocks from left to right. The first
block starts at the most significant bit of the word after the marker. After
the last block the host fills the rest of the current word with zeros. Every
whole word between that word and the next marker is excess. The words of a
frame, stuffing included, are also bounded per block row (section 3.5).

3.2 Block header
----------------

Each block starts with a 2-bit mode. Fields are unsigned and most significant
bit first unless stated otherwise.

====== ==================== ==============================================
Mode   Name                 Header fields after the mode
====== ==================== ==============================================
00     prediction           dy (1), dx (6), q (3), k (4)
01     pattern              n - 1 (2), literal flags (4), n palette entries
10     midpoint fallback    q (4)
11     reserved             stream error
====== ==================== ==============================================

3.3 Block modes
---------------

**Prediction.** With dy = 0 the field dx holds dx - 1 and the block copies
the current block row dx columns to the left, so both lines of column x
predict from column x - dx of the same line. With dy = 1 the field dx is a
6-bit two's complement offset and both lines of column x predict from
column x + dx of the line above the block row. The search range R bounds the
vector: 1 <= dx <= R for dy = 0 and -R/2 <= dx <= R/2 - 1 for dy = 1. A
vector outside these ranges is a stream error. At the chosen R of 64 every
value of the 6-bit field is in range, so this error cannot occur, and the
check only acts at a smaller R.

After the header come 48 residuals, 6 per column for columns 0 to 7. In each
column the order is top red, top green, top blue, bottom red, bottom green,
bottom blue. Each residual is a k-bit two's complement value r, with
0 <= k <= 8 (k = 0 means no residual bits and r = 0). A k above 8 is a stream
error. The sample is

    sample = clip(prediction + (r << q), 0, 255)

**Pattern.** The field n - 1 gives a palette of n = 1 to 4 colours. Literal
flag i (most significant flag first) says whether palette entry i is a
literal. The flags of entries at or beyond n are read and ignored. Then come
the n entries in order. A literal is 24 bits (red, green, blue, 8 bits each).
Any other entry is a 5-bit index into the colour history. Palette entries at
or beyond n read as grey (128, 128, 128). Then come 16 palette indices in
column order, top before bottom in each column, each of w bits, where w is 0
for n = 1, 1 for n = 2 and 2 for n = 3 or 4.

**Midpoint fallback.** The field q (0 to 8; above 8 is a stream error) gives
the number of dropped low bits. After the header come 48 codes of 8 - q bits
in the residual order above. The sample is

    sample = (code << q) | (1 << (q - 1))   for q >= 1
    sample = code                            for q = 0

With q = 8 the block has no code bits and every sample is 128.

3.4 Prediction sources and the colour history
---------------------------------------------

Samples outside the picture read as 128. This covers columns left of 0 or at
or right of the picture width, and the line above block row 0. Prediction
always uses reconstructed samples, so a vector may point into the same block,
one column back at the least.

The colour history holds 32 colours, index 0 the most recent. It is set to
black (all entries 0x000000) at the start of every block row. A pattern block
looks its indices up in the history as it stood before the block. After the
block the history becomes the block's n palette colours in entry order,
followed by the old entries that no index of the block referred to, in their
old order, cut to 32 entries. Literals are not compared with the history, so a
literal equal to a history colour leaves both in place.

3.5 Sizes and the rate bound
----------------------------

The following table gives the size of each block mode.

=============== ============ =========== ========================
Mode            Header bits  Column bits Largest block
=============== ============ =========== ========================
prediction      16           6 k         400 bits (k = 8)
pattern         8 + entries  2 w         136 bits (4 literals)
midpoint        6            6 (8 - q)   390 bits (q = 0)
=============== ============ =========== ========================

The largest block is 400 bits. The unpacker takes the header and the first
column of a block in one cycle, at most 108 bits (a pattern block with four
literals).

The link carries 1.2 Gbit/s. The decoder can lead the panel by one block row
only, so the link cannot bank vertical blanking, and during active lines it
must deliver a block row in two line times, 27.01 us at the standard timing
(2 x 1040 x 12.987 ns). That is 2701 link words. A stream for rift-tcon must
therefore keep every block row within 1.36 W words
for a width of W pixels, 2611 words (8.16 bits per pixel) at 1920. A block row
counts the words from the one that holds its first bit to the one that holds
its last, stuffing words included and marker words not, so neighbouring rows
can share a word. This leaves 3.4% of the link for the credit round trip and
for phase between the link and the panel.

The bound holds for any mix and order of block sizes only because the
stream buffer (section 5.3) lets the link run ahead of the decoder. The
decoder spends 8 core cycles on every block, in which the link carries 80
bits, so during a run of small blocks the link's words must wait. Runs
cross block rows. Rows that alternate between 75 blocks of 400 bits
followed by 165 blocks of 6 bits (midpoint with q = 8) and the reverse
order, 2583 words each, make runs of 330 small blocks (22.0 us). With 38
blocks of 400 bits whose residual words are all 0xFFF, so that every word
is stuffed, and 202 of 6 bits (2560 words), the runs are 404 blocks long
(26.9 us). Over a whole frame at the standard timing the rate model
(``make rate-model``, a cycle model of the link, credits, FIFO, stream
buffer, unpacker and slot hand-off) needs a buffer of 1771 words for the
first pattern and 2168 for the second, the worst that a random search of
1096 row mixes within the bound found. A buffer just below the threshold
loses a little time every two rows, so the first underrun comes only after
100 or more rows. The stream buffer holds 2730 words, 562 above the worst
threshold, and the model then finds no underrun in these patterns or in the
testbench's mixed rows, where the 32-word FIFO alone gave 75 a frame.

Words that wait must later enter the decoder faster than the link delivers
them, so the unpacker takes up to two words per cycle. A block of b bits
then enters in b / 24 cycles and is issued in 8, so a row of 75 blocks of
400 bits and 165 of 6 bits needs 165 x 8 + 75 x 17 = 2595 core cycles
(21.6 us) of the 27.01 us of two lines, against 3870 cycles (32.3 us) at
one word per cycle. The rate is given for the standard
timing. With shorter lines, or at a width of 32, where a chunk is the whole
line, chunks can be late and count as underruns.

3.6 Frame errors
----------------

The unpacker ends a frame early in three cases. Each is counted, and the rest
of the frame is then written as padding, samples of 128, at the full column
rate.

=============================== ============== =====================================
Case                            Counter        Then
=============================== ============== =====================================
frame start marker inside frame STAT_SHORT     the new frame waits for a panel frame start
syntax error or invalid marker  STAT_ERRORS    the unpacker discards words up to the next
                                               frame start marker
=============================== ============== =====================================

A syntax error is mode 11, k above 8, q above 8 in midpoint mode, or a vector
out of range. Mode 11 is found after its two bits and the other errors once
the whole header has arrived. A block's header is checked when its first
column can issue, so an error in a block that a late or abandoned frame
never reached is not counted. The block with the error is written as padding.
When a frame start marker or an invalid marker cuts a block, the columns whose
bits arrived before the marker are kept (the header goes with column 0) and
padding starts at the first column that is not complete. An invalid marker
found while the unpacker discards words between frames is also counted in
``STAT_ERRORS``. Excess words after the last block of a frame are discarded
and the frame is counted once in ``STAT_LONG``. A panel frame start that finds
the decoder still inside a frame ends that frame without padding. The frame is
counted in ``STAT_LATE``, and the unpacker discards words up to the next frame
start marker.

No column is issued in the cycle of a panel frame start, so a frame is
complete only if its last column was issued before that cycle. A frame start
during padding ends the padded frame as late, and if the next frame start
marker has already arrived the decoder joins the new panel frame at once.
After any other late frame the next frame joins a later panel frame start, and
a late frame is not counted in ``STAT_LONG``. While a frame waits to join, the
unpacker holds up to 12 of its payload words. A frame start or invalid marker
after no more than 12 payload words drops the waiting frame (``STAT_SHORT`` or
``STAT_ERRORS``), and a later one ends the frame after its join.
``STAT_BLOCKS`` counts a block at its last column, and ``STAT_BUSY`` counts
every issued column, so a frame abandoned in the middle of a block leaves
``STAT_BUSY`` short of a multiple of 8.

4 Decoder
=========

4.1 Units
---------

The decoder units are listed in data-flow order.

============= ===================================================================
Unit          Function
============= ===================================================================
hl_rx         capture flops beside the link pads, credit check, FIFO write, credit return
hl_fifo       32 x 12-bit flop FIFO with Gray pointers between hl_clk and core_clk
stream_buf    2730-word buffer of link words in one single-port SRAM, output queue
unpacker      stuffing and marker removal, bit buffer, barrel shifter, block
              and column field extraction, frame control, issue of one column per cycle
blk_setup     mode, vector and quantizer per block, palette lookup
color_hist    32 x 24-bit colour history, updated once per block, cleared per block row
col_decode    residual dequantization, palette colours, midpoint values per column
pred_window   current block row R columns to the left, line above R columns centred
              on the current column, prefetch from above_buf
conflict      forwarding of columns that are reconstructed but not yet in the window
recon         select, residual add and clip, the one-cycle loop
above_buf     three single-port SRAMs holding the previous block row's bottom line
line_slots    nine two-port SRAMs, slot write and read, progress pointers between clocks
timing_gen    horizontal and vertical timing, pixel pairs, panel output registers, pnl_clk
reg_ring      serial register interface, shadow and committed configuration, status
clk_rst       scan clock muxes, reset synchronizers, soft resets
============= ===================================================================

Wrappers stand around every macro and special cell: ``sram_1p``, ``sram_2p``,
``clk_gate`` (``sg13g2_slgcp_1``, test enable from ``scan_en``), ``clk_mux``,
``sync_2ff``, ``pad_in`` and ``pad_out``.

4.2 Column pipeline
-------------------

A column is one picture column of a block row, two pixels of three colours.
The unpacker issues at most one column per cycle, and every later stage
advances every cycle, so a column that is issued is written to the slots a
fixed number of cycles later. Waiting for stream bits or for slot space only
holds back issue and leaves a gap in the pipeline.

===== ======================== ===================================================
Cycle Stage                    Work
===== ======================== ===================================================
0     unpacker                 header and first column, or one later column, out of
                               the bit buffer; issue check against slot space
1     blk_setup, col_decode    palette lookup, dequantized residuals or direct samples
2     pred_window, conflict    prediction select with forwarding
3     recon                    add, clip and the reconstructed column register
4     line_slots               slot write register (address, byte mask, data)
5     SRAM                     write edge at the end of the cycle
===== ======================== ===================================================

The write of a column ends with cycle 5, inside the limit of 7 cycles from
syntax to slot write.

A vector of dx = 1 needs the column reconstructed in cycle 3 as the
prediction of the next column in its own cycle 3. That loop is the
reconstructed column register, a 2:1 forwarding mux, the add of a 10-bit
residual to an 8-bit prediction, the clip, and the mode mux back into the same
register, all in one cycle. For dx >= 2 the R:1 window select is done a cycle
early into a register. Residuals are dequantized and saturated to -256..255
in cycle 1, which leaves every clipped result unchanged. Direct samples of
pattern, midpoint and padding columns pass through the same add with a
prediction of 0.

4.3 Line-above store
--------------------

``above_buf`` has three ``RM_IHPSG13_1P_512x32_c2_bm_bist`` SRAMs, one per
colour, four samples per word, 480 words at a width of 1920. Only the bottom
line of a block row is stored, sample x mod 4 in byte x mod 4. Word x/4 is
written at the edge that ends cycle 5 of column x when x mod 4 is 3, and the
three earlier samples of the word come from the window's history. The
previous block row's bottom line is read when the column with x mod 4 = 3 is
in cycle 2. The word read is (x/4 + R/8 + 2) mod (W/4), so reads run R/2 + 5
to R/2 + 8 columns ahead of the column in cycle 2 and wrap into the first
words of the next block row while the current row ends. A read and a write
never fall in the same cycle, and never meet on one word within a block row.
The read data are registered at the SRAM pins, and the pin register relies
on the SRAM output holding between reads.

The store keeps up when the width is at least R/2 + 11 columns. At a width of
32 with R of 48 or more, dy = 1 vectors are served from the window's history
of the current block row instead, as a column 32 - dx back, and the history
is then R/2 + 31 columns deep instead of R - 1.

5 Host link
===========

5.1 Capture and FIFO
--------------------

``hl_data`` and ``hl_valid`` are captured on the rising edge of hl_clk by
flops beside their pads. A word with ``hl_valid`` = 1 is written into the FIFO
when the host holds a credit for it. Otherwise it is discarded and counted in
``STAT_DROPPED``. The FIFO has 32 entries and the chip never grants more
credits than free entries, so it never overflows.

5.2 Credits
-----------

The chip grants credits by pulses on ``hl_credit``, one credit per hl_clk
cycle in which it is 1. The host starts from zero credits after every reset
that clears the FIFO. Once both FIFO sides are out of reset the link returns
32 credits in 32 successive cycles, and after that one credit for every word
that the stream buffer has taken from the FIFO. The round trip from a read to
a new word at the FIFO is about 16 hl_clk cycles, well inside the 32 credits.

5.3 Stream buffer
-----------------

``stream_buf`` takes one word per core cycle from the head of the FIFO while
it has room, and hands up to two words per cycle to the unpacker in order.
The words pass as one bit stream through a 76-bit stage, one single-port
``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAM and a 128-bit output queue whose
oldest 24 bits are the two words shown to the unpacker. Each SRAM word holds
the next 64 bits of the stream, so no bit is wasted and the SRAM holds 2730
words. A full SRAM word in the stage is written first, and reads take the
other cycles. Writes need at most one cycle in 5.3 and reads one in 2.7, so
neither waits long. The read data are registered at the SRAM pins, because
its access time of 6.42 ns at the slow corner leaves no room for the queue's
shifter in the same cycle, and they land in the queue two cycles after the
read. While the SRAM holds nothing, with no read in flight, the stage moves
straight to the queue, so a word that arrives alone is not held back and the
buffer adds two cycles to the path from the FIFO to the unpacker. An SRAM
word is read only when the queue has room for it beside any read in flight.
An address is never written while its read is in flight. The pointers and
counts are cleared with the core side of the FIFO by ``rst_n``,
``LINK_RST`` and ``DEC_RST``, and the words in the buffer are then lost like
those in the FIFO. ``PIX_RST`` leaves them in place.

The unpacker removes stuffing and markers from both words of a cycle. Its
word stage holds two payload words, one payload word or one marker, so frame
control sees every marker alone.

6 Line slots and frame alignment
================================

6.1 Slots
---------

The nine ``RM_IHPSG13_2P_512x32_c2_bm_bist`` SRAMs form three slots of three
colours. A slot holds one panel line, four samples per word. Line y of a frame
uses slot y mod 3. Port A is written on core_clk, one byte per colour and line
per column by bit mask, so each cycle writes two slots. Port B is read on
pix_clk, one word per colour every two pixel-pair cycles.

The decoder writes lines 2j and 2j + 1 of block row j together. Line 2j + 1
uses the slot of line 2j - 2 and line 2j uses that of line 2j - 3. The decoder
therefore writes chunk c of block row j only after the panel has read chunk c
of line 2j - 2. The panel reads chunk c of line y only after the decoder has
written chunk c of block row y / 2. A chunk is 32 pixels, eight words per
colour. A whole-slot hand-off would leave the decoder one line time for a
block row and does not meet the rate.

6.2 Frame alignment
-------------------

The panel's frame start is the first cycle of vertical blanking, after the
last active line, and the second pix_clk cycle after the timing generator
leaves reset. The counters hold for one cycle after the release, so that no
chip-reset flop takes the frame start while ``PIX_RST`` is still asserting.
All slots are then free. The frame start crosses to core_clk as a toggle.

The decoder writes each stream frame into exactly one panel frame. After a
frame start marker the unpacker waits for a panel frame start and then joins
that frame: it starts issuing block row 0, and tells the pixel domain by a
join toggle. A frame start that comes while the decoder is still inside a
frame ends that frame (section 3.6). A panel frame that the decoder did not
join shows no decoded data, and each of its chunks counts as an underrun.
Because the slot of line y is y mod 3 within the frame and the decoder never
writes a frame before the panel has started it, any picture height works.

6.3 Progress pointers
---------------------

Each side publishes a running count that only increments and crosses to the
other clock in Gray code through two-flop synchronizers.

============== ========= ============================================================
Pointer        Domain    Counts
============== ========= ============================================================
read progress  pix_clk   chunks of lines that the panel has finished reading
write progress core_clk  chunks of block rows that the decoder has finished writing
============== ========= ============================================================

Neither pointer is ever cleared by a soft reset or at a frame start, so it
changes by one step at a time and never tears in the synchronizer. Each side
takes a frame-relative view by subtracting a base. The core takes the read
base from the synchronized read pointer a few cycles after it sees the frame
start toggle. The read pointer is then still, because no line is read during
vertical blanking. The core side takes the write base when the decoder joins,
holds it still, and then flips the join toggle. The pixel side takes the base
with the toggle. A soft reset leaves both pointers and both bases as they are,
and the domain that was reset only joins again at a later frame start, so no
pointer needs a clearing handshake.

The panel counts one underrun for each chunk that it reaches before the
decoder has written it, and then reads the slot as it stands. The decoder
stalls at issue until the chunk of its next column is free.

The timing generator fetches a slot word four cycles before the pins and
checks each chunk at its first word. A chunk counts as read when its last word
is in the read registers. The core raises its frame start pulse 2 or 3 core
cycles after the pix_clk edge that ends the first cycle of vertical blanking,
3 pix_clk cycles before that cycle's pair is driven at the pins. The core
takes the read base and applies the picture size in the same cycle that it
raises its frame start pulse, and the decoder's join follows one cycle later.
The write base is taken 7 core cycles after the join, when any column still in
flight from an abandoned frame has been written, and the join toggle flips one
cycle after that. A frame that the decoder does not join counts W/32 underruns
for each of its lines, so at 1920 x 1200 the 16-bit ``STAT_UNDERRUN`` wraps
within one frame.

7 Configuration and commit
==========================

Configuration registers are written to shadow registers in the rr_clk domain.
A write of ``COMMIT`` copies every shadow register at once into a committed
bank and sets ``COMMIT_PENDING``. A ``COMMIT`` while ``COMMIT_PENDING`` is set
is refused and sets ``COMMIT_REFUSED``. The committed bank is held still until
the commit completes.

Only the pixel domain decides when a commit applies. At its next frame start
it copies the bank into its own registers, flips its acknowledge toggle, and
sends an apply bit with the frame start toggle. The apply bit is set in the
same pix_clk cycle as the toggle and held for the whole frame. The core side
reads it a few cycles after it sees the toggle, and if it is set copies the
picture width and height from the bank and flips its own acknowledge toggle.
``COMMIT_PENDING`` clears when both acknowledges match the request. Both
domains therefore change at the same panel frame start. A commit that is
pending when ``PIX_RST`` is released applies at the frame start that follows
the release.

8 Status counters
=================

Every counter is cleared by ``rst_n`` only and wraps. A write to ``SNAP``
requests a snapshot. Each domain copies its counters into snapshot registers
at its next clock edge after the request toggle arrives and flips an
acknowledge toggle. ``SNAP_PENDING`` is 1 until all three domains have
acknowledged, and counter reads return the snapshot.

``STAT_BUSY`` counts the core cycles in which the decoder was inside a frame
that it joined and issued a column, real or padding, so it excludes cycles
spent waiting for stream bits, for slot space or between frames. The decoder
issues exactly 8 columns per block, so ``16 x 120 x STAT_BLOCKS /
STAT_BUSY`` gives 240 Mpixel/s when no bubble occurs inside the decoder.

9 Test
======

There are two scan chains, on ``scan_in[1:0]`` and ``scan_out[1:0]``, balanced
within 10%. A lockup latch stands wherever a chain changes clock tree,
clocked from the net of the flop that launches its data where that flop's
tree would otherwise reach it from afar (the ECO stage, ``flow/eco.tcl``). In the
RTL each ``scan_out`` bit is ``test_mode`` and its ``scan_in`` bit, a chain of
no flops, and the flow splices the chain in between. ``scan_out`` is therefore
0 whenever ``test_mode`` is 0. Every flop is scanned, the spare flops
(section 10.4) included. Register banks with a common load enable of eight
or more flops are clock gated through ``clk_gate``.

10 Floorplan
============

10.1 Outline
------------

The die is square and core-limited. Each side of the pad ring holds up to 27
pads of 80 um, and the pad row is 180 um deep behind 140 um of bond pad and
seal ring. The core sits 393.12 um inside the die edge, which leaves 73 um
between the pads and the core for the core ring and the routes from the pads
to the channel mouths. A square core filled with whole rows must be a
multiple of 30.24 um, the least common multiple of the 0.48 um site and the
3.78 um row.

The core side follows from the utilization target of 54%, counted as
standard cells plus SRAMs over the core less the 400 x 400 um reserved
corner. The following table gives the derivation with the areas of the first
placement (run record "First placement on the designed floorplan") and with
the areas after repair, clock tree and routing at RTL freeze (run record
"Panel skew group on routes and a post-route repair", sign-off figures).

============================== ================== ================== ==================
Item                           First placement    At freeze          Freeze outline
============================== ================== ================== ==================
Standard cells                 0.857 mm2          1.002 mm2          1.002 mm2
SRAMs (3 x 1P, 9 x 2P)         1.595 mm2          1.595 mm2          1.595 mm2
Core less corner               4.321 mm2          4.321 mm2          4.848 mm2
Core side                      2116.8 um          2116.8 um          2237.76 um (74 x 30.24)
Die side                       2903.04 um         2903.04 um         3024.0 um
Utilization                    56.7%              60.1%              53.6%
============================== ================== ================== ==================

At 54% the core less the corner must hold 2.597 / 0.54 = 4.809 mm2, so the
core is 4.969 mm2 and its side 2229.1 um, which rounds up to 74 rows of
30.24 um. The pad ring alone needs a die of 27 x 80 um plus two pad rows and
corners, about 2800 um, so the core is the larger of the two. The outline is
frozen at a core of 2237.76 um square (die 3024.0 um) and never grows. The
chip is built on this outline. The stream buffer's SRAM (section 5.3,
0.150 mm2) came after the freeze and raises the SRAM area to 1.745 mm2, so
the first placement with it fills 56.0% of the frozen outline (cells
0.968 mm2). Every outline figure is set once in
``flow/outline.tcl``, and the floorplan, SRAM plan, grid, fill and checks
read it from there.

10.2 Regions and macros
-----------------------

The floorplan follows the pixel data. The following table gives the regions
with x and y from the core's lower-left corner.

=================== ==================================== ==========================================
Region              Place                                Contents
=================== ==================================== ==========================================
reserved corner     x 0 to 400, y 0 to 400               nothing below TopMetal1, fill included
line-above row      y 60.48, x 420, 866.88, 1313.28      3 single-port SRAMs, pins facing north (MX)
window band         above the line-above row             window, conflict stage, reconstruction
west column         x 0, from y 491.4                    red slots 0 to 2, green slot 0, and the
                                                         stream buffer SRAM at y 1787.94, pins
                                                         facing south (R0)
east column         x 1551.84, from y 491.4              blue slots 0 to 2, green slots 1 and 2
spine               between the columns                  unpacker, block setup, history, decode,
                                                         slot write pipeline
north region        above the columns                    timing generator, north output registers,
                                                         pnl_clk forwarding
=================== ==================================== ==========================================

Each column holds two facing pairs of two-port SRAMs with a 120 um channel
each and one more SRAM that ends about 257 um below the core's north edge:
in the east column a slot SRAM facing north, and in the west column the
stream buffer's 784.48 um wide SRAM, which reaches 99 um into the spine and
faces south across the 101.5 um gap behind the upper pair, toward the FIFO
and the unpacker. The height left over goes to the two gaps
behind the pairs (75.96 um on this outline). Corners snap to the 0.48 um
site and the 3.78 um row. No SRAM is rotated,
because its supply pins run upright on Metal4 and the Metal5 straps that join
them run across. The flow finds each slot and line-above SRAM's colour by
tracing its read data to the panel pads or to the slot SRAMs, and the
stream buffer's SRAM by its macro. The pad order is given in the pad map
(rift-tcon pad map). The registers that drive or capture a pad are fixed at
the core edge in front of their pad, or at the nearest channel mouth.

10.3 Power grid
---------------

The core ring and mesh are on TopMetal1 and TopMetal2, fed from the four VDD
and four VSS pads, with Metal1 rails along the rows and Metal5 straps across
every SRAM's Metal4 supply pins. The ring's VDD and VSS lines are 12 um wide
and 5 um apart, the least space that the kit's rule TM2.bR allows beside a
TopMetal2 line wider than 5 um over a run of more than 50 um. The grid reaches the north and east edges of
the reserved corner. Signals use Metal1 to Metal5. The static drop is limited
to 3% per rail.

10.4 Spare cells
----------------

Spare cells let a later logic change be made in the metal layers alone. The
change that they are sized for is about 30 gates and two flops inside one
unit, such as making a 16-bit status counter saturate instead of wrap. The
spares stand in clusters, one cluster in each tile of a square grid over the
core where the placed logic covers at least 5% of the tile or which holds a
register. A tile that lies mostly in an SRAM channel gets its cluster at the
nearest clear spot outside it. Each cluster holds the following cells, in
two abutted rows.

==================== ====================== ======= =================================
Cell                 Function               Count   Inputs
==================== ====================== ======= =================================
``sg13g2_inv_1``     inverter               2       tied
``sg13g2_nand2_1``   NAND2                  2       tied
``sg13g2_nor2_1``    NOR2                   2       tied
``sg13g2_nand3_1``   NAND3                  1       tied
``sg13g2_a21oi_1``   AND-OR-invert          1       tied
``sg13g2_o21ai_1``   OR-AND-invert          1       tied
``sg13g2_xor2_1``    XOR2                   1       tied
``sg13g2_mux2_1``    MUX2                   1       tied
``sg13g2_buf_1``     buffer                 1       tied
``sg13g2_sdfrbpq_1`` scan flop with reset   1       D tied, scan, clock and reset wired
``sg13g2_tielo``     tie low                4       drives at most 8 spare inputs
==================== ====================== ======= =================================

Every gate input and the flop's D input are tied low through the cluster's
own tie cells, so that a metal change can free them, and every output is
left open. The spare flop belongs to the clock domain that holds most
flops of its tile, ahead of every clock gate, and takes the reset of the
nearest flop of that domain whose reset is neither tied nor taken from the
``rst_n`` pad with no synchronizer between (the first stages of the reset
synchronizers in ``clk_rst``), so that no spare flop forms a synchronizer
stage of its own. It is left off that domain's tree while the
tree builder runs, so that spare flops in tiles that the domain's registers
leave empty do not make the tree reach further and later; once the tree is
built, each spare flop hangs on it through a clock buffer of its own, at a
tree net reached without a clock gate that has room for one more load, and
the tree's balancing delays it to the domain's target with the registers.
It sits in a scan chain like any other flop, so a flop taken into use is
still scanned. Gates and tie cells are marked dont_touch and every spare is
placed FIRM, so repair, buffer removal and the tree builder neither move,
size nor remove them. The flops stay free of dont_touch, because the scan
stitcher and the clock stage connect them,
and the spare check in the views step holds every spare to its cell, place
and tied inputs. No spare lies in
the reserved corner, in an SRAM's halo or in front of an SRAM's pin edge
(the whole channel between facing SRAMs, or 40 um).

The pitch follows from the wire that a changed path can spend. At the slow
corner an X1 spare NAND2 takes 0.23 ns with 50 um of wire and 0.12 ns more
for every further 100 um (slow-corner Liberty with the flow's wire estimate
of 0.173 fF/um, input slew 0.3 ns). A changed path is taken to pass up to 8
spare gates in half of the 8.33 ns period, the other half being left to the
unit's own logic, the flops and the uncertainty. Each gate may then drive
0.52 ns, or 250 um of wire at that slew. The change needs about four
clusters (two flops, one to a cluster, and 30 gates against 12 logic gates a
cluster, with one cluster more for cell types that do not match). A grid of
pitch P puts about 2 x 250\ :sup:`2` / P\ :sup:`2` clusters within 250 um
of any point, so P may be at most 177 um. The pitch is 151.2 um, five steps
of the 30.24 um core module. The design review (rift-tcon design review,
S1) showed this reach too long: with each gate's slew carried into the next
and NOR2 stages in the chain, eight stages fit 4.17 ns only at about 190 um
a hop, which puts 3.2 clusters in reach at this pitch and asks for 134 um.
The 151.2 um grid stands in release 1.1, and the finer grid is left to the
next layout change. Registers inside an SRAM channel lie farther from a
cluster, because no spare may stand there (review S2). The count, the places
and the utilization with and without spares are given in the integration
notes (rift-tcon integration notes, section 10), with the way a metal-only
change uses the spares.

11 Clocking
===========

Each clock enters through its pad. ``hl_clk``, ``pix_clk`` and ``rr_clk`` pass
a clock mux that selects ``core_clk`` in test mode. The core tree roots in the
window band. The pixel tree roots at the north centre, beside the pix_clk and
pnl_clk pads. The 51 panel output registers and the pnl_clk forwarding gate
form one skew group of at most 150 ps at the slow corner, and the forwarding
path is offset toward the rising-data arrival as the panel budget sheet
derives (rift-tcon pad interface budgets, section 4). The group is left out
of the pixel tree's balancing, so that no shared delay stands between the
branch points and the registers. It is balanced with delay cells of its own
on global routes, and the forwarding path is centred in the data window
there and once more on the extracted routes. While the group is wider than
150 ps on the routed and extracted database, the ECO stage balances it
again and routes its new delay cells. The line-above SRAM clocks
arrive at least 0.3 ns early to widen their read path. Every register bank
with a common enable of eight or more flops is clocked through ``clk_gate``.
