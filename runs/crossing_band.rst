Pass-through crossing
=====================

The specification allows no global-routing overflow and no gcell over 95% use where the pass-through
crosses the crossbars. The layout of the clean ``make signoff`` run on commit 420dd78 met neither. This
record gives the cause, found on that routed layout, and three changes to the floorplan and placement, each
judged at global routing after the clock tree. The third is in the flow from commit 3a814da on.

Every figure here comes from the own layout measurement, ``scripts/measure_layout.py``, as of commit
839a2b3. It reads a DEF, routes it globally in the router with the routing stage's layers, 25% capacity
adjustment and functional constraints, and reads the overflow from the router's own report. Each change was
run with ``make cts`` in a scratch copy of the repository with the synthesized netlist of the frozen RTL
(d284d09) and four router threads, then measured with::

    python3 scripts/measure_layout.py --def build/flow/7_cts.def --out MEASURE --router "ROUTER"

where ``ROUTER`` is ``$(PNR) $(PNR_FLAGS)`` of ``tools/tools.mk``. The earlier measurement ran OpenROAD's
global router instead, which gave 9 gcells over 95% and no overflow on the layout of 420dd78, against 124 and
11 edges from the router that routes the design. The figures of the earlier records are therefore not
comparable with these.

Cause
-----

.. image:: images/crossing_before.png
   :width: 100%

The band then took every second free M6 track, which made it 35.3 um tall (y 32.06 to 67.36 um). Its lower
12 um passed over the inner memo banks (x 36.9 to 53.7 and 172.3 to 189.0 um), where the macros block M2 to
M4, so that M6 was the only horizontal layer left there. 86 of the 124 gcells over 95% lie over those banks.
The other 38 lie over the assembly, the dequantizers and the lanes, where the crossbars' cells stood in the
band and their own wires took the horizontal tracks that the pass-through left. The 11 gcell edges over the
adjusted capacity all lie in the second stage, x 200 to 210 um and y 40 to 60 um, where the wires between the
stages left their tracks to reach registers that stood anywhere within 3 um slices.

The table gives the nets on M2, M4 and M6 in the hot gcells, from a global route of the same layout in a
scratch session (147 gcells over 95% there), grouped by the units at their two ends within 12 levels of
logic. A use is one net on one layer in one hot gcell; the east-west run is the extent of the net's
horizontal routes inside the band.

============================ ==== ===== ============== ================================================
from, to                     nets uses  run (median,   registers at the source
                                        max)
============================ ==== ===== ============== ================================================
pass-through, pass-through   134  164   69.0, 132.8 um first stage, through its repeaters
clock tree                   32   64    7.4, 38.2 um   leaf nets of ``clk``
memo, assembly               35   55    12.0, 28.5 um  memo read port, ``read_corner``, ``read_entry``,
                                                       the walk's ``walk_data`` and ``walk_return``
lanes, lanes                 27   37    2.3, 18.8 um   the lanes' field registers
dequantizers, dequantizers   22   31    1.1, 6.3 um    alignment and scale stages
intake, intake               17   28    10.8, 22.2 um  request buffer and miss queue
assembly, assembly           23   26    4.0, 22.8 um   entries' stored corners, age and class
memo, memo                   14   17    30.2, 106.0 um ``pending_data``, ``queue_row``
``scan_en``, assembly        5    16    10.3, 54.7 um  scan enable tree
assembly, dequantizers       10   15    6.8, 22.8 um   output stage 0
other                        42   68
total                        361  521
============================ ==== ===== ============== ================================================

The pass-through's own wires take a third of the hot gcells' horizontal tracks, and 106 of their 164 uses are
on M4 (76) and M2 (30) rather than M6: the router moved them off M6 wherever a register or repeater sat off
its track. The crossbars' wires
in the band are short and local, from cells that stand in it.

Changes
-------

======================================= ======== ========== ========== ========== ================ ==========
run                                     band     gcells     of them    peak use   overflow, edges  setup at
                                        height   over 95%   over a                (tracks)         SS, tree
                                                            macro
======================================= ======== ========== ========== ========== ================ ==========
before, routed (420dd78)                35.3 um  124        86         100%       11 (11)          --
before, after the tree                  35.3 um  132        99         100%       14 (14)          +39.3 ps
1: every free M6 track                  18.0 um  20         0          100%       83 (93)          +31.2 ps
1b: second stage 17.8 um wide           18.0 um  32         0          100%       51 (51)          +41.5 ps
2: crossbar cells kept out of the band  18.0 um  0          0          88.9%      46 (46)          +30.9 ps
2b: cells at most 45% dense instead     --       --         --         --         --               --
3: registers beside their tracks        18.0 um  0          0          91.7%      0 (0)            +38.0 ps
3, routed, ECO (flow of 6cfb3d4)        18.0 um  0          0          91.7%      0 (0)            +19.5 ps
======================================= ======== ========== ========== ========== ================ ==========

