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

The three-lane derivative's final layout, drawn by `scripts/routed_picture.py` from the layout of its
whole sign-off run of commit 1abc09b. The standard cells are coloured by unit, the black bars are the
spare cell groups, and the black outline is the pass-through band. The two-lane layouts are
`doc/images/routed.png` and `doc/images/routed_1100.png`, from the same commit's runs.

## Targets and results

Every figure comes from the whole sign-off runs of commit 1abc09b (`runs/register_bridge.rst`, section
Sign-off): `make signoff RECORD=1` for each block on a clean checkout, which rebuilds it from the RTL, runs
the sign-off command and the project's own checks, and at 1,000 MHz makes and signs off the metal revision
trial. `RECORD=1` writes the runs' figures into `runs/signoff.csv`, because the new layouts' figures left the
table's 2%, so the record item had nothing to judge in these runs. Later commits change documents, the
table and the trial's own read-path check (commit b4d27be) only; the runs with the release bars on the same
builds at commit f90d671 are in the same record. In the run column, `sign-off` is that run's report, `flow` the routing stage's, `measure` and
`scan-sim` the own checks in the same run, `split` the power split of the same run (`make power-split`)
and `idle` the idle power of the same layout (`make idle-power`, on the work tree's build, whose netlist and
parasitics equal the run's byte for byte). Figures through the SRAMs, their power included, are estimates.

| Target | Limit | 1,000 MHz | 1,100 MHz | Three lanes | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| Setup WNS at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | at least 0 at 1,000 ps (909 ps at 1,100 MHz) | +30.8 ps | +30.2 ps | +23.4 ps | sign-off |
| Port budgets, `cfg_clk` and scan shift | met | met | met | met | sign-off |
| Hold at FF, both modes | at least 0, and 10 ps kept for flat timing | +12.0 ps | +11.3 ps | +10.7 ps | sign-off |
| SLVT share | at most 32% of cells | 6.0% | 15.3% | 5.7% | measure |
| Static IR drop | at most 3% per rail | 0.92% | 1.03% | 0.90% | sign-off |
| Clock tree at SS, SRAM pins included | insertion at most 300 ps, skew at most 40 ps | 218.8 to 255.6 ps, skew 36.8 ps | 225.2 to 259.6 ps, skew 34.4 ps | 237.8 to 270.6 ps, skew 32.8 ps | measure |
| Clock spread at the port registers | 5% of the period | 8.7 ps | 11.6 ps | 11.7 ps | sign-off |
| Global-routing overflow at the 25% reserve | none | 0 | 0 | 0 | flow, measure |
| Pass-through band gcells over 95% use | none | none, peak 94.4% | none, peak 89.2% | none, peak 85.7% | measure |
| Hit to triangle, conflict-free memo hit | at most 8 cycles (7 at three lanes, by the testbench) | 8 | 8 | 7 | sign-off |
| Triangles per 1,000 cycles, conflict-free memo hits | at least 500 at two lanes, 1,000 at three | 667 | 667 | 1,000 | sign-off |
| Cells, synthesized and routed | at most 100,000 | 56,534 and 73,670 | 55,640 and 73,655 | 67,328 and 85,728 | sign-off |
| Die area | at most 35,138 um2 (three lanes 38,324 um2) | 35,137.6 um2 | 35,137.6 um2 | 38,323.2 um2 | sign-off |
| Power on the workload at TT | reported | 44.7 mW | 49.2 mW | 46.5 mW | sign-off, split |
| Standard cells' power at TT, workload and idle | two lanes: 15% and 50% below release 1.4 | 10.49 mW (30.7% below), 2.96 mW (62.9% below) | 11.82 mW (29.0% below), 3.61 mW (59.0% below) | 11.69 mW, 3.32 mW | sign-off, split, idle |
| Energy per triangle on the workload (power over the conflict-free rate) | reported | 67.1 pJ, standard cells 15.7 pJ | 67.1 pJ, standard cells 16.1 pJ | 46.5 pJ, standard cells 11.7 pJ | sign-off |
| Scan | full scan, every chain shifts, no SRAM clocked in shift | 12,561 flip-flops on 9 chains, all shift | 12,565 flip-flops on 9 chains, all shift | 14,553 flip-flops on 9 chains, all shift | scan-sim |
| Spare cells | about 1% of routed cells, every row point within 25 um | 59 groups, 1.52%, 21.9 um | 61 groups, 1.57%, 21.5 um | 62 groups, 1.37%, 24.2 um | measure |

The band figure is each gcell's use summed over the layers of its busier direction. Per layer, M7 passes
95% in 231, 231 and 256 band gcells (1,000 MHz, 1,100 MHz, three lanes), M6 in 332, 320 and 0, M4 in 2, 11
and 0, and M3 in 0, 4 and 0 (`make measure`, same runs). The metal revision trial gave SIGNOFF PASS in the same `make signoff` as the 1,000 MHz grade, with no cell added, removed, moved or resized (frozen 4 of 4, goals 7 of 7); its own read-path check failed in that run on a spare name left from release 1.6 and passed on the same layout at commit b4d27be.

## Status

Closed since release 1.6 (commit 529a32f):

- The register bridge takes no acknowledge at an edge at which its port flip-flop or its logic is in reset, so a configuration reset no longer changes `reg_rdata`; the locked testbench's new check passes.
- A request held through a core reset is acknowledged after it whatever the order in which the reset copy and the acknowledge reach the bridge; `make bridge-order` (in CI) shows no hang where the former rule hung.
- Every block was laid out again with the mended RTL and gave SIGNOFF PASS in its whole run, with the own checks passed; the trial metal revision was carried onto the new 1,000 MHz layout by `make metal-edits`.
- With the renewed record table (commit f90d671), `signoff run --release` of each block and of the trial on the same builds gave SIGNOFF PASS, the record item passing (28, 28, 28 and 29 passed).
- The interface states the edge after a one-beat packet, when the fill error is set, how late a request starts, ready after a core reset, the wait of a request held through a core reset, what `METAL_REV` reads and that `cfg_clk` may stop.

Open:

- The derivative's lanes stand in the placer's order, lane 2 west and lane 0 east, because columns in the planned order overflowed global routing.
- Four mutants survive at three lanes (two new, in `cvd_stream.sv` and `cvd_intake.sv`), and the locked testbench gets no new test.
- The fill generation mutant survives, and `make formal` fails because its proof rests on an unproven assumption.
- The locked testbench has known weaknesses (`runs/miss_precondition.rst`, section Weaknesses).
- Figures through the SRAMs are estimates, and sign-off's DRC judges a sample of the die's windows a run.
- Per layer, M7 passes 95% in 231 to 256 band gcells of each block and M6 in 320 and 332 of the two-lane blocks', where the band's target judges the gcell's summed use.
- The north edge over the stream banks is tight: M6, the only horizontal layer there, runs at 96 to 100% in the banks' top 10 um; the derivative needs its density cap there, and 13 gcells exceed 95% in front of the north pins of each block.
- The bridge-order test is zero-delay apart from its two delays, so it shows no metastable settling; the mended bridge does not depend on the order, so none is needed for the fault, but none is shown.
- Hold at FF keeps the 10 ps margin by 0.7 ps in the derivative and by 1.3 ps at 1,100 MHz.
- Energy per triangle is the workload's power over the conflict-free rate, not a count of the workload's triangles.
- The directory is read for a hit that fails its checks, and a window fetch may read two banks where one would do.
- The 6 ps of the hold margin for flat timing come from the sign-off tool's notes, not from a GPU netlist.
- The pass-through's wires are not held to M6 (P1), and port registers stay with the placer (P2).
- Spare groups exceed the specification's about 50 (59, 61 and 62), and the derivative's scan patterns are new.
- `eco/metal_rev1.edits` names the present 1,000 MHz layout's instances and is written from it by `make metal-edits`; the trial is made at that grade only. Release 1.6's list stays in `eco/release_1_6/`, outside make and CI, and runs at commit 529a32f.
- No spare cell is listed under `[[allow]]` in the structure check, because the check finds none to allow.
- `make lanes`, `make memo-probe` and the extra DRC seeds were not repeated after release 1.4.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: at 1,000 MHz, sign-off's lock, design, testbench, mutants and coverage checks, the register bridge across a core reset (`make bridge-order` and its bad input), synthesis and the flow through global placement, equivalence of the placed netlist with the RTL, sign-off's early check, and the floorplan, scan, spare and `METAL_REV` checks; for the metal revision, its configuration and patched copy; at 1,100 MHz and for the three-lane derivative, the configuration, its design description against `design.json`, the lock and sign-off's early check on the placed layout; for the derivative also the floorplan check, the lane check of its netlist and its testbench |
| `make signoff`, `make signoff RELEASE=1`, `make signoff RECORD=1` | A clean rebuild to GDS and the hand-off views, the whole sign-off run and the own checks, then at 1,000 MHz the metal revision's ECO and its sign-off run, and for the derivative the renamed views; `RELEASE=1` runs sign-off with the release bars, `RECORD=1` writes the runs' figures into `runs/signoff.csv` |
| `make TARGET GRADE=1100`, `make TARGET GRADE=l3` | Any target for the 1,100 MHz grade in `build/1100`, or for the three-lane derivative in `build/mattock_cvd_l3` with `signoff/mattock_cvd_l3.toml` (`grades.mk` holds what differs) |
| `make bench`, `make lanes`, `make lanes-check` | The testbench at the grade's clock period, at three and four lanes on copies of the RTL, and the lane count of the synthesized netlist |
| `make backend`, `make views` | Scan stitching, clock trees, routing, the ECO stage, the GDS, the layout picture and the hand-off views |
| `make views-check`, `make views-compare` | Loads each view as an integrator would; compares both grades' LEFs and the pin order |
| `make views-rename`, `make views-check-renamed`, `make views-merge` | The derivative's views under `mattock_cvd_l3`, loaded as an integrator would, and merged with the two-lane GDS |
| `make own-checks` | Scan shift through every chain, the four-state run after both resets, the layout, spare and `METAL_REV` checks |
| `make metal-edits`, `make metal-eco`, `make metal-signoff` | The metal revision 1 edit list written from the final layout, the trial on that layout, and its sign-off run |
| `make idle-power`, `make power-split` | The idle power of the final layout, and sign-off's power table split by group |
| `make retime`, `make port-report`, `make band-picture` | Failing endpoints by class, port slack and clock spread, the band's congestion map |
| `make bridge-order` | The register bridge, synchronizers and register file with the reset copy or the acknowledge delayed on its way to the bridge: every request held through a core reset must be acknowledged |
| `make memo-probe`, `make formal` | Memo walk writes beside the testbench, and the fill generation proof, both outside CI |

`make own-checks-bad` shows each own check failing on a bad input, as `make metal-eco-bad`, `make idle-power-bad`,
`make power-split-bad`, `make views-compare-bad`, `make lanes-check-bad`, `make views-rename-bad`,
`make views-merge-bad` and `make bridge-order-bad` do for theirs. `build/` may be a link to a scratch folder.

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
- `runs/register_bridge.rst`: the register bridge's mends, the layouts that followed and their sign-off runs
