# Mattock-CVD

Mattock-CVD is the compressed-cluster vertex decoder of the GPU's ray-tracing unit. Traversal sends a leaf
hit (cluster slot, triangle index, 16-bit ray tag), and the block returns the triangle's three vertices as
nine FP32 values, decoded from the compressed clusters that L1 fills into its SRAMs. It is a flat ASAP7
hard macro of 225.9 x 155.5 um with two decode lanes, nine SRAM macros (four stream banks, four memo banks
and the directory), full scan on nine chains and two clocks, `clk` at 1.0 GHz (1.1 GHz in the faster grade) and `cfg_clk` at
250 MHz. The
258-bit ray-state bus from traversal to the any-hit stage passes through it, west to east, in two register
stages. From release 1.4 it holds spare cell groups for metal-only ECOs and a metal revision register,
`METAL_REV`.

![Routed layout by unit](doc/images/routed.png)

The final layout of release 1.4 at 1,000 MHz (commit 50c7419), drawn by `scripts/routed_picture.py`. The
SRAMs are labelled, the standard cells are coloured by unit, the spare cell groups are the black bars (59
groups of 19 cells, each on three rows), and the black outline is the pass-through band, which takes every
free M6 track from y 49.3 to 67.4 um and holds only the pass-through's own repeaters.
Synthesis flattens the design, so a cell without a register name takes the unit of the nearest registers in
the netlist, and the stream and directory units, which have few registers, are drawn smaller than they are.

**Release 1.4 holds two speed grades of the block, and both are signed off.** The 1,000 MHz grade is
`mattock_cvd` and the 1,100 MHz grade `mattock_cvd_1100`. Release 1.4 adds spare cell groups in every
unit's region and `METAL_REV` at 0x28, read from tie pairs that a metal change can swap (`doc/plan.rst`,
section Spare cells and metal ECOs; `doc/interface.rst`, section Registers), and a metal-only ECO stage.
Its trial, metal revision 1 of the 1,000 MHz grade (`mattock_cvd_metal_rev1`), rewires spare cells of the
released layout and is signed off on its own, with sign-off's frozen check showing that no cell was added,
removed, moved or resized. Release 1.4's GDS, netlist and Liberty replace release 1.3's; its outline and
LEF pins are release 1.3's (`doc/integration.rst`). Release 1.0 is commit 0a6947c, release 1.1 commit
66fe75f, release 1.2 commit a31fa20, release 1.3 commit 5f7df16 and release 1.4 commit 50c7419; the
repository has no tag for any of them, and each stays buildable from its own commit. The figures below come
from release 1.4's runs on a clean checkout (`runs/release_1_4.rst`): the layouts were built from commit
166184b, and 50c7419 differs from it only in one recorded sign-off figure of the 1,100 MHz grade. Later commits change
only documents, none of which the flow or sign-off reads.

![Routed layout of the 1,100 MHz grade by unit](doc/images/routed_1100.png)

The final layout of the 1,100 MHz grade in release 1.4 (commit 50c7419), drawn the same way, with 61 spare
groups. Its pins, band and macros stand where the 1,000 MHz grade has them.

## Targets and results

