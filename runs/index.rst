Runs
====

Every run of the flow that decided something, in order. Setup and hold are the worst slacks at SS and FF
in functional mode, from the last stage reached (after the tree, timing comes from the ECO stage's
extraction of the routed layout). Overflow counts gcell edges over the global router's adjusted capacity.
DRC counts the detailed router's violations. Area is the standard-cell area without the macros, for the
whole passes sign-off's ``cell_area_um2``. The RTL column names the commit of the RTL, and the flow column that of the scripts.

========================= ======= ======= ============ ========= ====== ============ ========= ===== ===========
run                       RTL     flow    stage        setup SS  TNS    hold SS, FF  overflow  DRC   area
========================= ======= ======= ============ ========= ====== ============ ========= ===== ===========
trial, two lanes          0c0dbf5 0c0dbf5 placement    +28.1 ps  0      not run      not run   --    8,014 um2
trial, three lanes        0c0dbf5 0c0dbf5 placement    +26.6 ps  0      not run      not run   --    9,033 um2
trial, four lanes         0c0dbf5 0c0dbf5 placement    +28.1 ps  0      not run      not run   --    10,155 um2
first whole pass          e84d77b 6ea3479 GDS, views   +31.9 ps  0      +29.0, +8.0  0         0     9,972 um2
band routability, aim 0.7 e84d77b 6b1e2bb GDS, views   +28.7 ps  0      +25.0, +8.9  3         0     not read
second whole pass         d284d09 d314555 GDS, views   +21.8 ps  0      +12.8, +5.3  1         0     10,481 um2
clean make signoff        d284d09 420dd78 GDS, views   +21.8 ps  0      +12.8, +5.3  1         0     10,481 um2
band 1, every M6 track    d284d09 3a814da clock tree   +31.2 ps  0      +27.6, +12.0 83        --    not read
band 1b, wider stage      d284d09 3a814da clock tree   +41.5 ps  0      +26.9, +12.0 51        --    not read
band 2, soft blockage     d284d09 3a814da clock tree   +30.9 ps  0      +19.2, +12.0 46        --    not read
band 2b, partial blockage d284d09 3a814da placement    failed    --     --           --        --    --
band 3, aligned stages    d284d09 3a814da clock tree   +38.0 ps  0      +18.3, +12.0 0         --    not read
new band, hold aim 10 ps  d284d09 6cfb3d4 GDS, views   +19.5 ps  0      +31.1, +10.5 0         0     10,556 um2
new band, hold aim 11 ps  d284d09 f59e721 GDS, views   +19.5 ps  0      +31.1, +11.4 0         0     10,557 um2
release candidate         d284d09 7f9bcc6 GDS, views   +19.5 ps  0      +31.1, +11.4 0         0     10,557 um2
rebuild on a new machine  d284d09 7ccc0db GDS, views   +19.5 ps  0      +31.1, +11.4 0         0     10,557 um2
release 1.0               d284d09 0a6947c GDS, views   +19.5 ps  0      +31.1, +11.4 0         0     10,557 um2
1.0 rebuilt, pin table    d284d09 2d4f483 ECO          +19.5 ps  0      +31.1, +11.4 0         0     not read
1100: release re-timed    d284d09 0a6947c re-timing    -64.7 ps  -17.9  +30.9, +10.2 --        --    10,557 um2
                                                                 ns
