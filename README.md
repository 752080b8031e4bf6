# Mattock-CVD

Mattock-CVD is the compressed-cluster vertex decoder of the GPU's ray-tracing unit. Traversal sends a leaf
hit (cluster slot, triangle index, 16-bit ray tag), and the block returns the triangle's three vertices as
nine FP32 values, decoded from the compressed clusters that L1 fills into its SRAMs. It is a flat ASAP7
hard macro of 225.9 x 155.5 um with two decode lanes, nine SRAM macros (four stream banks, four memo banks
and the directory), full scan on nine chains and two clocks, `clk` at 1.0 GHz (1.1 GHz in the faster grade) and `cfg_clk` at
250 MHz. The
258-bit ray-state bus from traversal to the any-hit stage passes through it, west to east, in two register
stages.

![Routed layout by unit](doc/images/routed.png)

The final layout of release 1.0 (commit 0a6947c), drawn by `scripts/routed_picture.py`. The SRAMs are
labelled, the standard cells are coloured by unit, and the black outline is the pass-through band, which
takes every free M6 track from y 49.3 to 67.4 um and holds only the pass-through's own repeaters. Synthesis
flattens the design, so a cell without a register name takes the unit of the nearest registers in the
netlist, and the stream and directory units, which have few registers, are drawn smaller than they are.

**Release 1.2 holds two speed grades of the block, and both are signed off.** The 1,000 MHz grade is
`mattock_cvd` and the 1,100 MHz grade `mattock_cvd_1100`. Release 1.0 is commit 0a6947c, release 1.1 is
commit 66fe75f and release 1.2 is commit a31fa20; the repository has no tag for any of them. The figures
below come from release 1.2's runs on a clean checkout of commit a31fa20 (`runs/release_1_2.rst`). Later
commits change only documents, the record scripts and the formal job, none of which the flow or sign-off
reads.

![Routed layout of the 1,100 MHz grade by unit](doc/images/routed_1100.png)

The final layout of the 1,100 MHz grade (`make signoff GRADE=1100`, commit d517475, and the same layout
again in releases 1.1 and 1.2), drawn the same way. Its
pins, band and macros stand where release 1.0 has them.

## Targets and results

Every figure comes from release 1.2 (`runs/release_1_2.rst`): a clean `make signoff` and `make signoff
GRADE=1100` from a fresh checkout of commit a31fa20 (RTL of commit d284d09), and `signoff run --release` of
each configuration on their results. Both grades' layouts equal release 1.1's (the same DEF, netlists and
views byte for byte, and the same GDS apart from its time stamps), so the layout figures are release 1.1's;
the testbench changed, which moved the workload power by less than 0.1%.
In the run column, `signoff` is the sign-off report of `make signoff` of each grade, `release` the release
run (SIGNOFF PASS for both grades), `drc seeds` six more runs of the DRC
check on release 1.0's layout, `measure`, `scan-sim` and `xsim` the project's own
checks (`make own-checks`), and `lanes` the testbench at three and four lanes (`make lanes` on the
testbench of the release commit).

| Target | Limit (both grades unless given) | 1,000 MHz | 1,100 MHz | Run |
|---|---|---|---|---|
| Core clock `clk`, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | 1.0 GHz and 1.1 GHz (909 ps), slack at least 0 | +26.4 ps | +31.2 ps | signoff |
| Hold at FF and SS, both modes (8 ps uncertainty) | slack at least 0, and 10 ps kept for flat timing at the level above | +10.2 ps at FF, +30.9 ps at SS | +10.8 ps at FF, +29.5 ps at SS | signoff |
| Configuration clock `cfg_clk` at 250 MHz, and the scan shift at 100 MHz | slack at least 0 | met; shift setup +179.5 ps | met; shift setup +123.0 ps | signoff |
| Port budgets outside the block (hits 400 ps, fill 500, pass-through 550 in and 500 out, triangles 450, register port 40%) | met, the same ps in both grades | met | met | signoff |
| Registers on port paths, spread of clock arrival | 5% of the period: 50 ps and 45.5 ps | 12.3 ps | 8.0 ps | signoff |
| Hit to triangle on a conflict-free memo hit | at most 8 cycles | 8 | 8 | signoff (workload) |
| Conflict-free memo hits | at least 500 triangles per 1,000 cycles at two lanes | 667 | 667 | signoff (workload) |
| Random memo hits | reported | 667 at two lanes, 986 at three and four | 667 | signoff, lanes |
| Testbench, coverage and mutants | bench passes; 90% of lines and branches; 85% and 70% of mutants | 16 of 16 items; 100% of lines, 98.8% of branches; 30 of 30 and 19 of 20 mutants | 16 of 16 items; 100% of lines, 98.8% of branches; 30 of 30 and 19 of 20 mutants | signoff, release |
| Cells | about 50,000 placed, at most 100,000 | 58,582 synthesized, 73,235 routed with tree, hold buffers and taps | 57,611 synthesized, 73,367 routed | signoff |
| Outline and utilization | die at most 35,138 um2, the same outline and pins in both grades | 35,137.6 um2 (225.936 x 155.52 um); 45.9% at the floorplan, 52.8% routed | the same outline and pins; 53.0% routed | signoff, flow |
| SLVT share | at most 32% of cells | 4.5% | 13.0% | measure |
| Static IR drop (3 and 5 mW per macro at 1,000 MHz, 3.3 and 5.5 mW at 1,100 MHz) | at most 3% per rail | 1.40% (9.8 mV) | 1.62% (11.3 mV) | signoff |
| Signals on M1 to M7 | no signal above M7 | none above M7 | none above M7 | signoff |
| Global-routing overflow, in the router's own report at the flow's 25% reserve | none | 0 gcell edges | 0 gcell edges | flow, measure |
| Gcell use in the pass-through band (defined below) | none over 95% | none; peak 91.7% | none; peak 88.9% | measure |
| Clock tree at SS | own targets: insertion at most 300 ps, skew at most 40 ps | 246.8 to 281.5 ps, 34.6 ps | 250.7 to 284.1 ps, 33.4 ps | measure |
| Scan | full scan, every chain shifts | 12,442 scan flip-flops on 9 chains, all shift | the same, all shift | scan-sim |
| Four-state run after both resets | no unknown control output | none on the RTL and the synthesized netlist | none | xsim |
| Equivalence, crossings | pass | pass | pass | signoff |
| Gate-level runs | pass | pass | pass | signoff |
| LVS and DRC | no error beyond a stock block's | LVS passes (metal and vias traced to the cells' pins, as ASAP7 has no LVS deck); DRC has no violation, with 40,126 markers in 13 rules that stock blocks break too, on 74 of the die's 368 windows; six more draws of 74 found none | LVS passes; DRC has no violation, 38,892 stock markers on 74 windows | signoff, drc seeds |
| Power on the workload at TT | reported | 69.0 mW, of which 54.5 mW in the SRAMs (an estimate: the SRAM views are typical only) | 76.0 mW, of which 59.8 mW in the SRAMs | signoff |

