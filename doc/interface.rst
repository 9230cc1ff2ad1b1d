.. ----------------------------------------------------------------------------
.. interface.rst -- rift-tcon ports, protocols and registers
.. ----------------------------------------------------------------------------

=====================================
rift-tcon interface specification
=====================================

1 Ports
=======

Every signal port goes through an IHP SG13G2 pad cell, ``sg13g2_IOPadIn`` for
inputs and ``sg13g2_IOPadOut16mA`` for outputs. The following table lists the
signal ports. Board loads are at most 10 pF.

============ ===== ====== ========== =================================================
Port         Dir   Width  Clock      Function
============ ===== ====== ========== =================================================
core_clk     in    1                 core clock, 120 MHz
pix_clk      in    1                 pixel-pair clock, 77 MHz, duty cycle 45% to 55%
rst_n        in    1      async      chip reset, active low
hl_clk       in    1                 host link clock forwarded by the host, 100 MHz
hl_valid     in    1      hl_clk     word valid
hl_data      in    12     hl_clk     link word
hl_credit    out   1      hl_clk     one credit per cycle at 1
pnl_clk      out   1                 forwarded panel clock, pix_clk inverted
pnl_data     out   48     pnl_clk    pixel pair, first pixel in bits 23:0
pnl_hs       out   1      pnl_clk    horizontal sync
pnl_vs       out   1      pnl_clk    vertical sync
pnl_de       out   1      pnl_clk    data enable
rr_clk       in    1                 register ring clock, 10 MHz
rr_din       in    1      rr_clk     ring frames from the host
rr_dout      out   1      rr_clk     ring read data
test_mode    in    1      static     0 in use; 1 selects core_clk for every domain
scan_en      in    1      core_clk   scan shift enable, 0 in use
scan_in      in    2      core_clk   scan chain inputs
scan_out     out   2      core_clk   scan chain outputs, 0 while test_mode is 0
============ ===== ====== ========== =================================================

In each pixel of ``pnl_data`` red is in the top byte and blue in the bottom
byte, so the first pixel of a pair has red in bits 23:16, green in 15:8 and
blue in 7:0, and the second pixel uses bits 47:24 alike. The first pixel of a
pair is the one on the left.

2 Host link
===========

2.1 Timing
----------

``hl_valid`` and ``hl_data`` are sampled on the rising edge of ``hl_clk`` at
the chip pin. They must be valid from 4.5 ns after one rising edge to 1.0 ns
after the next. ``hl_credit`` changes after the rising edge of ``hl_clk``. It
must be valid at the pin 2.5 ns before the next rising edge, and it does
not change before the edge that launches it.

2.2 Words and credits
---------------------

A word is transferred in each cycle in which ``hl_valid`` is 1 at the rising
edge. Each such word uses one credit. Each rising edge at which ``hl_credit``
is 1 grants one credit. A word sent while the host holds no credit is
discarded and counted in ``STAT_DROPPED``. The host may send a word in the
cycle after it has seen a credit.

The host holds no credit after ``rst_n``, ``LINK_RST`` or ``DEC_RST``. Once the
chip's link and FIFO are out of reset it grants 32 credits in 32 successive
cycles, and then one credit for each word that has left the FIFO for the
chip's 2730-word stream buffer. The host must stop sending before the ring
frame that sets ``LINK_RST`` or ``DEC_RST`` and set its credit count to zero
at the first ``rr_clk`` rising edge after the frame, since credits can still
arrive until then. While ``rst_n``, ``LINK_RST`` or ``DEC_RST`` holds the link
in reset, ``hl_credit`` is 0 and words are neither taken nor counted. A word
uses only credits granted at edges before the edge that captures it,
so a word sent at the edge of its own credit is discarded and counted.

Credits and the reset of the link meet on one resource, the FIFO. A credit
that the host has not yet used when a reset starts is void. The 32 credits
after the reset are granted only when both FIFO sides are out of reset, so no
word can be written into a FIFO side that is still being cleared.

3 Panel
=======

3.1 Timing
----------

