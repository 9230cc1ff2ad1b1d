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

The picture shows the whole die of release 1.3 as `make signoff` built it
at commit 0430853 (run record "Release 1.3 build", in `runs/`): the pad ring with its bond pads, the stream buffer's SRAM at the
top of the west column, the slot SRAMs in the west and east columns, the
line-above SRAMs along the south, the standard cells between them and the
reserved corner at the core's lower left. The same layout drawn by KLayout
from the final GDS (fill and cell outlines hidden) is
`doc/layout_gds.png`, and `doc/layout_gds_column.png` shows the lowest
SRAM pair of the west slot column with its 120 um pin channel and routing.

## Targets and results

All figures come from release 1.3 (run record "Release 1.3 build"), the
layout of commit 0430853: the RTL of release 1.2 with the bench's status
counter check, the core ring's VDD and VSS lines 5 um apart, and the ECO
stage that balances the panel skew group. `make signoff` at that commit,
over a build folder of the same working copy whose synthesis and scan
stages came from commit 01603e9 (the same RTL and synthesis scripts) and
whose later stages ran again as their inputs changed, passed every own
check that it runs; its sign-off run passed 29 checks and failed only
`rebuilt`, on the Liberty views of release 1.2 still in the tree. With
this build's views committed (commit a4c09b7), the release run
(`signoff run signoff/rift_tcon.toml --release`) on the same build gave
**SIGNOFF PASS** with 31 checks, the lock and the sign-off record
(16 of 16 items) among them. `make signoff` from a clean clone of commit
0430853 with an empty build folder wrote the same bytes in the GDS, the
netlist, the nominal SPEF and every committed view, and the same sign-off
record, with every own check passing and sign-off failing only `rebuilt`
on the views of release 1.2 in that commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode throughput | at least 240 Mpixel/s | 240.0 Mpixel/s | sign-off bench |
| Bench runs | all pass | 18 of 18 items pass | sign-off bench |
| Line / branch coverage | at least 90% each | 98.2% / 98.6% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% (30 of 30), 95% in control (19 of 20) | sign-off mutants |
| Status counters after `rst_n` | 0 until the next `SNAP` (interface specification, register table) | every counter reads 0 over nonzero snapshots; with the reset of the `STAT_DROPPED` snapshot taken out, run `credits` fails (17 of 18 items) | bench run `credits`; `signoff run --only bench` on that fault |
| Cells | planned 31,000, limit 62,000 | 33,114 after synthesis, 50,862 placed (2,618 of them spares) | sign-off size, placement |
| Setup, slow corner | met | +0.229 ns (a core_clk path; the credit output +0.257 ns) | sign-off slack |
| Setup, typical and fast, and shift | met | +0.297, +0.231 ns (both panel outputs at the 45% `pix_clk` high time); shift +9.356 ns or more | sign-off slack |
| Hold, every corner | met | +0.058 ns at the fast corner (func and shift) | sign-off slack |
| Electrical | Liberty and SDC limits | 19 of 19 items pass | sign-off electrical |
| Clock slew, port skew | 150 ps; within 2-3% of the period of the mean | 74.1 ps; 0.538 ns, 16 of 16 items pass | sign-off clocks |
| Clock-domain crossings | every crossing listed and of its scheme | 18 of 18 items pass | sign-off crossings |
| Core outline | square, 54% | 2237.76 um, 59.4% of the core less the corner (58.8% without spares) | spare check in `make views` |
| Die | at most 9,144,576 um2 | 3024.0 um square, 9,144,576 um2 | sign-off goals |
| Signal and clock wire on TopMetal1/2 | 0 um | 0 um | sign-off goals |
| Router violations, antennas | none | 0, pass | sign-off routing, antenna |
| Antennas on the GDS | no marker | kit deck: no marker (31 rules); stricter deck: 28 markers at three gate sites (cumulative ratios about 201 to 205 against 200), a miss | `make antenna-deck` within `make signoff`; `make antenna-deck-strict` |
| Static IR drop | at most 3% per rail | 0.50% (5.99 mV) | sign-off ir |
| Power on the workload | | 123.9 mW (64.4 mW in the pads) | sign-off power |
| Panel clock-to-data skew | at most 1.0 ns | slow lag 0.844 / lead 0.805 ns, fast 0.644 / 0.310 ns | `flow/panel_skew.tcl` on sign-off's parasitics |
| Panel skew group | 150 ps (design review R3) | 0.125 ns routed (0.177 ns before the ECO stage balanced it) | ECO stage |
| Interface budgets | every share met at both corners | pass with the shares of bc301c5 (derived on release 1.2), least margin 0.072 ns (credit output, slow) | `flow/interface_timing.tcl` on sign-off's parasitics |
| Reserved corner | no shape below TopMetal1 | only TopMetal1, TopVia2 and TopMetal2 in the GDS, fill included | `flow/check_gds_corner.py` |
| Bond list | 95 pads on LQFP-100, no crossing | pass, pins 22 to 26 open | `flow/check_bond_list.py` |
| Scan chains | 2, balanced within 10% | 4,444 and 4,444 flops (154 spare flops among them), shift simulation passes | `tests/scan_shift/run.sh` |
| Control outputs after reset | never unknown | none unknown (pass) | `tests/four_state/run.sh` |
| Spare cells | metal-only change of about 30 gates and 2 flops | 154 clusters, 2,618 cells, every one in place, tied and supplied; the trial change took 15 spares, rerouted 121 nets with 0 router and antenna violations, and sign-off's frozen, equiv and rtl passed | spare check in `make views`; `make eco-trial` |
| Equivalence, RTL match, gate simulation | pass | pass | sign-off equiv, rtl, gatesim |
| LVS | no mismatch | pass, 26 of 26 items | sign-off lvs |
| DRC | no marker | 0 (main rules and density, the 1,128 bond pad markers noted); whole deck with extra rules: 0 counted on release 1.2, not run on this build | sign-off drc; `make full-drc` |
| TopMetal2 beside a wide line (the kit's rule TM2.bR) | 5 um beside a line over 5 um wide over a run of more than 50 um | no marker (2 on release 1.2, in the gap between the core rings) | `make check-tm2-wide-space` within `make signoff`, with its test |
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
| `make check-tm2-wide-space tm2-wide-space-test` | the kit's rule TM2.bR on the final GDS (`flow/check_tm2_wide_space.py`), and its test on small bad and good layouts (`tests/tm2_wide_space/run.sh`); both within `make signoff` |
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
failed on the first layout (commit 5922883). The RTL is frozen again at
commit 5922883, the RTL of release 1.2. The core outline is
frozen at 2237.76 um square (die 3024.0 um); its derivation is in the
specification, section 10.1. The outline never grows: the spare cells and
the stream buffer's SRAM fit inside it.

## Status

The figures above and the views in `views/` come from release 1.3, the
build of commit 0430853 (run record "Release 1.3 build"). Main differs
from that build in no flow stage's input: later commits hold its views,
pictures and sign-off record, run records and documents. Release 1.3 is
the signed-off layout; release 1.2 (commit 5922883) is superseded, and
release 1.0 (commit f0ea62d) stays buildable from its commit (rift-tcon
release notes, section 4.6).

Release 1.3 changes release 1.2 in the layout and the bench (rift-tcon
release notes, section 1.2), with the RTL of release 1.2:

- The core ring's VDD and VSS lines, 12 um wide, stand 5 um apart instead
  of 4 um, the space that the kit's rule TM2.bR asks beside a TopMetal2
  line wider than 5 um over a run of more than 50 um. On release 1.2 the
  rings broke it along the whole south and north sides. The VDD ring
  moved 1 um outward, and sign-off's IR feed points with it.
- The ECO stage balances the panel registers again while their clock
  arrivals spread over 150 ps on the extracted routes (design review R3);
  with the moved ring the post-route stage had left 0.177 ns.
- The bench run `credits` reads every status counter after `rst_n` over
  nonzero snapshots, which catches a snapshot register whose reset is
  lost (rift-tcon verification plan, section 4).
- `flow/check_tm2_wide_space.py` checks TM2.bR on the final GDS within
  `make signoff`, with its test.
- The GDS and the layout picture depend on the final database, so that
  `make` streams the GDS again whenever the ECO stage runs again.

Closed: the specification and interface (with the review of the changed
architecture, rift-tcon design review, L1 to L5), the pad map and bond
list, the reference model and its cases, the rate model, the constraints of
both modes, and the layout of release 1.3 with every check that `make
signoff` runs passing and the release run's SIGNOFF PASS (the stricter
antenna deck, outside `make signoff`, misses; see Open). `signoff/pending` is empty and has been
removed. The trial metal-only change (`eco/trial/` with
`flow/eco_metal.tcl`, outside `make signoff` and CI) runs on the routed
database of the current commit's layout and passed on release 1.3.

