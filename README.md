# rift-tcon

rift-tcon is a timing controller for a 1920 x 1200 panel. It receives a
compressed stream of about 8 bits per pixel on a 12-bit host link at 100 MHz,
decodes it in 8 x 2 blocks (block prediction, pattern with a 32-colour
history, midpoint fallback) at one two-pixel column per 120 MHz cycle, and
drives the panel with two 24-bit pixels per 77 MHz pixel-pair clock. It is
one flat chip in IHP SG13G2: 95 pads around a core of about 27,400 cells and
12 SRAMs. The design is specified in `doc/spec.rst` (rift-tcon design
specification) and `doc/interface.rst` (rift-tcon interface specification).

![Layout of the whole die](doc/layout.png)

The picture shows the whole die of the closure pass (commit ecab7d4): the
pad ring with its bond pads, the slot SRAMs in the west and east columns,
the line-above SRAMs along the south, the standard cells between them and
the reserved corner at the core's lower left.

## Targets and results

The function figures come from commit 575f39c (12 bench runs, repeated in
sign-off's bench check of the closure pass). The layout figures come from
`make signoff` on a clean clone of commit ecab7d4, on the frozen outline,
resumed once at the route stage (run record
`runs/2026-12-24_frozen_outline.rst`). The chip is not signed off: the
sign-off verdict was SIGNOFF FAIL, and the items in `signoff/pending` are
open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode throughput | at least 240 Mpixel/s | 240.0 Mpixel/s | bench `workload` |
| Bench runs | all pass | 18 of 18 items pass | sign-off bench |
| Line / branch coverage | at least 90% each | 98.1% / 98.5% (commit 575f39c); sign-off coverage passes | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| Cells | planned 31,000, limit 62,000 | 27,367 after synthesis, 41,939 placed | sign-off |
| core_clk setup, slow corner | met | -0.061 ns, 2 endpoints (open) | sign-off slack |
| Setup, typical and fast, and shift | met | +0.741, +0.775 ns; shift +9.648 ns or more | sign-off slack |
| Hold, every corner | met | +0.047 ns at the fast corner (func and shift) | sign-off slack |
| Electrical | Liberty and SDC limits | 2 SRAM read pins at 68.26 and 65.53 fF over 64 fF (open) | sign-off electrical |
| Clock slew, port skew | 150 ps, 1.2 ns | 103.0 ps, 0.995 ns | sign-off clocks |
| Core outline | square, 54% | 2237.76 um, 53.9% of the core less the corner | floorplan check |
| Die | at most 9,144,576 um2 | 3024.0 um square, 9,144,576 um2 | sign-off goals |
| Signal and clock wire on TopMetal1/2 | 0 um | 0 um | sign-off goals |
| Router violations, antennas | none | 0, 0 | sign-off routing, antenna |
| Static IR drop | at most 3% per rail | 0.52% | sign-off ir |
| Power on the workload | | 114.4 mW (64.4 mW in the pads) | sign-off power |
| Panel clock-to-data skew | at most 1.0 ns | slow lag 1.240 / lead 0.937 ns (open), fast 0.779 / 0.364 ns | `flow/panel_skew.tcl` on sign-off's parasitics |
| Panel skew group | 150 ps (design review R3) | 0.119 ns routed | post-route stage |
| Interface budgets | every share met at both corners | all met, least margin 0.053 ns (credit output) | `flow/interface_timing.tcl` on sign-off's parasitics |
| Reserved corner | no shape below TopMetal1 | none in the GDS, fill included | `flow/check_gds_corner.py` |
| Bond list | 95 pads on LQFP-100, no crossing | pass, pins 22 to 26 open | `flow/check_bond_list.py` |
| Scan chains | 2, balanced within 10% | 4,200 and 4,199 flops, shift simulation passes | `tests/scan_shift/run.sh` |
| Control outputs after reset | never unknown | none unknown | `tests/four_state/run.sh` |
| Equivalence, RTL match, gate simulation | pass | pass | sign-off equiv, rtl, gatesim |
| LVS | no mismatch | pass, 25 of 25 items | sign-off lvs |
| DRC | no marker | 0 (main rules and density) | sign-off drc |
| Hand-off views | each read back | pass; committed views equal the built ones | `make views`, sign-off rebuilt |

## RTL freeze

The RTL is frozen at commit f3da3fd. The core outline is frozen at 2237.76 um
square (die 3024.0 um): 54% utilization of 1.002 mm2 of standard cells after
repair and routing plus 1.595 mm2 of SRAMs, over the core less the 400 x 400
um reserved corner, gives a core of 4.969 mm2, rounded up to 74 rows of
30.24 um. The pad ring alone needs about 2800 um of die, so the core sets
the outline. The derivation is in the specification, section 10.1. The
outline never grows after this, and later RTL changes need a reason from a
report, a review or a failing test.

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
| `make placed` | synthesis to detailed placement, databases in `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make route post-route gds image` | clock tree, route, post-route repair, sealed and filled GDS (kit metal fill, then `flow/fill.py`), layout picture |
| `make views` | hand-off views (GDS, netlist, nominal SPEF, SDC of each mode, LEF, Liberty at each corner), each read back |
| `make check-gds-corner check-bond-list` | the reserved corner in the final GDS, the bond list against the pad map |
| `make signoff` | every stage, the views, the whole sign-off run, then the SPEF views of each corner and the skew, interface, floorplan, scan shift, four-state, GDS corner and bond list checks |
| `make update-views` | copies the built small views into `views/`, after a signed-off build |

`.ci/run` installs what it needs and calls `make ci`. Every flow stage
depends on a stamp of its sources' content, so a new checkout over a kept
`build/` folder redoes only the stages whose inputs changed.

## Status

The figures above come from commit ecab7d4. Later commits up to the
release of this README change documents, the interface shares (checked on
that build's parasitics) and the views' checksum list, not the flow.

Closed: the specification and interface, the design review table
(`doc/design_review.rst`, R3 closed at 0.119 ns routed), the pad map and
bond list, the budget sheets with shares re-derived from the built trees,
the integration notes (`doc/integration.rst`), the reference model and its
cases, the RTL (frozen), the bench, coverage and mutants, the constraints of
both modes, which the flow now repairs against, and the flow from synthesis
to a sealed and filled GDS on the frozen outline with every outline figure
in `flow/outline.tcl`. Sign-off's DRC (main rules and density), LVS,
equivalence, gate simulation, crossings, clocks, IR drop, power, routing
and goals pass.

Open, each with its figure in `signoff/pending`:

- Setup at the slow corner in mode func: -0.061 ns on two endpoints of the
  unpacker, where the flow's own extraction read +0.105 ns.
- Two slot SRAM read pins over their 64 fF capacitance limit.
- The panel clock-to-data skew at the slow corner: lag 1.240 ns against
  1.0 ns. One panel register with a weak drive on a long wire widens the
  window. A trial that sized the panel registers up narrowed it but failed
  legalization and is not in the flow.
- DRC runs the main rules and density, as a release does above 10,000
  cells; the kit's extra rules are left out (`signoff/rift_tcon.toml`).
- The SPEF views of each corner are sign-off's own extraction. The flow's
  own extraction has one RC rule set, so its SPEF is the nominal one.
- One mutant survives: a lost reset on a FIFO pointer synchronizer's second
  stage, which every reset clears before release, so no test at the pins
  can see it.
- The flow reads the flow platform's LEF views of the kit (with its bond pad
  view), while Liberty comes from the kit itself.
- Release 1.0 (views' checksums, release record, `signoff run --release`) is
  not done.
