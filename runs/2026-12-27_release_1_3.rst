.. ----------------------------------------------------------------------------
.. 2026-12-27_release_1_3.rst -- core ring space, panel group in the ECO
.. stage, and the build, sign-off and release run of release 1.3
.. ----------------------------------------------------------------------------

=====================
 Release 1.3 build
=====================

1 Purpose
=========

On release 1.2 the core ring's VDD and VSS lines, 12 um wide, ran 4 um
apart on TopMetal2 along the south and north sides, where the kit's rule
TM2.bR asks for 5 um beside a line wider than 5 um over a run of more than
50 um. Sign-off's drc check runs the kit's deck, which reports no TM2.bR
marker on such a pair. This record covers the project's own check of the
rule, the ring moved to 5 um, the ECO stage's balancing of the panel skew
group that the moved ring made necessary, the layout of these changes, its
sign-off and the release run. The bench check of the status counters after
``rst_n`` (rift-tcon verification plan, sections 2 and 4) is part of the
same release and ran in every sign-off run below.

2 Runs
======

All runs are in one build folder of this working copy, at the Makefile's 8
threads. Synthesis and the scan stage ran from commit 01603e9 (the RTL of
release 1.2 and its synthesis scripts, both unchanged since); every later
stage ran again once its inputs changed, as the content stamps decide.

- Check on the old ring. ``flow/check_tm2_wide_space.py`` on a GDS that
  ``flow/gds.py`` streamed from the grid stage of commit 01603e9 (ring 4 um
  apart): FAIL, 2 markers, at (1512.00, 371.12) and (1512.00, 2652.88),
  each 2277.76 x 4.00 um, the whole gap between the rings on the south and
  north sides. The kit's deck (TopMetal2 table, recommended rules on, deep
  and flat mode) gives no marker on a layout of two 12 um lines 4 um
  apart, where the check gives one (``tests/tm2_wide_space/run.sh``).
- Ring at 5 um (commit 78b2264). ``make gds image gds-image`` from the
  floorplan stage on, from 10:15 to 12:18. The grid stage's VDD ring lies
  at 356.12 to 368.12 um, VSS unchanged at 373.12 to 385.12 um; the check
  passes on that grid stage and on the filled GDS. The clock stage gave the
  figures of release 1.2's clock stage (section 3). After the post-route
  stage the panel registers' clock arrivals spread over 0.177 ns, against
  the design review's 150 ps (rift-tcon design review, R3), and the ECO
  stage left them there.
- ECO stage with the panel group (commit 14dfd65). ``make signoff``: the
  first start stopped after the stage's first extraction on a Tcl error in
  the new procedure (``tcl::mathop::max``, which Tcl lacks), mended before
  the commit. The second ran the ECO stage in full (section 3), but did
  not stream the GDS again, since make had not read the DEF's new date;
  it was stopped while writing the views. Commit 0430853 makes the GDS and
  the layout picture depend on the database.
- ``make signoff`` at commit 0430853, started at 12:40: the GDS and the
  pictures from the new database, the views, the whole sign-off run with
  ``--record``, the SPEF views and the own checks. It ended at 13:41 with
  exit status 2: sign-off failed ``rebuilt`` alone (its first check, which
  read the Liberty views of release 1.2 in the tree), and every own check
  passed (sections 4 and 6). The new views, pictures and record were then
  committed (commit a4c09b7).
- Release run. ``signoff run signoff/rift_tcon.toml --release -j 8 --out
  build/signoff/release`` on the same build at commit a4c09b7 (section 5).
- Clean clone. ``make signoff`` from a clean clone of commit 0430853 with
  an empty build folder, at a lower scheduling priority, started at 12:43.
  Its flow stages and views ended by 14:56 with the same bytes as this
  build in the GDS (SHA-256 65cb545d...caef0be, content sum 31005851...),
  the netlist (c83b4789...), the nominal SPEF (70bcd26d...) and every
  committed view; its flow printed the same ECO figures (section 3). It
  ended at 15:26 with exit status 2, as at 0430853 it must: sign-off passed
  28 checks (lock not applicable in a clone) and failed only ``rebuilt``,
  on the Liberty views of release 1.2 in that commit; every own check
  passed, and its ``runs/signoff.csv`` equals the committed one.
