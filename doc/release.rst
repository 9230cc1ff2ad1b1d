.. ----------------------------------------------------------------------------
.. release.rst -- release notes of rift-tcon
.. ----------------------------------------------------------------------------

=========================
 rift-tcon release notes
=========================

1 Release 1.3
=============

1.1 Release
-----------

Release 1.3 of rift-tcon is the layout of commit 0430853 (run record
"Release 1.3 build"): the RTL of release 1.2, the core ring's lines 5 um
apart, and the ECO stage that balances the panel skew group. ``make
signoff`` at that commit, over a build folder of the same working copy in
which every stage from the floorplan on ran again as its inputs changed,
passed every own check that it runs, and its sign-off run passed 29 checks
and failed only ``rebuilt``, on the Liberty views of release 1.2 still in
the tree. With this build's views committed (commit a4c09b7), the release
run on the same build gave SIGNOFF PASS with 31 checks, the lock and the record (16 of
16 items against ``runs/signoff.csv``) among them.

Release 1.3 keeps the frozen outline (2237.76 um core, 3024.0 um die), the
pad map, the bond list and the interface shares of release 1.2, and
supersedes it.

1.2 Changes against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Effect
   * - Core ring (``flow/outline.tcl``)
     - VDD and VSS, 12 um wide, stand 5 um apart (4 um before), the space
       that the kit's rule TM2.bR asks beside a TopMetal2 line wider than
       5 um over a run of more than 50 um. Release 1.2 broke the rule in
       the gap between the rings along the south and north sides, two
       markers at (1512.00, 371.12) and (1512.00, 2652.88). The VDD ring
       lies 1 um further out; sign-off's IR feed points
       (``signoff/rift_tcon.base.toml``) are on its new centre line.
   * - TM2.bR check (``flow/check_tm2_wide_space.py``,
       ``tests/tm2_wide_space/run.sh``)
     - The rule measured on the final GDS without the shielding with
       which the kit's deck, and so sign-off's drc check, reports nothing
       for it; within ``make signoff``, with its test on two bad and three
       good layouts.
   * - ECO stage (``flow/eco.tcl``)
     - While the panel registers' clock arrivals spread over 150 ps on the
       extracted routes (design review R3), a round balances them again
       with delay cells. On this build the post-route stage left 0.177 ns,
       and one round brought it to 0.125 ns with 11 delay cells.
   * - Bench run ``credits`` (``tb/rift_tcon_tb.sv``)
     - After ``rst_n`` over nonzero snapshots of ``STAT_BLOCKS``,
       ``STAT_BUSY``, ``STAT_FRAMES`` and ``STAT_DROPPED``, every counter
       must read 0 until the next ``SNAP``. The snapshot of
       ``STAT_DROPPED`` with its reset taken out fails the run.
   * - Makefile
     - The GDS and the layout picture depend on the final database, so
       that the GDS is streamed again whenever the ECO stage runs again.

1.3 Runs and figures
--------------------

The run record "Release 1.3 build" gives each run. From sign-off in
``make signoff`` at commit 0430853 (slacks in ns, mode ``func`` unless
named):

=============================== =========================================
Figure                          Value
=============================== =========================================
Setup, slow / typical / fast    +0.229 / +0.297 / +0.231
Setup, shift                    +9.356 or more
Hold, slow / typical / fast     +0.121 / +0.099 / +0.058 (shift the same)
Clock slew, port skew           74.1 ps, 0.538 ns
Cells placed, cell area         50,862, 1.139 mm2 (2,618 spares)
Router violations, DRC, LVS     0, 0, 26 of 26 items
Static IR drop                  0.50% (5.99 mV)
Power on the workload           123.9 mW, 64.4 mW of it in the pads
Panel skew, slow                lag 0.844, lead 0.805 (limit 1.0)
Panel skew, fast                lag 0.644, lead 0.310
Panel skew group (ECO stage)    0.125 (limit 0.150)
Credit output margin, slow      +0.072 (shares of commit bc301c5)
=============================== =========================================