``pnl_clk`` is ``pix_clk`` inverted. The data, syncs and enable change on its
falling edge, and the panel samples them on its rising edge, in the middle of
the eye. At the pins they are valid from 5.2 ns before a rising edge of
``pnl_clk`` to the edge itself, and each output changes within 1.0 ns of the
falling edge of ``pnl_clk``, rising and falling data alike. At a ``pix_clk``
duty cycle of 45%, the shortest that is allowed, the low phase of ``pnl_clk``
is 5.844 ns, so the outputs then change within 0.64 ns of its falling
edge. ``pnl_clk`` ends
its high phase and then stays low while the pixel domain is in reset.

3.2 Frame
---------

A line is the active pairs, then the horizontal front porch, sync and back
porch. A frame is the active lines, then the vertical front porch, sync and
back porch lines. ``pnl_de`` is 1 for the active pairs of active lines. The
vertical sync is active for whole lines, from the first pair of its first
line to the end of its last line. The reset values give the reduced-blanking
timing of a 1920 x 1200 panel at 59.95 Hz with a 77.0 MHz pair clock.

================= ========== ===============
Item              Register   Reset value
================= ========== ===============
active pixels     H_ACTIVE   1920
front porch pairs H_FRONT    24
sync pairs        H_SYNC     16
back porch pairs  H_BACK     40
active lines      V_ACTIVE   1200
front porch lines V_FRONT    3
sync lines        V_SYNC     6
back porch lines  V_BACK     26
================= ========== ===============

``rst_n`` sets the timing in effect and the committed bank to these values.
After the release of ``PIX_RST`` or ``rst_n`` the timing generator starts at
the first pair of the vertical front porch, which is a panel frame start. In
reset the outputs are idle: ``pnl_de`` and ``pnl_data`` are 0 and both syncs
are at the inactive level of the polarity in effect, which ``rst_n`` sets to
0x0001, from the first pix_clk edge in reset.
``pnl_data`` is 0 whenever ``pnl_de`` is 0.

During a chunk that the decoder has not written in time (an underrun) the
panel shows the slot as it stands, which is data of an older line.

4 Register ring
===============

4.1 Frames
----------

The ring is a serial port on ``rr_clk``, sampled on its rising edge.
``rr_din`` is 0 when idle. A frame is 25 bits, each held for one cycle:

====== ===== ===============================================
Bits   Width Content
====== ===== ===============================================
0      1     start bit, 1
1      1     1 for write, 0 for read
2-8    7     address, most significant bit first
9-24   16    data, most significant bit first
====== ===== ===============================================

The next frame may start in the cycle after the last data bit. After ``rst_n``
rises, the first start bit may be sampled at the fourth rising edge of
``rr_clk``. In a write frame the data come on ``rr_din`` and the write takes
effect at the edge that samples the last data bit. In a read frame ``rr_din``
is ignored during the data bits, and ``rr_dout`` carries data bit 15 - i in
the cycle of frame bit 9 + i, registered on the rising edge that samples frame
bit 9 + i - 1. The register is read at the edge that samples the last address
bit. ``rr_dout`` is 0 outside the data bits of a read frame.

4.2 Register map
----------------

The following table gives every register. Unused addresses read 0 and ignore
writes. Writes to read-only registers are ignored.

