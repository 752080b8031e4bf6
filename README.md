# Mattock-CVD

Mattock-CVD is the compressed-cluster vertex decoder of the GPU's ray-tracing unit. Traversal sends a leaf
hit (cluster slot, triangle index, 16-bit ray tag), and the block returns the triangle's three vertices as
nine FP32 values, decoded from the compressed clusters that L1 fills into its SRAMs. It is a flat ASAP7
hard macro of 225.9 x 155.5 um with two decode lanes, nine SRAM macros (four stream banks, four memo banks
and the directory), full scan on nine chains and two clocks, `clk` at 1.0 GHz (1.1 GHz in the faster grade) and `cfg_clk` at
250 MHz. The
258-bit ray-state bus from traversal to the any-hit stage passes through it, west to east, in two register
stages. From release 1.4 it holds spare cell groups for metal-only ECOs and a metal revision register,
`METAL_REV`, and from release 1.5 register and idle clock gating and a clock gate for each SRAM.

![Routed layout by unit](doc/images/routed.png)

The final layout of release 1.5 at 1,000 MHz (built from commit 794e5c9), drawn by `scripts/routed_picture.py`.
The SRAMs are labelled, the standard cells are coloured by unit, the spare cell groups are the black bars (61
groups of 19 cells, each on three rows), and the black outline is the pass-through band, which takes every
free M6 track from y 49.3 to 67.4 um and holds only the pass-through's own repeaters.
Synthesis flattens the design, so a cell without a register name takes the unit of the nearest registers in
the netlist, and the stream and directory units, which have few registers, are drawn smaller than they are.

**Release 1.5 holds two speed grades of the block.** The 1,000 MHz grade is `mattock_cvd` and the 1,100 MHz
grade `mattock_cvd_1100`. Release 1.5 is a power recovery: registers that loaded under an enable but were
clocked in every cycle stand behind clock gates, each unit's free-running registers stop when the unit has
no work, and each SRAM is clocked through a gate opened by its access, closed during shift (`doc/plan.rst`,
sections Power and Scan and clock gating). The interface, the latency, the rate and the outcome of every
request are release 1.4's, and the testbench and its inputs are locked. The standard cells' power on the
workload fell by 26.8% and 29.0% and their idle power by 57.6% and 61.0%. The trial metal revision 1
(`mattock_cvd_metal_rev1`) is carried onto the new 1,000 MHz layout. Release 1.5's GDS, netlist and Liberty
replace release 1.4's; its outline and LEF pins are release 1.4's (`doc/integration.rst`). Both grades are signed off: the release run of each gave SIGNOFF PASS at the release
commit. The trial's sign-off run passed every check but the record item, whose figures its record run then
renewed; the trial was not run again after that (section Status).

Release 1.0 is commit 0a6947c, release 1.1 commit 66fe75f, release 1.2 commit a31fa20, release 1.3 commit
5f7df16, release 1.4 commit 50c7419 and release 1.5 commit 56ab69b; the repository has no tag for any
of them, and each stays buildable from its own commit. The figures below come from release 1.5's runs on a
clean checkout (`runs/release_1_5.rst`): the layouts were built from commit 794e5c9, and the release commit
differs from it only in documents, in recorded sign-off figures and in scripts that measure or check but
build nothing. Later commits change only documents.

![Routed layout of the 1,100 MHz grade by unit](doc/images/routed_1100.png)

The final layout of the 1,100 MHz grade in release 1.5 (built from commit 794e5c9), drawn the same way, with
61 spare groups. Its pins, band and macros stand where the 1,000 MHz grade has them.

## Targets and results