## Pass-through band

The band figure is the own layout measurement's (`make measure`, `scripts/measure_layout.tcl`). It routes
the final layout globally in the router with the routing stage's layers and its 25% capacity reserve, the
one setting of both grades, and for each gcell of the band (x 22.16 to 203.78 um, y 49.34 to 67.36 um) adds
up usage and capacity after the reserve over all layers of each direction (M2, M4 and M6 horizontal; M3, M5
and M7 vertical), taking the busier direction. Single layers run fuller than that share. In release 1.0's
layout, beside the 91.7% peak, M6 is at 100% in 322 gcells of the band, by design, since the band takes
every free M6 track; M7 is over 95% in 231 gcells and M4 in 3 (layer peaks M2 93.3%, M3 87.5%, M4 100%, M5
91.7%, M6 100%, M7 100%). In the 1,100 MHz grade's layout, beside the 88.9% peak, M6 is over 95% in 320
gcells, M7 in 231 and M4 in 2, with the same layer peaks. A later routing change that crosses the band
north to south finds no M7 track in those gcells and must take M5 or M3 or detour; one along the band finds
no M6 track. Such a change is judged at global routing with the per-layer figures, not by the band figure
alone (`runs/crossing_band.rst`, section The band figure and its layers).

![Horizontal gcell use in the band, 1,100 MHz grade](doc/images/band_congestion_1100.png)

The band's horizontal use in the 1,100 MHz grade's final layout (`make band-picture GRADE=1100`, drawn by
`scripts/band_picture.py` from the measurement of `make signoff GRADE=1100` at commit d517475), with the
cells in and beside the band by unit below it.

## Status

Closed, at both grades (release 1.2; `make signoff`, `make signoff GRADE=1100` and both release runs
SIGNOFF PASS):

- Timing in both modes (`func` and `shift`) at the slow and fast corners with extracted parasitics, port
  budgets, skew at the port registers, slew, load and fanout, and a buffer at every port. The ECO stage
  repairs hold to the 10 ps margin that the block keeps for flat timing at the level above
  (`doc/plan.rst`, section Hold margin; `runs/hold_margin.rst`).
- The pass-through crossing: the band takes every free M6 track, clears the memo banks and holds no
  crossbar cells, and the stage registers stand beside their tracks. No gcell over 95% and no
  global-routing overflow in the router's own report; the routing stage stops on any overflow
  (`runs/crossing_band.rst`).
- The outline and the pins are frozen: the outline in the floorplan and the locked limits, the pins in a
  table of release 1.0's (`flow/pins.tcl`). Both grades have the same outline and pins (`make
  views-compare`).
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
  Without any input driver the inputs keep 3.5 ps of hold at FF at 1,000 MHz (`scan_in[8]`) and 4.0 ps at
  1,100 MHz.
- The pass-through's wires between its stages are not held to M6 by the router.

## RTL freeze

The RTL is frozen at commit d284d09, and the outline with it. From then on an RTL change needs a reason from
a report, a review or a failing test, and its commit message names it. No release and neither grade
changed the RTL.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: at 1,000 MHz, sign-off's lock, design, testbench, mutants and coverage checks, synthesis and the flow through global placement, equivalence of the placed netlist with the RTL, sign-off's early check on the placed layout, and the floorplan and scan check; at 1,100 MHz, the configuration's validation, its design description against `design.json` (`scripts/check_grade_design.py`), the lock, and sign-off's early check on the grade's placed layout |
| `make signoff` | A clean rebuild to GDS and the hand-off views, the whole sign-off run and the own checks |
| `make TARGET GRADE=1100` | Any target for the 1,100 MHz grade, in `build/1100`; `grades.mk` holds what differs by grade, and `constraints/grade_*.sdc` each grade's core period |
| `make retime GRADE=1100` | Failing endpoints of a routed layout under the grade's constraints, grouped by path class, and the SRAM input paths at SS and FF |
| `make views-compare` | Compares both grades' LEFs: the same outline and pins |
| `make backend` | Scan stitching, clock trees, routing, the ECO stage, the GDS, the layout picture and the hand-off views |
| `make views` | The hand-off views in `build/views`: GDS, LEF, Liberty and constraints at SS and FF, netlist and SPEF |
| `make views-check` | Loads each view as an integrator would, without rebuilding it (`runs/views_load.rst`) |
| `make own-checks` | Scan shift through every chain, the four-state run after both resets, and the layout measurements |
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
