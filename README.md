# Mattock-CVD

Mattock-CVD is the compressed-cluster vertex decoder of the GPU's ray-tracing unit. Traversal sends a leaf
hit (cluster slot, triangle index, 16-bit ray tag), and the block returns the triangle's three vertices as
nine FP32 values, decoded from the compressed clusters that L1 fills into its SRAMs. It is a flat ASAP7
hard macro of 225.9 x 155.5 um with two decode lanes, nine SRAM macros (four stream banks, four memo banks
and the directory), full scan on nine chains and two clocks, `clk` at 1.0 GHz and `cfg_clk` at 250 MHz. The
258-bit ray-state bus from traversal to the any-hit stage passes through it, west to east, in two register
stages.

![Routed layout by unit](doc/images/routed.png)

The final layout of release 1.0 (commit 0a6947c), drawn by `scripts/routed_picture.py`. The SRAMs are
labelled, the standard cells are coloured by unit, and the black outline is the pass-through band, which
takes every free M6 track from y 49.3 to 67.4 um and holds only the pass-through's own repeaters. Synthesis
flattens the design, so a cell without a register name takes the unit of the nearest registers in the
netlist, and the stream and directory units, which have few registers, are drawn smaller than they are.

**The design is signed off.** Release 1.0 is commit 0a6947c (tag `v1.0`). From a fresh checkout of it,
`make signoff` and `signoff run signoff/mattock_cvd.toml --release` on its result both end in SIGNOFF PASS
(29 checks passed, 5 with nothing to judge), and the project's own checks pass. The figures below come from
that run. The commits after 0a6947c change only documents, run records and checks outside the build.

## Targets and results

Every figure comes from the release run (`runs/release.rst`): a clean `make signoff` from a fresh checkout
of commit 0a6947c (RTL of commit d284d09), and `signoff run signoff/mattock_cvd.toml --release` on its
result. In the run column, `signoff` is the sign-off report of `make signoff`, `release` that of the release
run, `drc seeds` six more runs of its DRC check with other draws of windows on the same layout, `measure`,
`scan-sim` and `xsim` are the project's own checks (`make own-checks`), and `lanes` is the testbench at
three and four lanes (`runs/second_full_pass.rst`, same RTL).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock `clk`, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | 1.0 GHz, slack at least 0 | +26.4 ps | signoff |
| Hold at FF and SS, both modes (8 ps uncertainty) | slack at least 0, and 10 ps kept for flat timing at the level above | +10.2 ps at FF, +30.9 ps at SS | signoff |
| Configuration clock `cfg_clk`, and the scan shift at 100 MHz | slack at least 0 | met; shift setup +179.5 ps at SS | signoff |
| Port budgets (hits 400 ps, fill 500, pass-through 550 in and 500 out, triangles 450, register port 40%) | met | met | signoff |
| Registers on port paths, spread of clock arrival | at most 50 ps | 12.3 ps | signoff |
| Hit to triangle on a conflict-free memo hit | at most 8 cycles | 8 | signoff (workload) |
| Conflict-free memo hits | at least 500 triangles per 1,000 cycles at two lanes | 667 | signoff (workload) |
| Random memo hits | reported | 667 at two lanes, 988 at three and four | signoff, lanes |
| Cells | about 50,000 placed, at most 100,000 | 58,582 synthesized, 73,235 routed with tree, hold buffers and taps | signoff |
| Outline and utilization | die at most 35,138 um2; 46% at the start, near 3:2 | 35,137.6 um2 (225.936 x 155.52 um, 1.45:1); 45.9% at the floorplan, 52.8% routed | signoff, flow |
| SLVT share | at most 32% of cells | 4.5% | measure |
| Static IR drop (3 mW per 256x64 macro, 5 mW for the 256x128) | at most 3% per rail | 1.40% (9.8 mV) | signoff |
| Signals on M1 to M7 | no signal above M7 | none above M7 | signoff |
| Global-routing overflow, in the router's own report at the flow's 25% reserve | none | 0 gcell edges | flow, measure |
| Gcell use where the pass-through crosses the crossbars | none over 95% | none; peak 91.7% | measure |
| Clock tree at SS | own targets: insertion at most 300 ps, skew at most 40 ps | 246.8 to 281.5 ps, 34.6 ps | measure |
| Testbench, coverage and mutants | bench passes; 90% of lines and branches; 85% and 70% of mutants | bench 16 of 16 items; 100% of lines, 98.8% of branches; 30 of 30 and 19 of 20 mutants, at the release run too | signoff, release |
| Scan | full scan, every chain shifts | 12,442 scan flip-flops on 9 chains, all shift | scan-sim |
| Four-state run after both resets | no unknown control output | none on the RTL and the synthesized netlist | xsim |
| Equivalence, crossings, gate-level runs | pass | pass | signoff |
| LVS and DRC | no error beyond a stock block's | LVS passes (metal and vias traced to the cells' pins, as ASAP7 has no LVS deck); DRC has no violation, with 40,126 markers in 13 rules that stock blocks break too, on 74 of the die's 368 windows; six more draws of 74 found none | signoff, drc seeds |
| Power on the workload at TT | reported | 68.9 mW, of which 54.5 mW in the SRAMs (an estimate: the SRAM views are typical only) | signoff |

