.. ----------------------------------------------------------------------------
.. design_review.rst -- faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

=========================
rift-tcon design review
=========================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below comes
with a concrete failing case. The plan was fixed as shown, and each row names
the test or run that covers it. A second set of cases (C1 to C4) was found
later by reading the plan against the requirements, without running anything.
The spare cells of release 1.1 changed the floorplan, and their plan got the
same review (S1 to S6), by a reviewer who had no part in it and worked from
the requirements, the plan and the development build's spare list. The
stream buffer, the two-word unpacker input and the soft resets that assert
at clock edges changed the architecture and got the same review (L1 to L5),
from the requirements and the two specifications alone.

2 Findings
==========

The following table lists every finding with its severity, its fix and the
test or run that covers it. The run names refer to the top-level testbench
(rift-tcon verification plan) and to the records under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A link reset with the FIFO full in vertical blanking flushes 32 words
       and returns no credit for them, so the host never sends again. Words
       sent before the link's reset synchronizer releases are lost with their
       credits.
     - serious
     - The chip grants credits. The host starts from zero after any reset
       that clears the FIFO, and 32 credits follow once both FIFO sides are
       out of reset. The host stops and clears its count before ``LINK_RST``,
       which also clears the unpacker. The decoder waits for the next frame
       start marker.
     - bench runs ``reset_link`` (FIFO full in blanking, mid-traffic, words
       in each cycle around the release) and ``credits``
   * - R2
     - ``DEC_RST`` in mid-frame restarts the decoder at line 0 while the
       panel reads line 600, so every later frame is rolled. Clearing a Gray
       pointer in one step can be captured torn.
     - serious
     - The decoder writes each stream frame into exactly one panel frame and
       joins only at a panel frame start. Slot y mod 3 is used within the
       frame. Progress pointers are running counts that no soft reset or
       frame start clears, and each side subtracts a base taken while the
       other side's pointer is still (specification section 6.3). Short
       frames are padded with 128 and the excess of long ones is dropped and
       counted.
     - bench runs ``reset_dec``, ``reset_pix`` and ``errors`` (short and
       long frames); the next full frame is checked at the right lines
   * - R3
     - Pad rise/fall asymmetry (up to 0.47 ns), pad OCV (0.43 ns) and a
       500 ps tree spread add to 1.09 ns against the 1.0 ns panel skew limit.
     - serious
     - The 51 panel output registers and the ``pnl_clk`` forwarding cell form
       one skew group of at most 150 ps at the slow corner, each register
       beside its pad. The budget sheet carries the asymmetry and the OCV of
       the whole unshared tree.
     - ``flow/panel_skew.tcl`` on the routed chip with sign-off's
       parasitics at the slow and fast corners, rising and falling data
       apart (run record "Release 1.0 build", commit 0759499). The group
       holds 0.153 ns after the ECO stage, 3 ps over its 150 ps, so R3 is
       closed on the alternative: the panel skew leaves at least 0.1 ns to
       the 1.0 ns limit at both corners (slow: lag 0.840 ns, lead 0.797 ns;
       fast: lag 0.624 ns, lead 0.302 ns), with the budget sheet's share of
       the tree spread taken as the group's routed 0.153 ns (closed)
   * - R4
     - A shadow write after ``COMMIT`` is taken at the frame start although
       never committed, and core and panel can apply one commit on different
       frames.
     - moderate
     - ``COMMIT`` copies the shadows at once into a committed bank held until
       both domains apply it at the same panel frame start. A ``COMMIT``
       while pending is refused and flagged.
     - bench run ``ring``
   * - R5
     - Ring and test pads do not fit the sides first allowed, because five
       slots on the south and west face the reserved corner.
     - moderate
     - Ring pads and four test pads on the east, two test pads on the south,
       and the south and west IOVDD and IOVSS pads face the corner.
     - CI floorplan check (pad sides, nothing but I/O supply facing the
       corner)
   * - R6
     - The locked cell count of 62,000 is twice the planned size, so a
       netlist of 93,000 cells would pass the size check.
     - moderate
     - No change. The figure is a ceiling. The planned size stays 31,000, and
       ``SEARCH_RANGE`` is set after the first synthesis to come nearest it.
     - cell counts of the first synthesis and the frozen netlist in runs/
   * - R7
     - The line-above SRAM read path leaves about 0.74 ns at the slow corner,
       not 1 ns.
     - moderate
     - Read data are registered at the SRAM pins, and the line-above SRAM
       clocks arrive at least 0.3 ns early.
     - routed timing on sign-off's parasitics: +1.023 ns of setup slack at
       the slow corner with the SRAM clocks 0.5 ns early (run record of the
       balanced route); sign-off's slack check passes on the post-route
       database (run record "Panel skew group on routes and a post-route
       repair")
   * - R8
     - The decoder can lead the panel by one block row only, so the link
       cannot bank vertical blanking and the margin is 5.5%, not 8.7%.
     - moderate
     - The specification bounds every block row to 1.36 W link words
       (8.16 bits per pixel), which leaves 3.4% of the link.
     - bench run ``workload`` at the bound with the link at full rate, no
       underrun
   * - R9
     - The output pads' Liberty limit of 2.1 pF lies below the 10 pF board
       load, so the electrical check fails on every output.
     - moderate
     - Each output pad's outside pin is listed under ``[[timing.macro_pin]]``
       in the sign-off configuration and held to its tables' range.
     - electrical check on the routed chip: the 56 listed pad pins are held
       to their tables' range and pass (run record "Panel skew group on
       routes and a post-route repair")
   * - R10
     - The throughput figure is exactly 240 with no bubble, so one counted
       cycle without a column gives 239.9.
     - moderate
     - No change. Any bubble at a block, block-row or mode boundary is a real
       miss and is designed out.
     - bench run ``workload``, which mixes all modes and crosses block rows
       and frames
   * - C1
     - After ``DEC_RST`` in mid-frame the host may hold 12 old credits and
       get 32 new ones, and the decoder resumes inside a variable-length
       block, where a literal can imitate an unaligned escape code.
     - serious
     - The frame start is a word-aligned marker (0xFFF then 0x001), and every
       payload 0xFFF is followed by a stuffing word, so no payload can
       imitate it. The unpacker searches for it after every FIFO clear. The
       host stops and clears its credits before ``DEC_RST`` as before
       ``LINK_RST``.
     - bench run ``reset_dec``; model cases with payload 0xFFF
   * - C2
     - Falling pnl_clk against rising data: asymmetry 0.47 ns, pad OCV
       0.43 ns and the 0.15 ns skew group give 1.05 ns before the OCV of the
       unshared tree.
     - serious
     - The budget sheet gives the unshared tree's OCV its own share and the
       forwarding path is placed toward the rising-data arrival instead of
       being balanced to zero (first full pass).
     - ``flow/panel_skew.tcl`` at both corners, rising and falling data
       apart: the budget sheet carries the shares, the forwarding gate sits
       0.372 ns after the register mean, and the slow-corner lead of 1.104 ns
       is still over (open)
   * - C3
     - ``PIX_RST`` clears the pixel domain's commit acknowledge and its copy
       of the request, so a pending commit is acknowledged falsely and lost.
       A frame-start toggle at 1 gives a false edge.
     - serious
     - Toggles that cross clocks, their receivers' copies, progress pointers
       and the configuration in effect are cleared by ``rst_n`` alone
       (specification section 2.2).
     - bench run ``reset_pix`` with a commit pending
   * - C4
     - A commit 10 ns before the pix_clk edge that starts a frame is seen by
       the core one frame earlier than by the panel.
     - moderate
     - Only the pixel domain decides when a commit applies. It sends an apply
       bit, held for the frame, with the frame-start toggle, and the core
       applies the bank only when that bit is set.
     - bench run ``ring`` (commit in each cycle around a frame start)
   * - S1
     - The reach of 250 um holds for a NAND2 at a fixed input slew. A chain of
       eight alternating NAND2 and NOR2 spares, each slew carried into the
       next, takes 5.18 ns with 250 um a hop against the 4.17 ns allowed, and
       4.2 ns with 190 to 200 um. At 190 um the 151.2 um grid puts 3.2
       clusters in reach, not 4.
     - serious
     - Open for the next layout change: a pitch of 120.96 um (about 234
       clusters, 4.9 in reach) or X2 logic spares. Release 1.1 keeps the
       grid, and the specification gives the corrected reach.
     - run record "Spare cells"; specification section 10.4
   * - S2
     - The unpacker's stream counters (144 flops) lie in the east column's
       channel, where no spare may stand. Most have no cluster within
       250 um, some lie 356 um from the nearest, and only 64% of the
       unpacker's registers have 4 clusters in reach (44% of the line
       slots', 63% of the register ring's).
     - serious
     - Open: a cluster every 151.2 um along the middle of each channel, at
       least 40 um from each pin edge, and a spare check that fails when a
       unit has fewer than 4 clusters in reach for over 10% of its
       registers. Release 1.1 reports the reach of each unit.
     - spare list and reach table of ``make views``
   * - S3
     - A spare flop takes the reset of its nearest flop, mostly a soft
       reset. A status counter or toggle cleared by ``rst_n`` alone finds one
       matching spare flop on the whole chip in the link domain, and 294 to
       470 um away elsewhere.
     - serious
     - Open: the ECO stage rewires a used spare flop's reset to the nearest
       net of the register's own reset, timed for recovery and removal, or
       spare resets are spread by reset kind over the grid.
     - run record "Trial metal-only change" (no flop used)
   * - S4
     - A 30-gate change such as a 16-bit compare needs 16 XOR functions, and
       a cluster gives one XOR2 (two more from MUX2 and NAND2 spares), so it
       needs 6 or more clusters.
     - moderate
     - Open: one more ``sg13g2_xor2_1`` and one ``sg13g2_xnor2_1`` a cluster
       at the next layout change (30 tied inputs, within four tie cells).
     - none yet
   * - S5
     - A metal-only change has no antenna remedy: the clusters hold no
       diode, and the trial broke the rule on one net (264 on Metal3).
     - moderate
     - Open: one or two unconnected ``sg13g2_antennanp`` a cluster, and a
       stage that drives a long branch from a spare buffer or hops it to
       Metal4 or Metal5.
     - run record "Trial metal-only change"
   * - S6
     - The integration notes gave 4,200 and 4,199 flops a chain, without the
       150 spare flops, so a tester would read ``scan_out`` 75 edges early.
     - minor
     - The integration notes give the chains of the release 1.1 build, with
       the spare flops counted.
     - ``tests/scan_shift/run.sh`` in ``make signoff``
   * - L1
     - Rows that alternate between 75 blocks of 400 bits then 165 of 6
       bits and the reverse order keep the rate bound (2583 words) but make
       runs of 330 small blocks across row boundaries. With a 1024-word
       buffer the link stops for 9.7 us in every two rows and row 4 of the
       frame underruns. With every large block's words stuffed (38 large and
       202 small blocks, 2560 words) the runs last 26.9 us and need about
       2170 buffered words.
     - serious
     - The stream buffer holds 2730 words, bit-packed in one 512 x 64 SRAM,
       and the unpacker takes two words a cycle. The specification derives
       the size from these patterns.
     - bench run ``rate_mix``; ``make rate-model`` (patterns mixed,
       alternating and stuffed); specification section 3.5
   * - L2
     - The requirements plan 12 SRAMs, and a 13th raises utilization of the
       frozen outline above the 54% that set it.
     - serious
     - None in the plan of 12: no arrangement of the existing SRAMs can
       hold the waiting words (the slot and line-above SRAMs have about 1000
       words of unused rows, on ports that other clocks own). The 13th SRAM
       stands at the top of the west column inside the frozen outline, and
       the specification gives the new utilization.
     - ``make check-floorplan``; specification section 10
   * - L3
     - At a pix_clk duty cycle of 45% the low phase of pnl_clk is 5.844 ns.
       With outputs that change up to 1.0 ns after its falling edge the
       panel window is 4.84 ns, short of the 5.2 ns promised.
     - moderate
     - Mode func times the panel outputs at a 45% high time, so the
       outputs change within 0.64 ns, and at the 55% end for hold. The
       interface specification states the duty cycle and the 0.64 ns.
     - sign-off timing in mode func; ``flow/interface_timing.tcl``
   * - L4
     - The reset table omitted the stream buffer, and the interface
       specification said that a soft reset leaves every crossing pointer
       as it is, while ``LINK_RST`` and ``DEC_RST`` clear the FIFO pointers,
       so credits can pulse until 63.3 ns after the ring edge.
     - minor
     - Both tables name the stream buffer and the FIFO pointers, and the
       host clears its credits at the first rr_clk edge after the frame.
     - bench runs ``reset_link``, ``reset_dec``, ``reset_random``
   * - L5
     - ``PIX_RST`` in mid-frame leaves the frame's words in the stream
       buffer. The frame then ends as late at the first panel frame start
       and its words are discarded, so saying that the decoder goes on with
       them misleads.
     - minor
     - The specification says only that ``PIX_RST`` leaves the words in
       place, and section 3.6 gives what happens to a late frame.
     - bench run ``reset_random``