Every figure comes from release 1.5 (`runs/release_1_5.rst`): a clean `make signoff` and `make signoff
GRADE=1100` from a fresh checkout of commit 794e5c9 (RTL of commit 44a11fb), sign-off runs with `--record`
that renewed the figures that moved, and `signoff run --release` of each grade on those layouts at the
record commits. Both `make signoff` runs passed every check but the record item, whose figures were still
release 1.4's. In the run column, `signoff` is the sign-off report of `make signoff` of each grade,
`release` the release run, `trial` the sign-off run of metal revision 1, `drc seeds` six more runs of the
DRC check on release 1.0's layout, `measure`, `spares`, `scan-sim` and `xsim` the project's own checks
(`make own-checks`), `idle` the idle power measurement (`make idle-power`), `split` the power split of
sign-off's power table (`make power-split`), `pins` the pin-order check and LEF comparison (`make
views-compare` on both grades' LEFs, and `scripts/compare_lef.py` against release 1.4's LEF), and `lanes`
the testbench at three and four lanes (`make lanes`, on release 1.3's RTL, not repeated since).

| Target | Limit (both grades unless given) | 1,000 MHz | 1,100 MHz | Run |
|---|---|---|---|---|
| Core clock `clk`, setup at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | 1.0 GHz and 1.1 GHz (909 ps), slack at least 0 | +31.3 ps | +34.2 ps | signoff |
| Hold at FF and SS, both modes (8 ps uncertainty) | slack at least 0, and 10 ps kept for flat timing at the level above | +11.5 ps at FF, +31.5 ps at SS | +10.3 ps at FF, +26.4 ps at SS | signoff |
| Configuration clock `cfg_clk` at 250 MHz, and the scan shift at 100 MHz | slack at least 0 | met; shift setup +204.3 ps | met; shift setup +107.6 ps | signoff |
| Port budgets outside the block (hits 400 ps, fill 500, pass-through 550 in and 500 out, triangles 450, register port 40%) | met, the same ps in both grades | met | met | signoff |
| Registers on port paths, spread of clock arrival | 5% of the period: 50 ps and 45.5 ps | 14.7 ps | 9.2 ps | signoff |
| Pins | every bus in bit order on its edge, handshake pins beside it, the same pins in both grades and as release 1.4 | every bus contiguous and in order; both LEFs equal, and equal to release 1.4's in outline and all 1,093 pins | the same | pins |
| Hit to triangle on a conflict-free memo hit | at most 8 cycles | 8 | 8 | signoff (workload) |
| Conflict-free memo hits | at least 500 triangles per 1,000 cycles at two lanes | 667 | 667 | signoff (workload) |
| Random memo hits | reported | 667 at two lanes | 667 | signoff |
| Testbench, coverage and mutants | bench passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 16 of 16 items; 100% of lines, 98.8% of branches; 30 of 30 and 18 of 20 mutants | the same | signoff |
| Standard cells' power on the workload at TT (`power_mw` less `macro_power_mw`) | goal: at least 15% below release 1.4's 15.14 and 16.65 mW | 11.08 mW (26.8% below) | 11.83 mW (29.0% below) | signoff (goal), split |
| Standard cells' idle power at TT | at least 50% below release 1.4's 7.97 and 8.81 mW | 3.38 mW (57.6% below) | 3.43 mW (61.0% below) | idle |
| Power on the workload at TT, whole block | reported | 45.3 mW, of which 34.2 mW in the SRAM figure (29.0 mW the limits' allowance, 4.0 mW the SRAM model's clock charge) | 49.2 mW, of which 37.4 mW in the SRAM figure (31.9 and 4.3 mW) | signoff, split |
| Memory clock gates | reported apart | model's clock charge 24.21 to 3.99 mW; pin buffers and gates 0.234 to 0.038 mW | 26.60 to 4.27 mW; 0.270 to 0.040 mW | split |
| Cells | about 50,000 placed, at most 100,000 | 56,380 synthesized, 73,476 routed with tree, hold buffers, spares and taps | 55,660 synthesized, 74,111 routed | signoff |
| Spare cells | about 50 groups, about 1% of the routed cells, no row point outside the band and halos over 25 um from a group, none in the band | 61 groups, 1,159 cells, 1.58%; farthest row point 21.2 um; none in the band | 61 groups, 1,159 cells, 1.56%; 22.0 um; none in the band | spares |
| `METAL_REV` | reads the revision from tie pairs that synthesis and layout keep | 0 in release 1.5; both ties of all 8 bits kept, every bit net on the read path in the synthesized and final netlists | the same | signoff (`registers`), spares |
| Metal-only ECO trial (metal revision 1) | SIGNOFF PASS with no cell added, removed, moved or resized, hold with the 10 ps margin | every check but record passed inside `make signoff` (frozen 4 of 4; 0 cells added, removed, moved, resized; 10 nets rerouted; hold at FF +11.5 ps); record renewed by its record run, not run again; reads 1 and the new `SCRATCH_WRITTEN` bit | not made (1,000 MHz only) | trial |
| Outline and utilization | die at most 35,138 um2, the same outline and pins in both grades | 35,137.6 um2 (225.936 x 155.52 um); 45.9% at the floorplan, 53.2% routed | the same outline and pins; 53.5% routed | signoff, flow |
| SLVT share | at most 32% of cells | 7.6% | 15.6% | measure |
| Static IR drop (3 and 5 mW per macro at 1,000 MHz, 3.3 and 5.5 mW at 1,100 MHz) | at most 3% per rail | 1.18% (8.3 mV) | 1.38% (9.6 mV) | signoff |
| Signals on M1 to M7 | no signal above M7 | none above M7 | none above M7 | signoff |
| Global-routing overflow, in the router's own report at the flow's 25% reserve | none | 0 gcell edges | 0 gcell edges | flow, measure |
| Gcell use in the pass-through band (defined below) | none over 95% | none; peak 83.3% | none; peak 86.1% | measure |
| Clock tree at SS, SRAM clock pins included | own targets: insertion at most 300 ps, skew at most 40 ps | 227.2 to 265.7 ps, 38.4 ps | 241.9 to 278.2 ps, 36.3 ps | measure |
| Scan | full scan, every chain shifts, no SRAM clocked during shift | 12,564 scan flip-flops (122 of them spares) on 9 chains, all shift; no clock edge at any SRAM | the same | scan-sim |
| Four-state run after both resets | no unknown control output | none on the RTL and the synthesized netlist | none | xsim |
| Equivalence, crossings | pass | pass | pass | signoff |
| Gate-level runs | pass | pass | pass | signoff |
| LVS and DRC | no error beyond a stock block's | LVS passes (metal and vias traced to the cells' pins, as ASAP7 has no LVS deck); DRC has no violation, with 39,746 markers in rules that stock blocks break too, on 74 of the die's 368 windows; six more draws of 74 on release 1.0's layout found none | LVS passes; DRC has no violation, 38,651 stock markers on 74 windows | signoff, drc seeds |

Against release 1.4, the gates moved setup at SS from +40.7 to +31.3 ps at 1,000 MHz and from +26.4 to
+34.2 ps at 1,100 MHz, hold at FF from +10.5 to +11.5 ps and from +11.8 to +10.3 ps, and the trees' skew
from 37.1 to 38.4 ps and from 36.1 to 36.3 ps; the full table is in `runs/release_1_5.rst`, and the runs
that led there in `runs/power_recovery.rst`. Figures through the SRAMs, their power included, are estimates
(section Status).

## Pass-through band

The band figure is the own layout measurement's (`make measure`, `scripts/measure_layout.tcl`). It routes
the final layout globally in the router with the routing stage's layers and its 25% capacity reserve, the
one setting of both grades, and for each gcell of the band (x 22.16 to 203.78 um, y 49.34 to 67.36 um) adds
up usage and capacity after the reserve over all layers of each direction (M2, M4 and M6 horizontal; M3, M5
and M7 vertical), taking the busier direction. Single layers run fuller than that share. Release 1.5's peaks are 83.3% and
86.1%; the per-layer figures below are release 1.4's and were not measured again. In release 1.4's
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
in and beside the band by unit below it. It was not drawn again for release 1.5.

## Status

Closed, at both grades (release 1.5; both grades' release runs SIGNOFF PASS; `make signoff` of each grade
passed every check but the record item, which the record commits renewed):

- The power recovery (review findings E0 to E4 of the power review): register clock gating of the registers
  that loaded under an enable, idle gates for each unit's free-running registers, and a gate for each
  SRAM, enabled by its access, forced closed during shift and driving a clock buffer at the macro pin. The
  standard cells' power on the workload is 26.8% and 29.0% below release 1.4's (sign-off's goal
  `standard_cell_power_mw`), and their idle power 57.6% and 61.0% below (`make idle-power`, seen failing
  on an activity that annotates too few pins). The power split of sign-off's table (`make power-split`,
  seen failing on four bad tables) gives each part, the SRAMs' allowance and model charge apart from the
  design's own power (`runs/power_recovery.rst`).
- The memory clock step with the gates in place: the tree builder's gated branches came out late and
  took the skew to 52.0 ps; the memory gates hung one level up and the spare flip-flops' small leaves
  slowed bring it to 38.4 and 36.3 ps. The scan shift run shows no clock edge at any SRAM during shift
  (`make scan-sim-memory-bad` shows it failing).
- Spare cells and the metal revision (review findings S0 to S5 of the spare-cell review): 61 spare
  groups of 19 cells at both grades, every row point outside the band within 25 um of a group, and
  `METAL_REV` at 0x28 on its read path in the synthesized and final netlists.
- The metal-only ECO path, carried onto release 1.5: `eco/metal_rev1.edits` names the new layout's spare
  group `spare_regs_g59` and the reset copy `rebuffer2727`; the equivalence of the edited layout with the
  patched RTL passed. The trial's sign-off run passed every check but the record item (frozen 4 of 4, goals 7 of 7: no cell
  added, removed, moved or resized), whose figures its record run renewed; it was not run again with them,
  so its SIGNOFF PASS after the renewal is not shown by a run.
- The ECO stage now reads its own extraction back, so its closing report times the final layout on the
  parasitics that sign-off extracts as well.
- The hold sessions with a register of the integrator's own on `hit_valid`, made again on release 1.5's
  views of both grades by `make views-check` (`doc/integration.rst`, section Clocks).
- Timing in both modes at the slow and fast corners with extracted parasitics, port budgets, skew at the
  port registers, slew, load and fanout; the pass-through crossing with no gcell over 95% and no
  overflow; the pin plan, with release 1.4's pins; the testbench, coverage, mutants, gate-level runs,
  equivalence, crossings, placement, macros, routing layers, the power grid, static IR drop, LVS and DRC;
  the hand-off views of each grade and their load check.

Open:

- A second control mutant survives: `cvd_memo.sv` line 192, `head_served[3]` stuck at 1 in an order mask
  write of the new gates. It rewrites a mask entry that is already popped or free as far as the code reads,
  but its proof did not finish in sign-off's time, and the testbench is locked, so no test can be added.
  The bars are met with 18 of 20 (release 1.4: 19 of 20).
- One mutant survives from earlier releases, a fill generation bit that guards memo writes a second time
  (`doc/design_review.rst`, section Surviving mutants). `make formal` proves the property that makes it
  redundant only under an assumption about the miss queue, so `make formal` fails and no proof stands
  (`runs/fill_generation_proof.rst`).
- Weaknesses of the testbench (`runs/miss_precondition.rst`, section Weaknesses), which is now locked:
  `settle_memo` gives up after four passes; several timed hits follow a miss without the bank guard;
  `error_behind_held_port` did not fail on a copy with one more edge at the triangle port; `memo_drop`
  assumes the plan's stream order at two lanes; and no run notices a `WALK_COUNT` that also counts joined
  misses, which only the memo write probe's cross-check does.
- Figures through the SRAMs are estimates: their timing views are typical only, their power comes from
  those views, whose clock charge of 1.345 pJ an edge has no condition on `ce_in`, and they have no layout,
  so LVS and DRC take them as their LEF pins. The memory gates' fall of the model's clock charge (about 20
  mW) is a saving of the model; the real one is that of the pin buffers and their wire (about 0.2 mW).
  Sign-off's DRC judges 74 of the die's 368 windows a run.
- The clock tree's skew at 1,000 MHz keeps 1.6 ps of the own 40 ps target, and its correction (slowing
  the early leaves) rests on placement estimates of the arrivals. Hold at FF at 1,100 MHz keeps the 10 ps
  margin by 0.3 ps.
- The directory is read for a hit that fails its slot or triangle check, and a window fetch reads two stream
  banks where the field fits in one. Dropping either read would change arbitration or bank conflicts, so
  both stay.
- The hold margin's 6 ps for flat timing comes from the sign-off tool's notes, not from a GPU netlist. The
  views stage's FF session without input drivers reads 4.7 ps and 4.8 ps of hold (doc/integration.rst).
- The pass-through's wires between its stages are not held to M6 by the router (review finding P1), and
  port registers and pin buffers stay with the placer (review finding P2).
- In front of the north edge 16 and 14 gcells stand over 95% (peak 100%) in the margin above the
  north-west stream pair, where the register port's pins leave the edge. The specification sets no limit
  there, and the layout routed with no violation. The band's per-layer figures and picture are release
  1.4's.
- The spare groups are more than the specification's about 50 (61) and take 1.58% and 1.56% of the routed
  cells, against about 1%. At 1,000 MHz they moved from 59 to 61, so that grade's chains changed length
  and scan patterns of release 1.4 must be made again (`doc/integration.rst`, section Scan).
- `eco/metal_rev1.edits` names release 1.5's own instances and nets, which hold only for its 1,000 MHz
  layout; a reused name in another layout would not be caught. The trial is made at 1,000 MHz only.
- The specification asks that sign-off's structure check list the spare cells' constant outputs and unread
  pins under `[[allow]]`. The check finds none on them, and such entries fail as matching no finding, so
  none is listed.
- `make lanes`, `make memo-probe` and the extra DRC seeds were not repeated for release 1.4 or 1.5.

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
| `make own-checks` | Scan shift through every chain, with no clock edge at any SRAM, the four-state run after both resets, the layout measurements, the spare measurement and the `METAL_REV` read-path check |
| `make band-picture` | The congestion map of the pass-through band, from the layout measurement |
| `make bench`, `make lanes` | The testbench (the twelve runs of `design.json`, sixteen tests) at two lanes, at the grade's clock period, and at three and four lanes on copies of the RTL |
| `make memo-probe` | Dropped memo walk writes and walks per (slot, group) on the workload and random runs at both clock periods, measured beside the testbench (`runs/memo_write_probe.rst`) |
| `make idle-power`, `make idle-power-bad` | The idle power of the final layout: a gate-level run of the final netlist through reset, the fill of all 16 slots and 2,000 idle cycles, the power tool on the window's activity with the final extraction at TT, and its split by group; the bad target shows the annotation check failing |
| `make power-split`, `make power-split-bad` | Sign-off's power table of the workload split into the SRAMs' allowance, model clock charge, access power and leakage, and the standard cells by group and unit; the bad target shows four damaged tables rejected |
| `make scan-sim-memory-bad` | The scan shift run on a netlist whose memory gates are opened during shift, which it must reject |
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
  timing budget, power and the 1,100 MHz grade
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/integration.rst`: notes for the GPU's integration engineer
- `doc/design_review.rst`: the review tables and the testbench runs that cover them
- `runs/index.rst`: the table of runs and the records of the runs that decided something