Open: nothing on the project's list of sign-off items. Missed, outside
sign-off: the stricter copy of the kit's antenna deck (`make
antenna-deck-strict`, which counts a diffusion only from the metal level at
which it joins the net) gives 28 markers on release 1.3, at three gate
sites: two inputs inside the footprint of the SRAM
`u_core.u_line_slots.g_slot[2].g_colour[1]` at (2388.8, 2359) and
(2530.3, 2359), cumulative ratio about 205 up to Metal3, and an input of
the multiplexer `_42859_` at (1620.4, 825.9), about 201 up to Metal4,
against the limit of 200, reported once for each metal level from the one
where the ratio passes 200. The kit's deck and sign-off's antenna check
pass there; release 1.2 gave no marker in the stricter deck. No repair
was made.

Noted:

- Sign-off's drc check runs the kit's DRC deck, whose rule TM2.bR is a
  shielded separation between TopMetal2 and its own wide part; run alone
  on two 12 um lines 4 um apart, the deck reports no marker. The project's
  own check (`flow/check_tm2_wide_space.py`) measures the same rule
  without shielding and stands in for it; sign-off's verdict does not
  cover TM2.bR. No other recommended rule of the kit is checked apart
  from the deck.
- The bench reads the status counters after `rst_n` with nonzero
  snapshots of `STAT_BLOCKS`, `STAT_BUSY`, `STAT_FRAMES` and
  `STAT_DROPPED` only; a lost reset of the snapshots of `STAT_ERRORS`,
  `STAT_SHORT`, `STAT_LONG`, `STAT_LATE` and `STAT_UNDERRUN`, or of a bit
  of the other four that is 0 at that `rst_n`, is not caught (known from
  reading the bench).
- The requirements plan 12 SRAMs; the stream buffer is a 13th, inside the
  frozen outline (rift-tcon design review, L2).
- The bench's stuffed rows catch a stream buffer of about 2100 words or
  less, not one just below the 2168-word threshold of the rate model,
  which needs 100 or more block rows to show. In `reset_pix` the check
  that credits still come with the panel in reset cannot fail, because the
  whole stream has been sent by then, and in `reset_random` no `PIX_RST`
  alone cuts a frame in mid-stream with the buffer full.
- The reset-domain check passes a flop reset straight from `rst_n`
  without checking that its release is synchronized, and checks
  asynchronous resets only; data crossings and the reset structure are
  left to sign-off's crossing check, which found the release flop fault
  that this check passed.
- The synchronizer reset probe (`make sync-probe`) takes the reset off each
  synchronizer's second flop in turn: on commit 99a476d (the RTL of
  release 1.2) the bench caught 9 of 68, as on e7ab498 (8 of 68 on
  f0ea62d). The other 59 survive every run and are not shown to be
  equivalent (rift-tcon verification plan, section 4).
- The design review of the spare plan (rift-tcon design review, S1 to S5)
  found the reach too short once slews carry, the unpacker's counters out
  of reach in the east channel, spare flop resets that do not suit
  `rst_n`-only logic, too few XOR spares and no antenna remedy for a
  metal-only change. S5 has a remedy in the metal-only change stage; the
  others are open. In release 1.3, as in release 1.2, the spare check
  reports 45% of `u_line_slots` registers and 74% of `u_stream_buf`
  registers with four clusters in reach.
- The ring input's capture tree (`rr_clk`) is 0.49 ns later at the slow
  corner than on release 1.0, and the credit output's insertion grew to
  1.670 ns on release 1.2; their shares were re-derived there and hold on
  release 1.3. In the clock stage's log of the
  build of e7ab498 the targets of `hl_clk` and `rr_clk` were set by single
  registers behind far-sink buffers of their own; whether that causes the
  later trees was not worked out.
- With the new clock trees the route stage's antenna repair stopped twice
  with GRT-0228 (an edge usage of 65535, counted below zero, in the
  router's reroute); starting the repair from a whole global route, with
  diodes only, avoided it (run record "Development build with the spare
  flops off the trees"). The cause inside the router was not looked into.
- The route stage's incremental global route overflowed one Metal3 track
  in the east gap behind an SRAM pair in release 1.0 (GRT-0116); in the
  builds since release 1.1 it converged. A placement blockage over the
  gaps fixes the cause and is left to a later layout change (run record
  "Incremental global route (GRT-0116)").
- The flow reads the flow platform's LEF views and standard-cell Liberty
  of the kit (as sign-off's timing does); pad and SRAM Liberty come from
  the kit itself.
- The lock check is not applicable in a build clone outside the project's
  workspace; `signoff lock` run in the workspace gave LOCK PASS.
