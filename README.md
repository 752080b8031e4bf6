# Mattock-CVD

Mattock-CVD is the compressed-cluster vertex decoder of the GPU's ray-tracing unit. Traversal sends a leaf
hit (cluster slot, triangle index, 16-bit ray tag), and the block returns the triangle's three vertices as
nine FP32 values, decoded from the compressed clusters that L1 fills into its SRAMs. It is a flat ASAP7
hard macro at 1.0 GHz with two decode lanes, nine SRAM macros (four stream banks, four memo banks and the
directory), full scan on nine chains and two clocks, `clk` at 1.0 GHz and `cfg_clk` at 250 MHz. The
258-bit ray-state bus from traversal to the any-hit stage passes through it, west to east, in two register
stages.

![Routed layout](doc/images/routed.png)

The routed layout of the RTL of commit d284d09 and the flow of commit d314555, with standard cells in grey
and M6 wires in cyan. The pass-through's band crosses the lower middle from west to east. The four stream
banks stand along the north edge, the memo banks in pairs in the south corners and the directory on the
east edge. The die is 225.9 x 155.5 um.

**The design is not signed off.** A clean `make signoff` on commit 420dd78 ends in SIGNOFF OPEN: every
sign-off check passes but the throughput goal, which stands in `signoff/pending` because the lock states
it for three lanes. The project's own gcell measurement of the pass-through band fails and is listed
there too.

## Targets and results

Every figure comes from the clean `make signoff` run on commit 420dd78 (RTL of commit d284d09), whose
sign-off figures match those recorded in `runs/signoff.csv` (see `runs/second_full_pass.rst`). In the run
column, `signoff` is that run's sign-off report. `measure`, `scan-sim` and `xsim` are the project's own checks
(`make own-checks`), and `lanes` the testbench at three and four lanes.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock `clk`, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | 1.0 GHz, slack at least 0 | +29.1 ps | signoff |
| Hold at FF and SS (8 ps uncertainty) | slack at least 0 | +5.7 ps at FF, +14.1 ps at SS | signoff |
| Configuration clock `cfg_clk`, and the scan shift at 100 MHz | slack at least 0 | met; shift setup +170.6 ps at SS | signoff |
| Port budgets (hits 400 ps, fill 500, pass-through 550 in and 500 out, triangles 450, register port 40%) | met | met; worst output setup +174.8 ps | signoff |
| Registers on port paths, spread of clock arrival | at most 50 ps | 11.8 ps | signoff |
| Hit to triangle on a conflict-free memo hit | at most 8 cycles | 8 at two lanes, under any other traffic | workload, miss run |
| Conflict-free memo hits | at least 1,000 triangles per 1,000 cycles (locked for three lanes) | 667 at two lanes, 1,000 at three and four | workload, lanes (open) |
| Random memo hits | planned at 950 or more with three lanes | 667 at two lanes, 988 at three and four | workload, lanes |
| Cells | about 50,000 placed, at most 100,000 | 58,582 synthesized, 71,607 routed with tree, hold buffers and taps | signoff |
| Starting utilization and shape | 46%, near 3:2 | 45.9% at the floorplan, 52.6% routed; die 225.9 x 155.5 um (1.45:1) | flow, signoff |
| SLVT share | at most 32% of cells | 4.9% | measure |
| Static IR drop (3 mW per 256x64 macro, 5 mW for the 256x128) | at most 3% per rail | VDD 1.37%, VSS 1.28% | signoff |
| Signals on M1 to M7 | no signal above M7 | none above M7 | signoff |
| Global-routing overflow | none | none over capacity; one gcell edge over the router's 25% reserve | measure, flow |
| Gcell use where the pass-through crosses the crossbars | none over 95% | 9 gcells over 95%, peak 100% (open) | measure |
| Clock tree at SS | own targets: insertion at most 300 ps, skew at most 40 ps | 248.8 to 287.7 ps, 38.8 ps | measure |
| Testbench, coverage and mutants | bench passes; 90% of lines and branches | 16 of 16 items; 100% of lines, 98.8% of branches; 29 of 30 and 19 of 20 mutants caught | signoff |
| Scan | full scan, every chain shifts | 12,442 scan flip-flops on 9 chains, all shift | scan-sim |
| Four-state run after both resets | no unknown control output | none on the RTL and the synthesized netlist | xsim |
| Equivalence, crossings, gate-level runs | pass | pass | signoff |
| LVS and DRC | no error beyond a stock block's | LVS passes (metal and vias traced to the cells' pins, as ASAP7 has no LVS deck); DRC has no violation, with 41,418 markers in 13 rules that stock blocks break too, on 74 of the die's 368 windows | signoff |
| Power on the workload at TT | reported | 69.2 mW, of which 54.5 mW in the SRAMs (an estimate: the SRAM views are typical only) | signoff |

