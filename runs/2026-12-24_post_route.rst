.. ----------------------------------------------------------------------------
.. 2026-12-24_post_route.rst -- panel group on routes and post-route repair
.. ----------------------------------------------------------------------------

=====================================================
 Panel skew group on routes and a post-route repair
=====================================================

1 What changed
==============

This run rebuilt the clock tree, route and a new post-route stage from the
placed database of the balanced route. It answers the misses of that run:
the panel lead of 1.104 ns, the slot SRAM read pins, one clock buffer with a
fanout of 16, the clock-pin slew at typical, the shift port skew and the hold
miss of 1.2 ps.

- Clock tree stage (``flow/cts.tcl``). A clock driver with more than 8 sinks
  gets a twin on the same input (one, at the colour history's marks clock).
  Register and clock gate clock pins more than 150 um from their leaf get a
  buffer at the centre of their cluster (338 buffers, mostly on the register
  ring and bank trees). The 51 panel registers are left out of the pixel
  clock's balancing, which had brought them up to 3.7 ns with delay cells
  that the derates then counted on both sides of the skew window.
- Route stage (``flow/route.tcl``). On global routes, ``repair_design``
  first, then the panel registers brought to their latest arrival with delay
  cells of their own, setup and hold repair, and the forwarding path centred
  by the project's skew script on parasitics written from the global routes
  (``estimate_parasitics -spef_file``).
- Post-route stage (``flow/post_route.tcl``, new). On extracted parasitics:
  a buffer beside each SRAM input whose slew is over 70% of its limit, a
  stronger driver for each net over 85% of the slew or capacitance limits,
  ``repair_design``, hold repair with a 30 ps margin, and the forwarding
  path centred again. Unchanged cells stay locked, the changed nets lose their
  wires, and a whole global route and a detailed route follow.

2 Faults met on the way
=======================

Three attempts stopped before the stage was written as it stands.

- Repair in the route stage's own session after the detailed route stopped
  at ``repair_design``, with the estimator holding stale nets from the
  router's edits::

      [ERROR EST-0104] inconsistent parasitics state

  The post-route stage therefore runs in a session of its own, which reads
  the route stage's database and takes a placement estimate before it reads
  the extracted values.
- In that session, the extractor's rewrite of the wires made the detailed
  router stop on the off-track pin wires at the SRAM and pad pins, with or
  without an incremental global route::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1833.46, 644.81)
      end=(1833.6, 645.54), layer Metal2 on net net22662

  The same database routed without fault when nothing was extracted in the
  session (a trial of global and detailed route alone: 0 violations after 4
  minutes). Each extraction now runs in a session of its own
  (``flow/extract.tcl``). This is also the cause of the failed post-route
  attempt recorded before (run record "Post-route repair attempt").
- ``repair_design`` judges each net by its own estimate and left the slot
  SRAM read pins at 0.95 ns of slew at sign-off (limit 0.595 ns): the routes
  into the SRAM channels are about twice their estimated length. The stage
  now buffers the SRAM inputs and the other nets near a limit from the
  extracted values themselves.

The route stage's database was written by the run that stopped at EST-0104;
its script up to that point equals the committed ``flow/route.tcl``, and the
post-route stage ran three times on it as it was changed.

3 Flow figures
==============

The following table gives the worst slacks of the flow with both corners
loaded and the flow constraints (``test_mode`` free). Global route figures
are estimates, the routed ones use the flow's own extraction at one RC
corner.

=================== ========= ========= ========= ========= ========
Stage               Setup     Hold      Setup     Hold      Overflow
                    slow      slow      fast      fast
=================== ========= ========= ========= ========= ========
10_cts              0.038     0.087     2.078     0.060     n/a
11 global route     -0.249    -0.193    2.353     -0.159    0
11 after repair     -0.080    0.220     2.183     0.088     0
11_route extracted  -0.860    0.075     2.562     0.009     0
11_post_route       -0.030    0.061     2.538     0.027     0
=================== ========= ========= ========= ========= ========

The slow setup misses of the flow are paths that exist only because the
flow leaves ``test_mode`` free, so that core_clk reaches the register ring's
tree through the test mux (the ring's address to shift register, -0.860 ns
at 8.333 ns where mode func has 100 ns). The route stage took 683 s of
detailed route on 8 threads and left 0 router violations and 0 antennas
after one round of diodes.

The panel window, measured by ``flow/panel_skew.tcl`` at the slow corner,
moved as follows. The register spread is the range of the 51 registers'
clock arrivals.

=========================== ========== ========== ===========
Point                       Lag (ns)   Lead (ns)  Spread (ns)
=========================== ========== ========== ===========
after the tree, no balance  1.759      0.455      0.788
global route, balanced      0.830      0.857      0.138
routed, extracted           0.863      0.819      n/a
after post-route repair     0.861      0.816      0.217      
=========================== ========== ========== ===========

The routed window is within 0.1 ns of the global-route one, so the
post-route stage inserted no delay on the forwarding path. The last post-route
run added 63 buffers at SRAM inputs, sized up 14 drivers and buffered 16
more, then 202 new cells in all with 584 nets routed again, 0 router
violations and 0 antennas after two rounds of diodes. The group's spread
grew from 0.138 ns on global routes to 0.217 ns routed, over the design
review's 150 ps.

4 Sign-off figures
==================

Sign-off's logic, layout, timing and gate-level checks were run on this
database (``signoff run --only gatesim,logic,layout,timing``). The
following table gives the main figures.

=================================== ===============================================
Figure                              Value
=================================== ===============================================
Setup slack, func, slow corner      +0.087 ns
Hold slack, fast corner             +0.038 ns (func and shift)
Clock-pin slew at typical           70.2 ps (limit 150 ps)
Port skew                           0.901 ns (limit 1.2 ns)
Cells placed, area                  40,828, 1.002 mm2 of standard cells
Power on the workload               113.2 mW (64.4 mW in the pads)
Static IR drop                      0.62%
Router violations                   0
=================================== ===============================================

Every check of these groups passes except the routing top layer, where the
79 port nets reach the bond pads on TopMetal2 (pending row). The electrical
check, open in every earlier run, passes. The project's own checks were run
on sign-off's extracted parasitics, with the following results.

=============================== ====== ===================================================
Check                           Corner Result
=============================== ====== ===================================================
panel_skew.tcl                  slow   pass, lag 0.873 ns at pnl_data[7], lead 0.800 ns
                                       at pnl_data[21]
panel_skew.tcl                  fast   pass, lag 0.611 ns, lead 0.320 ns
interface_timing.tcl func       slow   every slack positive (credit 0.159 ns, panel
                                       0.933 ns); fail, clock insertion over its share
                                       on every interface (panel 2.828 ns against 1.60)
interface_timing.tcl func       fast   every slack positive; fail, insertion over share
interface_timing.tcl shift      both   pass
check_floorplan.tcl                    pass, utilization 60.1%, reserved corner empty
scan shift simulation                  pass, chains of 4,199 and 4,200 flops
=============================== ====== ===================================================

The GDS stage streamed this database with the kit's seal ring and its metal
fill without Activ fill. On that GDS, sign-off's LVS passes (25 of 25 items,
SRAMs and I/O cells as the kit's black boxes), and its DRC, with the main
rules and density but without the kit's extra rules, finds only the 35
density markers listed in signoff/pending (AFil.g, AFil.g2, GFil.g and
M1Fil.h to M5Fil.h). The figures of ``runs/signoff.csv`` were written by
``signoff run --only gatesim,logic,layout,timing --record`` on this
database.
