Three-lane derivative: first runs, outline and floorplan
========================================================

The derivative ``mattock_cvd_l3`` is the released RTL at three lanes, set by the ``CVD_LANES`` define in
``design_l3.json``, built with ``make ... GRADE=l3`` into ``build/mattock_cvd_l3``. This record keeps the
runs that decided its first synthesis, outline and floorplan. Closure and sign-off follow in
``runs/release_1_6.rst``.

Release 1.5's RTL at three lanes
--------------------------------

Before any floorplan, release 1.5's RTL with the define (commit a3a8b4a, whose only RTL change is the
define) went through the testbench, coverage and mutants on the derivative's configuration::

    signoff run signoff/mattock_cvd_l3.toml --only lock,design,bench,coverage,mutants -j 6 \
        --out build/mattock_cvd_l3/signoff/first-function

===================================== ================== ===================================
figure                                three lanes        two lanes, release 1.5 at 1,000 MHz
===================================== ================== ===================================
triangles per 1,000 cycles (workload) 1,000              667
hit latency, conflict-free memo hit   7 cycles           8 cycles
triangles per 1,000 cycles (random)   986                667
line and branch coverage              99.2%, 98.4%       100%, 98.8%
mutants caught, all and control       28 of 30, 18 of 20 30 of 30, 18 of 20
===================================== ================== ===================================

Every run passed (``SIGNOFF PARTIAL``, 5 passed, 941 s for the mutants). The throughput goal of 1,000 is met
with no bubble, and the latency is the 7 cycles that the testbench demands at three lanes. No fault was
found, so no RTL change followed. The draw of mutants differs with the lane count, and four survived:

- ``cvd_stream.sv`` line 35, ``lane_bank[4]`` stuck at 0 in the want mask: bit 4 is lane 2's bank field,
  which only the three-lane build has. A new survivor.
- ``cvd_intake.sv`` line 131, ``buffer_count[1]`` inverted in ``intake_work``. A new survivor.
- ``cvd_fill.sv`` line 464, a fill generation bit stuck at 0 (the known survivor with its open proof).
- ``cvd_memo.sv`` line 192, ``head_served[3]`` stuck at 1 (release 1.5's control survivor).

The testbench is locked, so no test was added. The two new survivors are listed as open weaknesses.

Two-lane function is unchanged: ``make synth`` and ``make synth GRADE=1100`` on the RTL with the define give
netlists identical, byte for byte, to the ones that release 1.5's ``make signoff`` synthesized at commit
794e5c9, and the two-lane floorplan stage with the level's outline file gives the same DEF, so both two-lane
grades keep release 1.5's layouts and the metal revision trial its edit list.

First synthesis
---------------

Synthesis takes the lane count from the level's design description (``grades.mk`` reads ``CVD_LANES``).
``scripts/check_lanes.py`` counts the flip-flops of each unit and reads the ``ID`` register of the netlist
in a short simulation (``make lanes-check``). On the first three-lane netlist it reads ``ID`` 0x43560103,
and on release 1.5's two-lane netlist 0x43560102, which the three-lane check rejects
(``make lanes-check-bad GRADE=l3``).

================== ========== =========== ================================================================
unit               two lanes  three lanes
                   flip-flops flip-flops
================== ========== =========== ================================================================
each lane          840        840         one more lane, ``g_lane[2]``
``u_memo``         2,551      3,661       request queues 10 deep in place of 8, a write and delivery path
                                          for each lane
``u_intake``       1,032      1,057       three requests a hit, one for each lane
``u_assemble``     3,816      3,823       arrival paths from three lanes
``u_directory``    4          6           lane group-read arbitration
``u_stream``       6          8           window arbitration over three lanes
other units        3,353      3,353       fill, registers, bridge, pass-through, synchronizers
all                12,442     14,428
cells              56,389     67,552
area with memories 15,106.8   16,690.7    um2, synthesis's own report
================== ========== =========== ================================================================

Every unit that serves the lanes grew with them; the units that don't see the lanes kept their size.

Outline
-------

The floorplan stage measured 9,811.0 um2 of standard cells in the three-lane netlist and 7,022.4 um2 of
memories. At 46% the core needs (9,811.0 + 7,022.4) / 0.46 = 36,594 um2. With its height on the 2.16 um
step of the rows and tracks, 155.52 um (72 steps) gives a width of 235.30 um, which rounds to 235.44 um on
the 0.432 um step: a core of 235.44 x 155.52 um (width over height 1.51) at 45.97%, and a die of 239.76 x
159.84 um, 38,323.2 um2, with the 2.16 um margin. ``signoff/mattock_cvd_l3.toml`` holds it as the goal
``die_area_um2`` at most 38,324. A first floorplan at 233.28 um, from synthesis's area report before the
floorplan's own figure, filled 46.4% and was redone.

Floorplan
---------

The floorplan script is the two-lane block's, parameterized by the level: the core comes from
``flow/level_mattock_cvd_l3.tcl``, and the pin runs are set from the core's west edge (scan, register and
configuration pins over the north-west stream pair) and from its middle (``rst_n``, ``clk``, the hits, the
triangle data and its side fields), so that the two-lane floorplan is unchanged and the derivative's pins
stand over the same banks and channels. The macros keep their arrangement from the core's edges and middle:
stream pairs north-west and in the middle, the directory north-east, memo pairs in the south corners. The
band takes the 258 highest free M6 tracks below the directory, y 53.65 to 71.63 um.