======= ================ ====== ========= ==========================================
Address Name             Access Reset     Content
======= ================ ====== ========= ==========================================
0x00    ID               R      0x7C10    design identifier
0x01    CTRL             RW     0x0004    bit 0 LINK_RST, bit 1 DEC_RST, bit 2 PIX_RST
0x02    COMMIT           W                any write requests a commit
0x03    STATUS           R      0x0000    bit 0 COMMIT_PENDING, bit 1 SNAP_PENDING
0x04    FLAGS            R/W1C  0x0000    bit 0 COMMIT_REFUSED
0x05    SNAP             W                any write requests a counter snapshot
0x08    H_ACTIVE         RW     1920      active pixels, multiple of 32, 32 to 1920
0x09    H_FRONT          RW     24        front porch pairs, 1 to 1023
0x0A    H_SYNC           RW     16        sync pairs, 1 to 1023
0x0B    H_BACK           RW     40        back porch pairs, 1 to 1023
0x0C    V_ACTIVE         RW     1200      active lines, even, 2 to 1200
0x0D    V_FRONT          RW     3         front porch lines, 1 to 1023
0x0E    V_SYNC           RW     6         sync lines, 1 to 1023
0x0F    V_BACK           RW     26        back porch lines, 1 to 1023
0x10    SYNC_POL         RW     0x0001    bit 0 hsync active high, bit 1 vsync active high
0x20    STAT_BLOCKS_LO   R      0         blocks written to the slots, bits 15:0
0x21    STAT_BLOCKS_HI   R      0         bits 31:16
0x22    STAT_BUSY_LO     R      0         busy decoder cycles, bits 15:0
0x23    STAT_BUSY_HI     R      0         bits 31:16
0x24    STAT_FRAMES      R      0         stream frames completed
0x25    STAT_ERRORS      R      0         syntax errors and invalid markers
0x26    STAT_SHORT       R      0         frames ended early by a frame start marker
0x27    STAT_LONG        R      0         frames with excess words
0x28    STAT_LATE        R      0         frames ended by a panel frame start
0x29    STAT_UNDERRUN    R      0         chunks that the panel reached unwritten
0x2A    STAT_DROPPED     R      0         link words without a credit
======= ================ ====== ========= ==========================================

Configuration registers (0x08 to 0x10) read back the shadow value. Bits above
a register's range read 0 and are not stored. A value outside the stated range
gives an undefined picture but never stops the chip. A horizontal porch or
sync length of 0 acts as 1024 pairs, and a vertical one as 2048 lines. Bit 0
of ``H_ACTIVE`` is ignored. ``STAT_BLOCKS`` counts decoded and padding blocks.
``STAT_FRAMES`` counts frames that the decoder joined and wrote to their end,
padded ones included. A frame abandoned by ``LINK_RST`` or ``DEC_RST`` is
counted in no counter. ``SNAP_PENDING`` clears within 3 rr_clk cycles after
the ``SNAP`` frame. A write to ``SNAP`` while ``SNAP_PENDING`` is 1 is
ignored. While a snapshot is pending, the counters of a domain that has not
yet acknowledged read 0, and those of the other domains read their new
snapshot. ``COMMIT`` and ``SNAP`` read 0, and ``COMMIT_REFUSED`` clears only
when 1 is written to it.

4.3 Commit
----------

A commit copies the shadow configuration into the committed bank at the edge
that samples the last bit of the ``COMMIT`` frame and sets ``COMMIT_PENDING``.
The pixel domain applies the bank at its next frame start, and the core domain
applies the picture width and height at that same frame start.
``COMMIT_PENDING`` clears within 4 rr_clk cycles after that frame start. A
shadow write after ``COMMIT`` changes only the shadow and goes into the next
commit. A ``COMMIT`` while ``COMMIT_PENDING`` is 1 is refused, leaves the bank
as it is and sets ``COMMIT_REFUSED``.

5 Shared resources
==================

Wherever two requests can meet on one address or resource, the outcome is
fixed as follows.

=============================== ==============================================================
Resource                        Outcome
=============================== ==============================================================
line-above SRAM, read and write Reads run R/2 columns ahead of the decoded column and writes
                                trail it, so they never meet on one word in a block row. One
                                access per cycle; a read and a write due in the same cycle are
                                done in successive cycles, reads first.
slot, write and read            The decoder writes a chunk only after the panel has read the
                                line that used the slot before, and the panel reads a chunk
                                only after it was written. A chunk reached before it is
                                written is an underrun and shows older data.
ring access and commit          Ring frames are serial, so a shadow write is either before the
                                ``COMMIT`` frame and in the bank, or after it and not.
commit and frame start          A commit applies at the first panel frame start whose pix_clk
                                cycle follows the synchronized request. Both domains use that
                                same frame start.
snapshot and counting           A count in the cycle of the copy goes into the snapshot if the
                                counter had already changed at that edge, and otherwise into
                                the next one.
credit return and reset         Credits are void at a reset of the link or the decoder, and 32
                                are granted once both FIFO sides are out of reset.
soft reset and crossing         A soft reset leaves every toggle and progress pointer that
state                           crosses clocks as it is, so no other domain sees a false edge.
                                The FIFO pointers are cleared with the link, which the host
                                has stopped.
=============================== ==============================================================
