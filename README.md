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

The picture shows the whole die of release 1.2 as `make signoff` built it
from a clean checkout (commit 5922883, run record "Release 1.2 build", in
`runs/`): the pad ring with its bond pads, the stream buffer's SRAM at the
top of the west column, the slot SRAMs in the west and east columns, the
line-above SRAMs along the south, the standard cells between them and the
reserved corner at the core's lower left. The same layout drawn by KLayout
from the final GDS (fill and cell outlines hidden) is
`doc/layout_gds.png`, and `doc/layout_gds_column.png` shows the lowest
SRAM pair of the west slot column with its 120 um pin channel and routing.

## Targets and results

All figures come from release 1.2 (run record "Release 1.2 build").
`make signoff`, with no arguments, from a clean clone with an empty build
folder, started at commit 890edc3 and moved forward to commit bc301c5
before its sign-off (build B), ended in one pass with exit status 0:
sign-off's verdict is **SIGNOFF PASS** (29 checks), and every check of the
project passed. The commits between change no flow stage's input; bc301c5
holds the interface shares that the budget sheets re-derive from the trees
of the same flow. The GDS, netlist and SPEF views of build B and the
committed views are byte for byte those of the earlier `make signoff` of
commit 5922883 (build A), on which the shares were derived and the release
run (`signoff run signoff/rift_tcon.toml --release`, at commit bc301c5)
gave **SIGNOFF PASS** with 30 checks, the sign-off record among them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode throughput | at least 240 Mpixel/s | 240.0 Mpixel/s | sign-off bench |
| Bench runs | all pass | 18 of 18 items pass | sign-off bench |
| Line / branch coverage | at least 90% each | 98.2% / 98.6% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% (30 of 30), 95% in control (19 of 20) | sign-off mutants |
| Cells | planned 31,000, limit 62,000 | 33,114 after synthesis, 50,818 placed (2,618 of them spares) | sign-off size, placement |
| Setup, slow corner | met | +0.246 ns (the credit output on hl_clk); the worst core_clk path +0.252 ns in the flow's ECO stage | sign-off slack; ECO stage |
| Setup, typical and fast, and shift | met | +0.321, +0.244 ns (the fast one a panel output at the 45% `pix_clk` high time); shift +9.336 ns or more | sign-off slack |
| Hold, every corner | met | +0.029 ns at the fast corner (func and shift) | sign-off slack |
| Electrical | Liberty and SDC limits | 19 of 19 items pass | sign-off electrical |
| Clock slew, port skew | 150 ps; within 2-3% of the period of the mean | 76.5 ps; 0.522 ns, 16 of 16 items pass | sign-off clocks |
| Clock-domain crossings | every crossing listed and of its scheme | 18 of 18 items pass | sign-off crossings |
| Core outline | square, 54% | 2237.76 um, 59.4% of the core less the corner (58.8% without spares) | spare check in `make views` |
| Die | at most 9,144,576 um2 | 3024.0 um square, 9,144,576 um2 | sign-off goals |
| Signal and clock wire on TopMetal1/2 | 0 um | 0 um | sign-off goals |
| Router violations, antennas | none | 0, pass | sign-off routing, antenna |
| Antennas on the GDS | no marker | kit deck: no marker (31 rules); stricter deck: no marker | `make antenna-deck` within `make signoff`; `make antenna-deck-strict` |
| Static IR drop | at most 3% per rail | 0.48% (5.80 mV) | sign-off ir |
| Power on the workload | | 123.8 mW (64.4 mW in the pads) | sign-off power |
| Panel clock-to-data skew | at most 1.0 ns | slow lag 0.823 / lead 0.837 ns, fast 0.631 / 0.323 ns | `flow/panel_skew.tcl` on sign-off's parasitics |
| Panel skew group | 150 ps (design review R3) | 0.148 ns routed | ECO stage |
| Interface budgets | every share met at both corners | pass with the shares of bc301c5, least margin 0.072 ns (credit output, slow); with the shares before it, insertion of the credit output, panel and ring input over their shares, with positive slack | `flow/interface_timing.tcl` on sign-off's parasitics |
| Reserved corner | no shape below TopMetal1 | only TopMetal1, TopVia2 and TopMetal2 in the GDS, fill included | `flow/check_gds_corner.py` |
| Bond list | 95 pads on LQFP-100, no crossing | pass, pins 22 to 26 open | `flow/check_bond_list.py` |
| Scan chains | 2, balanced within 10% | 4,444 and 4,444 flops (154 spare flops among them), shift simulation passes | `tests/scan_shift/run.sh` |
| Control outputs after reset | never unknown | none unknown (pass) | `tests/four_state/run.sh` |
| Spare cells | metal-only change of about 30 gates and 2 flops | 154 clusters, 2,618 cells, every one in place, tied and supplied; the trial change took 15 spares, 0 router and antenna violations, and sign-off's frozen, equiv and rtl pass | spare check in `make views`; `make eco-trial` |
| Equivalence, RTL match, gate simulation | pass | pass | sign-off equiv, rtl, gatesim |
| LVS | no mismatch | pass, 26 of 26 items | sign-off lvs |
| DRC | no marker | 0 (main rules and density); whole deck with extra rules: 0 counted (the 1,128 bond pad markers noted) | sign-off drc; `make full-drc` |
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
failed on the first layout (commit 5922883). The RTL is frozen again at
commit 5922883, the RTL of release 1.2. The core outline is
frozen at 2237.76 um square (die 3024.0 um); its derivation is in the
specification, section 10.1. The outline never grows: the spare cells and
the stream buffer's SRAM fit inside it.

