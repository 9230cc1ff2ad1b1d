.. ----------------------------------------------------------------------------
.. 2026-12-26_layout_stream.rst -- make signoff of the design with the stream buffer
.. ----------------------------------------------------------------------------

=====================================================
 One-pass build of the design with the stream buffer
=====================================================

1 Purpose
=========

The design with the stream buffer, the two-word unpacker input, the soft
resets at clock edges and the panel timed at a 45% ``pix_clk`` high time
had one development build (run record "First layout with the stream
buffer"). Its sign-off found spare flops reset by ``rst_n`` itself and, on
a partial run of the remaining checks, a lockup latch clocked over a long
trunk wire. This run is ``make signoff``, with no arguments, from a clean
clone with ``build`` an empty folder, at the Makefile's 8 threads, after
both were mended.

2 Changes before the run
========================

- Spare flops (commit ea9dc50). The spare stage gave each spare flop the
  reset of its nearest flop of the same domain. The new soft reset
  synchronizers in ``clk_rst`` are reset by ``rst_n`` directly, so spare
  flops beside them took ``rst_n`` and formed first stages of a reset
  synchronizer that feed nothing. The stage now copies no reset that comes
  from the ``rst_n`` pad through buffers alone. On the development build's
  placed database 18 flops have such a reset, all in ``clk_rst``.
- Lockup latches (commits 3692d2e and e7ab498). A partial sign-off run on
  the development build (clocks, power, IR, DRC, LVS, gate simulation and
  the RTL match, all passed but clocks) failed the clock slew item at the
  typical corner: 260.39 ps at ``scan_lockup_0/GATE_N`` against 150 ps.
  The scan stage clocks a lockup latch from the root net of its launching
  flop, beside that flop. Here the launching flop is a spare flop, which
  the clock stage leaves off the trees and hangs on a buffer of its own,
  so the latch was a lone sink of the tree builder, 988 um from the trunk
  buffer that drove it. The ECO stage now gives a lockup latch clocked
  from over 150 um its launching flop's clock net. A trial of that stage on
  the development build's database (4 threads) moved the latch onto the
  spare flop's buffer net, 14 um away, and sign-off's clock and slack
  checks passed on it (16 of 16 and 42 of 42 items). Rerouting the trunk
  net left the worst fast-corner hold at +0.004 ns after the repair of that
  round, so the stage's rounds now go on while hold is under 0.02 ns, and a
  second round brought it to +0.055 ns.

The run started from a clean clone of commit 3692d2e at 16:09. Before its
ECO stage began, the clone was moved forward to commit e7ab498, whose only
change to a flow input is the ECO stage's hold floor (besides the design
specification), so the build is that of commit e7ab498. The run ended at
19:06 with exit status 2.

3 Flow
======

The figures are the flow's own, at the end of each stage.

=============== ============ ============ ===========================================
Stage           Setup, slow  Hold, fast   Note
=============== ============ ============ ===========================================
clock trees     +0.051 ns    +0.075 ns    916 hold buffers, 157 spare flops hung
route           +0.085 ns    +0.004 ns    detailed route 805 s, 0 router violations
post-route      +0.288 ns    -0.009 ns    a slot SRAM's address input
ECO             +0.287 ns    +0.066 ns    one round: lockup moved, 3 cells added
=============== ============ ============ ===========================================

Synthesis gave 33,114 cells in sign-off's count (33,143 in the flow's
report). The antenna repair before detailed routing left 13, 1 and then 0
nets over the rule. The ECO stage reported::

   eco: scan_lockup_0 clocked from 988 um takes spare_01_11_flop's clock net clock_far_net_29021370 (1 loads, 14 um)
   eco: round 1, 0 SRAM input buffers in all, worst setup 0.287 ns, worst hold 0.066 ns, 0 SRAM input groups over 0.536 ns
   11_eco: 1 rounds, panel data lag 0.857 ns, lead 0.734 ns, spread 0.131 ns, forwarding gate offset 0.311 ns

4 Sign-off
==========

::

   FAIL  rebuilt      2 of 6 items passed, 0 s
   FAIL  crossings    17 of 18 items passed, 90 s
         fail reset/rst_n: rst_n to u_core.u_clk_rst.core_stream_release_n_reg: stage 1 of 2
         (u_core.u_clk_rst.core_stream_release_n_reg) must feed one flip-flop of its own clock and
         nothing else, and feeds spare_01_11_flop, spare_02_09_flop, spare_02_11_flop and 247 more
   PASS  drc          3 of 3 items passed, 1599 s
   PASS  lvs          26 of 26 items passed, 2173 s
   SIGNOFF FAIL rift_tcon (not signed off): 27 passed; failed: crossings, rebuilt; not applicable: lock, frozen, levels, faults, record

Every other check passed: design, bench (18 of 18 items), coverage,
mutants, gate simulation, size, equivalence, the RTL match, structure,
placement, macros, grid, routing, antenna, power, IR, DRC, LVS, corners,
parasitics, slack (42 of 42), clocks (16 of 16), electrical, sdc,
constrained, exceptions and goals. ``rebuilt`` failed because the views in
``views/`` were those of the 7288e9f build; this build's views were then
copied into ``views/``.

