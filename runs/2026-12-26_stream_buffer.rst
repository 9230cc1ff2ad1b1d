.. ----------------------------------------------------------------------------
.. 2026-12-26_stream_buffer.rst -- the link rate and the stream buffer
.. ----------------------------------------------------------------------------

=====================================
 The link rate and the stream buffer
=====================================

1 Purpose
=========

A stream that keeps every block row within the rate bound of the design
specification (section 3.5, 2611 words at a width of 1920) must play
without underrun. Rows of 165 midpoint blocks with q = 8 (6 bits each)
and 75 prediction blocks with k = 8 (400 bits each), in either order, keep
the bound at 2583 or 2584 words, yet underran on the design of commit
46943ee. These runs find the cause, size the fix and check it. Every
bench figure comes from Verilator runs of the top-level testbench, and
every model figure from ``model/rate_model.py`` (``make rate-model``).

2 Cause
=======

The decoder spends 8 core cycles on every block, in which the link carries
80 bits. During a run of small blocks the 32-word FIFO filled, credits
stopped and the link idled, and the large blocks that followed then needed
more than the link time that was left. The bound counts words only, so it
held only while the link never waited for the decoder.

3 Runs
======

The bench case ``rate_mix`` (two frames of 1920 x 8, rows 0 and 2 small
blocks first, rows 1 and 3 large blocks first, host sending in every
cycle that it holds a credit) and the rate model gave the following.

================================== =============== ================ ===========================
Design                             Stream buffer   Unpacker intake  Result
================================== =============== ================ ===========================
46943ee, bench rate_mix            none            1 word a cycle   STAT_UNDERRUN 144, 814 px wrong
working copy, bench rate_mix       1029 words      1 word a cycle   STAT_UNDERRUN 82
working copy, bench rate_mix       1031 words      2 words a cycle  pass
rate model, mixed rows             none            1 word a cycle   75 underruns a frame
rate model, mixed rows             2730 words      1 word a cycle   41 underruns
rate model, alternating, 600 rows  threshold       2 words a cycle  1771 words
rate model, stuffed, 600 rows      threshold       2 words a cycle  2168 words
rate model, all three patterns     2730 words      2 words a cycle  no underrun
================================== =============== ================ ===========================

With one word a cycle the unpacker drains waiting words only 20% faster
than the link brings them, so a row of 75 large and 165 small blocks takes
3870 core cycles (32.3 us) against 27.01 us for two lines whatever the
buffer. Two words a cycle bring it to 2595 cycles.

A review of the 1024-word plan found rows that alternate between the two
orders, which make runs of 330 small blocks across row boundaries, and the
same with every word of the large blocks stuffed (38 large and 202 small
blocks, 2560 words), with runs of 404 blocks. The rate model puts their
whole-frame thresholds at 1771 and 2168 words. A random search of 1096 row
mixes within the bound (15 minutes on 4 cores) found nothing worse than the
stuffed pattern. Below a threshold the decoder loses a little time every
two rows, so the first underrun comes only after 100 or more rows, and
short bench cases do not show it.

4 Fix
=====

``stream_buf`` holds 2730 words, 562 above the worst threshold, as one bit
stream in a single-port ``RM_IHPSG13_1P_512x64_c2_bm_bist``, and the
unpacker takes two words a cycle (commits c6c77cc and 2c40617). The SRAM
was chosen by access time at the slow corner, because its read must reach
a register within one 8.333 ns cycle:

==================================== ============= =============== ==============
Macro                                Access (ns)   Words, packed   Ports
==================================== ============= =============== ==============
RM_IHPSG13_2P_512x32_c2_bm_bist      6.56          1365            write and read
RM_IHPSG13_2P_1024x32_c2_bm_bist     7.41          2730            write and read
RM_IHPSG13_1P_512x64_c2_bm_bist      6.42          2730            one
==================================== ============= =============== ==============

The 2P_1024x32 at 7.41 ns, 7.78 ns with OCV, leaves nothing for setup and
uncertainty. The single port of the 512 x 64 serves a write at most every
5.3 cycles and a read every 2.7 cycles.

Markers could now follow the last payload word with no gap cycle, and the
bench case ``errors`` then counted a frame as short that was complete: the
next block's length is decoded from the fill of the cycle before, so a
word taken in that cycle made the last block look starved for one cycle.
A marker now ends a frame only when no word was taken in the cycle before.

5 Bench
=======

The bench case ``rate_stuffed`` (40 block rows of 1920 pixels alternating
38 stuffed prediction blocks with 202 midpoint blocks, 2558 to 2560 words a
row) runs in the ``rate_mix`` run after ``rate_mix``. On the 1024-word
buffer of commit f7eb918 it underran from row 4 (``STAT_UNDERRUN`` 4560
where the one unjoined panel frame gives 480, 29,150 pixels wrong), as the
rate model predicts. The ``credits`` run requires the chip to take 2762 to
2795 words with the panel in reset; it took 1078 on f7eb918 and 2794 now.
On commit 9f10906 sign-off's lock, design, bench (18 of 18 items, 12 runs),
coverage and mutants checks pass.

6 Not done
==========

The new RTL has been laid out through placement only (run stream_buffer
in the run table), so no timing, area or power figure of it exists beyond
placement. ``rate_stuffed`` catches a buffer of about 2100 words or less,
not one just below the 2168-word threshold, which needs 100 or more rows
to show.
