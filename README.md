# Mattock-CVD

Mattock-CVD is the compressed-cluster vertex decoder of the GPU's ray-tracing unit. Traversal sends a leaf
hit (cluster slot, triangle index, 16-bit ray tag), and the block returns the triangle's three vertices as
nine FP32 values, decoded from the compressed clusters that L1 fills into its SRAMs. It is a flat ASAP7
hard macro with nine SRAM macros (four stream banks, four memo banks and the directory), full scan on nine
chains, clock gating, spare cells for metal-only ECOs and two clocks, `clk` and `cfg_clk` at 250 MHz. The
258-bit ray-state bus from traversal to the any-hit stage passes through it, west to east, in two register
stages.

The repository builds three blocks from one RTL. The two-lane block of 225.9 x 155.5 um serves two
triangles every three cycles, at 1.0 GHz (`mattock_cvd`) and in a faster grade at 1.1 GHz
(`mattock_cvd_1100`). The three-lane derivative `mattock_cvd_l3` serves one triangle per cycle at 1.0 GHz,
in an outline of its own (239.76 x 159.84 um) with its own floorplan and pins. It is the same RTL with
`LANES` = 3, set by the `CVD_LANES` define in `design_l3.json`, and its hand-off views take the cell name
`mattock_cvd_l3`.

![Routed layout of the three-lane derivative by unit](doc/images/routed_l3.png)

The three-lane derivative's final layout, drawn by `scripts/routed_picture.py` from the layout of the
release runs of release 1.6 (commit 529a32f). The standard cells are coloured by unit, the black bars
are the spare cell groups, and the black outline is the pass-through band. The two-lane layouts are
pictured in `runs/history.rst`.

## Targets and results

Every figure comes from the release runs of release 1.6 (`runs/release_1_6.rst`): `make signoff RELEASE=1`
for each block on a clean checkout of commit 529a32f, which rebuilds it from the RTL and runs the sign-off
command with the release bars and the project's own checks. In the run column, `release` is that sign-off
run's report, `flow` the routing stage's, `measure` and `scan-sim` the own checks in the same run, and
`split` and `idle` the power split (`make power-split`) and the idle power (`make idle-power`) of the same
layouts. Both two-lane layouts are those of release 1.5, rebuilt byte for byte. Figures through the SRAMs,
their power included, are estimates.

| Target | Limit | 1,000 MHz | 1,100 MHz | Three lanes | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release |
| Setup WNS at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | at least 0 at 1,000 ps (909 ps at 1,100 MHz) | +31.3 ps | +34.2 ps | +31.3 ps | release |
| Port budgets, `cfg_clk` and scan shift | met | met | met | met | release |
| Hold at FF, both modes | at least 0, and 10 ps kept for flat timing | +11.5 ps | +10.3 ps | +11.1 ps | release |
| SLVT share | at most 32% of cells | 7.6% | 15.6% | 7.0% | measure |
| Static IR drop | at most 3% per rail | 1.18% | 1.38% | 1.20% | release |
| Clock tree at SS, SRAM pins included | insertion at most 300 ps, skew at most 40 ps | 227.2 to 265.7 ps, skew 38.4 ps | 241.9 to 278.2 ps, skew 36.3 ps | 252.4 to 289.6 ps, skew 37.2 ps | measure |
| Clock spread at the port registers | 5% of the period | 14.7 ps | 9.2 ps | 15.9 ps | release |
| Global-routing overflow at the 25% reserve | none | 0 | 0 | 0 | flow, measure |
| Pass-through band gcells over 95% use | none | none, peak 83.3% | none, peak 86.1% | none, peak 91.4% | measure |
| Hit to triangle, conflict-free memo hit | at most 8 cycles (7 at three lanes, by the testbench) | 8 | 8 | 7 | release |
| Triangles per 1,000 cycles, conflict-free memo hits | at least 500 at two lanes, 1,000 at three | 667 | 667 | 1,000 | release |
| Cells, synthesized and routed | at most 100,000 | 56,380 and 73,476 | 55,660 and 74,111 | 67,543 and 86,661 | release |
| Die area | at most 35,138 um2 (three lanes 38,324 um2) | 35,137.6 um2 | 35,137.6 um2 | 38,323.2 um2 | release |
| Power on the workload at TT | reported | 45.3 mW | 49.2 mW | 46.6 mW | release, split |
| Standard cells' power at TT, workload and idle | two lanes: 15% and 50% below release 1.4 | 11.08 mW (26.8% below), 3.38 mW (57.6% below) | 11.83 mW (29.0% below), 3.43 mW (61.0% below) | 11.87 mW, 3.51 mW | release, split, idle |
| Energy per triangle on the workload (power over the conflict-free rate) | reported | 67.9 pJ, standard cells 16.6 pJ | 67.1 pJ, standard cells 16.1 pJ | 46.6 pJ, standard cells 11.9 pJ | release |
| Scan | full scan, every chain shifts, no SRAM clocked in shift | 12,564 flip-flops on 9 chains, all shift | the same | 14,560 flip-flops on 9 chains, all shift | scan-sim |
| Spare cells | about 1% of routed cells, every row point within 25 um | 61 groups, 1.58%, 21.2 um | 61 groups, 1.56%, 22.0 um | 66 groups, 1.45%, 21.2 um | measure |

