.. ----------------------------------------------------------------------------
.. 2026-12-24_frozen_outline.rst -- closure pass on the frozen outline
.. ----------------------------------------------------------------------------

=====================================
 Closure pass on the frozen outline
=====================================

1 Run
=====

This run built the chip on its frozen outline (core 2237.76 um, die
3024.0 um) with ``make signoff THREADS=7 SIGNOFF_JOBS=7`` in a fresh clone
of commit 3e14939 with an empty ``build/``. The route stage stopped at the
global-route SPEF's new name (run record "Frozen outline and both sign-off
modes"). The clone was brought to commit ecab7d4, which changed only that
procedure, and the same ``make signoff`` resumed at the route stage. Every
stage before it and every stage after it ran once. A first pass of the same
stages in the project's own build folder, on 8 threads, gave the same clock
tree figures to the picosecond.

The whole sign-off (both modes, all three corners, every check, DRC with the
main rules and density, LVS) ran in the same pass, followed by the
project's own checks: interface timing and panel skew on sign-off's
parasitics, the floorplan check, the scan shift and four-state simulations,
the GDS corner check and the bond list check.

2 Flow figures
==============

The following table gives each stage's worst slacks over the four scenes,
in ns. Placement and global route figures are estimates, and the routed
ones use the flow's own extraction at one RC corner.

================== ========== ========== ========== ========== ==========
Stage              func slow  func slow  func fast  func fast  shift fast
                   setup      hold       setup      hold       hold
================== ========== ========== ========== ========== ==========
10_cts             +0.023     -0.100     +3.917     +0.009     +0.009
global route       -0.385     -0.236     +3.916     -0.205     -0.205
after repair       -0.092     +0.186     +3.915     +0.050     +0.050
11_route           +0.104     -0.023     +3.944     -0.017     -0.017
11_post_route      +0.105     +0.083     +3.944     +0.021     +0.021
sign-off           -0.061     +0.133     +0.775     +0.047     +0.047
================== ========== ========== ========== ========== ==========

Shift setup stayed above 9.4 ns at every stage. The detailed route took
728 s on 7 threads and the post-route reroute 377 s, each with 0 router
violations and 0 antennas after two rounds of diodes. The fast-corner setup
of sign-off (0.775 ns) is well below the flow's (3.944 ns). The cause was
not looked into in this run.

The panel group and window moved as follows, measured by
``flow/panel_skew.tcl`` at the slow corner.

================================= ========== ========== ===========
Point                             Lag (ns)   Lead (ns)  Spread (ns)
================================= ========== ========== ===========
after the tree                    1.795      0.364      0.786
global route, balanced, centred   1.078      0.939      0.117
routed, extracted                 1.145      1.064      n/a
post-route, balanced again        1.157      0.956      0.119
sign-off parasitics               1.240      0.937      n/a
================================= ========== ========== ===========

The post-route balance on extracted routes held the group to 0.119 ns
(0.217 ns on the earlier outline without it), inside the 150 ps of design
review finding R3. The window itself is 2.18 ns wide at the slow corner on
sign-off's parasitics, against 1.68 ns on the earlier outline, so no
centring brings both sides under 1.0 ns. The worst lag is at
``pnl_data[3]``, whose register (``sg13g2_sdfrbpq_1``) drives 70 fF of wire
to its pad driver and takes 0.632 ns from clock to output, against
0.371 ns at ``pnl_data[30]``.

3 Sign-off figures
==================

The following table gives the main figures of sign-off.

=================================== ===============================================
Figure                              Value
=================================== ===============================================
Setup slack, func, slow corner      -0.061 ns (2 of 17,835 endpoints)
Setup slack, func, typ and fast     +0.741 ns and +0.775 ns
Setup slack, shift                  +9.648 ns or more
Hold slack                          +0.047 ns (fast corner, both modes)
Clock-pin slew, port skew           103.0 ps, 0.995 ns
Electrical                          2 SRAM read pins over 64 fF (68.26, 65.53 fF)
Cells placed, standard cell area    41,939, 1.018 mm2
Utilization (floorplan check)       53.9% of the core less the corner
Wire on TopMetal1 and TopMetal2     0 um (goals met)
Die area                            9,144,576 um2 (goal met)
Power on the workload               114.4 mW (64.4 mW in the pads)
Static IR drop                      0.52% (6.25 mV)
DRC, main rules and density         0 markers
LVS                                 pass, 25 of 25 items
=================================== ===============================================

The verdict was SIGNOFF FAIL, with routing, drc, slack, electrical, rebuilt
and record failing. Routing and drc failed only because their pending rows
(the top layer and the density markers) no longer had anything to cover,
and rebuilt and record because the committed views and recorded figures
were those of the earlier outline. Those four were answered after the run
(rows removed, views and figures recorded). Slack and electrical are real
misses.

4 Project checks
================

On sign-off's parasitics every interface met its re-derived shares at both
corners in both modes (budget sheets, section 9). The panel skew failed at
the slow corner (lag 1.240 ns, lead 0.937 ns) and passed at the fast corner
(0.779 and 0.364 ns). The floorplan check, the scan shift (4,200 and 4,199
flops), the four-state simulation, the GDS corner check (only TopMetal1,
TopVia2 and TopMetal2 in the corner) and the bond list check passed.

5 Before and after
==================

The following table sets the earlier outline's post-route run beside this
one.

=============================== ================== ==================
Figure                          2116.8 um core     2237.76 um core
=============================== ================== ==================
Setup, func slow (sign-off)     +0.087 ns          -0.061 ns
Hold, fast (sign-off)           +0.038 ns          +0.047 ns
Panel group spread, routed      0.217 ns           0.119 ns
Panel lag / lead, slow          0.873 / 0.800 ns   1.240 / 0.937 ns
DRC markers                     35 (density)       0
Interface shares                insertion over     all met
Power                           113.2 mW           114.4 mW
=============================== ================== ==================

6 Attempted fix and what is open
================================

A post-route trial in a separate folder sized the 10 panel registers that
were still ``sg13g2_sdfrbpq_1`` up to ``sg13g2_sdfrbpq_2`` before the
balance. It narrowed the balanced window (lag 1.041 ns, lead 0.834 ns on the
route stage's extraction) but stopped at legalization with the unchanged
cells locked (``DPL-0033``), so it is not part of the flow. The next pass
must size the panel registers and place each beside its pad driver before
the tree, raise the post-route setup margin on the unpacker's fill path,
and buffer SRAM read outputs over their capacitance limit. Not checked in
this run: the kit's extra DRC rules (left out by the configuration) and the
stricter antenna deck.
