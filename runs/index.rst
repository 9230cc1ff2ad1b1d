.. ----------------------------------------------------------------------------
.. index.rst -- table of implementation runs
.. ----------------------------------------------------------------------------

==========
Run table
==========

Each run that decided something has a record beside this file. Timing is at
the slow corner in mode ``func`` unless stated, with 5% OCV and 3% setup
uncertainty. The table lists the runs in order.

================= =========== ============ ========= ======== ======== ========= ========== =======================
Run               Stage       Commit       WNS (ns)  TNS (ns) Hold     Overflow  DRC count  Cells / area
================= =========== ============ ========= ======== ======== ========= ========== =======================
trial_synthesis   synthesis   d39f725      n/a       n/a      n/a      n/a       n/a        21,579 (R 32), 27,507 (R 64)
placement         detail pl.  ef3277d      +0.263    0.000    n/a      n/a       n/a        27,395 / 0.857 mm2 cells
first_route       routed      work. copy   +0.131    n/a      -0.005   0         0          40,153 / 0.987 mm2 cells
balanced_route    routed      5e1e273      +0.216    0.000    -0.013   0         0          2.582 mm2 with SRAMs
eco_attempt       post-route  not commit.  n/a       n/a      +0.021   n/a       failed     repair done, reroute failed
post_route        post-route  f3da3fd      +0.087    0.000    +0.038   0         0          40,828 / 1.002 mm2 cells
frozen_outline    sign-off    ecab7d4      -0.061    -0.118   +0.047   0         0          41,939 / 1.018 mm2 cells
signoff_model     sign-off    5692f63      met       n/a      -0.023   0         not read   FAIL: shift port skew, hold
release           sign-off    0759499      +0.302    0.000    +0.052   0         0          41,491 / 1.009 mm2 cells
one_pass          sign-off    f0ea62d      +0.302    0.000    +0.052   0         0          41,491 / 1.009 mm2 cells
views_timing      views       7eb38da      +0.302    n/a      +0.053   n/a       n/a        views of one_pass
antenna_deck      GDS decks   f0ea62d      n/a       n/a      n/a      n/a       0          GDS of one_pass
incremental_route global rt.  f0ea62d      n/a       n/a      n/a      1         n/a        10_cts.odb of one_pass
spare_cells       sign-off    81754f1      +0.256    0.000    +0.051   0         0          2,550 spare cells
eco_trial         ECO         1b086da      +0.275    n/a      +0.052   0         0          15 spares taken
one_pass_1_1      sign-off    7288e9f      +0.256    0.000    +0.051   0         0          44,713 / 1.050 mm2 cells
spare_clock_taps  clock tree  8495885      +0.082    n/a      +0.060   n/a       n/a        2.629 mm2 with SRAMs
dev_build_1_1     sign-off    d252958      +0.163    0.000    +0.047   0         0          45,239 / 1.053 mm2 cells
stream_buffer     detail pl.  cae8efe      +0.226    n/a      n/a      n/a       n/a        43,353 / 0.968 mm2 cells
dev_build_stream  ECO         cae8efe      +0.224    n/a      +0.055   n/a       0 (router) 33,143 after synthesis
layout_stream     sign-off    e7ab498      +0.252    0.000    +0.066   0         0          50,155 / 1.129 mm2 cells
release_1_2       sign-off    5922883      +0.246    0.000    +0.029   0         0          50,818 / 1.139 mm2 cells
release_1_3       sign-off    0430853      +0.229    0.000    +0.058   0         0          50,862 / 1.139 mm2 cells
================= =========== ============ ========= ======== ======== ========= ========== =======================

The hold figure of eco_attempt was read before rerouting, and that run left
no database. The figures of post_route are sign-off's, at the slow corner
for setup and the fast corner for hold.

The run frozen_outline is the first on the frozen outline, with both modes
in the flow (run records "Frozen outline and both sign-off modes" and
"Closure pass on the frozen outline"). Its figures are sign-off's, and its
DRC count covers the main rules and density.