The band figure is each gcell's use summed over the layers of its busier direction. Per layer, M7 passes
95% in 256 band gcells of the derivative and 231 of the 1,000 MHz block, M6 in 2 and 320, and M4 in 6
and 3 (`runs/release_1_6.rst`). The metal revision trial gave SIGNOFF PASS with the release bars in the
same run as the 1,000 MHz grade, with no cell added, removed, moved or resized.

## Status

Closed in release 1.6:

- The three-lane derivative gives one triangle per cycle (1,000 per 1,000 cycles) and a conflict-free memo hit in exactly 7 cycles, with no stage added.
- All three blocks and the trial metal revision gave SIGNOFF PASS in their release runs on one commit, 529a32f.
- The two-lane grades rebuild release 1.5's layouts byte for byte, and the trial runs in full with its renewed record.
- make takes the lane count from each level's design description, and CI checks the derivative's netlist for three lanes.
- The derivative's views are handed off as `mattock_cvd_l3`, changed in the name only, and merge with the two-lane block's GDS without a collision.
- The derivative carries everything the two-lane block carries: scan, clock gating, memory gates, spares, `METAL_REV` and the pin plan.

Open:

- The derivative's lanes stand in the placer's order, lane 2 west and lane 0 east, because columns in the planned order overflowed global routing.
- Four mutants survive at three lanes (two new, in `cvd_stream.sv` and `cvd_intake.sv`), and the locked testbench gets no new test.
- The fill generation mutant survives, and `make formal` fails because its proof rests on an unproven assumption.
- The locked testbench has known weaknesses (`runs/miss_precondition.rst`, section Weaknesses).
- Figures through the SRAMs are estimates, and sign-off's DRC judges a sample of the die's windows a run.
- Per layer, M7 passes 95% in 256 band gcells of the derivative, where the band's target judges the gcell's summed use.
- The skew at 1,000 MHz keeps 1.6 ps of its 40 ps target, and hold at FF at 1,100 MHz keeps the margin by 0.3 ps.
- Energy per triangle is the workload's power over the conflict-free rate, not a count of the workload's triangles.
- The directory is read for a hit that fails its checks, and a window fetch may read two banks where one would do.
- The 6 ps of the hold margin for flat timing come from the sign-off tool's notes, not from a GPU netlist.
- The pass-through's wires are not held to M6 (P1), and port registers and pin buffers stay with the placer (P2).
- In front of the north edge 16, 14 and 17 gcells exceed 95% (1,000 MHz, 1,100 MHz, three lanes).
- Spare groups exceed the specification's about 50 (61, 61 and 66), and the derivative's scan patterns are new.
- `eco/metal_rev1.edits` names the 1,000 MHz layout's own instances, and the trial is made at that grade only.
- No spare cell is listed under `[[allow]]` in the structure check, because the check finds none to allow.
- `make lanes`, `make memo-probe` and the extra DRC seeds were not repeated after release 1.4.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: at 1,000 MHz, sign-off's lock, design, testbench, mutants and coverage checks, synthesis and the flow through global placement, equivalence of the placed netlist with the RTL, sign-off's early check, and the floorplan, scan, spare and `METAL_REV` checks; for the metal revision, its configuration and patched copy; at 1,100 MHz and for the three-lane derivative, the configuration, its design description against `design.json`, the lock and sign-off's early check on the placed layout; for the derivative also the floorplan check, the lane check of its netlist and its testbench |
| `make signoff`, `make signoff RELEASE=1` | A clean rebuild to GDS and the hand-off views, the whole sign-off run and the own checks, then at 1,000 MHz the metal revision's ECO and its sign-off run, and for the derivative the renamed views; `RELEASE=1` runs sign-off with the release bars |
| `make TARGET GRADE=1100`, `make TARGET GRADE=l3` | Any target for the 1,100 MHz grade in `build/1100`, or for the three-lane derivative in `build/mattock_cvd_l3` with `signoff/mattock_cvd_l3.toml` (`grades.mk` holds what differs) |
| `make bench`, `make lanes`, `make lanes-check` | The testbench at the grade's clock period, at three and four lanes on copies of the RTL, and the lane count of the synthesized netlist |
| `make backend`, `make views` | Scan stitching, clock trees, routing, the ECO stage, the GDS, the layout picture and the hand-off views |
| `make views-check`, `make views-compare` | Loads each view as an integrator would; compares both grades' LEFs and the pin order |
| `make views-rename`, `make views-check-renamed`, `make views-merge` | The derivative's views under `mattock_cvd_l3`, loaded as an integrator would, and merged with the two-lane GDS |
| `make own-checks` | Scan shift through every chain, the four-state run after both resets, the layout, spare and `METAL_REV` checks |
| `make metal-eco`, `make metal-signoff` | The metal revision 1 trial on the final layout, and its sign-off run |
| `make idle-power`, `make power-split` | The idle power of the final layout, and sign-off's power table split by group |
| `make retime`, `make port-report`, `make band-picture` | Failing endpoints by class, port slack and clock spread, the band's congestion map |
| `make memo-probe`, `make formal` | Memo walk writes beside the testbench, and the fill generation proof, both outside CI |

`make own-checks-bad` shows each own check failing on a bad input, as `make metal-eco-bad`, `make idle-power-bad`,
`make power-split-bad`, `make views-compare-bad`, `make lanes-check-bad`, `make views-rename-bad` and
`make views-merge-bad` do for theirs. `build/` may be a link to a scratch folder.

The project needs these installed tools:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS signs the design off.
- The team's synthesis, router, simulator and equivalence checker. Their versions, and which step each
  runs, are in `tools/README.rst`, and everything that names them is kept in `tools/`.
- Verilator, KLayout's Python module (the GDS merge, the views' read-back and the pictures) and the ASAP7
  platform of OpenROAD-flow-scripts at `/opt/orfs/flow`.
- SymbiYosys with Yosys, ABC and Yices, for `make formal` only.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, power, the three-lane derivative and the RTL freeze
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/integration.rst`: notes for the GPU's integration engineer, for both blocks
- `doc/design_review.rst`: the review tables and the testbench runs that cover them
- `runs/index.rst`: the table of runs and the records of the runs that decided something
- `runs/history.rst`: the releases from 1.0 to 1.5 and the detail of each closed and open item