1. Every free M6 track takes a bit. The band is 18.0 um tall, y 49.36 to 67.34 um, and clears the memo
   banks' halo at 46.16 um. No hot gcell is left over a macro, and the ones over the assembly fell from 33 to
   20, but the overflow at the second stage rose from 14 to 83 edges, because every M6 track there is now
   taken and a wire that has to change tracks must leave M6.

   .. image:: images/crossing_attempt_1.png
      :width: 100%

   1b widened the second stage's region from 16 to 17.8 um, to check whether the stage was too dense (it
   takes 36% of its rows). The overflow moved with the region's west edge and did not fall, so density is
   not the cause, and the change was dropped.

2. A soft placement blockage over the band between the stages keeps the crossbars' cells out of it, so their
   wires cross it north-south on M3, M5 and M7. Only the pass-through's repeaters stand in it. No gcell is
   over 95%, and the mean horizontal use in the band fell from 70% to 57%. The overflow at the second stage
   stayed (46 edges).

   .. image:: images/crossing_attempt_2.png
      :width: 100%

   2b tried a partial blockage (at most 45% of the area) instead. It stops the detailed placer (DPL-0033),
   because 276 tap cells lie under it, which is why the blockage is soft.

3. The stage registers stand in slices of four rows (1.08 um), each in the slice that holds its own pin's
   track, instead of 3 um slices in bit order. A wire then leaves its register on its own track, and the
   overflow at the second stage is gone. Setup at SS after the tree is +38.0 ps.

   .. image:: images/crossing_attempt_3.png
      :width: 100%

The third change, taken through routing and the ECO stage, keeps the figures: 0 gcell edges over the
adjusted capacity in the routing stage's report, 0 gcells over 95% and a peak of 91.7% at (101.46, 49.02) um
in the measurement of the final layout. The routing stage now stops on any overflow, so the layout would not
be routed otherwise.

The band figure and its layers
------------------------------

The band figure is the own layout measurement's (``scripts/measure_layout.tcl``, ``make measure``). It routes
the final layout globally in the router with the routing stage's layers and its 25% capacity reserve, read
from ``flow/route.tcl``, the one setting of both grades. For each gcell of the band (x 22.16 to 203.78 um, y
49.34 to 67.36 um, which leaves out the 20 um at each edge where the stage registers stand) it adds up the
router's usage and its capacity after the reserve over the layers of each direction (M2, M4 and M6
horizontal; M3, M5 and M7 vertical), and takes the busier direction. A gcell is over 95% when that share
is. The figure is therefore a share over all of a gcell's layers, and single layers run fuller:

========== ================================ ================================
layer      1,000 MHz grade (release 1.0)    1,100 MHz grade
========== ================================ ================================
M2         peak 93.3%, 0 gcells over 95%    peak 93.3%, 0 gcells over 95%
M3         peak 87.5%, 0                    peak 87.5%, 0
M4         peak 100%, 3                     peak 100%, 2
M5         peak 91.7%, 0                    peak 91.7%, 0
M6         peak 100%, 322                   peak 100%, 320
M7         peak 100%, 231                   peak 100%, 231
all layers peak 91.7%, 0                    peak 88.9%, 0
========== ================================ ================================

The 1,000 MHz column is the measurement of the rebuild of release 1.0 on a clean checkout of commit
0a6947c (``runs/release.rst``), the 1,100 MHz column that of ``make signoff GRADE=1100`` at commit d517475
(``runs/grade_1100.rst``). Both measure 10,560 gcells in the band.

M6 is full in about 320 gcells by design, since the band takes every free M6 track for the pass-through.
M7, the vertical layer above it, is over 95% in 231 gcells. Every wire between the units above the band and
those below it must cross the band, and M7 is the free vertical layer above the M6 pass-through; the nets
on M7 there were not listed, so which of them fill it was not read. For later routing
changes in the band this means: a net that must cross the band north to south finds no M7 track in those
gcells and has to take M5 or M3, up to 91.7% and 87.5% full, or detour; a net along the band finds no M6
track and has to take M4 or M2. An ECO that adds or moves such nets is to be judged at global routing with
these per-layer figures, not by the band figure alone, which can stay under 95% while a layer is full.

Not checked
-----------

The pass-through's wires between the stages are not held to M6. The hot-gcell table comes from a scratch
global route that differs slightly from the measurement's (147 against 124 gcells over 95%). Each run used one
placement at four threads; no other seed or thread count was tried.
