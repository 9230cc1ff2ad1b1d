# rift-tcon

rift-tcon is a timing controller for a 1920 x 1200 panel. It receives a
compressed stream of about 8 bits per pixel on a 12-bit host link at 100 MHz,
decodes it in 8 x 2 blocks (block prediction, pattern with a 32-colour
history, midpoint fallback) at one two-pixel column per 120 MHz cycle, and
drives the panel with two 24-bit pixels per 77 MHz pixel-pair clock. It is
one flat chip in IHP SG13G2: 95 pads around a core of about 33,100 cells
(after synthesis) and 13 SRAMs, one of them a 2730-word stream buffer that
lets the link run ahead of the decoder, with clusters of spare cells for
metal-only changes. The
design is specified in the rift-tcon design specification and the rift-tcon
interface specification (both in `doc/`).

![Layout of the whole die](doc/layout.png)

The picture shows the whole die as `make signoff` built it from a clean
checkout of commit 7288e9f (the release 1.1 build): the pad ring with its bond
pads, the slot SRAMs in the west and east columns, the line-above SRAMs
along the south, the standard cells between them and the reserved corner at
the core's lower left. The same layout drawn by KLayout from the final GDS
(fill and cell outlines hidden) is `doc/layout_gds.png`, and
`doc/layout_gds_column.png` shows the lowest SRAM pair of the west slot
column with its 120 um pin channel and routing. That build has 12 SRAMs.
The current design adds the stream buffer's SRAM at the top of the west
column, and has been laid out through placement only (see Status).

## Targets and results

