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

The picture shows the whole die as `make signoff` built it from a clean
checkout of commit f0ea62d: the pad ring with its bond pads, the slot
SRAMs in the west and east columns, the line-above SRAMs along the south,
the standard cells between them and the reserved corner at the core's
lower left.

## Targets and results

All figures come from one `make signoff` from a clean checkout of commit
f0ea62d with an empty build folder (run record "One-pass sign-off of release 1.0", in `runs/`):
every flow stage, the views, the whole sign-off run and the project's own
checks, in one pass that ended with exit status 0. Sign-off's verdict was
**SIGNOFF PASS** (29 checks passed; lock, frozen, levels, faults and record
not applicable, the record because that run wrote `runs/signoff.csv`, which
came out equal to the committed file). The release run (`signoff run
--release`) on the same build gave **SIGNOFF PASS** under the release bars (30 checks passed, the record among them with 16 of 16 items within 2% of the committed figures; lock, frozen, levels and faults not applicable).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode throughput | at least 240 Mpixel/s | 240.0 Mpixel/s | sign-off bench |
| Bench runs | all pass | 18 of 18 items pass | sign-off bench |
| Line / branch coverage | at least 90% each | 98.0% / 98.5% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% (30 of 30), 100% in control (20 of 20) | sign-off mutants |
| Cells | planned 31,000, limit 62,000 | 27,367 after synthesis, 41,491 placed | sign-off size |
| core_clk setup, slow corner | met | +0.302 ns | sign-off slack |
| Setup, typical and fast, and shift | met | +0.952, +0.894 ns; shift +9.171 ns or more | sign-off slack |
| Hold, every corner | met | +0.052 ns at the fast corner (func and shift) | sign-off slack |
| Electrical | Liberty and SDC limits | 19 of 19 items pass | sign-off electrical |
| Clock slew, port skew | 150 ps; within 2-3% of the period of the mean | 98.9 ps; 1.016 ns, 16 of 16 items pass (shift allows 1.2 ns) | sign-off clocks |
| Core outline | square, 54% | 2237.76 um, 53.7% of the core less the corner | floorplan check |
| Die | at most 9,144,576 um2 | 3024.0 um square, 9,144,576 um2 | sign-off goals |
| Signal and clock wire on TopMetal1/2 | 0 um | 0 um | sign-off goals |
| Router violations, antennas | none | 0, pass | sign-off routing, antenna |
| Static IR drop | at most 3% per rail | 0.51% | sign-off ir |
| Power on the workload | | 114.5 mW (64.4 mW in the pads) | sign-off power |
| Panel clock-to-data skew | at most 1.0 ns | slow lag 0.840 / lead 0.797 ns, fast 0.624 / 0.302 ns | `flow/panel_skew.tcl` on sign-off's parasitics |
| Panel skew group | 150 ps (design review R3) | 0.153 ns routed; R3 closed on the 0.1 ns margin to the skew limit | ECO stage; `flow/panel_skew.tcl` |
| Interface budgets | every share met at both corners | all shares met at both corners in both modes; least margin 0.053 ns (credit output) | `flow/interface_timing.tcl` on sign-off's parasitics |
| Reserved corner | no shape below TopMetal1 | only TopMetal1, TopVia2 and TopMetal2 in the GDS, fill included | `flow/check_gds_corner.py` |
| Bond list | 95 pads on LQFP-100, no crossing | pass, pins 22 to 26 open | `flow/check_bond_list.py` |
| Scan chains | 2, balanced within 10% | 4,200 and 4,199 flops, shift simulation passes | `tests/scan_shift/run.sh` |
| Control outputs after reset | never unknown | none unknown (pass) | `tests/four_state/run.sh` |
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
| `make cts route post-route eco gds image` | clock trees, route, post-route repair, the ECO stage on the routed database (`flow/eco.tcl`), sealed and filled GDS (kit metal fill, then `flow/fill.py`), layout picture |
| `make views` | hand-off views (GDS, netlist, nominal SPEF, SDC of each mode, LEF, Liberty at each corner), each read back |
| `make sync-probe` | the synchronizer reset probe of the bench (`tests/sync_probe/run.sh`): each synchronizer in turn with no reset on its second flop, against every bench run |
| `make check-gds-corner check-bond-list` | the reserved corner in the final GDS, the bond list against the pad map |
| `make signoff` | every stage, the views, the whole sign-off run, then the SPEF views of each corner and the skew, interface, floorplan, scan shift, four-state, GDS corner and bond list checks |
| `make update-views` | copies the built small views into `views/`, after a signed-off build |

`.ci/run` installs what it needs and calls `make ci`. Every flow stage
depends on a stamp of its sources' content, so a new checkout over a kept
`build/` folder redoes only the stages whose inputs changed.

## Status

The figures above come from the build of commit f0ea62d; later commits
change only the run records and documents.

Closed: the specification and interface, the design review table
(rift-tcon design review, R3 closed on the skew limit's margin), the pad map
and bond list, the integration notes (rift-tcon integration notes), the reference
model and its cases, the RTL (frozen), the bench, coverage and mutants, the
constraints of both modes, and the flow from synthesis through an ECO stage
on the routed database to a sealed and filled GDS on the frozen outline.
`make signoff` from a clean checkout passes in one pass: every sign-off
check (setup, hold, electrical limits, clocks with port skew in mode shift,
DRC main rules and density, LVS, equivalence, gate simulation, crossings,
IR drop, power, routing, goals, rebuilt views) and every own check
(interface shares, panel skew, floorplan, scan shift, four-state, reserved
corner, bond list). Release 1.0 is recorded in rift-tcon release 1.0, in `doc/`.

Open: nothing in `signoff/pending`.

Noted, not open in sign-off:

- DRC runs the main rules and density, as a release does above 10,000
  cells; the kit's extra rules are left out (`signoff/rift_tcon.toml`).
- The synchronizer reset probe (`make sync-probe`) takes the reset off each
  synchronizer's second flop in turn: the bench catches 8 of 68 (the FIFO
  write pointer and read-ready synchronizers, and one reset synchronizer).
  The other 60 survive every run and are not shown to be equivalent
  (rift-tcon verification plan, section 4).
- The flow reads the flow platform's LEF views and standard-cell Liberty
  of the kit (as sign-off's timing does); pad and SRAM Liberty come from
  the kit itself.
- The lock check is not applicable in a build clone outside the project's
  workspace; `signoff lock` run in the workspace gave LOCK PASS.
- The route stage's incremental global route ends congested (GRT-0116) at
  the same point in both builds of these inputs (commits 0759499 and f0ea62d); the stage then routes the
  whole design globally again and goes on. The cause was not looked into.