The GDS's content sum (``flow/gds_sum.py``) is
310058513c8cc00fe473ee4552ed5077960ceae21b990561f0725e1af3ffaf47. The
kit's antenna deck gave no marker and its stricter copy 28 (section 1.4).
``make signoff`` from a clean clone of commit 0430853 with an empty build
folder wrote the same bytes in the GDS, the netlist, the nominal SPEF and
every committed view and the same sign-off record; every own check passed
there, and sign-off failed only ``rebuilt`` on the views of release 1.2 in
that commit. ``make eco-trial`` on this build took 15 spare gates
and no spare flop, rerouted 121 nets with 0 router and 0 antenna
violations, and sign-off's ``frozen`` (10 of 10 items), ``equiv`` and
``rtl`` (6 of 6 each) passed. The kit's whole deck with the extra rules was
not run on this release; its result on release 1.2 is in section 2.3.

1.4 Open items
--------------

The project's list of sign-off items is empty. Missed, outside sign-off:
the stricter copy of the kit's antenna deck (``make antenna-deck-strict``)
gives 28 markers at three gate sites, two inputs inside the footprint of
the SRAM ``u_core.u_line_slots.g_slot[2].g_colour[1]`` at (2388.8, 2359)
and (2530.3, 2359) with a cumulative ratio of about 205 up to Metal3, and
an input of the multiplexer ``_42859_`` at (1620.4, 825.9) with about 201
up to Metal4, against 200; each is reported once for every metal level
from the one where it passes 200. The kit's deck and sign-off's antenna
check pass there, and no repair was made. Noted and not open: the
items of section 2.5, which stand for this release too; sign-off's verdict
does not cover TM2.bR, for which the project's own check stands in; and a
lost reset of the snapshots of ``STAT_ERRORS``, ``STAT_SHORT``,
``STAT_LONG``, ``STAT_LATE`` and ``STAT_UNDERRUN``, or of a bit of the
other four snapshots that is 0 at the ``rst_n``, is not caught by the bench
(rift-tcon verification plan, section 4).

2 Release 1.2
=============

2.1 Release
-----------

Release 1.2 of rift-tcon is the layout of commit 5922883's RTL and flow
(run record "Release 1.2 build"). ``make signoff``, with no arguments, from
a clean clone with an empty build folder, started at commit 890edc3 and
moved forward to commit bc301c5 before its sign-off (build B), ended in
one pass with exit status 0: sign-off's verdict is SIGNOFF PASS with 29
checks, and every check of the project passed, the interface check with the
shares that the budget sheets (section 9) re-derive from this layout. The
commits from 5922883 to bc301c5 change no flow stage's input. An earlier
``make signoff`` of commit 5922883 (build A, whose sign-off ran at commit
9e383f3 over the same build folder) gave the same bytes in every view and
the same sign-off figures; the shares were derived on it, and the release
run on it at commit bc301c5 gave SIGNOFF PASS with 30 checks, the record
among them.

Release 1.2 is the signed-off layout of rift-tcon. It keeps the frozen
outline (2237.76 um core, 3024.0 um die), the pad map and the bond list of
the earlier releases, and adds the 13th SRAM inside the outline (rift-tcon
design review, L2).

2.2 Changes against release 1.1
-------------------------------

The following table gives the changes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Effect
   * - Stream buffer and two-word unpacker (``rtl/stream_buf.sv``,
       ``rtl/unpacker.sv``)
     - A 2730-word buffer in one RM_IHPSG13_1P_512x64 SRAM (the 13th SRAM,
       at the top of the west column) between the host FIFO and the
       unpacker, which takes two words a cycle, so that every stream within
       the rate bound plays (design specification, sections 3.5 and 5.3).
   * - Soft resets (``rtl/clk_rst.sv``)
     - Each CTRL soft reset bit enters each domain through a two-flop
       synchronizer, so no soft reset clears a flop between clock edges; the
       link reset follows the core stream reset; the release flops of the
       core stream and decoder resets are reset by the core's synchronized
       chip reset, so ``rst_n`` reaches only synchronizer flops. The host
       clears its credits at the first rr_clk edge after a soft reset frame
       (interface specification).
   * - Panel syncs in reset (``rtl/timing_gen.sv``)
     - The syncs take the reset polarity from the first ``pix_clk`` edge in
       ``rst_n``.
   * - Panel window at 45% duty (``constraints/clocks.sdc``)
     - ``pix_clk`` is timed at a 5.844 ns high time and hold at the 55%
       end; at that duty cycle the panel outputs change within 0.64 ns of
       the falling edge of ``pnl_clk`` (interface specification, section
       3.1).
   * - Spare cells (``flow/spares.tcl``, ``flow/common.tcl``)
     - Repairs keep the spare flops at their size; no spare flop takes its
       reset straight from the ``rst_n`` pad.
   * - ECO stage (``flow/eco.tcl``)
     - A lockup latch clocked from over 150 um takes its launching flop's
       clock net, and the stage's rounds go on while hold is under 0.02 ns.
   * - Interface shares (``flow/interface_timing.tcl``, budget sheets,
       section 9)
     - Re-derived from this build: credit output insertion 1.70 ns (flop
       0.38, route 0.20 ns), panel insertion 3.10 and 1.42 ns, ring input
       hold insertion 2.50 and 1.05 ns with route floors 0.40 and 0.15 ns.