- ``make eco-trial`` on this build, from 14:28 to 14:52 (section 7).

3 Flow
======

The flow's own figures, at the end of each stage:

================ ============ ============ ==========================================
Stage            Setup, slow  Hold, fast   Note
================ ============ ============ ==========================================
clock trees      +0.036 ns    +0.041 ns    as in release 1.2
route            n/a          n/a          detailed route 947 s, 0 router violations
post-route       +0.234 ns    +0.003 ns    detailed route 427 s, panel spread 0.177 ns
ECO              +0.229 ns    +0.058 ns    one round: 11 panel delay cells, 48 new
                                           cells, 96 nets routed again, 0 router
                                           violations; panel spread 0.125 ns
================ ============ ============ ==========================================

The ECO stage reported::

   eco: start, worst setup 0.234 ns, worst hold 0.003 ns, 3 SRAM input groups over 0.536 ns, panel spread 0.177 ns
   eco: round 1: panel registers brought to 3.410 ns, pass 0, 11 delay cells
   eco: round 1: panel registers brought to 3.410 ns, pass 1, 0 delay cells
   eco: round 1, 3 SRAM input buffers in all, worst setup 0.229 ns, worst hold 0.058 ns, 0 SRAM input groups over 0.536 ns, panel spread 0.125 ns
   11_eco: 1 rounds, panel data lag 0.844 ns, lead 0.805 ns, spread 0.125 ns, forwarding gate offset 0.360 ns

The worst slow-corner setup path is ``u_core.history_index[18]_reg`` to
``u_core.col_res[55]_reg``; the worst fast-corner hold path is the stream
buffer's write address into its SRAM.

4 Sign-off
==========

Sign-off in ``make signoff`` at commit 0430853 (``-j 14``)::

   FAIL  rebuilt      3 of 6 items passed, 0 s
   PASS  bench        18 of 18 items passed, 542 s
   PASS  slack        42 of 42 items passed, 707 s
   PASS  crossings    18 of 18 items passed, 742 s
   PASS  drc          3 of 3 items passed, 1844 s
   PASS  lvs          26 of 26 items passed, 2173 s
   SIGNOFF FAIL rift_tcon (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The three failed items of ``rebuilt`` are the Liberty views, which differ
from those of release 1.2 (for example the setup constraint of ``hl_valid``
at the fast corner, 0.10383 ns built against 0.10134 ns committed). Every
other check passed: lock, design, size, structure, placement, equivalence,
antenna, bench, grid, parasitics, electrical, constrained, exceptions,
clocks, sdc, slack, corners, crossings, coverage, routing, macros, power,
gate simulation, rtl, mutants, IR, DRC, LVS and goals. The run wrote 14
figures to ``runs/signoff.csv``.

5 Release run
=============

``signoff run signoff/rift_tcon.toml --release -j 8 --out
build/signoff/release`` in the working copy at commit a4c09b7, on the same
build, from 13:44 to 14:26::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2036 s
   PASS  lvs          26 of 26 items passed, 2510 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rift_tcon: 31 passed; not applicable: frozen, levels, faults

The release run does not read the project's own checks. CI (``.ci/run`` in
a clean clone of commit a4c09b7, with an empty HOME) passed in 30 minutes
beside it.

6 Figures and own checks
========================

Sign-off's figures (ns unless named), mode ``func`` unless named:

=============================== ==================== ====================
Figure                          Release 1.2          This build
=============================== ==================== ====================
Setup, slow / typical / fast    +0.246 / +0.321 /    +0.229 / +0.297 /
                                +0.244               +0.231
Setup, shift                    +9.336               +9.356
Hold, slow / typical / fast     +0.103 / +0.089 /    +0.121 / +0.099 /
                                +0.029               +0.058
Clock slew, port skew           76.5 ps, 0.522       74.1 ps, 0.538
Cells after synthesis           33,114               33,114
Cells placed, cell area         50,818, 1.139 mm2    50,862, 1.139 mm2
Static IR drop                  0.48% (5.80 mV)      0.50% (5.99 mV)
Power on the workload           123.8 mW             123.9 mW (64.4 in pads)
Wire length                     3.31 m               3.32 m
DRC, LVS                        0, 26 of 26          0, 26 of 26
Panel skew group (flow)         0.148                0.125
=============================== ==================== ====================

