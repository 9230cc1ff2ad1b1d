# rift-tcon

rift-tcon is a timing controller for a 1920 x 1200 panel. It receives a
compressed stream of about 8 bits per pixel on a 12-bit host link at 100 MHz,
decodes it in 8 x 2 blocks (block prediction, pattern with a 32-colour
history, midpoint fallback) at one two-pixel column per 120 MHz cycle, and
drives the panel with two 24-bit pixels per 77 MHz pixel-pair clock. It is
one flat chip in IHP SG13G2: 95 pads around a core of about 27,400 cells and
12 SRAMs. The design is specified in `doc/spec.rst` (rift-tcon design
specification) and `doc/interface.rst` (rift-tcon interface specification).

![Routed layout](doc/layout.png)

The picture shows the routed core of commit f3da3fd: slot SRAMs in the west
and east columns, line-above SRAMs along the south, the reserved corner at
the lower left, and the signal routing between them.

## Targets and results

The function figures come from commit 575f39c (12 bench runs), the layout
figures from the post-route run of commit f3da3fd and its sign-off runs
(`runs/2026-12-24_post_route.rst`). The chip is not signed off: the items in
`signoff/pending` are open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode throughput | at least 240 Mpixel/s | 240.0 Mpixel/s | bench `workload` |
| Bench runs | all pass | 12 of 12 pass, 14.2 s in all | `signoff run --only bench` |
| Line / branch coverage | at least 90% each | 98.1% / 98.5% | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff run --only mutants` |
| Cells | planned 31,000, limit 62,000 | 27,367 after synthesis, 40,828 placed after repair and tree | trial synthesis, post-route |
| core_clk setup, slow corner | met | +0.087 ns | post-route, sign-off slack |
| Hold, fast corner | met | +0.038 ns (func and shift) | post-route, sign-off slack |
| Electrical, clock slew, port skew | Liberty and SDC limits | pass; clock-pin slew 70.2 ps, port skew 0.901 ns | post-route, sign-off electrical and clocks |
| Core outline | square, 54% or pad ring | frozen at 2237.76 um; the chip runs at 2116.8 um, 60.1% | specification section 10.1 |
| Die | | 2903.04 um square (3024.0 um at the frozen outline) | floorplan |
| Signal layers | Metal1 to Metal5 | signals on Metal2 to Metal5; 79 port nets reach the bond pads on TopMetal2 (open) | sign-off routing |
| Router violations, antennas | none | 0, 0 | sign-off routing, antenna |
| Static IR drop | at most 3% per rail | 0.62% | sign-off ir |
| Power on the workload | | 113.2 mW (64.4 mW in the pads) | sign-off power |
| Panel clock-to-data skew | at most 1.0 ns | slow lag 0.873 / lead 0.800 ns, fast 0.611 / 0.320 ns | `flow/panel_skew.tcl` on sign-off's parasitics |
| Panel skew group | 150 ps (design review R3) | 0.217 ns routed, 0.138 ns on global routes (open) | route and post-route stages |
| Interface budgets | every share met at both corners | slacks positive, clock insertion over its share (open) | `flow/interface_timing.tcl` |
| Scan chains | 2, balanced within 10% | 4,199 and 4,200 flops, shift simulation passes | `tests/scan_shift/run.sh` |
| Control outputs after reset | never unknown | none unknown | `tests/four_state/run.sh` |
| Equivalence, RTL match, gate simulation | pass | pass | sign-off equiv, rtl, gatesim |
| LVS | no mismatch | pass, 25 of 25 items (SRAMs and I/O cells as the kit's black boxes) | sign-off lvs on the sealed GDS |
| DRC | no marker | main rules clean; 35 density markers (open) | sign-off drc on the sealed GDS, main rules and density |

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
| `make route post-route gds image` | clock tree, route, post-route repair, sealed and filled GDS, layout picture |
| `make signoff` | the whole sign-off run, then the skew, interface, floorplan, scan shift and four-state checks |

`.ci/run` installs what it needs and calls `make ci`. Every flow stage
depends on a stamp of its sources' content, so a new checkout over a kept
`build/` folder redoes only the stages whose inputs changed.

## Status

Closed: the specification and interface, the design review table
(`doc/design_review.rst`), the pad map, the budget sheets, the reference
model and its cases, the full-size RTL at a search range of 64, the
top-level bench with every run passing, coverage and mutants above their
bars, the constraints for both modes, and the flow from synthesis to a
routed, sealed and filled GDS with a post-route repair stage. On the routed
database, sign-off's slack, clocks, electrical, equivalence, RTL match, gate
simulation, crossings, structure, placement, macros, grid, antenna, power
and IR drop pass, and so do the panel skew at both corners, the floorplan
check, the scan shift simulation and the four-state simulation. The RTL is
frozen.

Open, each with its figure in `signoff/pending`:

- The port nets on TopMetal2. The kit's I/O cells join their bond pads
  there, which the requirements allow for pad straps and the locked routing
  limit does not.
- DRC density of the sealed GDS: 35 markers, from the fill without Activ
  and gate poly and from 800 um windows over the SRAM columns with too
  little metal. Every other rule that was run is clean.
- The panel skew group spreads 0.217 ns once routed, over the design
  review's 150 ps, though the skew limit itself passes.
- The clock insertion shares of the budget sheets, which predate the
  balanced trees; every interface slack is positive.
- DRC runs the main rules and density, as a release does above 10,000
  cells; the kit's extra rules are left out (`signoff/rift_tcon.toml`).
- The whole sign-off was run in parts (logic, layout, timing and gate
  simulation; LVS; DRC; function in CI), not in one `make signoff` pass.
- One mutant survives: a lost reset on a FIFO pointer synchronizer's second
  stage, which every reset clears before release, so no test at the pins
  can see it.
- The flow reads the flow platform's LEF views of the kit (with its bond pad
  view), while Liberty comes from the kit itself. The floorplan gives each
  port two pins, and the route stage removes the second.