2.3 Runs
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``make signoff`` from a clean clone of commit 5922883 (build A)
     - Every flow stage and view in 2 h 28 min; stopped 10 checks into its
       sign-off run by the end of a working session.
   * - ``make signoff`` at commit 9e383f3 over that build folder
     - exit status 2 in 49 min. No flow stage ran again; every view read
       back, sign-off SIGNOFF PASS with 29 checks passed (lock, frozen,
       levels, faults and record not applicable), the kit's antenna deck
       with no marker, and every own check but the interface shares of
       commit 9e383f3 (credit output, panel and ring input insertion over
       their shares, with positive slack).
   * - ``flow/interface_timing.tcl`` of commit bc301c5, both modes, slow
       and fast, on that build's sign-off parasitics
     - PASS at every interface; least margin 0.072 ns (credit output,
       slow).
   * - ``signoff run signoff/rift_tcon.toml --release -j 8 --out
       build/signoff/release`` at commit bc301c5 on the same build
     - SIGNOFF PASS: 30 checks passed, the record among them (16 of 16
       items within 2% of ``runs/signoff.csv``); lock, frozen, levels and
       faults not applicable. It does not read the project's own checks.
   * - ``make eco-trial`` on build A
     - exit status 0: 15 spare gates taken, 122 nets rerouted, 0 router
       and 0 antenna violations; sign-off's ``frozen``, ``equiv`` and
       ``rtl`` passed.
   * - ``make antenna-deck-strict`` (as ``flow/antenna_deck.py --deck
       strict``)
     - PASS, 31 rules, no marker.
   * - ``signoff run signoff/rift_tcon.full_drc.toml --only drc -j 4``
     - PASS, 3 of 3 items, no counted marker (main and extra rules, the
       1,128 bond pad markers noted), in 3,854 s
   * - ``make signoff`` from a clean clone of commit 890edc3, moved to
       bc301c5 before its sign-off (build B)
     - exit status 0 in 2 h 32 min. Every flow stage, every view read back
       with the same bytes as build A, sign-off SIGNOFF PASS with 29 checks
       (the same figures in ``runs/signoff.csv``), the kit's antenna deck
       with no marker, and every own check, the interface shares included.

2.4 Figures
-----------

From sign-off in the ``make signoff`` runs of builds A and B, which agree
(slacks in ns, mode ``func`` unless named):

=============================== =========================================
Figure                          Value
=============================== =========================================
Setup, slow / typical / fast    +0.246 / +0.321 / +0.244
Setup, shift                    +9.336 or more
Hold, slow / typical / fast     +0.103 / +0.089 / +0.029 (shift the same)
Clock slew, port skew           76.5 ps, 0.522 ns
Cells placed, cell area         50,818, 1.139 mm2 (2,618 spares)
Router violations, DRC, LVS     0, 0, 26 of 26 items
Static IR drop                  0.48% (5.80 mV)
Power on the workload           123.8 mW, 64.4 mW of it in the pads
Panel skew, slow                lag 0.823, lead 0.837 (limit 1.0)
Panel skew, fast                lag 0.631, lead 0.323
Credit output margin, slow      +0.072 (shares of commit bc301c5)
=============================== =========================================

The large views' sums, as ``make signoff`` printed them for both builds:

