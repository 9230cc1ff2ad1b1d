.. ----------------------------------------------------------------------------
.. 2026-12-25_one_pass_1_1.rst -- make signoff of release 1.1 in one pass
.. ----------------------------------------------------------------------------

==============================================
 One-pass sign-off of release 1.1
==============================================

1 Purpose
=========

Release 1.1 adds spare cells and the changes listed in the release notes
(rift-tcon release notes, section 3.2). This run is ``make signoff``, with
no arguments, from a clean clone of commit 7288e9f with ``build`` a link to
an empty folder: every flow stage at 8 threads, the views, the whole
``signoff run`` with ``--record``, the kit's antenna deck and the project's
own checks.

2 An earlier start
==================

The first start, from commit 85436ab, was stopped in its clock tree stage.
A partial sign-off run on the development build had failed the grid and IR
checks::

   fail pins: 4800 supply pins are on no net of their kind (global_connect
   ties cells that were added late): spare_12_13_tie_3/VDD, ...

The later stages' ``global_connect`` passes over dont_touch cells, so the
2,400 spare gates and tie cells had no supply. Commit 7288e9f connects
every spare to VDD and VSS when it is placed, and the spare check holds
both pins.

3 Run
=====

It started at 15:28 and ended at 17:54 (2 h 26 min) with exit status 2. The
flow's figures equal those of the development build at every stage (run
record "Spare cells"), and the route stage's incremental global routes all
converged. Sign-off::

   PASS  drc          3 of 3 items passed, 1240 s
   PASS  lvs          25 of 25 items passed, 1152 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rift_tcon: 29 passed; not applicable: lock, frozen, levels, faults, record

The own checks passed except the interface check at the slow corner in
mode ``func``::

   link_credit  setup slack    0.256  hl_credit_core_reg/Q -> hl_credit
                      split  insertion 1.656/1.65  flop 0.339/0.40  route 0.172/0.25  pad 4.480/4.55
                      margin 0.047 with every share used
   panel        setup slack    0.974  u_pad_pnl_data_20.c2p_reg/Q -> pnl_data[20]
                      split  insertion 3.036/3.00  flop 0.387/0.70  route 0.175/0.35  pad 4.480/4.60
   link_credit  FAIL  setup insertion 1.656 over 1.65
   panel        FAIL  setup insertion 3.036 over 3.00

The fast corner and mode ``shift`` passed every share. Panel skew, the
floorplan check, the scan shift simulation (4,275 and 4,274 flops), the
four-state simulation, the reserved corner, the bond list and the kit's
antenna deck (31 rules, no marker) passed.

4 Cause of the interface miss
=============================

The spare flops take the clock root of their tile's main domain, so 80 of
them hang on ``pix_clk`` and 13 on ``hl_clk``, many along the core edges.
The tree builder balances them with the rest, and the pixel tree's target
rose from 3.649 to 3.761 ns and the link tree's from 2.265 to 2.362 ns. The
panel registers are brought to the pixel tree's latest arrival (3.714 ns in
the route stage, 3.457 ns in release 1.0), and the credit register sits on
the link tree. The shares stand as released, so the fix is in the tree: the
spare flops can be hooked onto existing leaf nets of their domain once the
tree is built, so that they add no insertion, or take ``core_clk`` only.
That needs a new build, and it is listed in ``signoff/pending``.

5 Figures
=========

The following table gives sign-off's figures against release 1.0's (ns
unless named).

=============================== ==================== ====================
Figure                          Release 1.0          This run
=============================== ==================== ====================
Setup, slow / typical / fast    +0.302 / +0.952 /    +0.256 / +0.961 /
                                +0.894               +0.901
Setup, shift                    +9.171               +7.928
Hold, slow / typical / fast     +0.184 / +0.113 /    +0.134 / +0.101 /
                                +0.052               +0.051
Clock slew, port skew           98.9 ps, 1.016       78.2 ps, 1.012
Cells placed, cell area         41,491, 1.009 mm2    44,713, 1.050 mm2
Static IR drop                  0.51%                0.57%
Power on the workload           114.5 mW             118.2 mW
Panel skew, slow lag / lead     0.840 / 0.797        0.855 / 0.751
Panel skew, fast lag / lead     0.624 / 0.302        0.623 / 0.309
Credit output margin, slow      +0.053               +0.047
DRC, LVS                        0, 25 of 25          0, 25 of 25
=============================== ==================== ====================

The two thinnest figures of the budget sheets are the credit output's
margin with every share used (+0.047 ns, 0.053 ns at release 1.0) and hold
at the fast corner (+0.051 ns, +0.052 ns at release 1.0).

6 Views and GDS
===============

The committed views equal the built ones (``rebuilt``). The views'
read-back gives sign-off's slack (setup +0.256 ns slow, hold +0.051 ns
fast). The GDS has sha256 53cb958a... and content sum f35505e7...; the
development build's GDS differed in its top cell only (8 shapes and one
instance), since its spares had no supply connection.

7 Release run
=============

On the same build, ``signoff run signoff/rift_tcon.toml --release -j 12
--out build/signoff/release`` gave::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rift_tcon: 30 passed; not applicable: lock, frozen, levels, faults

The release run judges sign-off's checks alone, so the interface miss of
section 3 stands and release 1.1 is not signed off.

8 Whole DRC deck
================

On the same GDS, ``signoff run signoff/rift_tcon.full_drc.toml --only drc
-j 4`` (the command of ``make full-drc``, with the build's files given by
``-D``) gave::

   PASS  drc          3 of 3 items passed, 3854 s
         note: not counted: 1128 markers inside black boxes, where a bond pad
         meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The main and the extra rules left no counted marker.