Every figure comes from release 1.4 (`runs/release_1_4.rst`): a clean `make signoff` and `make signoff
GRADE=1100` from a fresh checkout of commit 166184b (RTL of commit 0c00abc), and `signoff run --release` of
each grade on their results, the 1,100 MHz one at 50c7419. `make signoff GRADE=1100` at 166184b failed only
sign-off's record item, on an exception endpoint count that 166184b had not renewed; 50c7419 renews it, and
the grade's release run there passed. In the run column, `signoff` is the sign-off report of `make signoff`
of each grade, `release` the release run (SIGNOFF PASS for both grades), `trial` the sign-off run of metal
revision 1 inside `make signoff`, `drc seeds` six more runs of the DRC check on release 1.0's layout,
`measure`, `spares`, `scan-sim` and `xsim` the project's own checks (`make own-checks`), `pins` the
pin-order check and LEF comparison (`make views-compare` on both grades' LEFs, and `scripts/compare_lef.py`
against release 1.3's LEF), and `lanes` the testbench at three and four lanes (`make lanes`, on release
1.3's RTL, which differs only by `METAL_REV`).

| Target | Limit (both grades unless given) | 1,000 MHz | 1,100 MHz | Run |
|---|---|---|---|---|
| Core clock `clk`, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | 1.0 GHz and 1.1 GHz (909 ps), slack at least 0 | +40.7 ps | +26.4 ps | signoff |
| Hold at FF and SS, both modes (8 ps uncertainty) | slack at least 0, and 10 ps kept for flat timing at the level above | +10.5 ps at FF, +31.8 ps at SS | +11.8 ps at FF, +32.0 ps at SS | signoff |
| Configuration clock `cfg_clk` at 250 MHz, and the scan shift at 100 MHz | slack at least 0 | met; shift setup +143.5 ps | met; shift setup +176.7 ps | signoff |
| Port budgets outside the block (hits 400 ps, fill 500, pass-through 550 in and 500 out, triangles 450, register port 40%) | met, the same ps in both grades | met | met | signoff |
| Registers on port paths, spread of clock arrival | 5% of the period: 50 ps and 45.5 ps | 15.6 ps | 16.5 ps | signoff |
| Pins | every bus in bit order on its edge, handshake pins beside it, the same pins in both grades and as release 1.3 | every bus contiguous and in order; both LEFs equal, and equal to release 1.3's in outline and all 1,093 pins | the same | pins |
| Hit to triangle on a conflict-free memo hit | at most 8 cycles | 8 | 8 | signoff (workload) |
| Conflict-free memo hits | at least 500 triangles per 1,000 cycles at two lanes | 667 | 667 | signoff (workload) |
| Random memo hits | reported | 667 at two lanes, 986 at three and four | 667 | signoff, lanes |
| Testbench, coverage and mutants | bench passes; 90% of lines and branches; 85% and 70% of mutants | 16 of 16 items; 100% of lines, 98.8% of branches; 30 of 30 and 19 of 20 mutants | 16 of 16 items; 100% of lines, 98.8% of branches; 30 of 30 and 19 of 20 mutants | signoff, release |
| Cells | about 50,000 placed, at most 100,000 | 58,475 synthesized, 73,806 routed with tree, hold buffers, spares and taps | 57,347 synthesized, 74,112 routed | signoff |
| Spare cells | about 50 groups, about 1% of the routed cells, no row point outside the band and halos over 25 um from a group, none in the band | 59 groups, 1,121 cells, 1.52%; farthest row point 22.4 um; none in the band | 61 groups, 1,159 cells, 1.56%; 22.0 um; none in the band | spares |
| `METAL_REV` | reads the revision from tie pairs that synthesis and layout keep | 0 in release 1.4; both ties of all 8 bits kept, every bit net on the read path in the synthesized and final netlists | the same | signoff (`registers`), spares |
| Metal-only ECO trial (metal revision 1) | SIGNOFF PASS with no cell added, removed, moved or resized, hold with the 10 ps margin | SIGNOFF PASS; 0 cells added, removed, moved, resized, 10 nets rerouted; hold at FF +10.5 ps; reads 1 and the new `SCRATCH_WRITTEN` bit | not made (1,000 MHz only) | trial |
| Outline and utilization | die at most 35,138 um2, the same outline and pins in both grades | 35,137.6 um2 (225.936 x 155.52 um); 45.9% at the floorplan, 53.1% routed | the same outline and pins; 53.2% routed | signoff, flow |
| SLVT share | at most 32% of cells | 5.5% | 12.2% | measure |
| Static IR drop (3 and 5 mW per macro at 1,000 MHz, 3.3 and 5.5 mW at 1,100 MHz) | at most 3% per rail | 1.38% (9.7 mV) | 1.62% (11.3 mV) | signoff |
| Signals on M1 to M7 | no signal above M7 | none above M7 | none above M7 | signoff |
| Global-routing overflow, in the router's own report at the flow's 25% reserve | none | 0 gcell edges | 0 gcell edges | flow, measure |
| Gcell use in the pass-through band (defined below) | none over 95% | none; peak 91.7% | none; peak 88.6% | measure |
| Clock tree at SS | own targets: insertion at most 300 ps, skew at most 40 ps | 222.2 to 259.3 ps, 37.1 ps | 227.7 to 263.9 ps, 36.1 ps | measure |
| Scan | full scan, every chain shifts | 12,560 scan flip-flops (118 of them spares) on 9 chains, all shift | 12,564 (122 spares), all shift | scan-sim |
| Four-state run after both resets | no unknown control output | none on the RTL and the synthesized netlist | none | xsim |
| Equivalence, crossings | pass | pass | pass | signoff |
| Gate-level runs | pass | pass | pass | signoff |
| LVS and DRC | no error beyond a stock block's | LVS passes (metal and vias traced to the cells' pins, as ASAP7 has no LVS deck); DRC has no violation, with 39,097 markers in rules that stock blocks break too, on 74 of the die's 368 windows; six more draws of 74 on release 1.0's layout found none | LVS passes; DRC has no violation, 39,505 stock markers on 74 windows | signoff, drc seeds |
| Power on the workload at TT | reported | 69.7 mW, of which 54.5 mW in the SRAMs (an estimate: the SRAM views are typical only) | 76.5 mW, of which 59.8 mW in the SRAMs | signoff |

