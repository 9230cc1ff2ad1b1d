.. ----------------------------------------------------------------------------
.. 2026-12-24_two_mode_flow.rst -- frozen outline and both modes in the flow
.. ----------------------------------------------------------------------------

==============================================
 Frozen outline and both sign-off modes
==============================================

1 What changed
==============

The flow was moved onto the outline frozen at RTL freeze (core 2237.76 um,
die 3024.0 um) and its constraint set was replaced. Until this run every
stage read one flow SDC that left ``test_mode`` free, so ``core_clk`` also
reached the link, pixel and ring trees through the test muxes. The flow then
repaired paths that no sign-off mode has, and its slow-corner setup figure
read -0.860 ns into the register ring where sign-off read +0.087 ns.

- ``flow/outline.tcl`` holds every outline figure once. The floorplan, the
  SRAM plan, the grid, the floorplan check, the GDS fill and the layout
  picture read it. The SRAM pin channels grow from 100 to 120 um, and the
  gaps behind the pairs take the rest of the column height (75.96 um).
- Each stage loads modes ``func`` and ``shift`` from ``constraints/func.sdc``
  and ``constraints/shift.sdc`` as four scenes (``func_slow``, ``func_fast``,
  ``shift_slow``, ``shift_fast``). ``repair_timing`` works over all four
  scenes. ``repair_design`` runs once in each mode.
- The floorplan keeps one pin a port (the bond pad's), and the floorplan
  check fails on a port with more.
- The supply feed points of the sign-off configuration were moved to the
  ring opposite the new supply pads, and the floorplan check now compares
  them with the pads of the database.

2 Faults met on the way
=======================

Five attempts stopped or gave wrong figures before the stages ran as they
stand. Each was found by reading the stage's log or by a short session on
the stage database.

- A scene added after the first parasitics estimate crashed the estimator
  (an assertion in ``EstimateParasitics::setLayerRC``). All four scenes are
  now defined in ``load_stage`` before the RC settings are read.
- ``set_mode`` left the command scene where it was, so SDC commands meant
  for mode ``func`` went to mode ``shift``. ``use_mode`` sets the command
  scene to the mode's slow scene instead.
- A pin's clock arrival is the latest over all scenes, and mode ``shift``
  times the functional clock ports as data inputs, so the clock tree stage
  read the link, pixel and ring registers about 10 ns late and stopped at
  its check of the line-above SRAM clocks (a lead of -8.042 ns). For clock
  balancing, ``test_mode`` and the functional clock ports are now held at 0
  in mode ``shift`` and set back afterwards.
- The clock tree stage read its constraints a second time after the tree
  was built. With two modes this broke the clock gating checks of mode
  ``func``, and the repair chased -6.115 ns at the clock gate enables of the
  unpacker. The constraints are now read once.
- ``repair_design`` judges nets in the command mode only, where ``scan_en``
  is a constant. After the placement repair it had left ``scan_en`` on one
  ``sg13g2_buf_4`` with 2,133 sinks and 16.6 ns of slew, and the post-tree
  setup repair stalled on the shift paths into the scan enables. It now runs
  once in each mode. In a trial on the placed database this buffered 49
  nets with 1,502 buffers and took that net from 2,133 sinks to 3.
- The route stage stopped at the centring of the forwarding path, because
  the estimator now names its SPEF files after the scene
  (``11_global_route_func_slow.spef``). The file is found by the scene's
  name, and the stage fails unless exactly one matches.

3 Checks seen to fail
=====================

The new checks of this run were each run once on a bad input.

- The floorplan check on the grid database with the supply feed points of
  the earlier outline failed with 18 lines, such as ``supply pad
  u_pad_vdd_east (VDD, east) has no feed point`` and ``feed point VDD
  TopMetal1 (2539.92, 1787.00) lies on no TopMetal1 ring shape of VDD``. It
  passed with the points that it printed for the new pads.
- ``flow/interface_timing.tcl`` with the credit output's insertion share
  raised to 2.00 ns failed with ``link_credit FAIL setup margin -0.297 with
  every share used`` (exit 1). With the shares set before the trees were
  built it failed every functional interface on an insertion share.
- The GDS corner check, the bond list check and the views' read-backs were
  each seen to fail on a bad input (a Metal3 box in the corner, two package
  pins swapped, a truncated LEF and a renamed top cell).

4 What was not done
===================

The flow was brought up on the clock tree stage's database by short
sessions, not by whole runs. Setup repair over all four scenes also sees
mode ``shift``, but with 9 ns of slack there it drove no repair.
