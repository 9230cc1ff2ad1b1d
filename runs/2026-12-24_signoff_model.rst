.. ----------------------------------------------------------------------------
.. 2026-12-24_signoff_model.rst -- the flow timed as sign-off times, panel drive
.. ----------------------------------------------------------------------------

==========================================================
 Flow timed as sign-off times, and one panel output drive
==========================================================

1 Purpose
=========

The closure pass on the frozen outline (run record "Closure pass on the
frozen outline", commit ecab7d4) ended in SIGNOFF FAIL on three misses:
setup at the slow corner (-0.061 ns on two unpacker endpoints), two slot
SRAM read pins over their 64 fF limit (68.26 and 65.53 fF), and the panel
clock-to-data skew at the slow corner (lag 1.240 ns against 1.0 ns). This
record gives the cause of each, read on that build's database and
sign-off's parasitics, the fix that went into commit 5692f63, and the run
that tested it.

2 Causes
========

2.1 The flow timed other delays than sign-off
---------------------------------------------

The flow's post-route report read the unpacker's worst path at +0.105 ns
and sign-off at -0.061 ns on the same database. Two differences were found
by reading sign-off's timing scripts and parasitics in its run folder of
the ecab7d4 build:

- Sign-off's SPEF files carry ``*C_UNIT 1.12 PF`` at the slow corner (RC
  corner max), ``0.88`` at the fast corner (min) and ``1`` at the typical
  one, over the same extracted values and resistances as the flow's own
  extraction (same rule file, same database).
- Sign-off's timing reads the standard cells' Liberty of the flow platform
  (revision 0.1.3), and the flow read the kit's own (revision 0.1.4). Pad
  cells and SRAMs come from the kit in both.

The following table gives the worst path to
``u_core.u_unpacker.start_needed_after[6]_reg/D`` on the ecab7d4 database
at the slow corner, in mode func, for each pair of Liberty and SPEF (a
scratch OpenSTA script, not in the repository).

========================== ===================== =====================
Standard-cell Liberty      Flow's SPEF (C x 1)   Sign-off's (C x 1.12)
========================== ===================== =====================
kit, revision 0.1.4        +0.11                 -0.24
platform, revision 0.1.3   +0.28                 -0.06
========================== ===================== =====================

The capacitance factor cost 0.35 ns on this path (weak drivers on long
wires), and the kit's Liberty gave back 0.17 ns of it, so the flow read the
path 0.17 ns better than sign-off. The same factor is why the flow read the
SRAM read pin B_DOUT[29] of slot 2 colour 2 at 61.5 fF where sign-off read
68.26 fF.

Fix (``flow/common.tcl``): the flow reads the platform's standard-cell
Liberty, its route estimates take the platform's layer values times 1.12
in the slow scenes and 0.88 in the fast ones (``set_layer_rc`` and
``set_wire_rc`` with ``-corner``), and every extracted SPEF is read as one
copy a corner with that ``C_UNIT``. Read this way, the ecab7d4 database gave
in the flow setup -0.0613 ns at the slow corner, hold +0.047 ns at the fast
corner and 68.26 fF at B_DOUT[29]: sign-off's figures to the last digit
printed. ``flow/panel_skew.tcl`` and ``flow/interface_timing.tcl`` read the
same Liberty.

2.2 SRAM read pins
------------------

The post-route stage buffered SRAM inputs over 70% of their slew limit but
left SRAM-driven nets to ``repair_design``, which did not repair them.
Fix (``flow/post_route.tcl``): each SRAM read net over half of the 64 fF
limit at the slow corner gets an ``sg13g2_buf_4`` at the pin. A test of the
post-route stage on the ecab7d4 route database (before the timing model
change) put 35 such buffers in.

2.3 Panel skew
--------------

The panel register of ``pnl_data[3]`` stood at a channel mouth 116 um north
of its pad, and the tree stage moved its pad driver to the free site nearest
the pad, 250 um south of the register. The register, an
``sg13g2_sdfrbpq_1``, then drove 78 fF, and its clock to pad-driver output
took 0.847 ns on placement estimates where the other 50 outputs took 0.528
to 0.566 ns. That one output set the lag.

Fix (``flow/resize.tcl``, ``flow/cts.tcl``): each panel register becomes an
``sg13g2_sdfrbpq_2`` (its fixed site has spare room for it) and drives an
``sg13g2_buf_8`` placed beside it, which alone drives the pad, and an
``sg13g2_buf_1`` for its scan path; the tree stage leaves those drivers
beside their registers. On placement estimates after the tree, register
clock to pad-driver output then spans 0.537 to 0.565 ns over all 51
outputs.

2.4 The post-route setup margin
-------------------------------

The post-route stage repaired slew, capacitance and hold but not setup. It
now repairs setup to a margin of 0.15 ns before hold. In the test on the
ecab7d4 route database (old timing model, margin 0.25 ns) the repair took
the worst path from +0.104 to +0.199 ns with one resize, one buffer and two
pin swaps.

3 Run
=====

A clean clone of commit 5692f63 ran ``make signoff THREADS=12
SIGNOFF_JOBS=12``. The flow's own figures, on its extraction with sign-off's
factors:

=================== ============ ============ ============================
Stage               Setup, slow  Hold, fast   Other
=================== ============ ============ ============================
tree (placement)    +0.059       +0.041       panel lag 1.583, lead 0.347
global route        -0.510       -0.967       before repair; after repair
                                              -0.018 and +0.083
route (extracted)   +0.182       +0.007       0 router violations, 521 s
post-route          +0.194       -0.023       46 SRAM read-pin buffers,
                                              30 SRAM input buffers;
                                              panel lag 0.859, lead 0.763
=================== ============ ============ ============================

The hold miss after the post-route stage lay at ``A_BM[23]`` of the slot 0
colour 0 SRAM: the post-route stage repairs on extracted routes and then
routes the changed nets again, and the new wires were only estimated.

Sign-off on that layout (before any ECO stage existed) gave, for the checks
that had ended when the session stopped: ``rebuilt`` FAIL (the committed
Liberty views predate the new timing model, as expected until they are
updated); ``electrical`` open (slew 0.7457 ns at four ``B_ADDR[3]`` pins of
the east column SRAMs against 0.5952 ns: the post-route stage gave the net
one buffer at the centroid of the four pins, up to 500 um from each);
``slack`` open (hold -0.0226 ns at the fast corner, four endpoints);
``clocks`` FAIL (port skew in mode ``shift`` at the slow corner, 1.7917 ns
against 1.2 ns for ``core_clk``, on 115 registers behind the pixel clock
gates and the line slots' read gates). Setup in mode ``func`` at the slow
corner and the SRAM read pins' capacitance passed.
Design, size, structure, equivalence, bench, placement, crossings, antenna,
parasitics, corners, grid, exceptions, constrained, sdc, macros, gate
simulation, power, coverage, routing, mutants, IR drop and RTL passed.

The fixes of the three new misses are in the run record "Release 1.0
build".

4 Not checked
=============

The session that ran this build ended before sign-off's DRC and LVS and
the project's own checks (interface shares, panel skew on sign-off's
parasitics, floorplan, scan shift, four-state, GDS corner, bond list) had
finished on it, so none of these was read for commit 5692f63. Its build
folder was not kept. The figures above come from that session's stage logs
and sign-off's summary as read then.