1100: 1, LVT              d284d09 a171780 clock tree   +14.3 ps  0      +23.9, +12.0 3         --    not read
1100: 1, LVT and SLVT     d284d09 a171780 GDS, views   +23.3 ps  0      +31.5, +11.8 0         0     10,573 um2
1100: pins of release 1.0 d284d09 2d4f483 ECO          +19.7 ps  0      +30.5, +12.0 0         0     not read
1100: 2, skew bound 20 ps d284d09 2d4f483 ECO          +24.5 ps  0      +30.1, +11.5 0         0     not read
1100: make signoff        d284d09 d517475 GDS, views   +24.5 ps  0      +30.1, +11.5 0         0     10,609 um2
release 1.1, 1,000 MHz    d284d09 66fe75f GDS, views   +19.5 ps  0      +31.1, +11.4 0         0     10,557 um2
release 1.1, 1,100 MHz    d284d09 66fe75f GDS, views   +24.5 ps  0      +30.1, +11.5 0         0     10,609 um2
release 1.2, 1,000 MHz    d284d09 a31fa20 GDS, views   +19.5 ps  0      +31.1, +11.4 0         0     10,557 um2
release 1.2, 1,100 MHz    d284d09 a31fa20 GDS, views   +24.5 ps  0      +30.1, +11.5 0         0     10,609 um2
1.3: 1, LVT tree, 1000    d284d09 79a7863 GDS, views   +22.3 ps  0      +34.0, +11.9 0 (1)     0     not read
1.3: 1, LVT tree, 1100    d284d09 79a7863 GDS, views   +21.3 ps  0      +29.1, +11.8 0 (1)     0     not read
1.3: 2, SLVT tree, 1000   d284d09 var.    ECO          +16.9 ps  0      +34.9, +11.9 0 (0)     0     not read
1.3: 2, SLVT tree, 1100   d284d09 var.    ECO          +14.6 ps  0      +27.6, +11.7 0 (0)     0     not read
1.3: 3, bound 20 ps, 1000 d284d09 var.    ECO          +42.2 ps  0      +35.8, +11.3 0 (0)     0     not read
1.3: 4, by the leaf, 1000 d284d09 var.    ECO          +40.7 ps  0      +36.0, +11.1 0 (0)     0     not read
1.3: 4, by the leaf, 1100 d284d09 var.    ECO          +25.8 ps  0      +27.8, +11.1 0 (1)     0     not read
1.3: 7, level up, 1000    d284d09 a55cf86 GDS, views   +45.5 ps  0      +36.0, +12.3 0 (0)     0     10,512 um2
1.3: 7, level up, 1100    d284d09 a55cf86 GDS, views   +14.6 ps  0      +27.6, +11.7 0 (0)     0     10,517 um2
release 1.3, 1,000 MHz    d284d09 5f7df16 GDS, views   +45.5 ps  0      +36.0, +12.3 0 (0)     0     10,512 um2
release 1.3, 1,100 MHz    d284d09 5f7df16 GDS, views   +14.6 ps  0      +27.6, +11.7 0 (0)     0     10,517 um2
1.4: spares, 1000         0c00abc dba5212 GDS, views   +30.1 ps  0      +32.3, +11.0 0 (0)     0     10,662 um2
1.4: spares, 1100         0c00abc dba5212 GDS, views   +19.0 ps  0      +33.0, +12.4 0 (0)     0     10,693 um2
1.4: metal revision 1     0c00abc b4072c7 metal ECO    +30.2 ps  0      +32.3, +11.0 --        0     10,662 um2
release 1.4, 1,000 MHz    0c00abc 50c7419 GDS, views   +30.1 ps  0      +32.3, +11.0 0 (0)     0     10,662 um2
release 1.4, 1,100 MHz    0c00abc 50c7419 GDS, views   +19.0 ps  0      +33.0, +12.4 0 (0)     0     10,693 um2
1.5: register gates, 1000 de9de8f 76ffad1 GDS, views   +16.4 ps  0      +33.9, +12.5 0         0     not read
1.5: register gates, 1100 de9de8f 76ffad1 GDS, views   +22.2 ps  0      +30.3, +11.1 0         0     not read
1.5: all gates, 1000      d1665bc var.    GDS, views   +31.6 ps  0      +33.0, +11.4 0 (0)     0     not read
1.5: all gates, 1100      d1665bc var.    GDS, views   +27.4 ps  0      +30.9, +11.9 0         0     not read
1.5: branches moved, 1000 d1665bc var.    GDS, views   +34.0 ps  0      +32.5, +11.6 0 (0)     0     not read
1.5: branches moved, 1100 d1665bc var.    GDS, views   +41.8 ps  0      +29.8, +11.1 0 (2)     0     not read
1.5: memory up, 1000      44a11fb var.    GDS, views   +21.8 ps  0      +33.3, +12.1 0 (0)     0     not read
1.5: memory up, 1100      44a11fb var.    GDS, views   +20.9 ps  0      +27.9, +10.8 0 (0)     0     not read
1.5: early leaves, 1000   44a11fb a964c09 GDS, views   +23.0 ps  0      +30.8, +12.0 0 (0)     0     not read
release 1.5, 1,000 MHz    44a11fb 794e5c9 GDS, views   +31.3 ps  0      +31.5, +11.5 0 (0)     0     10,682 um2
release 1.5, 1,100 MHz    44a11fb 794e5c9 GDS, views   +34.2 ps  0      +26.4, +10.3 0 (0)     0     10,777 um2
l3: free placement        a3a8b4a e9890e1 GDS, views   +30.0 ps  0      +32.1, +11.1 0 (1)     0     not read
l3: columns, 28 um        a3a8b4a e147fcf global route +12.0 ps  0      +19.9, +11.9 86        --    not read
l3: columns, tops 98 um   a3a8b4a var.    global route +28.0 ps  0      +25.0, --    28        --    not read
l3: named columns, 28 um  a3a8b4a var.    global route +24.7 ps  0      +16.3, --    1,228     --    not read
l3: memory clock buffer   a3a8b4a 04b03e5 GDS, views   +21.2 ps  0      +28.8, +11.8 0 (0)     0     not read
bridge: first, 1000       b918e2a 46b3c19 GDS, views   +29.4 ps  0      +31.8, +11.8 0 (0)     0     not read
bridge: first, 1100       b918e2a 46b3c19 GDS, views   +15.2 ps  0      +30.8, +12.3 0 (0)     0     not read
bridge: first, l3         b918e2a 46b3c19 global route +8.8 ps   0      +24.9, +11.3 3         --    not read
bridge: gates 10 ps, 1000 b918e2a var.    GDS, views   +43.9 ps  0      +32.0, +12.2 0 (0)     0     not read
bridge: gates 10 ps, 1100 b918e2a var.    GDS, views   +24.9 ps  0      +29.9, +12.0 0 (0)     0     not read
bridge: gates 20 ps, 1000 b918e2a var.    GDS, views   +30.1 ps  0      +31.5, +11.5 0 (0)     0     not read
bridge: north strip, l3   b918e2a var.    GDS, views   +17.8 ps  0      +30.8, +11.2 0 (2)     0     not read
bridge: final, 1000       b918e2a 58bb992 GDS, views   +23.7 ps  0      +35.8, +12.4 0 (0)     0     10,779 um2
bridge: final, 1100       b918e2a 58bb992 GDS, views   +25.3 ps  0      +29.7, +11.4 0 (0)     0     10,668 um2
bridge: final, l3         b918e2a 58bb992 GDS, views   +17.2 ps  0      +30.3, +11.4 0 (0)     0     12,600 um2
========================= ======= ======= ============ ========= ====== ============ ========= ===== ===========

