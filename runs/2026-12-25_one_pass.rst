.. ----------------------------------------------------------------------------
.. 2026-12-25_one_pass.rst -- make signoff in one pass from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
 One-pass sign-off of release 1.0
==============================================

1 Purpose
=========

The release build of commit 0759499 (run record "Release 1.0 build") was
resumed: its stages up to detailed placement were copied from an earlier
build, its route stage was restarted once, and the interface share check
passed only by hand after four shares changed. This run is ``make
signoff`` from a clean checkout of commit f0ea62d with an empty build
folder, in one pass: every flow stage, the views, the whole ``signoff run``
and the project's own checks. A release run followed on the same build.

2 Changes since the release build
=================================

- Bench (commits 9bea671 and f0ea62d): the run ``test_mode`` ends with a
  reset of every domain with every clock stopped, in test mode, after 42
  link words (verification plan, sections 2 and 4). It catches the mutant
  that survived the release build's sign-off (the second flop of the FIFO
  write pointer's bit 4 synchronizer never reset). A first version was a
  13th bench run; sign-off's design check allows at most 12
  (``bench/runs: 13 runs (at most 12)``, in the CI run of commit 9bea671),
  so it was folded into ``test_mode``.
- ``tests/sync_probe/run.sh`` (``make sync-probe``), the synchronizer reset
  probe of the bench. Its run on commit f0ea62d (6 jobs, 6 min 37 s):
  8 of 68 synchronizers caught, PASS.
- The flow, constraints, RTL and sign-off configuration are those of the
  release build (commit 2ee5675 for the flow, e7f4dd5 for the interface
  shares).

Builds at commit c1e8b72 and at commit 9bea671 were started and stopped in
their route stages, the first when the bench changed and the second when
the CI run of commit 9bea671 failed the design check. Their tree stages
ended with the same hold figure in mode shift at the fast corner as this
run (+0.069 ns); they decided nothing else.

3 Run
=====

In a clean clone of commit f0ea62d, with ``build`` a link to an empty
folder::

   make signoff THREADS=8 VIEWS_THREADS=8 SIGNOFF_JOBS=14 \
       SIGNOFF="signoff run signoff/rift_tcon.toml --record"

It started at 06:48 and ended at 08:51 (2 h 2 min) with exit status 0. The
route stage's incremental global route ended congested (GRT-0116), as in
the release build, and the stage routed the whole design globally again
(commit 2ee5675), in the same pass. The flow's own figures equal those of
the release build at every stage:

=================== ============ ============ ====================================
Stage               Setup, slow  Hold, fast   Other
=================== ============ ============ ====================================
tree (placement)    +0.059       +0.069
global route        -0.473       -0.408       before repair
route repair        +0.065       +0.021       after GRT-0116 and a full global
                                              route; panel lag 0.873, lead 0.947
route (extracted)   +0.242       -0.014       0 router violations, 574 s
post-route          +0.302       +0.018       30 SRAM input and 44 SRAM read-pin
                                              buffers
ECO, 1 round        +0.302       +0.052       8 SRAM input buffers; panel lag
                                              0.840, lead 0.797, spread 0.153
=================== ============ ============ ====================================

Sign-off: **SIGNOFF PASS**, 29 checks passed; lock, frozen, levels, faults
and record not applicable (the record because this run wrote
``runs/signoff.csv``, which came out equal to the committed file; the lock
because the clone lies outside the project's workspace). DRC took 1135 s
and LVS 986 s.

=============================== =======================================
Figure                          Value
=============================== =======================================
Setup, slow / typ / fast        +0.302 / +0.952 / +0.894 ns
Hold, slow / typ / fast         +0.184 / +0.113 / +0.052 ns
Setup, shift                    +9.171 ns or more
Clock slew, shift port skew     98.9 ps, 1.016 ns (16 of 16 items pass)
Cells, cell area                27,367 after synthesis; 1.009 mm2
Static IR drop                  0.51% (VDD), 0.22% (VSS)
Power on the workload           114.5 mW
DRC, LVS                        0 markers, 25 of 25 items
Mutants, coverage               30 of 30 (control 20 of 20);
                                lines 98.0%, branches 98.5%
Bench, gate simulation          18 of 18, 24 of 24 items
=============================== =======================================

The project's own checks in the same pass all passed: interface shares in
both modes at both corners (least margin 0.053 ns, credit output, slow; the
figures equal those of the budget sheets, section 9), panel skew (slow lag
0.840 ns at ``pnl_data[3]``, lead 0.797 ns at ``pnl_data[34]``; fast 0.624
and 0.302 ns), floorplan, scan shift (4,200 and 4,199 flops), four-state,
reserved corner in the GDS and bond list.

4 Views
=======

Every view read back. The netlist's checksum equals the release build's.
The GDS has the same size and a different checksum (8dc43ee4... against
08aac8cc...). A scratch script (not in the repository) read both files
record by record: each of the 413 structures holds the same 1,924,962
elements in both, in another order, and the dates in the library and
structure headers differ. The SPEF views differ in their header dates.

5 Release run
=============

On the same build, after the recording run::

   signoff run signoff/rift_tcon.toml --release -j 14 --out build/signoff/release

SIGNOFF PASS: 30 checks passed, the record among them (16 of 16 items
within 2% of the committed ``runs/signoff.csv``); lock, frozen, levels and
faults not applicable. It ended at 09:10.

6 Not checked
=============

- The lock check is not applicable in the build clone; ``signoff lock`` in
  the workspace gave LOCK PASS.
- The kit's extra DRC rules were not run.
- The cause of GRT-0116 in the route stage's incremental global route was
  not looked into; it recurs at the same point with the same inputs, and
  the full global route that follows passes.
- The probe's 60 surviving synchronizers are not shown to be equivalent
  (verification plan, section 4).
