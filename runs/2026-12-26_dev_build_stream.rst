.. ----------------------------------------------------------------------------
.. 2026-12-26_dev_build_stream.rst -- first layout with the stream buffer
.. ----------------------------------------------------------------------------

=====================================
 First layout with the stream buffer
=====================================

1 Purpose
=========

This development build takes the design with the stream buffer SRAM, the
two-word unpacker input, the soft resets at clock edges and the panel timed
at a 45% ``pix_clk`` high time through every flow stage, to find what the
release build will meet. It is ``make signoff SIGNOFF_JOBS=6`` from a clean
clone of commit cae8efe with an empty build folder, at the Makefile's 8
threads. That commit's bench still had 14 runs and four runs that assumed
a 32-word FIFO, so its sign-off verdict cannot be a release verdict.

2 Results through the ECO stage
===============================

The figures are the flow's own, on its estimated parasitics, at the end of
each stage.

=============== ============ ============ ===========================================
Stage           Setup, slow  Hold, fast   Note
=============== ============ ============ ===========================================
clock trees     +0.051 ns    +0.075 ns    915 hold buffers
post-route      +0.224 ns    -0.015 ns    a slot SRAM's mask input, modes func and shift
ECO             +0.224 ns    +0.055 ns    panel skew group spread 0.136 ns
=============== ============ ============ ===========================================

Synthesis gave 33,143 cells. The clock stage left the 157 spare flops off
the trees, hung them on through a buffer each and twinned five clock
drivers. Detailed routing took 796 s and ended with no router violation,
and the antenna repair left no net after three rounds. The worst setup path
after routing runs from ``u_core.history_index[19]_reg`` to
``u_core.col_res[4]_reg``, inside the decoder, and not through the stream
buffer. The stream buffer's SRAM address inputs are among the tightest hold
paths (+0.132 ns at the slow corner after post-route). No repair changed a
spare cell: each repair stage reported its 2669 spare cells held.

3 Sign-off, first items
=======================

The sign-off run of this build was still running when this record was
written. Of the items it had reported, size, structure, placement, antenna,
equiv, electrical, parasitics, slack (42 of 42) and corners passed. The
design, mutants and coverage items failed or stopped on that commit's
bench (14 runs, and ``credits`` waiting for a 32-word FIFO), which commit
9f10906 mends, and rebuilt failed because the views in ``views/`` are of
the 7288e9f build.

The crossing check failed on two items. The link reset now follows the
core stream reset through a synchronizer in the link domain, a crossing
that the sign-off configuration did not list; commit f8ccc7b's entry
makes that item pass on this build (17 of 18 items). The other item is
real and open: spare flops such as ``spare_09_02_flop`` take ``rst_n``
itself as their reset, because the spare stage gives each spare flop the
reset of its nearest flop, and the new reset synchronizer flops in
``clk_rst`` are reset by ``rst_n`` directly. The spare stage must take the
reset of the nearest flop whose reset comes from a synchronizer.

4 Not done
==========

The views, the interface, power and IR checks and the rest of the sign-off
run of this build were not read.