## Status

Closed:

- Timing in both modes (`func` and `shift`) at the slow and fast corners with extracted parasitics, port
  budgets, skew at the port registers, slew, load and fanout, and a buffer at every port.
- The testbench (twelve runs at two lanes, and at three and four in the project's runs), coverage, mutants,
  gate-level runs, equivalence, clock-domain crossings, placement, macros, routing layers, the power grid,
  static IR drop, LVS and DRC.
- Memo-hit latency: a conflict-free memo hit returns within 8 edges at two lanes whatever other traffic
  runs (review findings F1a, F1b and F2, commit d284d09).
- The own checks of scan shift, the four-state run, SLVT share, utilization, the clock tree and
  global-routing overflow.
- Every finding of the design review (`doc/design_review.rst`) but R14 has its fix and covering test or
  run.
- The hand-off views: GDS, LEF, Liberty at SS and FF (one corner to a session, from constraints without
  a driving cell), netlist, SPEF and SDC, built by `make backend`.

Open:

- The locked goal of 1,000 conflict-free triangles per 1,000 cycles was written for three lanes. Trial
  synthesis chose two lanes, which give 667, above the one triangle per two cycles that the requirements
  accept for two lanes. The limit misstates the requirement at two lanes, and the item stands in
  `signoff/pending` until the goal is locked again.
- Gcell use in the pass-through band: 9 gcells over 95%, peak 100%, with no overflow
  (`crossing_gcell_use` in `signoff/pending`). Routability-driven placement brought it down from 74, and
  further placement settings did no better.
- The outline (die 225.936 x 155.52 um) has not joined the locked limits.
- Figures through the SRAMs are estimates: their timing views are typical only, their power and drop are
  the specification's assumed values, and they have no layout, so LVS and DRC take them as their LEF pins.
  DRC judged a sample of 74 of the die's 368 windows.
- Hold at FF is met by 5.7 ps, which leaves little for flat timing at the level above.
- Two mutants survive, a fill generation bit that is a second guard and a lane field that only chooses
  between identical walk engines (`doc/design_review.rst`, section Surviving mutants). No test checks the
  memo banks' tie order (F4) or a triangle lost at the port in a core reset (F6).
- The router's global route ends with one gcell edge over its 25% reserve, with free tracks left, and
  detailed routing finishes clean.

## RTL freeze

The RTL is frozen at commit d284d09. From then on an RTL change needs a reason from a report, a review or
a failing test, and its commit message names it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: sign-off's lock, design, testbench, mutants and coverage checks, synthesis and the flow through global placement, equivalence of the placed netlist with the RTL, sign-off's early check on the placed layout, and the floorplan and scan check |
| `make signoff` | A clean rebuild to GDS and the hand-off views, the whole sign-off run and the own checks |
| `make backend` | Scan stitching, clock trees, routing, the ECO stage, the GDS and the hand-off views in `build/views` |
| `make own-checks` | Scan shift through every chain, the four-state run after both resets, and the layout measurements |
| `make bench`, `make lanes` | The testbench at two lanes, and at three and four lanes on copies of the RTL |

`build/` may be a link to a scratch folder. The hand-off views are the GDS, the LEF abstract, Liberty timing
models at SS and FF (each written in a session with only its corner loaded), the final netlist, SPEF and
SDC.

The project needs these installed tools:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS signs the design off.
- The team's synthesis, router, simulator and equivalence checker. Their versions, and which step each
  runs, are in `tools/README.rst`, and everything that names them is kept in `tools/`.
- Verilator, OpenROAD (pictures, and the sign-off command's layout reads), KLayout's Python module (the GDS
  merge) and the ASAP7 platform of OpenROAD-flow-scripts at `/opt/orfs/flow`.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, the floorplan, the power grid and the clocking
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/design_review.rst`: the review tables and the testbench runs that cover them
- `runs/index.rst`: the table of runs and the records of the runs that decided something