=============================== ============ ==================================================================
View                            Bytes        SHA-256
=============================== ============ ==================================================================
rift_tcon.gds                   131,916,342  a5980eaba1cc52d7670c5f4c902d7784fc99250e22739eebb84af43c955e9543
rift_tcon.v                     8,054,833    b6e6d19dbb6db1db0689f2b02308edf4d29d20d930f867e762cb0de9d3a03f98
rift_tcon.nom.spef              54,888,948   f8792ebf87824009d065dadd68746b12350186749c7f05b6d9d4d50742dd6d72
rift_tcon.slow_1p08V_125C.spef  54,888,951   61f3790a071308eafbc0477167d5243e8eb676d5e92a620f01e27113549f58a2
rift_tcon.typ_1p20V_25C.spef    54,888,948   f8792ebf87824009d065dadd68746b12350186749c7f05b6d9d4d50742dd6d72
rift_tcon.fast_1p32V_m40C.spef  54,888,951   b4939a1c50ca6427bb51c8abcfa338606c5b4fd33fc04dd5148c1977d2d9c5c5
=============================== ============ ==================================================================

The GDS's content sum (``flow/gds_sum.py``) is
56a164365275dc2b4d80709f63269e680d90f99fd4c6b1884d95c1a5eab41c94.

2.5 Open items
--------------

The project's list of sign-off items is empty. Noted and not open:

- The design review's findings S1 to S5 on the spare plan (rift-tcon
  design review). Four spare clusters are in reach of 45% of the
  ``u_line_slots`` registers and 74% of the ``u_stream_buf`` registers.
- The ring input's capture tree is 0.49 ns later at the slow corner than
  on release 1.0; its hold share was re-derived, and the cause in the
  clock stage was not worked out.
- 59 of 68 synchronizers survive the bench's reset probe on the RTL of
  this release and are not shown to be equivalent (rift-tcon verification
  plan, section 4).

3 Release 1.1
=============

3.1 Release
-----------

Release 1.1 of rift-tcon is the layout that ``make signoff``, with no
arguments, built from a clean checkout of commit 7288e9f with an empty build
folder, in one pass (run record "One-pass sign-off of release 1.1").
Sign-off's verdict on it is SIGNOFF PASS, but the project's interface
check failed on two clock insertion shares at the slow corner, so release
1.1 is not signed off. It keeps release 1.0's frozen RTL, function, outline
(2237.76 um core, 3024.0 um die), pad map, bond list and budget shares.
Commits after 7288e9f add the ECO stage and its trial, a header on the
spare list, run records and documents, and commits 8495885, d252958 and
f3ccfa7 change the clock and route stages (section 3.2); release 1.2
(section 2) is built with them.

3.2 Changes against release 1.0
-------------------------------

The following table gives the changes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Effect
   * - Spare cells (``flow/spares.tcl``, specification section 10.4)
     - 150 clusters of 17 cells (2,550 cells, 29,938 um2) on a 151.2 um grid
       over the placed logic: per cluster one scan flop with reset, MUX2,
       XOR2, NAND3, AND-OR-invert, OR-AND-invert and buffer, two NAND2, two
       NOR2, two inverters and four tie-low cells. Utilization 54.5% with
       spares and 53.9% without, on the frozen outline. The spare flops
       lengthen the chains to 4,275 and 4,274 flops.
   * - Spare list and check (``flow/spare_list.tcl``)
     - ``make views`` writes ``rift_tcon.spares.txt`` (instance, cell,
       place) and fails on a spare that is removed, moved, resized, untied,
       off its supplies or in a keep-out area.
   * - Metal-only ECO stage (``make eco-trial``)
     - Cones of changed pins mapped onto spares, only changed nets routed,
       GDS streamed and sign-off's ``frozen``, ``equiv`` and ``rtl`` run
       (section 3.5).
   * - Thread count
     - Every stage runs at 8 threads, fixed in the Makefile, as release 1.0
       was built, so ``make signoff`` with no arguments is the release
       command. It writes its figures to ``runs/signoff.csv``.
   * - GDS and SPEF views
     - The GDS is written without dates and with its fill in a fixed order,
       and the SPEF views carry a fixed date line, so a rebuild gives the
       same bytes. ``flow/gds_sum.py`` gives a content sum as well.
   * - Pictures from the GDS
     - ``make signoff`` draws the whole die and the west slot column from
       the final GDS with KLayout (``doc/layout_gds.png``,
       ``doc/layout_gds_column.png``).
   * - Views timing
     - The views read the standard cells with the flow platform's Liberty
       and each corner's capacitance factor, and time as sign-off does.
   * - Antenna deck
     - The kit's antenna deck runs on the GDS within ``make signoff``.
   * - Whole DRC deck
     - ``make full-drc`` (``signoff/rift_tcon.full_drc.toml``) runs the
       main and extra rules.
   * - Spare flops on the clock trees (``flow/cts.tcl``)
     - The spare flops stay off the trees while the tree builder runs and
       are then hung on their domain's tree through an ``sg13g2_buf_2``
       each, balanced with the registers; a group of spare flops sets no
       clock target. In the first build of release 1.1 (section 3.6) the
       spare flops made the ``pix_clk`` and ``hl_clk`` trees later and two
       clock insertion shares were missed in the build of section 3.3
       (run record "Spare flops and the clock trees"). Not yet in a
       release build (section 3.6).
   * - Route stage
     - Logs the layer table of a failing incremental route (run record
       "Incremental global route (GRT-0116)"). The antenna repair before
       detailed routing starts from a whole global route and inserts
       diodes only: after the new trees, the repair's own reroute stopped
       twice with GRT-0228, an edge usage counted below zero. Not yet in a
       release build.
   * - Antenna repair in the metal-only change stage
     - A changed net that breaks the antenna rule takes the inputs of a
       free spare NAND2 (run record "Trial metal-only change").

