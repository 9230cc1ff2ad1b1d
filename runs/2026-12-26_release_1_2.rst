.. ----------------------------------------------------------------------------
.. 2026-12-26_release_1_2.rst -- build, sign-off and release run of release 1.2
.. ----------------------------------------------------------------------------

=====================
 Release 1.2 build
=====================

1 Purpose
=========

The first layout of the design with the stream buffer (build of commit
e7ab498, run record "One-pass build of the design with the stream buffer")
failed sign-off's crossing check on the reset of the core stream release
flop, which commit 5922883 mends in the RTL. This record covers the layout
of that RTL, its sign-off, the interface shares re-derived from it, the
release run, and a second build from a clean clone in one pass, which gave
the same layout.

2 Runs
======

- Build A, flow. ``make signoff``, with no arguments, from a clean clone
  of commit 5922883 with ``build`` an empty folder, at the Makefile's 8
  threads, started at 18:34. Its flow stages ended at 21:02 and its views
  were written. Its sign-off run was stopped after 10 of its checks by the
  end of the working session (21:08); of those, ``rebuilt`` failed (the
  clone held the views of commit 7288e9f) and ``crossings`` passed 18 of
  18 items. This build's views and layout pictures were then committed
  (commit 9e383f3).
- Build A, sign-off. ``make signoff`` from a clean clone of commit 9e383f3
  with a copy of build A's ``build`` folder, started at 23:07. Every flow
  stage's stamp matched its sources' content, so no flow stage ran again;
  the layout pictures and the views were written again from the routed
  database, then the whole sign-off run with ``--record``, the SPEF views
  and the project's own checks. It ended at 23:56 with exit status 2: the
  interface check failed on shares (section 6), everything else passed.
- Shares. The interface shares were re-derived from build A by the rule of
  the budget sheets, section 9 (commit bc301c5), and
  ``flow/interface_timing.tcl`` of that commit passed on build A's
  database and sign-off parasitics in both modes at both corners.
- Release run. ``signoff run signoff/rift_tcon.toml --release -j 8 --out
  build/signoff/release`` on build A, in the same clone moved forward to
  commit bc301c5, whose pending list is empty: SIGNOFF PASS, 30 checks
  passed, the record among them (16 of 16 items against
  ``runs/signoff.csv``); lock, frozen, levels and faults not applicable. A
  first release run at a commit that removed the pending row but left out
  the new sign-off record failed the record item alone
  (``excepted_endpoints`` 552 against the 554 of the build of e7ab498);
  that commit was replaced by bc301c5 before anything was landed.
- Build B. ``make signoff`` from a clean clone of commit 890edc3 with
  ``build`` an empty folder, started at 23:20 and moved forward during
  its route stage to the replaced commit named above, then during its
  post-route stage to commit bc301c5 (neither changes a flow stage's
  input), so its sign-off and own checks ran at bc301c5, with its shares. It ended at
  01:52 with exit status 0 (section 8).

3 Flow
======

The figures are build A's flow's own, at the end of each stage.

================ ============ ============ ==========================================
Stage            Setup, slow  Hold, fast   Note
================ ============ ============ ==========================================
clock trees      +0.036 ns    +0.041 ns    1,050 hold buffers, 154 spare flops hung
global route     -0.484 ns    -0.125 ns    before the route stage's repair
post-route       +0.252 ns    +0.004 ns    detailed route 975 s in the route stage,
                                           492 s here, 0 router violations
ECO              +0.252 ns    +0.029 ns    one round: lockup moved, 28 cells added
================ ============ ============ ==========================================

Synthesis gave 33,114 cells in sign-off's count (33,143 in the flow's
report). The antenna repairs left 14 and then 0 nets over the rule in the
route stage, 20 and then 0 after post-route and 1 and then 0 after the ECO
stage. The ECO stage reported::

   eco: scan_lockup_0 clocked from 844 um takes spare_01_11_flop's clock net clock_far_net_30921462 (1 loads, 14 um)
   eco: round 1, 0 SRAM input buffers in all, worst setup 0.252 ns, worst hold 0.029 ns, 0 SRAM input groups over 0.536 ns
   11_eco: 1 rounds, panel data lag 0.823 ns, lead 0.837 ns, spread 0.148 ns, forwarding gate offset 0.374 ns