## Status

Closed:

- Timing in both modes (`func` and `shift`) at the slow and fast corners with extracted parasitics, port
  budgets, skew at the port registers, slew, load and fanout, and a buffer at every port. The ECO stage
  repairs hold to the 10 ps margin that the block keeps for flat timing at the level above
  (`doc/plan.rst`, section Hold margin; `runs/hold_margin.rst`).
- The pass-through crossing: the band takes every free M6 track, clears the memo banks and holds no
  crossbar cells, and the stage registers stand beside their tracks. No gcell over 95% and no
  global-routing overflow in the router's own report; the routing stage stops on any overflow
  (`runs/crossing_band.rst`).
- The outline is frozen in the floorplan and in the locked limits, and the throughput goal is locked at the
  two-lane rate. The pending list is empty.
- The testbench, coverage, mutants, gate-level runs, equivalence, clock-domain crossings, placement, macros,
  routing layers, the power grid, static IR drop, LVS and DRC. Directed tests cover the memo banks' read
  order (F4), which `doc/interface.rst` now states, and a triangle at the port in a core reset (F6). They
  run inside the twelve runs of `design.json`, so they count at a release.
- The hand-off views (`make views`) and their load check (`make views-check`), and the integration notes
  (`doc/integration.rst`).

Open:

- One mutant survives, a fill generation bit that guards memo writes a second time
  (`doc/design_review.rst`, section Surviving mutants). `make formal` proves the property that makes it
  redundant only under an assumption about the miss queue, whose own proof did not converge in an hour, so
  `make formal` fails and no proof stands (`runs/fill_generation_proof.rst`).
- Figures through the SRAMs are estimates: their timing views are typical only, their power comes from
  those views, and they have no layout, so LVS and DRC take them as their LEF pins. Sign-off's DRC judges 74
  of the die's 368 windows a run. Six more draws on the release's layout (`--seed 2` to `7`) also found no
  violation, but the draws overlap, and the rest of the die was not checked (`runs/release.rst`).
- The hold margin's 6 ps for flat timing comes from the sign-off tool's notes, not from a GPU netlist.
  Without any input driver the inputs keep 3.5 ps of hold at FF (`scan_in[8]`).
- The pass-through's wires between its stages are not held to M6 by the router.

## RTL freeze

The RTL is frozen at commit d284d09, and the outline with it. From then on an RTL change needs a reason from
a report, a review or a failing test, and its commit message names it. Release 1.0 changed no RTL.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: sign-off's lock, design, testbench, mutants and coverage checks, synthesis and the flow through global placement, equivalence of the placed netlist with the RTL, sign-off's early check on the placed layout, and the floorplan and scan check |
| `make signoff` | A clean rebuild to GDS and the hand-off views, the whole sign-off run and the own checks |
| `make backend` | Scan stitching, clock trees, routing, the ECO stage, the GDS, the layout picture and the hand-off views |
| `make views` | The hand-off views in `build/views`: GDS, LEF, Liberty and constraints at SS and FF, netlist and SPEF |
| `make views-check` | Loads each view as an integrator would, without rebuilding it (`runs/views_load.rst`) |
| `make own-checks` | Scan shift through every chain, the four-state run after both resets, and the layout measurements |
| `make band-picture` | The congestion map of the pass-through band, from the layout measurement |
| `make bench`, `make lanes` | The testbench (the twelve runs of `design.json`, fifteen tests) at two lanes, and at three and four lanes on copies of the RTL |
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

- `doc/plan.rst`: the specification, with the pipeline, the floorplan, the power grid, the clocking and the
  timing budget
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/integration.rst`: notes for the GPU's integration engineer
- `doc/design_review.rst`: the review tables and the testbench runs that cover them
- `runs/index.rst`: the table of runs and the records of the runs that decided something
