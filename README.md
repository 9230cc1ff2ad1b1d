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
checkout (commit e7ab498, run record "One-pass build of the design with the
stream buffer", in `runs/`): the pad ring with its bond pads, the stream
buffer's SRAM at the top of the west column, the slot SRAMs in the west and
east columns, the line-above SRAMs along the south, the standard cells
between them and the reserved corner at the core's lower left. The same
layout drawn by KLayout from the final GDS (fill and cell outlines hidden)
is `doc/layout_gds.png`, and `doc/layout_gds_column.png` shows the lowest
SRAM pair of the west slot column with its 120 um pin channel and routing.

## Targets and results

All figures come from one `make signoff`, with no arguments, from a clean
clone with an empty build folder, started at commit 3692d2e and moved to
commit e7ab498 before its ECO stage (the only flow input that changed is
the ECO stage; run record "One-pass build of the design with the stream
buffer"). Sign-off's verdict on it was **SIGNOFF FAIL**: 27 checks passed,
and two failed. `rebuilt` failed because `views/` then held the views of
the 7288e9f build; this build's views are now committed. `crossings`
failed on a fault of the RTL: the core stream reset's release flop was
reset by `rst_n` and fed the stream resets, which sign-off's reset scheme
does not allow. Commit 5922883 mends it in the RTL (see Status), and that
RTL has no routed layout yet, so **the current design is not signed off**.
The project's own interface check also failed on shares of the budget
sheets, with positive slack at every interface. The figures below are
those of the build of e7ab498.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode throughput | at least 240 Mpixel/s | 240.0 Mpixel/s | sign-off bench |
| Bench runs | all pass | 18 of 18 items pass | sign-off bench |
| Line / branch coverage | at least 90% each | 98.2% / 98.6% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% (30 of 30), 95% in control (19 of 20) | sign-off mutants |
| Cells | planned 31,000, limit 62,000 | 33,114 after synthesis, 50,155 placed (2,669 of them spares) | sign-off size, placement |
| Setup, slow corner | met | +0.252 ns (the credit output on hl_clk); the worst core_clk path +0.287 ns in the flow's ECO stage | sign-off slack; ECO stage |
| Setup, typical and fast, and shift | met | +0.288, +0.225 ns (panel outputs at 45% `pix_clk` high time); shift +8.959 ns or more | sign-off slack |
| Hold, every corner | met | +0.066 ns at the fast corner (func and shift) | sign-off slack |
| Electrical | Liberty and SDC limits | 19 of 19 items pass | sign-off electrical |
| Clock slew, port skew | 150 ps; within 2-3% of the period of the mean | 69.7 ps; 0.523 ns, 16 of 16 items pass | sign-off clocks |
| Clock-domain crossings | every crossing listed and of its scheme | **fail**: 17 of 18 items; `core_stream_release_n_reg` reset by `rst_n` (RTL mended in 5922883, not laid out) | sign-off crossings |
| Core outline | square, 54% | 2237.76 um, 59.2% of the core less the corner (58.6% without spares) | spare check in `make views` |
| Die | at most 9,144,576 um2 | 3024.0 um square, 9,144,576 um2 | sign-off goals |
| Signal and clock wire on TopMetal1/2 | 0 um | 0 um | sign-off goals |
| Router violations, antennas | none | 0, pass | sign-off routing, antenna |
| Antennas on the GDS | no marker | kit deck: no marker (31 rules) | `make antenna-deck` within `make signoff` |
| Static IR drop | at most 3% per rail | 0.56% (6.73 mV) | sign-off ir |
| Power on the workload | | 122.6 mW (64.4 mW in the pads) | sign-off power |
| Panel clock-to-data skew | at most 1.0 ns | slow lag 0.857 / lead 0.734 ns, fast 0.642 / 0.276 ns | `flow/panel_skew.tcl` on sign-off's parasitics |
| Panel skew group | 150 ps (design review R3) | 0.131 ns routed | ECO stage |
| Interface budgets | every share met at both corners | **fail**: positive slack everywhere; at the slow corner the credit output's insertion is 1.667 ns against 1.65 ns, the panel's margin with every share used is -0.136 ns (fast -0.010 ns), and the ring input's hold insertion is 2.410 ns against 2.05 ns (fast 1.008 against 0.90) with its route under the floor; mode shift passes | `flow/interface_timing.tcl` on sign-off's parasitics |
| Reserved corner | no shape below TopMetal1 | only TopMetal1, TopVia2 and TopMetal2 in the GDS, fill included | `flow/check_gds_corner.py` |
| Bond list | 95 pads on LQFP-100, no crossing | pass, pins 22 to 26 open | `flow/check_bond_list.py` |
| Scan chains | 2, balanced within 10% | 4,446 and 4,445 flops (157 spare flops among them), shift simulation passes | `tests/scan_shift/run.sh` |
| Control outputs after reset | never unknown | none unknown (pass) | `tests/four_state/run.sh` |
| Spare cells | metal-only change of about 30 gates and 2 flops | 157 clusters, 2,669 cells, every one in place, tied and supplied | spare check in `make views` |
| Equivalence, RTL match, gate simulation | pass | pass | sign-off equiv, rtl, gatesim |
| LVS | no mismatch | pass, 26 of 26 items | sign-off lvs |
| DRC | no marker | 0 (main rules and density); the whole deck was not run on this GDS | sign-off drc |
| Hand-off views | each read back | pass; the committed views are this build's | `make views` |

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
flops between clock edges (commits bd61ba6 to 2c40617), and once more for
the reset of the core stream release flop, which sign-off's crossing check
failed on the first layout (commit 5922883). The core outline is
frozen at 2237.76 um square (die 3024.0 um); its derivation is in the
specification, section 10.1. The outline never grows: the spare cells and
the stream buffer's SRAM fit inside it.

## Status

The figures above and the views in `views/` come from the build of commit
e7ab498. The RTL of main differs from that build in one change, commit
5922883, so no layout of the current RTL exists yet. Release 1.0 (commit
f0ea62d) is the signed-off layout and stays buildable from its commit
(rift-tcon release notes, section 2.6); release 1.1 (commit 7288e9f) was not
signed off.

Since release 1.1 the design has changed in the RTL, the constraints and
the flow:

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
  the first `pix_clk` edge in `rst_n` (bench run `reset_chip`). Since
  5922883 the core stream and decoder release flops are reset by the
  core's synchronized chip reset, so `rst_n` reaches only synchronizer
  flops.
- Mode func times the panel outputs at a 45% `pix_clk` high time and hold
  at the 55% end; the panel shares of the budget sheets were cut to the
  shorter window.
- Every repair stage keeps the spare flops at their size; a spare flop
  takes no reset straight from the `rst_n` pad; the ECO stage clocks a
  far lockup latch from its launching flop's net and repairs hold to
  0.02 ns.

Closed: the specification and interface (with the review of the changed
architecture, rift-tcon design review, L1 to L5), the pad map and bond
list, the reference model and its cases, the rate model, the constraints of
both modes, and a routed layout of e7ab498 on which every sign-off check
but `crossings` and `rebuilt` passed. On commit 5922883 sign-off's design,
bench (18 of 18 items), coverage and mutants checks pass, `make
reset-domains` passes, and sign-off's crossing check passes 18 of 18 items
on its placed database.

Open:

- The layout of commit 5922883 and its `make signoff` from a clean checkout
  with SIGNOFF PASS, the release run, the release notes and the
  integration notes' figures of that build. A clean clone of 5922883 was
  started with `make signoff`. At this commit its sign-off was still
  running: the flow ended with setup +0.252 ns at the slow corner and hold
  +0.029 ns at the fast corner (ECO stage), and sign-off's crossing check
  passed 18 of 18 items on its routed database, while `rebuilt` failed,
  since that clone holds older views. Its other results are not in this
  commit.
- `interface_budgets` in `signoff/pending`: the shares of the budget
  sheets (credit output insertion, panel margin at both corners, ring input
  hold insertion and route floor) are missed with positive slack at every
  interface (see the table above).

Noted:

- The bench's stuffed rows catch a stream buffer of about 2100 words or
  less, not one just below the 2168-word threshold of the rate model,
  which needs 100 or more block rows to show. In `reset_pix` the check
  that credits still come with the panel in reset cannot fail, because the
  whole stream has been sent by then, and in `reset_random` no `PIX_RST`
  alone cuts a frame in mid-stream with the buffer full.
- The reset-domain check passes a flop reset straight from `rst_n`
  without checking that its release is synchronized, and checks
  asynchronous resets only; data crossings and the reset structure are
  left to sign-off's crossing check, which found the release flop of
  5922883's fix that this check passed.
- The synchronizer reset probe (`make sync-probe`) takes the reset off each
  synchronizer's second flop in turn: on commit e7ab498 the bench caught 9
  of 68 (8 of 68 on f0ea62d). The other 59 survive every run and are not
  shown to be equivalent (rift-tcon verification plan, section 4).
- The design review of the spare plan (rift-tcon design review, S1 to S5)
  found the reach too short once slews carry, the unpacker's counters out
  of reach in the east channel, spare flop resets that do not suit
  `rst_n`-only logic, too few XOR spares and no antenna remedy for a
  metal-only change. S5 has a remedy in the metal-only change stage; the
  others are open. In the build of e7ab498 the spare check reports 43% of
  `u_line_slots` registers and 72% of `u_stream_buf` registers with four
  clusters in reach.
- The trial metal-only change (`make eco-trial`) passed on the release
  1.1 database of 7288e9f and on the development build of d252958 (run
  records "Trial metal-only change" and "Development build with the spare
  flops off the trees"); it was not run on the build of e7ab498.
- With the new clock trees the route stage's antenna repair stopped twice
  with GRT-0228 (an edge usage of 65535, counted below zero, in the
  router's reroute); starting the repair from a whole global route, with
  diodes only, avoided it (run record "Development build with the spare
  flops off the trees"). The cause inside the router was not looked into.
- The stricter antenna deck (`make antenna-deck-strict`) and the whole DRC
  deck (`make full-drc`) were not run on the GDS of e7ab498. On release
  1.0's GDS the stricter deck flagged two core nets at 206.4 and 200.2.
- The route stage's incremental global route overflowed one Metal3 track
  in the east gap behind an SRAM pair in release 1.0 (GRT-0116); in the
  release 1.1 build and the build of e7ab498 it converged. A placement
  blockage over the gaps fixes the cause and is left to a later layout
  change (run record "Incremental global route (GRT-0116)").
- The flow reads the flow platform's LEF views and standard-cell Liberty
  of the kit (as sign-off's timing does); pad and SRAM Liberty come from
  the kit itself.
- The lock check is not applicable in a build clone outside the project's
  workspace; `signoff lock` run in the workspace gave LOCK PASS.