The worst slow-corner setup path in the flow is ``u_core.u_unpacker.fill[0]_reg``
to ``u_core.u_stream_buf.queue[42]_reg`` and the worst fast-corner hold path
the stream buffer's read address into its SRAM.

4 Sign-off
==========

Build A's sign-off in ``make signoff`` at commit 9e383f3::

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  crossings    18 of 18 items passed, 386 s
   PASS  slack        42 of 42 items passed, 489 s
   PASS  clocks       16 of 16 items passed, 732 s
   PASS  drc          3 of 3 items passed, 1676 s
   PASS  lvs          26 of 26 items passed, 2144 s
   SIGNOFF PASS rift_tcon: 29 passed; not applicable: lock, frozen, levels, faults, record

Every check passed: design, bench (18 of 18 items), coverage, mutants,
gate simulation, size, equivalence, the RTL match, structure, placement,
macros, grid, routing, antenna, power, IR, DRC, LVS, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, crossings,
rebuilt and goals. The run wrote 14 figures to ``runs/signoff.csv``
(committed in bc301c5).

5 Figures
=========

Sign-off's figures (ns unless named), mode ``func`` unless named, against
the build of commit e7ab498:

=============================== ==================== ====================
Figure                          Commit e7ab498       Build A (5922883)
=============================== ==================== ====================
Setup, slow / typical / fast    +0.252 / +0.288 /    +0.246 / +0.321 /
                                +0.225               +0.244
Setup, shift                    +8.959               +9.336
Hold, slow / typical / fast     +0.176 / +0.126 /    +0.103 / +0.089 /
                                +0.066               +0.029
Clock slew, port skew           69.7 ps, 0.523       76.5 ps, 0.522
Cells after synthesis           33,114               33,114
Cells placed, cell area         50,155, 1.129 mm2    50,818, 1.139 mm2
Static IR drop                  0.56% (6.73 mV)      0.48% (5.80 mV)
Power on the workload           122.6 mW             123.8 mW (64.4 in pads)
Wire length                     3.32 m               3.31 m
DRC, LVS                        0, 26 of 26          0, 26 of 26
=============================== ==================== ====================

The worst slow-corner setup path is the credit output (+0.246 ns); the
worst fast-corner setup path a panel output at the 45% ``pix_clk`` high
time. Sign-off's worst hold is +0.029 ns at the fast corner in both
modes; in the flow's ECO stage the same figure is the stream buffer's read
address into its SRAM. The spare check gave 154
clusters of 2,618 cells, utilization 59.4% with spares and 58.8% without
on the frozen outline; four clusters are in reach of 45% of the
``u_line_slots`` registers and 74% of the ``u_stream_buf`` registers. The
scan chains hold 4,444 flops each, with 3 lockup latches in chain 1.

6 Own checks
============

The panel skew passed (slow lag 0.823 ns at ``pnl_data[2]``, lead
0.837 ns at ``pnl_data[36]``; fast 0.631 and 0.323 ns; limit 1.0 ns). The
floorplan check, the scan shift simulation, the four-state simulation, the
reserved corner, the bond list (95 pads, pins 22 to 26 open) and the kit's
antenna deck (31 rules, no marker) passed.

The interface check of commit 9e383f3 failed on shares of the budget
sheets, with positive slack at every interface:

=========== ======= =========================================== ========
Interface   Corner  Miss                                        Slack
=========== ======= =========================================== ========
link_credit slow    setup insertion 1.670 over its 1.65 share    +0.246
panel       slow    setup insertion 3.053 over 3.00              +0.349
panel       fast    setup insertion 1.388 over 1.37              +0.244
ring_in     slow    hold insertion 2.436 over 2.05, route        +0.410
                    0.447 under its 0.50 floor
ring_in     fast    hold insertion 1.011 over 0.90, route        +1.289
                    0.187 under its 0.20 floor
=========== ======= =========================================== ========