The rows marked l3 are the three-lane derivative's (``runs/three_lanes.rst``). The column runs are the
lane columns of commit e147fcf and its variants (flow ``var.``), whose setup and hold come from the clock
tree stage; the free placement and the memory clock buffer run went on to the ECO stage, and their overflow
in brackets is the own layout measurement's of the final layout.

The rows marked bridge are the layouts of the mended register bridge (``runs/register_bridge.rst``): the
first layouts, the clock-gate step at the tree that was dropped (gates 10 ps and 20 ps past the median),
the derivative's north strip before the pass-through buffers joined their slices, and the final layouts
of the scripts that the whole sign-off runs of commit 1abc09b rebuilt. The first derivative's figures come
from the clock tree stage, since its routing stopped on the overflow; the others from the ECO stage.

The placement experiments on the pass-through band, made between the first two whole passes, are in
the record of the first whole sign-off run. The band runs 1 to 3 are variants of the scripts of commit
3a814da (which holds the third), and their overflow is the layout measurement's after the clock tree.
The rows marked 1100 are runs of the 1,100 MHz grade (``runs/grade_1100.rst``); the re-timing row times
release 1.0's final layout with the grade's constraints and sign-off's parasitics, and the run 2 row is
the pin-table run with the options of ``tools/pnr_options_1100.tcl``. The area of attempt 1 with SLVT is
sign-off's figure of that run.

The rows marked 1.3 are the runs of the pin plan (``runs/pin_plan.rst``). Their overflow is the routing
stage's, with the own layout measurement's of the final layout in brackets. Runs 2 to 4 (flow ``var.``)
were uncommitted variants of the clock tree stage on run 1's placement, made between 79a7863 and a55cf86;
the record gives each change. Run 7 is the flow of a55cf86 with the tools of 6f1acc9. Run 7's rows and the
release rows are the same layouts (the work tree's whole sign-off run and the clean checkout's), and their
area is sign-off's.

The rows marked 1.4 are the runs of the spare cells (``runs/spare_cells.rst``), made in the work tree on the
flow of dba5212 before the release commit, which changed no layout script; the metal revision row is the
metal ECO stage of b4072c7 on the 1,000 MHz layout, timed in its own extraction. The release 1.4 rows are
the clean checkout's layouts, equal to the work tree's (``runs/release_1_4.rst``). Their area is
sign-off's.

The rows marked 1.5 are the runs of the power recovery (``runs/power_recovery.rst``), made in scratch
checkouts; flow ``var.`` marks uncommitted variants of the clock tree stage between 76ffad1 and a964c09,
which the record gives. The memory-up run at 1,100 MHz is also the layout of a964c09 at that grade, whose
early-leaf step changed no leaf there. Overflow is the routing stage's, with the own layout measurement's
in brackets where it was run. The release 1.5 rows are the clean checkout's layouts of 794e5c9, which the
release commit builds unchanged (``runs/release_1_5.rst``); their slacks and area are sign-off's.

Records
-------

``history.rst``
    The releases from 1.0 to 1.5 in brief, release 1.5's full table of targets and results with the
    layout pictures, the pass-through band's per-layer figures, and the detail of release 1.5's closed and
    open items.

``trial_synthesis.rst``
    Synthesis and placement at two, three and four lanes, which set ``LANES`` to 2.