Against release 1.3, the spare groups, their flip-flops on the clock trees and the tie pairs moved setup at
SS from +52.5 to +40.7 ps at 1,000 MHz and from +21.7 to +26.4 ps at 1,100 MHz, hold at FF from +11.6 to
+10.5 ps and from +11.0 to +11.8 ps, the trees' insertion up by about 15 ps and their skew to 37.1 and
36.1 ps, and wire length by 2.4% and 2.9%; the full table is in `runs/release_1_4.rst`, and the runs that led
there in `runs/spare_cells.rst`.

## Pass-through band

The band figure is the own layout measurement's (`make measure`, `scripts/measure_layout.tcl`). It routes
the final layout globally in the router with the routing stage's layers and its 25% capacity reserve, the
one setting of both grades, and for each gcell of the band (x 22.16 to 203.78 um, y 49.34 to 67.36 um) adds
up usage and capacity after the reserve over all layers of each direction (M2, M4 and M6 horizontal; M3, M5
and M7 vertical), taking the busier direction. Single layers run fuller than that share. In release 1.4's
1,000 MHz layout, beside the 91.7% peak, M6 is over 95% in 320 gcells of the band, by design, since the band
takes every free M6 track; M7 is over 95% in 231 gcells, M4 in 5 and M2 in 2 (layer peaks M2 100%, M3 87.5%,
M4 100%, M5 91.7%, M6 100%, M7 100%). In the 1,100 MHz grade's layout, beside the 88.6% peak, M6 is over 95%
in 320 gcells, M7 in 231 and M4 in 4 (layer peaks M2 86.7%, M3 93.3%, M4, M6 and M7 100%, M5 91.7%). A later
routing change that crosses the band north to south finds no M7 track in those gcells and must take M5 or
M3 or detour; one along the band finds no M6 track. Such a change is judged at global routing with the
per-layer figures, not by the band figure alone (`runs/crossing_band.rst`, section The band figure and its
layers).

![Horizontal gcell use in the band, 1,100 MHz grade](doc/images/band_congestion_1100.png)

The band's horizontal use in the 1,100 MHz grade's final layout of release 1.4 (`make band-picture
GRADE=1100`, drawn by `scripts/band_picture.py` from the layout measurement of that layout), with the cells
in and beside the band by unit below it.

## Status