The crossing budget (run record Band crossing budget) gives three lanes at most 16% of any vertical layer
in the band at this width, so the lanes' span was free to choose. Six placements were judged, at global
routing where their timing after the tree allowed it, all on the first three-lane netlist:

====================================== ================ ================== ===================================
placement of the lanes                 setup at placing CTS stage, after   global routing
                                       (before repair)  repair at SS
====================================== ================ ================== ===================================
free (the placer's own)                -4.2 ps          +13.4 ps, 8.4%     0 overflow, +2.0 ps, +24.0 ps after
                                                        SLVT               repair; routed with 0 violations
named lane cells in 20 um columns      -221.2 ps        not run            not run
from x 118 um, lane 0 west
named lane cells in 28 um columns      -282.4 ps        +24.7 ps, 13.3%    1,228 gcell edges over capacity
from x 96 um, lane 0 west                               SLVT
all lane cells in 28 um columns from   -228.0 ps        +12.0 ps, 12.1%    86 gcell edges over capacity at
x 96 um, lane 0 west                                    SLVT               the columns' tops (x 120 to 150
                                                                           um, y 103 to 116 um)
all lane cells in 34 um columns from   -386.2 ps        not run            not run
x 82 um, lane 0 west
as the 28 um columns, tops at 98 um    -81.3 ps         +28.0 ps, 11.6%    28 gcell edges over capacity at
                                                        SLVT               the columns' tops (y 88 to 102 um)
====================================== ================ ================== ===================================

Left free, the placer stands the three lanes side by side in the middle of the core, straddling the band,
in the order lane 2, lane 1, lane 0 from the west (median x 130, 146 and 162 um, cells from y 11 to 100
um). Each lane's cells sit where its traffic to the memo logic and the intake, which the placer puts east
of the middle, is shortest, and lane 0 has the most of it. A column for each lane in the plan's order
(lane 0 west) needed the lanes' cells labelled by the nearest named cell, because synthesis names only a
lane's registers; with the registers alone, the register file's select logic was drawn apart from them.
The labelled columns then packed the lanes' stream-side logic under the middle stream pair, and global
routing overflowed there, with the tops at the stream pair's halo and with them lowered.

Clock tree
----------

The first layout of the free placement, taken through the ECO stage, met timing in the flow (setup +30.0
ps at SS, hold +11.1 ps at FF), but its own layout measurement failed on the tree's skew and on one
overflowing gcell edge:

.. code-block:: text

    FAIL clk skew: 44.0 ps at SS, at most 40 ps
    FAIL global routing overflow: 1 gcell edges, 1 tracks over the adjusted capacity in the router's report

The earliest sinks were two memories, the middle pair's east stream bank at 246.5 ps and the directory,
and the latest a gated group of assembly registers at 290.5 ps. The memory clock step had hung both a
level up the tree, which its placement estimate put 18.6 and 17.9 ps before the registers' median; after
routing they came 21 and 19 ps before it, ahead of every register, the earliest of which is about 15 ps
before the median. The step tries the buffer in front of a memory's gate only where the level up alone
does not help. For the derivative (``memory_clock_early_buffer`` in its level file) it also tries it where
the level up lands before the median, and keeps whichever of the three clocks lands nearest. Seven of the
nine memories then took the buffer, and the two-lane grades keep their step as it was, so their layouts are
unchanged.

========================================= ================== ==================
figure                                    first layout       with the buffer
========================================= ================== ==================
clk insertion at SS, every sink           246.5 to 290.5 ps  252.4 to 289.6 ps
clk skew at SS                            44.0 ps            37.2 ps
own global route, gcell edges over        1                  0
band gcell peak (all layers)              83.3%              91.4%
setup at SS, ECO stage                    +30.0 ps           +21.2 ps
hold at FF, ECO stage                     +11.1 ps           +11.8 ps
========================================= ================== ==================

The figures are the ECO stage's report and ``make measure`` on each layout. The second layout is the
derivative's release layout.