3.3 Runs
--------

All runs are on one build folder of a clean clone of commit 7288e9f.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``make signoff``
     - exit status 2 in 2 h 26 min. Every flow stage, every view read back,
       sign-off SIGNOFF PASS with 29 checks passed (lock, frozen, levels,
       faults and record not applicable), the kit's antenna deck with no
       marker, and every own check but the interface shares: at the slow
       corner in mode ``func`` the credit output's clock insertion is 1.656
       ns against its 1.65 ns share and the panel's 3.036 ns against 3.00
       ns, with positive slack (run record "One-pass sign-off of release
       1.1").
   * - ``signoff run signoff/rift_tcon.toml --release -j 12 --out
       build/signoff/release``
     - SIGNOFF PASS: 30 checks passed, the record among them (16 of 16
       items within 2% of ``runs/signoff.csv``); lock, frozen, levels and
       faults not applicable. It does not read the project's own checks,
       so the interface miss stands.
   * - ``signoff run signoff/rift_tcon.full_drc.toml --only drc -j 4``
     - PASS, 3 of 3 items, no counted marker (main and extra rules, the
       1,128 bond pad markers noted), in 3,854 s; on the development
       build's GDS (top cell 8 shapes apart) the same in 3,334 s

3.4 Figures
-----------

From sign-off in the ``make signoff`` run (slacks in ns, mode ``func``
unless named):

=============================== =========================================
Figure                          Value
=============================== =========================================
Setup, slow / typical / fast    +0.256 / +0.961 / +0.901
Setup, shift                    +7.928 or more
Hold, slow / typical / fast     +0.134 / +0.101 / +0.051 (shift the same)
Clock slew, port skew           78.2 ps, 1.012 ns
Cells placed, cell area         44,713, 1.050 mm2 (2,550 spares)
Router violations, DRC, LVS     0, 0, 25 of 25 items
Static IR drop                  0.57% (6.85 mV)
Power on the workload           118.2 mW, 64.4 mW of it in the pads
Panel skew, slow                lag 0.855, lead 0.751 (limit 1.0)
Panel skew, fast                lag 0.623, lead 0.309
Credit output margin, slow      +0.047 (0.053 at release 1.0)
=============================== =========================================

The large views' sums, as ``make signoff`` printed them:

=============================== ============ ==================================================================
View                            Bytes        SHA-256
=============================== ============ ==================================================================
rift_tcon.gds                   126,334,364  53cb958ad7a0431190cd7c5768c73bbc7d859c658d885be9fdc599900430e1dd
rift_tcon.v                     7,318,644    5f43fd4df92295f53a39b5d9fe346ee6aa14465babcfc3880bc098394b297c83
rift_tcon.nom.spef              49,241,667   f283514439cbe418830bda78d15117a586267ca0a10077249ddf32e9dc818a04
rift_tcon.slow_1p08V_125C.spef  49,241,670   b36292466bedeb8096e1540a4200274d48f7e75a59c04c456143bd5bb0eca4a7
rift_tcon.typ_1p20V_25C.spef    49,241,667   f283514439cbe418830bda78d15117a586267ca0a10077249ddf32e9dc818a04
rift_tcon.fast_1p32V_m40C.spef  49,241,670   2a48a4e6ca63724f273a53fa876649e3ac19721b02da72905dce3b047311df22
=============================== ============ ==================================================================

The GDS's content sum (``flow/gds_sum.py``) is
f35505e7f3d3c7034f5d3197c85b878297bf3c330d86317da06229bb098d7a00. Since
the GDS and the SPEF views carry no dates, a rebuild of commit 7288e9f is
expected to give these bytes; the typical corner's SPEF equals the nominal
one, because the typical corner uses the nominal capacitance.

3.5 Trial metal-only change
---------------------------

``make eco-trial`` made ``STAT_UNDERRUN`` saturate on the release 1.1
database: 15 spare gates taken, 0 cells added, removed, moved or resized,
136 nets rerouted, no router violation. Sign-off's ``frozen`` (base layers,
placement, clock tree, ports, pins, pin order and outline kept), ``equiv``
and ``rtl`` passed. One rerouted net broke the antenna rule (ratio 264 on
Metal3 against 200). With the stage's antenna repair on spare NAND2 inputs
(commit 83ba71c) the same trial repaired it on one spare NAND2 in one round
and passed, with exit status 0; on the development build of section 3.6 it
passed with no repair needed (run records "Trial metal-only change" and
"Development build with the spare flops off the trees").