Closed, at both grades (release 1.4; `make signoff` at 1,000 MHz and both grades' release runs SIGNOFF
PASS, `make signoff GRADE=1100` passing all but the record item that 50c7419 renewed, and the trial metal
revision's sign-off run SIGNOFF PASS):

- Spare cells and the metal revision (review findings S0 to S5 of the spare-cell review): 59 and 61 spare
  groups of 19 cells in every unit's region, fixed before detailed placement and left alone by repair,
  their flip-flops balanced on ungated leaves and stitched into the chains, every row point outside the
  band within 25 um of a group (own measurement in `make ci` and `make own-checks`, seen failing on three
  bad layouts), and `METAL_REV` at 0x28 read from tie pairs whose read path the own check finds in the
  synthesized and final netlists (seen failing on a folded read arm) (`runs/spare_cells.rst`).
- The metal-only ECO path: `make signoff` rebuilds the released 1,000 MHz layout, runs the ECO stage on it
  with `eco/metal_rev1.edits` and the patch `eco/metal_rev1.patch`, and signs metal revision 1 off. Its
  frozen check keeps base layers, pins, pin order and outline, and counts no cell added, removed, moved or
  resized; its hold at FF keeps the 10 ps margin with no new buffer. The stage stops on an edit that would
  change an instance (`make metal-eco-bad`). The released layout stays at revision 0.

- Timing in both modes (`func` and `shift`) at the slow and fast corners with extracted parasitics, port
  budgets, skew at the port registers, slew, load and fanout, and a buffer at every port. The ECO stage
  repairs hold to the 10 ps margin that the block keeps for flat timing at the level above
  (`doc/plan.rst`, section Hold margin; `runs/hold_margin.rst`).
- The pass-through crossing: the band takes every free M6 track, clears the memo banks and holds no
  crossbar cells, and the stage registers stand beside their tracks. No gcell over 95% and no
  global-routing overflow in the router's own report; the routing stage stops on any overflow
  (`runs/crossing_band.rst`).
- The pin plan (review finding P0): every bus in one run in bit order on its edge, the handshake pins
  together at one end of their bus, the hit fields and the triangle's side fields each in one run, set by
  the floorplan stage from the ports found by query; the coordinate table is gone. The pin-order check
  runs in `make ci` on the floorplan and in `make views-compare` on both LEFs, and fails on release 1.2's
  LEF with the turn counts of the plan (`runs/pin_plan.rst`). The outline is frozen in the floorplan and
  the locked limits; both grades have the same outline and pins, and release 1.4's are release 1.3's.
- The clock trees after the pin plan: with release 1.2's LVT tree the new placement routed at 41.5 ps of
  skew (1,000 MHz) and 311 ps of insertion (1,100 MHz), over the tree's own targets. SLVT clock buffers,
  a skew bound of 20 ps at both grades and memories clocked from a level up where their nearest ungated
  leaf is far closed both (`runs/pin_plan.rst`, section Clock tree runs).
- The testbench, coverage, mutants, gate-level runs, equivalence, clock-domain crossings, placement, macros,
  routing layers, the power grid, static IR drop, LVS and DRC.
- The hand-off views of each grade (`make views`) and their load check (`make views-check`), and the
  integration notes (`doc/integration.rst`).
- The 1,100 MHz grade's timing, closed in two attempts from the re-timing of release 1.0's layout at 909 ps
  (576 failing endpoints, worst -64.7 ps): synthesis with SLVT offered, and a clock tree skew bound of
  20 ps (`runs/grade_1100.rst`).
- The miss test's memo-hit precondition (review finding T1). Release 1.1 left the 1,100 MHz grade open
  because `+test=miss,walk_engines` failed at 909 ps: its warm-up had lost a walk write that met another on
  one memo bank, as the plan allows, and the test took the next hit on that vertex for a memo hit. The test
  now settles the memo before its timed hits, and so do `tags`, the workload and the held-port case of
  `backpressure`. The new case `memo_drop` keeps the collision and checks the outcome that the interface
  gives, and a lone walk's writes. The RTL did not change (`runs/miss_precondition.rst`).

Open:

- One mutant survives at both grades, a fill generation bit that guards memo writes a second time
  (`doc/design_review.rst`, section Surviving mutants). `make formal` proves the property that makes it
  redundant only under an assumption about the miss queue. Three attempts to prove that assumption gave no
  answer, so `make formal` fails and no proof stands (`runs/fill_generation_proof.rst`).
- Weaknesses of the testbench (`runs/miss_precondition.rst`, section Weaknesses): `settle_memo` gives up
  after four passes, which the interface does not bound; several timed hits follow a miss or another hit
  without the bank guard, which rests on a reading of the latency promise; `error_behind_held_port` did not
  fail on a copy with one more edge at the triangle port; `memo_drop` assumes the plan's stream order at
  two lanes; and no run notices a `WALK_COUNT` that also counts misses that join a running walk, which only
  the memo write probe's cross-check does (`runs/memo_write_probe.rst`).
- Figures through the SRAMs are estimates: their timing views are typical only, their power comes from
  those views, and they have no layout, so LVS and DRC take them as their LEF pins. Sign-off's DRC judges 74
  of the die's 368 windows a run. Six more draws on release 1.0's layout (`--seed 2` to `7`) also found no
  violation, but the draws overlap, and the rest of the die was not checked (`runs/release.rst`); the
  1,100 MHz layout had one draw.
- The hold margin's 6 ps for flat timing comes from the sign-off tool's notes, not from a GPU netlist.
  Without any input driver the worst hold at FF is 3.9 ps at 1,000 MHz and 1.5 ps at 1,100 MHz (the views
  stage's FF session of release 1.4; in release 1.3 that path was on `scan_in[8]`). Sign-off's hold at FF
  at 1,000 MHz, +10.5 ps, keeps the 10 ps margin by 0.5 ps.
- The pass-through's wires between its stages are not held to M6 by the router. Holding them would
  overflow global routing (258 bits on the band's 258 free M6 tracks against the router's 25% reserve),
  so the pin plan left them free (review finding P1).
- Port registers and pin buffers stay with the placer (review finding P2): the register port,
  configuration and scan pins stand over the north-west stream pair, with no rows within 42 um.
- In front of the north edge 16 gcells stand over 95% (peak 100%) in the 2.16 um margin above the
  north-west stream pair, where the register port's 79 pins, unmoved, leave the edge; release 1.2 had 25
  and 28. The specification sets no limit there, and the layout routed with no violation.
- The integration notes' hold sessions with a register of the integrator's own on `hit_valid` were made
  on release 1.2's views and not repeated on release 1.3's or 1.4's.
- The spare groups are more than the specification's about 50 (59 and 61) and take 1.52% and 1.56% of the
  routed cells, against about 1%: 43 groups are shared out by cells, and the 25 um reach then needs 16 and
  18 more at the core's edges and beside the macros.
- `eco/metal_rev1.edits` names release 1.4's own instances and nets (the spare group `spare_regs_g57`,
  the reset net's driver `rebuffer9167`), which hold only for release 1.4's 1,000 MHz layout. A rebuild
  that changes any stage renames them, and the ECO stage then stops on a missing instance, but a reused
  name would not be caught. The trial is made at 1,000 MHz only.
- Sign-off's frozen check counted two tie cells left with no pin connected as removed (`cells_removed 2`
  while its `base_layers` item found no change); the ECO stage now leaves an old driver on a net of its own
  (`runs/spare_cells.rst`).
- The clock tree's skew at SS is 37.1 ps (1,000 MHz) and 36.1 ps (1,100 MHz), against the own target of
  40 ps, up from 35.0 and 31.0 ps in release 1.3.
- The release's ECO stage reports its closing timing on the routing stage's parasitics, because it does
  not read its own extraction back (found while writing the metal ECO stage, which does). Sign-off's
  figures are its own extraction's; the flow's and sign-off's hold at FF differ by 0.5 ps at 1,000 MHz.
- `runs/signoff.csv` renews only the figures that left the 2% band (wire length of both grades, the
  exceptions' endpoints at 1,000 MHz); the other figures of the two grades stay release 1.3's, within 2%.
- The specification asks that sign-off's structure check list the spare cells' constant outputs and unread
  pins under `[[allow]]`. The check finds none on them, and such entries fail as matching no finding
  (`runs/spare_cells.rst`), so none is listed.

## RTL freeze

The RTL is frozen at commit d284d09, and the outline with it. From then on an RTL change needs a reason from
a report, a review or a failing test, and its commit message names it. Release 1.4 made the only change
since, `METAL_REV` in commit 0c00abc, for finding S1 of the spare-cell review; no other release and
neither grade changed the RTL. The metal revision's RTL change is a patch in `eco/`, applied to a copy.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: at 1,000 MHz, sign-off's lock, design, testbench, mutants and coverage checks, synthesis and the flow through global placement, equivalence of the placed netlist with the RTL, sign-off's early check on the placed layout, and the floorplan and scan check with the spare measurement on the placed layout and the `METAL_REV` read-path check on the synthesized netlist; for the metal revision, the configuration's validation and its patched copy against its design description; at 1,100 MHz, the configuration's validation, its design description against `design.json` (`scripts/check_grade_design.py`), the lock, and sign-off's early check on the grade's placed layout |
| `make signoff` | A clean rebuild to GDS and the hand-off views, the whole sign-off run and the own checks; at 1,000 MHz then the metal revision's ECO, its sign-off run and its own checks |
| `make metal-eco`, `make metal-signoff` | The metal revision 1 trial on the final layout: the patched copy of the RTL and testbench and its synthesis, the metal-only ECO stage with `eco/metal_rev1.edits`, the GDS and views in `build/metal_rev1`; and its sign-off run (`signoff/mattock_cvd_metal_rev1.toml`) |
| `make metal-eco-bad` | The ECO stage on the edits with a resize added, which it must refuse |
| `make spares`, `make metal-rev-check` | The spare measurement on a layout (`SPARES_DEF`) and the `METAL_REV` read-path check on a netlist (`NETLIST`), both part of `make own-checks`; `make spares-bad` and `make metal-rev-check-bad` show each failing |
| `make TARGET GRADE=1100` | Any target for the 1,100 MHz grade, in `build/1100`; `grades.mk` holds what differs by grade, and `constraints/grade_*.sdc` each grade's core period |
| `make retime GRADE=1100` | Failing endpoints of a routed layout under the grade's constraints, grouped by path class, and the SRAM input paths at SS and FF |
| `make views-compare` | Compares both grades' LEFs: the same outline and pins, and every bus in the pin plan's bit order (`scripts/check_pin_order.py`) |
| `make port-report` | Port path slack by interface at SS and FF and the clock spread at the port registers, on a saved layout stage (`PORT_STAGE`) |
| `make backend` | Scan stitching, clock trees, routing, the ECO stage, the GDS, the layout picture and the hand-off views |
| `make views` | The hand-off views in `build/views`: GDS, LEF, Liberty and constraints at SS and FF, netlist and SPEF |
| `make views-check` | Loads each view as an integrator would, without rebuilding it (`runs/views_load.rst`) |
| `make own-checks` | Scan shift through every chain, the four-state run after both resets, the layout measurements, the spare measurement and the `METAL_REV` read-path check |
| `make band-picture` | The congestion map of the pass-through band, from the layout measurement |
| `make bench`, `make lanes` | The testbench (the twelve runs of `design.json`, sixteen tests) at two lanes, at the grade's clock period, and at three and four lanes on copies of the RTL |
| `make memo-probe` | Dropped memo walk writes and walks per (slot, group) on the workload and random runs at both clock periods, measured beside the testbench (`runs/memo_write_probe.rst`) |
| `make formal` | The fill generation proof, outside CI; it fails while one of its tasks stays undecided (`runs/fill_generation_proof.rst`) |

`build/` may be a link to a scratch folder. Each Liberty model and its constraints file are written in a
session with only their corner loaded.

The project needs these installed tools:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS signs the design off.
- The team's synthesis, router, simulator and equivalence checker. Their versions, and which step each
  runs, are in `tools/README.rst`, and everything that names them is kept in `tools/`.
- Verilator, KLayout's Python module (the GDS merge, the views' read-back and the pictures) and the ASAP7
  platform of OpenROAD-flow-scripts at `/opt/orfs/flow`.
- SymbiYosys with Yosys, ABC and Yices, for `make formal` only.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, the floorplan, the power grid, the clocking, the
  timing budget and the 1,100 MHz grade
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/integration.rst`: notes for the GPU's integration engineer
- `doc/design_review.rst`: the review tables and the testbench runs that cover them
- `runs/index.rst`: the table of runs and the records of the runs that decided something