``synthesis_first.rst``
    The first synthesis of the whole RTL and the long paths that were mended in the RTL.

``first_full_pass.rst``
    The first whole sign-off run, the missing port buffers, and the gcell use in the pass-through band.

``second_full_pass.rst``
    The whole sign-off run on the RTL that keeps memo hits within 8 edges under any traffic, recorded in
    ``signoff.csv``.

``crossing_band.rst``
    The cause of the overflow and of the gcells over 95% in the pass-through band, and the three changes
    that cleared both.

``hold_margin.rst``
    The hold margin that the block keeps at FF for flat timing at the level above, and the ECO stage's
    repair to it.

``views_load.rst``
    The load check of the hand-off views.

``fill_generation_proof.rst``
    The formal proof that fill generations never refuse a memo write, which would prove the surviving
    mutant equivalent. It holds only under an assumption whose own proof did not converge.

``grade_1100.rst``
    The 1,100 MHz grade: the re-timing of release 1.0's layout at 909 ps by path class, the closure runs,
    the testbench run that fails at 909 ps and its cause, the grade's sign-off run, the SRAM input paths
    at both corners, and the grade's views.

``release.rst``
    Release 1.0: ``make signoff`` and the release run from a clean checkout of commit 0a6947c, both SIGNOFF
    PASS, the load check of its views, the earlier candidate 7f9bcc6 and the rebuild of 7ccc0db.

``release_1_1.rst``
    Release 1.1, commit 66fe75f: both grades rebuilt from a clean checkout, ``make signoff`` and the release
    run of each, the views' load checks and the comparison of both grades' LEFs. The 1,000 MHz grade passes
    both runs; the 1,100 MHz grade's runs end OPEN and FAIL on its testbench items.

``release_1_2.rst``
    Release 1.2, commit a31fa20: the corrected testbench, both grades rebuilt from a clean checkout and
    compared with release 1.1's layouts, ``make signoff`` and the release run of each, the views' load
    checks and the comparison of both grades' LEFs.

``pin_plan.rst``
    The pin plan of release 1.3: the pin-order check on release 1.2's LEF, the plan judged at placement and
    global routing in both grades, the clock tree runs that the new placement needed, and port slack,
    clock spread and congestion at the pin edges before and after.

``release_1_3.rst``
    Release 1.3, commit 5f7df16: both grades rebuilt from a clean checkout, ``make signoff`` and the release
    run of each, the views' load checks and the pin-order and LEF comparison of both grades.

``spare_cells.rst``
    The spare groups and ``METAL_REV`` of release 1.4: the function checks of the new RTL, the read-path
    check on a folded netlist, the groups judged at placement and global routing in both grades, the
    record figures that moved, the ``[[allow]]`` entries that matched nothing, the LEF against release
    1.3's, and the trial metal ECO's runs with the two faults they found.

``release_1_4.rst``
    Release 1.4, commit 50c7419: both grades and the trial metal revision rebuilt from a clean checkout,
    ``make signoff`` and the release run of each grade, the trial's sign-off with its frozen figures, the
    views' load checks, and a table against release 1.3.

``power_recovery.rst``
    The power recovery of release 1.5: release 1.4's power split and idle power, register gating alone,
    the three changes and the clock tree's skew, the branch move that failed, the memory step and the
    early leaves, and the idle power of the first layout with every gate.

``release_1_5.rst``
    Release 1.5: both grades and the trial metal revision rebuilt from a clean checkout of 794e5c9,
    ``make signoff`` of each grade, the record runs, the release runs, the trial's sign-off with its frozen
    figures, the power split and idle power of both releases, and a table against release 1.4.

``miss_precondition.rst``
    The miss test's memo-hit precondition corrected from the interface, the audit of every warm-up, the
    directed case ``memo_drop``, each new check on a bad input, and the runs before and after at both
    periods.

``memo_write_probe.rst``
    Dropped memo walk writes and walks per (slot, group) on the workload and random runs, measured by a
    probe beside the testbench (``make memo-probe``).

``band_budget.rst``
    The nets that cross the pass-through band per lane and layer on release 1.5's layouts, scaled to three
    lanes against the band's tracks at the derivative's width.

``three_lanes.rst``
    The three-lane derivative: release 1.5's RTL at three lanes through the testbench, coverage and
    mutants, the first synthesis by unit, the outline, the placements of the lanes judged at global
    routing, and the clock tree's memory step.

``release_1_6.rst``
    Release 1.6: the clean sign-off runs of both grades, the trial and the three-lane derivative, and the
    derivative against the 1,000 MHz block.

``register_bridge.rst``
    The register bridge's two reset faults and their mends, the bridge-order test, the layouts of all
    three blocks that followed, the figures of the two crossings in sign-off's timing, and the whole
    sign-off runs of commit 1abc09b.