3.6 Open items at release 1.1
-----------------------------

Release 1.2 (section 2) closes the first and the third item; section 2.5
gives what stands.


- The two interface shares of section 3.3 (``signoff/pending``). The
  spare flops, as sinks of the tree builder, made the ``pix_clk`` and
  ``hl_clk`` trees later. A development build with the spare flops off the
  trees (commit d252958: stages 1 to 9 copied from the build of section
  3.3, the rest by ``make signoff``) met both shares (link_credit 1.581 ns,
  panel 2.906 ns; credit output margin +0.051 ns, fast-corner hold
  +0.047 ns) and every own check. Sign-off failed there on the fanout of
  one ``core_clk`` net (9 loads, at every corner and mode) and on the
  views, which were those of commit 7288e9f; commit f3ccfa7 fixes the
  fanout and was run through the clock stage only. Release 1.1 still needs
  a development build of the current commit for its views and then the
  one-pass ``make signoff`` from a clean checkout, with the release run,
  on the same build.
- The design review's findings S1 to S5 on the spare plan (rift-tcon
  design review).
- The stricter antenna deck on the release 1.1 GDS (not run). On release
  1.0's GDS it flagged two core nets at 206.4 and 200.2.
- 60 of 68 synchronizers survive the bench's reset probe and are not shown
  to be equivalent (rift-tcon verification plan, section 4).

4 Release 1.0
=============

4.1 Release
-----------

Release 1.0 of rift-tcon is the layout that ``make signoff`` built from a
clean checkout of commit f0ea62d, with an empty build folder, in one pass
(run record "One-pass sign-off of release 1.0"). Sign-off's verdict on it
is SIGNOFF PASS, every check of the project passed in the same pass, and
the release run on the same build gave SIGNOFF PASS under the release bars. The project's list
of sign-off items is empty (section 4.5). Commits after f0ea62d change only
run records and documents.