## Status

The figures above and the views in `views/` come from release 1.2, the
build of commit 5922883. Main differs from that build in no flow stage's
input: later commits change the views, the interface shares, the sign-off
record, run records and documents. Release 1.2 is the signed-off layout.
Release 1.0 (commit f0ea62d) stays buildable from its commit (rift-tcon
release notes, section 3.6); release 1.1 (commit 7288e9f) was not signed
off.

Release 1.2 changes the design of release 1.1 in the RTL, the constraints
and the flow (rift-tcon release notes, section 1.2):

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
  the first `pix_clk` edge in `rst_n` (bench run `reset_chip`). The core
  stream and decoder release flops are reset by the core's synchronized
  chip reset, so `rst_n` reaches only synchronizer flops (sign-off's
  crossing check failed on the first layout without it).
- Mode func times the panel outputs at a 45% `pix_clk` high time and hold
  at the 55% end.
- Every repair stage keeps the spare flops at their size; a spare flop
  takes no reset straight from the `rst_n` pad; the ECO stage clocks a
  far lockup latch from its launching flop's net and repairs hold to
  0.02 ns.
- The interface shares of the credit output, the panel and the ring input
  were re-derived from this build's trees (rift-tcon pad interface budgets,
  section 9).

Closed: the specification and interface (with the review of the changed
architecture, rift-tcon design review, L1 to L5), the pad map and bond
list, the reference model and its cases, the rate model, the constraints of
both modes, and the layout of release 1.2 with SIGNOFF PASS and every
check of the project passing. `signoff/pending` is empty and has been
removed. The trial metal-only change (`eco/trial/` with
`flow/eco_metal.tcl`, outside `make signoff` and CI) runs on the routed
database of the current commit's layout and passed on release 1.2.

Open: nothing on the project's list of sign-off items.

Noted:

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
  others are open. In release 1.2 the spare check reports 45% of
  `u_line_slots` registers and 74% of `u_stream_buf` registers with four
  clusters in reach.
- The ring input's capture tree (`rr_clk`) is 0.49 ns later at the slow
  corner than on release 1.0, and the credit output's insertion grew to
  1.670 ns; their shares were re-derived. In the clock stage's log of the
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