The crossing item is a fault of the RTL of commit bd61ba6, not of the
layout. In ``clk_rst`` the core stream release flop
``core_stream_release_n`` takes the AND of two synchronized soft reset bits
and was reset by ``rst_n`` itself. Sign-off's reset scheme lets the raw
reset reach only synchronizer chains, and a flop whose input is a gate of
two chains is taken as a first stage, which must feed one flop alone; this
one feeds the reset of every stream-domain register with a reset, the
spare flops among them. The development build's record names only spare
flops for this item, whose text there ended with "and 1 more"; that
entry was not read. The release flops of the stream and decoder resets are
now reset by the core domain's synchronized chip reset (commit 5922883),
so ``rst_n`` reaches only the flops of synchronizers, and both resets of
``DEC_RST`` still change at the same core_clk edge. On that RTL the bench
(18 of 18 items), coverage, mutants and ``make reset-domains`` pass, and
sign-off's crossing check on the placed database of commit 5922883 (the
run of section 7, at detailed placement) passed 18 of 18 items. That RTL
has no routed layout yet.

5 Figures
=========

Sign-off's figures (ns unless named), mode ``func`` unless named, against
the release 1.1 build of commit 7288e9f:

=============================== ==================== ====================
Figure                          Release 1.1          This run
=============================== ==================== ====================
Setup, slow / typical / fast    +0.256 / +0.961 /    +0.252 / +0.288 /
                                +0.901               +0.225
Setup, shift                    +7.928               +8.959
Hold, slow / typical / fast     +0.134 / +0.101 /    +0.176 / +0.126 /
                                +0.051               +0.066
Clock slew, port skew           78.2 ps, 1.012       69.7 ps, 0.523
Cells after synthesis           27,367               33,114
Cells placed, cell area         44,713, 1.050 mm2    50,155, 1.129 mm2
Static IR drop                  0.57%                0.56% (6.73 mV)
Power on the workload           118.2 mW             122.6 mW (64.4 in pads)
Wire length                     n/a                  3.32 m
DRC, LVS                        0, 25 of 25          0, 26 of 26
=============================== ==================== ====================

The setup figures at the typical and fast corners now include the panel
outputs at a 45% ``pix_clk`` high time: the worst fast-corner path is
``u_pad_pnl_data_2.c2p_reg`` to ``pnl_data[2]``. The worst slow-corner
setup path is the credit output (+0.252 ns); the worst inside the core is
in the decoder (+0.287 ns in the flow). The spare check gave 157 clusters
of 2,669 cells, utilization 59.2% with spares and 58.6% without on the
frozen outline. The scan chains hold 4,446 and 4,445 flops with 3 lockup
latches.

6 Own checks
============

The panel skew passed (slow lag 0.857 ns, lead 0.734 ns; fast 0.642 and
0.276 ns, limit 1.0 ns) and the floorplan check passed. The interface
check failed on shares of the budget sheets, with positive slack at every
interface:

=========== ======= =========================================== ======== ========
Interface   Corner  Miss                                        Slack    Margin
=========== ======= =========================================== ======== ========
link_credit slow    setup insertion 1.667 over its 1.65 share    +0.252   +0.035
panel       slow    margin with every share used                 +0.310   -0.136
panel       fast    margin with every share used                 +0.225   -0.010
ring_in     slow    hold insertion 2.410 over 2.05, route        +0.393   +0.393
                    0.417 under its 0.50 floor
ring_in     fast    hold insertion 1.008 over 0.90, route        +1.272   +1.272
                    0.171 under its 0.20 floor
=========== ======= =========================================== ======== ========

Every part of the panel path is within its share (slow insertion 2.736
against 3.00 ns), but the shares, cut for the 45% window from release 1.0's
figures, sum to more than this build's window: its ``pnl_clk`` falling edge
reaches the pin between 7.042 and 7.849 ns at the slow corner. The ring
input's capture tree (``rr_clk``) is 0.46 ns later than at release 1.0
(1.946 ns). Mode ``shift`` passed every share. These items stay in
``signoff/pending``.

From the clock stage's log, read after the run and not yet acted on: the
balancing targets were 3.408 ns for ``pix_clk``, 2.289 ns for ``hl_clk``,
3.152 ns for ``rr_clk`` and 3.833 ns for ``core_clk``. The latest group of
``hl_clk`` is a single FIFO read-pointer synchronizer stage and that of
``rr_clk`` the ring output register ``rr_dout_core_reg``, each behind a
far-sink buffer of its own (``clock_far_27121352``,
``clock_far_22221303``), so one distant register sets the target to which
every other group of that clock is delayed (``rr_clk`` registers arrive at
3.026 to 3.137 ns). Whether that accounts for the credit output's and the
ring input's insertion was not worked out.

The scan shift simulation (4,446 and 4,445 flops, 3 lockup latches), the
four-state simulation, the reserved corner, the bond list (95 pads, pins
22 to 26 open) and the kit's antenna deck (31 rules, no marker) passed.

7 Layout of commit 5922883
==========================

A clean clone of commit 5922883 (the crossing fix of section 4, with the
views of commit 7288e9f) was started with ``make signoff`` at 18:34, to be
read by the next build's record. Its placed database passed sign-off's
crossing check (section 4). At 21:12 its flow had ended (ECO stage: setup
+0.252 ns slow, hold +0.029 ns fast, 2,618 spare cells, ``scan_lockup_0``
moved from 844 um) and its sign-off run had reported, among others::

   FAIL  rebuilt      2 of 6 items passed, 0 s
   PASS  crossings    18 of 18 items passed, 110 s

``rebuilt`` fails there because the clone holds older views. The rest of
that run was not read for this record.