The worst slow-corner setup path is now a core path (+0.229 ns); the credit
output follows at +0.257 ns. The worst typical and fast setup paths are
panel outputs at the 45% ``pix_clk`` high time. The worst hold is +0.058 ns
at the fast corner in both modes.

Own checks in the same ``make signoff``, every one passing:

- Interfaces (``flow/interface_timing.tcl``, shares of commit bc301c5,
  both modes, slow and fast): least margins 0.072 ns (credit output,
  slow), 0.127 ns (panel, slow) and 0.105 ns (panel, fast), as on
  release 1.2.
- Panel skew (limit 1.0 ns): slow lag 0.844 ns at ``pnl_data[5]``, lead
  0.805 ns at ``pnl_data[37]``; fast lag 0.644 ns, lead 0.310 ns.
- Floorplan (utilization 59.5%, the eight supply feed points on the ring
  opposite their pads), scan shift (4,444 flops in each chain, 3 lockup
  latches), four-state, reserved corner, bond list (95 pads, pins 22 to 26
  open), the kit's antenna deck (31 rules, no marker).
- ``tests/tm2_wide_space/run.sh`` (two bad layouts fail with one marker
  each, three good ones pass) and ``flow/check_tm2_wide_space.py`` on the
  final GDS: 295 TopMetal2 shapes, 271 wider than 5 um, no TM2.bR marker.
- Spare check: 154 clusters of 2,618 cells, utilization 59.4% with spares
  and 58.8% without; four clusters in reach of 45% of the ``u_line_slots``
  registers and 74% of the ``u_stream_buf`` registers, as on release 1.2.

The GDS is 132,018,178 bytes (SHA-256 65cb545d...caef0be), its content sum
(``flow/gds_sum.py``) 310058513c8cc00fe473ee4552ed5077960ceae21b990561f0725e1af3ffaf47.

7 Other decks and runs
======================

``flow/antenna_deck.py build/flow/final.gds build/antenna --deck strict``
(the recipe of ``make antenna-deck-strict``), run by hand beside the
sign-off run on this build's GDS: ``antenna_deck: FAIL: 28 markers from the
strict deck``. Rule Ant.b (cumulative ratio) at three gate sites, each
reported for every metal level from the first where its ratio passes 200:

- (2388.79, 2358.10 to 2360.68) and (2530.23, 2358.10 to 2360.68), inside
  the footprint of the SRAM ``u_core.u_line_slots.g_slot[2].g_colour[1]``:
  Metal1 0.9, Metal2 31.3 (31.1), Metal3 173.0, about 205 up to Metal3,
  markers on Metal3 to TopMetal2;
- (1620.34 to 1620.52, 824.63 to 826.97), an input of ``_42859_``
  (``sg13g2_mux4_1``): Metal1 1.2, Metal2 79.5, Metal3 50.3, Metal4 69.6,
  about 201 up to Metal4, markers on Metal4 to TopMetal2.

Release 1.2 gave no marker in this deck. The kit's deck and sign-off's
antenna check pass on this GDS. This is a miss of the stricter deck, and no
repair was made.

``make eco-trial`` on this build's routed database made ``STAT_UNDERRUN``
saturate: 1 changed pin, 39 cells in its cone, 15 spare gates and no spare
flop taken, no spare NAND2 needed on an antenna net, 121 nets rerouted with
0 router and 0 antenna violations (detailed route 668 s). On the stage's
own parasitics slack in mode ``func`` moved from +0.229 to +0.232 ns
(setup, slow) and stayed at +0.121 ns (hold, slow) and +0.058 ns (hold,
fast). Sign-off's ``frozen`` (10 of 10 items), ``equiv`` (6 of 6) and
``rtl`` (6 of 6) passed, and the target ended with exit status 0.

The kit's whole DRC deck with the extra rules (``make full-drc``) was not
run on this build; its result in the release notes is that of release
1.2.