All figures come from one `make signoff`, with no arguments, from a clean
checkout of commit 7288e9f with an empty build folder (run record
"One-pass sign-off of release 1.1", in `runs/`): every flow stage, the
views, the whole sign-off run, the kit's antenna deck and the project's own
checks, in one pass that ended with exit status 2 in 2 h 26 min. Sign-off's
verdict was **SIGNOFF PASS** (29 checks passed; lock, frozen, levels,
faults and record not applicable, the record because that run wrote
`runs/signoff.csv`). The make target failed on the project's own interface
check (two clock insertion shares, see Status), so release 1.1 is not
signed off. That build predates the RTL, constraint and flow changes listed
under Status, so none of these figures is a figure of the current design. The
release run (`signoff run signoff/rift_tcon.toml --release -j 12`) on the
same build gave **SIGNOFF PASS** under the release bars (30 checks passed,
the record among them with 16 of 16 items; lock, frozen, levels and faults
not applicable). The release run does not read the project's own checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode throughput | at least 240 Mpixel/s | 240.0 Mpixel/s | sign-off bench |
| Bench runs | all pass | 18 of 18 items pass | sign-off bench |
| Line / branch coverage | at least 90% each | 98.0% / 98.5% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% (30 of 30), 100% in control (20 of 20) | sign-off mutants |
| Cells | planned 31,000, limit 62,000 | 27,367 after synthesis, 44,713 placed (2,550 of them spares) | sign-off size |
| core_clk setup, slow corner | met | +0.256 ns | sign-off slack |
| Setup, typical and fast, and shift | met | +0.961, +0.901 ns; shift +7.928 ns or more | sign-off slack |
| Hold, every corner | met | +0.051 ns at the fast corner (func and shift) | sign-off slack |
| Electrical | Liberty and SDC limits | 19 of 19 items pass | sign-off electrical |
| Clock slew, port skew | 150 ps; within 2-3% of the period of the mean | 78.2 ps; 1.012 ns, 16 of 16 items pass (shift allows 1.2 ns) | sign-off clocks |
| Core outline | square, 54% | 2237.76 um, 54.6% of the core less the corner (53.9% without spares) | floorplan check, spare list |
| Die | at most 9,144,576 um2 | 3024.0 um square, 9,144,576 um2 | sign-off goals |
| Signal and clock wire on TopMetal1/2 | 0 um | 0 um | sign-off goals |
| Router violations, antennas | none | 0, pass | sign-off routing, antenna |
| Antennas on the GDS | no marker | kit deck: no marker | `make antenna-deck` within `make signoff` |
| Static IR drop | at most 3% per rail | 0.57% | sign-off ir |
| Power on the workload | | 118.2 mW (64.4 mW in the pads) | sign-off power |
| Panel clock-to-data skew | at most 1.0 ns | slow lag 0.855 / lead 0.751 ns, fast 0.623 / 0.309 ns | `flow/panel_skew.tcl` on sign-off's parasitics |
| Panel skew group | 150 ps (design review R3) | 0.128 ns routed | ECO stage; `flow/panel_skew.tcl` |
| Interface budgets | every share met at both corners | **fail**: every interface has positive slack, but at the slow corner in mode func the credit output's clock insertion is 1.656 ns against its 1.65 ns share (margin +0.047 ns) and the panel's 3.036 ns against 3.00 ns; every other share is met, and the fast corner and mode shift pass | `flow/interface_timing.tcl` on sign-off's parasitics |
| Reserved corner | no shape below TopMetal1 | only TopMetal1, TopVia2 and TopMetal2 in the GDS, fill included | `flow/check_gds_corner.py` |
| Bond list | 95 pads on LQFP-100, no crossing | pass, pins 22 to 26 open | `flow/check_bond_list.py` |
| Scan chains | 2, balanced within 10% | 4,275 and 4,274 flops (150 spare flops among them), shift simulation passes | `tests/scan_shift/run.sh` |
| Control outputs after reset | never unknown | none unknown (pass) | `tests/four_state/run.sh` |
| Spare cells | metal-only change of about 30 gates and 2 flops | 150 clusters, 2,550 cells, every one in place, tied and supplied | spare check in `make views` |
| Equivalence, RTL match, gate simulation | pass | pass | sign-off equiv, rtl, gatesim |
| LVS | no mismatch | pass, 25 of 25 items | sign-off lvs |
| DRC | no marker | 0 (main rules and density); main and extra rules: 0 (`make full-drc`'s command on this GDS, PASS in 3,854 s) | sign-off drc; `make full-drc` |
| Hand-off views | each read back | pass; committed views equal the built ones | `make views`, sign-off rebuilt |

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command,
which is the project's sign-off and judges every check it names), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, bench, coverage and mutants, flow through placement with the floorplan and scan check, early sign-off |
| `make cases` | writes the test cases in `tests/cases/` from `model/make_cases.py` |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make placed` | synthesis to detailed placement with the spare cells, databases in `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make cts route post-route eco gds image gds-image` | clock trees, route, post-route repair, the ECO stage on the routed database (`flow/eco.tcl`), sealed and filled GDS (kit metal fill, then `flow/fill.py`, written without dates so that a rebuild gives the same bytes, with a content sum from `flow/gds_sum.py`), layout pictures from the DEF and from the GDS |
| `make views` | hand-off views (GDS, netlist, nominal SPEF, SDC of each mode, LEF, Liberty at each corner, spare cell list), each read back, with the spare check |
| `make signoff` | every stage, the views, the whole sign-off run with `--record` (it writes `runs/signoff.csv`), the kit's antenna deck on the GDS, then the SPEF views of each corner and the skew, interface, floorplan, scan shift, four-state, GDS corner and bond list checks |
| `make full-drc` | the kit's whole DRC deck, main and extra rules (`signoff/rift_tcon.full_drc.toml`, over an hour) |
| `make antenna-deck antenna-deck-strict` | the kit's antenna deck, and its stricter copy, on the final GDS |
| `make eco-trial` | the trial metal-only change (`eco/trial/`) on the spare cells of the routed database, its GDS, and sign-off's `frozen`, `equiv` and `rtl` checks |
| `make sync-probe` | the synchronizer reset probe of the bench (`tests/sync_probe/run.sh`) |
| `make reset-domains` | every asynchronous reset comes from `rst_n` or from a flop of the reset flop's own clock (`tests/reset_domains/`, in `make ci`) |
| `make rate-model` | the link rate model on the rate patterns of the specification, section 3.5, failing on any underrun (outside CI) |
| `make check-gds-corner check-bond-list` | the reserved corner in the final GDS, the bond list against the pad map |
| `make update-views` | copies the built small views into `views/`, after a signed-off build |

Every stage runs at 8 threads, fixed in the Makefile, since placement and
routing give other results at another count; the README's command is the
release command. `.ci/run` installs what it needs and calls `make ci`. Every
flow stage depends on a stamp of its sources' content, so a new checkout
over a kept `build/` folder redoes only the stages whose inputs changed.

## RTL freeze

The RTL was frozen at commit f3da3fd and reopened for three faults: a
stream within the rate bound could underrun, the syncs took the old
polarity for two edges after `rst_n` asserted, and soft resets cleared
flops between clock edges (commits bd61ba6 to 2c40617). The core outline is
frozen at 2237.76 um square (die 3024.0 um); its derivation is in the
specification, section 10.1. The outline never grows: the spare cells and
the stream buffer's SRAM fit inside it.

## Status

The figures above come from the build of commit 7288e9f, and the views in
`views/` are that build's. Release 1.0 (commit f0ea62d) is the signed-off
layout and stays buildable from its commit (rift-tcon release notes,
section 2.6).

Since that build the design has changed in the RTL, the constraints and
the flow. `make flow-ci` on the changed design places 43,353 cells with
2,669 spares in 157 clusters at 56.0% utilization of the frozen outline,
and its floorplan, scan and early sign-off checks pass. A development build
of commit cae8efe went through every flow stage to the ECO stage with setup
+0.224 ns at the slow corner, hold +0.055 ns at the fast corner and no
router violation, by the flow's own figures (run record "First layout with
the stream buffer"); it has no sign-off figure. The changes:

- A 2730-word stream buffer in one 512 x 64 SRAM between the host FIFO and
  the unpacker, and an unpacker that takes two words a cycle, so that a
  stream within the rate bound plays for any mix and order of block sizes
  (specification, sections 3.5 and 5.3; run record "The link rate and the
  stream buffer"). The bench case `rate_mix` underran on the old design
  (144 underruns) and passes; the rate model (`make rate-model`) needs
  1771 and 2168 words for the two worst patterns found and finds no
  underrun at 2730.
- Soft resets assert and release at each domain's clock edges, so no soft
  reset clears a flop between edges (`make reset-domains`, in `make ci`,
  failed on the old RTL), and the panel syncs take the reset polarity from
  the first `pix_clk` edge in `rst_n` (bench case `sync_reset`).
- Mode func times the panel outputs at a 45% `pix_clk` high time and hold
  at the 55% end; the panel shares of the budget sheets were cut to the
  shorter window.
- Every repair stage keeps the spare flops at their size, which a
  development build had broken (DPL-0033).

Closed: the specification and interface (with the review of the changed
architecture, rift-tcon design review, L1 to L5), the pad map and bond
list, the reference model and its cases, the rate model, the constraints of
both modes, and the flow through placement with the new SRAM.

Open: the layout of the changed design and its one-pass `make signoff`
from a clean checkout, and with it every layout figure, the views, the
integration notes' measured figures and the release notes; the
`interface_budgets` item in `signoff/pending`. On commit 9f10906
sign-off's lock, design, bench (18 of 18 items), coverage and mutants
checks pass.

Noted:

- In the development build of cae8efe, sign-off's crossing check finds
  spare flops (such as `spare_09_02_flop`) whose reset is `rst_n` itself:
  the spare stage gives each spare flop the reset of its nearest flop, and
  the new synchronizer flops in `clk_rst` are reset by `rst_n` directly.
  The spare stage must take a synchronized reset instead; this is open (run
  record "First layout with the stream buffer").
- The bench's stuffed rows catch a stream buffer of about 2100 words or
  less, not one just below the 2168-word threshold of the rate model,
  which needs 100 or more block rows to show. In `reset_pix` the check
  that credits still come with the panel in reset cannot fail, because the
  whole stream has been sent by then, and in `reset_random` no `PIX_RST`
  alone cuts a frame in mid-stream with the buffer full.
- The reset-domain check passes a flop reset straight from `rst_n`
  without checking that its release is synchronized (18 flops in
  `clk_rst`), and checks asynchronous resets only; data crossings are left
  to sign-off's crossing check.
- The panel shares at a 45% `pix_clk` high time leave derived margins of
  +0.015 ns at the slow corner and +0.050 ns at the fast corner on release
  1.0's figures (budget sheets, section 9); no built layout has been timed
  at 45% yet.

- The interface check fails on two clock insertion shares at the slow
  corner in the build of 7288e9f (credit output 1.656 ns over 1.65 ns,
  panel 3.036 ns over 3.00 ns), with positive slack everywhere. The spare
  flops, as sinks of the tree builder, made the `pix_clk` and `hl_clk`
  trees later (run record "Spare flops and the clock trees"). A
  development build with the spare flops off the trees (commit d252958,
  run record "Development build with the spare flops off the trees") met
  both shares (1.581 and 2.906 ns; credit margin +0.051 ns, fast hold
  +0.047 ns) and every own check, but sign-off failed there on one clock
  net driving 9 loads (a test entry added to a net that the spare taps had
  filled) and on the views; f3ccfa7 twins such a net and was run through
  the clock stage only. Release 1.1 is therefore not signed off, and
  release 1.0 remains the signed-off layout.
- The design review of the spare plan (rift-tcon design review, S1 to S5)
  found the reach too short once slews carry, the unpacker's counters out
  of reach in the east channel, spare flop resets that do not suit
  `rst_n`-only logic, too few XOR spares and no antenna remedy for a
  metal-only change. They are open for the next layout change.
- The trial metal-only change (`make eco-trial`) passes sign-off's
  `frozen`, `equiv` and `rtl` and the stage's own checks on the release
  1.1 database of 7288e9f, with its one antenna violation (264 on Metal3)
  repaired on a spare NAND2's inputs, and on the development build's
  database with no repair needed (run records "Trial metal-only change"
  and "Development build with the spare flops off the trees").
- With the new clock trees the route stage's antenna repair stopped twice
  with GRT-0228 (an edge usage of 65535, counted below zero, in the
  router's reroute); starting the repair from a whole global route, with
  diodes only, avoided it (run record "Development build with the spare
  flops off the trees"). The cause inside the router was not looked into.
- The stricter antenna deck (`make antenna-deck-strict`) flags two core nets
  of release 1.0's GDS at 206.4 and 200.2 (none on a pad net); it was not
  run on release 1.1's GDS.
- The synchronizer reset probe (`make sync-probe`) takes the reset off each
  synchronizer's second flop in turn: on commit f0ea62d the bench caught 8
  of 68. It has not been run on the changed RTL, which has more
  synchronizers. The other
  60 survive every run and are not shown to be equivalent (rift-tcon
  verification plan, section 4).
- The route stage's incremental global route overflowed one Metal3 track
  in the east gap behind an SRAM pair in release 1.0 (GRT-0116); in the
  release 1.1 build it converged. A placement blockage over the gaps fixes
  the cause and is left to the next layout change (run record "Incremental
  global route (GRT-0116)").
- The flow reads the flow platform's LEF views and standard-cell Liberty
  of the kit (as sign-off's timing does); pad and SRAM Liberty come from
  the kit itself.
- The lock check is not applicable in a build clone outside the project's
  workspace; `signoff lock` run in the workspace gave LOCK PASS.