Mode ``shift`` passed every share. The panel margins with every share used
were +0.174 ns (slow) and +0.138 ns (fast), where the build of commit
e7ab498 had -0.136 and -0.010 ns: this build's ``pnl_clk`` falling edge
reaches the pin between 7.397 and 8.239 ns at the slow corner.

The shares were re-derived from this build by the budget sheets' rule
(the measured figure rounded up with a small allowance, margin at zero or
above): credit output insertion 1.70 ns, with its flop and route shares cut
to 0.38 and 0.20 ns (0.10 ns fast) to keep its slow margin; panel
insertion 3.10 and 1.42 ns; ring input hold insertion 2.50 and 1.05 ns,
with route floors of 0.40 and 0.15 ns. ``flow/interface_timing.tcl`` of
commit bc301c5, run by hand on build A's database and sign-off's slow and
fast parasitics in both modes, passed every interface. The least margins
are 0.072 ns (credit output, slow), 0.105 ns (panel, fast) and 0.127 ns
(panel, slow). The budget sheets, section 9, give every figure.

The ring input's capture tree (``rr_clk``) is 0.49 ns later at the slow
corner than on release 1.0 (2.436 against 1.946 ns). The clock stage's log
of the build of e7ab498 showed the targets of ``hl_clk`` and ``rr_clk`` set
by single registers behind far-sink buffers of their own; whether that
accounts for the later trees was not worked out, and the clock stage is
unchanged.

7 Other decks
=============

The stricter antenna deck (``flow/antenna_deck.py --deck strict``, as
``make antenna-deck-strict`` runs it) on build A's GDS, in the clone of
build A: ``antenna_deck: PASS: 31 rules of the strict deck, no marker``.
The kit's whole DRC deck, main and extra rules (``signoff run
signoff/rift_tcon.full_drc.toml --only drc -j 4 --out
build/signoff/full_drc``, as ``make full-drc`` runs it at 14 jobs) on the
same GDS: PASS, 3 of 3 items, no counted marker, in 3,854 s; the 1,128
markers where a bond pad meets its I/O cell (Pad.fR) are noted inside the
kit's black boxes, as on release 1.1.

``make eco-trial`` in the clone of build A (commit 5922883, whose trial
patch and stage scripts are those of main) made ``STAT_UNDERRUN`` saturate
on build A's routed database: 1 changed pin, 39 cells in its cone, 15
spare gates and no spare flop taken, no spare NAND2 needed on an antenna
net, 122 nets rerouted with 0 router and 0 antenna violations (detailed
route 609 s). Slack in mode ``func`` was unchanged at the slow corner
(setup +0.252, hold +0.103 ns) and the fast-corner hold moved from +0.029
to +0.028 ns, on the stage's own parasitics. Sign-off's ``frozen`` (10 of
10 items), ``equiv`` (6 of 6) and ``rtl`` (6 of 6) passed, and the target
ended with exit status 0.

8 Build B
=========

Build B ran every stage from an empty build folder. Every line that the
flow printed at the clock, route, post-route and ECO stages (slacks, paths,
repairs, antenna rounds, panel figures, spare counts) equals build A's;
only the detailed routing times differ (758, 362 and 373 s against 975,
492 and 469 s). The sums of the GDS, the netlist and the four SPEF views
that ``make views`` and ``make views-spef`` printed are the same as build
A's, and so is the GDS's content sum
(56a164365275dc2b4d80709f63269e680d90f99fd4c6b1884d95c1a5eab41c94).
Sign-off gave SIGNOFF PASS with 29 checks (``rebuilt`` 6 of 6 items against
the committed views of build A), and the 14 figures that it wrote to
``runs/signoff.csv`` equal build A's. Every own check passed: panel skew
(the same figures), the interface check with the shares of bc301c5 in both
modes at both corners, the floorplan check, the scan shift, four-state,
reserved corner, bond list and the kit's antenna deck. The run took 2 h 32
min.

9 Not checked
==============

- The lock check is not applicable in a build clone outside the project's
  workspace; ``signoff lock`` run in the workspace at commit 890edc3 gave
  LOCK PASS.
- Build A's sign-off ran at commit 9e383f3 over a flow run at commit
  5922883; the commits between them change no flow stage's input (views,
  run records, documents, the specification and the sign-off record).