The run signoff_model is the first with the flow timed as sign-off times
(run record "Flow timed as sign-off times, and one panel output drive"); its
hold figure is the flow's after the post-route stage. The run release is
release 1.0 (run record "Release 1.0 build"), with sign-off's figures.

The run one_pass is ``make signoff`` from a clean checkout of commit
f0ea62d in one pass (run record "One-pass sign-off of release 1.0"), with
sign-off's figures; release 1.0 is its build.

The runs of release 1.1 follow. The run views_timing read release 1.0's
views back with sign-off's SPEF (run record "Timing of the hand-off
views"). The run antenna_deck ran the kit's whole DRC deck and both antenna
decks on release 1.0's GDS (run record "Full DRC deck and antenna decks");
its DRC count covers the main and extra rules. The run incremental_route
reproduced the route stage of release 1.0 up to its failing incremental
route, whose one overflow is given (run record "Incremental global route
(GRT-0116)"). The run spare_cells is the development build with spare
cells (run record "Spare cells"), with the figures of a partial sign-off
run on its database, whose grid and IR checks failed on the spares'
missing supply connections. The run eco_trial is the trial metal-only
change on the routed database of release 1.1, with the flow's figures for
the whole design after the change; its DRC count is the router's, and one
net breaks the antenna rule (run record "Trial metal-only change").

The run one_pass_1_1 is ``make signoff`` from a clean checkout of commit
7288e9f in one pass (run record "One-pass sign-off of release 1.1"), with
sign-off's figures. Sign-off passed there, and the interface check failed
on two clock insertion shares.

The run spare_clock_taps tried ways of clocking the spare flops on the
placed database of one_pass_1_1 (run record "Spare flops and the clock
trees"); its figures are the clock stage's own, on placement estimates, for
the version committed as 8495885.

The run dev_build_1_1 took that clock stage through the flow and sign-off
from the placed stages of one_pass_1_1 (run record "Development build with
the spare flops off the trees"), with sign-off's figures. Sign-off failed
there on one clock net's fanout and on the views, and the interface
shares were met.

The run stream_buffer is the design with the stream buffer SRAM, the
two-word unpacker input and the soft resets at clock edges, taken through
``make flow-ci`` (run record "The link rate and the stream buffer"). Its
WNS is the worst core_clk setup slack at placement with ideal clocks; no
tree, route or sign-off figure of that design exists yet.

The run dev_build_stream took that design from a clean clone of cae8efe
through every flow stage (run record "First layout with the stream
buffer"). Its figures are the flow's own after the ECO stage, setup at the
slow corner and hold at the fast corner; its DRC count is the router's.

The run layout_stream is ``make signoff`` from a clean clone, moved from
3692d2e to e7ab498 before its ECO stage (run record "One-pass build of the
design with the stream buffer"), with sign-off's figures: setup at the slow
corner (the credit output), hold at the fast corner. Sign-off failed on the
crossing check (an RTL fault, mended in 5922883) and on the views.

The run release_1_2 is the layout of release 1.2 (run record "Release 1.2
build"): ``make signoff`` from a clean clone of 5922883, whose sign-off was
stopped and ran again in ``make signoff`` at 9e383f3 over the same build,
with sign-off's figures: setup at the slow corner (the credit output), hold
at the fast corner. Sign-off passed; the interface shares were re-derived
from it in bc301c5.

The run release_1_3 is the layout of release 1.3 (run record "Release 1.3
build"): ``make signoff`` at commit 0430853 over a build folder in which
every stage from the floorplan on ran again, with the core ring's lines
5 um apart and the panel skew group balanced in the ECO stage, with
sign-off's figures: setup at the slow corner (a core path), hold at the
fast corner. Sign-off failed only ``rebuilt`` on the views of release 1.2,
which the next commit replaced; its DRC count is sign-off's, and the
project's TM2.bR check found no marker.