The earlier release build of commit 0759499 (run record "Release 1.0
build") was resumed from copied stages, and its interface share check
passed only by hand; its flow, constraints and RTL are those of commit
f0ea62d, and it gave the same figures and the same netlist.

4.2 Runs
--------

All runs are on one build folder of a clean clone of commit f0ea62d, built
at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``make signoff THREADS=8 VIEWS_THREADS=8 SIGNOFF_JOBS=14
       SIGNOFF="signoff run signoff/rift_tcon.toml --record"``
     - exit status 0 in 2 h 2 min. Every flow stage (the route stage's
       full global route after GRT-0116 included), every view read back,
       sign-off SIGNOFF PASS with 29 checks passed (lock, frozen, levels,
       faults and record not applicable; the record because the run wrote
       ``runs/signoff.csv``, equal to the committed file; the lock because
       the clone lies outside the project's workspace, where ``signoff
       lock`` gave LOCK PASS). Own checks: interface shares, panel skew,
       floorplan, scan shift, four-state, GDS corner and bond list pass.
   * - ``signoff run signoff/rift_tcon.toml --release -j 14 --out
       build/signoff/release``
     - SIGNOFF PASS: 30 checks passed, the record among them (16 of 16
       items within 2% of the committed figures); lock, frozen, levels and
       faults not applicable; DRC 1165 s, LVS 1030 s

4.3 Figures
-----------

From sign-off in the ``make signoff`` run of section 4.2 (slacks in ns, mode
``func`` unless named):

=============================== =========================================
Figure                          Value
=============================== =========================================
Setup, slow / typical / fast    +0.302 / +0.952 / +0.894
Setup, shift                    +9.171 or more
Hold, slow / typical / fast     +0.184 / +0.113 / +0.052 (shift the same)
Clock slew, port skew           98.9 ps, 1.016 ns
Cells placed, cell area         41,491, 1.009 mm2 (52.0% with SRAMs)
Wire                            2.937 m on Metal2 to Metal5, none above
Router violations, DRC, LVS     0, 0, 25 of 25 items
Static IR drop                  0.51% (6.10 mV)
Power on the workload           114.5 mW, 64.4 mW of it in the pads
Panel skew, slow                lag 0.840, lead 0.797 (limit 1.0)
Panel skew, fast                lag 0.624, lead 0.302
=============================== =========================================

4.4 Hand-off views
------------------

``make views`` builds every view from the routed database and reads each
back: the netlist and the SPEF with the SDC of each mode in OpenSTA at each
corner, the GDS in KLayout against the database's top cell and die size,
and the LEF and Liberty models in OpenROAD. The small text views are
committed under ``views/`` with their generator named at the top, and
sign-off's ``rebuilt`` check holds them equal to the built ones. The
large views are built, and the following table gives their sizes and
SHA-256 checksums, as ``make signoff`` printed them on the build of
section 4.2.

=============================== ============ ==================================================================
View                            Bytes        SHA-256
=============================== ============ ==================================================================
rift_tcon.gds                   124,046,582  8dc43ee414b0588ff4ac8319a0fab8773095955385035a9ba0621bce391d6262
rift_tcon.v                     6,995,303    c74cddbfe7a77d1f0652a1f7a249fc51cfd83b3aa67d43ccf3e0185763072c8f
rift_tcon.nom.spef              47,574,067   7fb62db02ed58115cf87896f8810516b0c4ce615519ed2cb8b091494d9b3da14
rift_tcon.slow_1p08V_125C.spef  47,574,070   30f43855d97788abf9966a574046e5991780b4d27f13b426bb512848864bc873
rift_tcon.typ_1p20V_25C.spef    47,574,067   212f3927d23a584df6db1f688654f2ed55f29a50e6d4c9994e9364b5d379924f
rift_tcon.fast_1p32V_m40C.spef  47,574,070   ddb88fb88a2b68335f6ec00f11cfbd216f8362ec1d26dcb8a9b3c3b12bf82ec6
=============================== ============ ==================================================================

The netlist's sum equals that of the earlier build of commit 0759499. The
GDS has the same size and another sum there (08aac8cc...): a scratch
script (not in the repository) read both files record by record, and each
of the 413 structures holds the same 1,924,962 elements in both, in
another order, with other dates in the headers. The SPEF files carry the
run's date in their headers. The corner SPEF files are sign-off's own
extraction; the nominal one is the flow's. The content sum of that GDS
(``flow/gds_sum.py``, added in release 1.1, which reads cells, layers,
shapes and instances in a fixed order and leaves out dates) is
47efc6bbef48e80905067f7fdeb4fc2108e41d59e28d49671788d9f616c6a9db, the
same for both release builds.

4.5 Open items
--------------

The project's list of sign-off items is empty, and every check of the
project passed in the ``make signoff`` of section 4.2.

Noted and not open: the kit's extra DRC rules are not run (main rules and
density are). The bench catches a lost reset on the second flop of the
FIFO's write pointer and read-ready synchronizers; the synchronizer reset
probe finds 60 other synchronizers whose lost reset no bench run shows,
and they are not shown to be equivalent (rift-tcon verification plan,
section 4). The route stage's incremental global route ends congested
(GRT-0116) and the stage routes again in full; the cause was not looked
into.

4.6 Rebuilding release 1.0
--------------------------

Release 1.0 is rebuilt from its own commit, whose Makefile defaults to 4
threads, with the command that built it::

   git checkout f0ea62d
   make signoff THREADS=8 VIEWS_THREADS=8 SIGNOFF_JOBS=14 \
       SIGNOFF="signoff run signoff/rift_tcon.toml --record"

Its GDS then has the content sum above. Its bytes differ from build to
build, because the GDS stage of that commit writes dates and the fill in
thread order.
