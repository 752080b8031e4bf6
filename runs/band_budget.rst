Pass-through band crossing budget for three lanes
=================================================

The three-lane derivative (``mattock_cvd_l3``, core 235.44 x 155.52 um) keeps the pass-through band across
the middle on M6, and every wire between the units north and south of it crosses the band on M3, M5 or M7.
This record counts those crossings on release 1.5's final two-lane layouts, scales them to three lanes and
sets them against the band's vertical tracks at the derivative's width. The lane order and crossing span
for the first floorplan are chosen from it. The layouts were built from commit 794e5c9.

Method
------

``scripts/band_crossings.py`` reads a routed DEF and takes the band as the layout measurement does: the y
range of the ``ray_state_in`` and ``ray_state_out`` pins (49.344 to 67.360 um in both grades). A net
crosses when its vertical wires together span that range, or when it has pins both north and south of it.
Pieces within 5 um of each other in x count as one crossing, because 225 of the 1,004 crossings change layer
or jog inside the band. Such a crossing is given the layer that carries most of its length there.

A net counts for lane i when it has a pin on a cell named ``g_lane[i]`` (named). Synthesis flattens the
design, so most logic cells have no unit name. The second count (attributed) gives each unnamed cell the
unit of its nearest named cells, as the layout pictures do, and applies the same rule. Clock nets are
counted apart.

The supply is the DEF's M3, M5 and M7 tracks over the core, less every track within the LEF's wide-wire
spacing of a VDD or VSS strap that runs through the band, less the 25% reserve that the routing stage
sets (read from ``flow/route.tcl``). It is scaled to the width given with ``--width``. The commands were::

    python3 scripts/band_crossings.py build/flow/10_eco.def --width 235.44
    python3 scripts/band_crossings.py build/1100/flow/10_eco.def --width 235.44

Each took 12 to 25 s on one core, on the layouts that ``make signoff`` and ``make signoff GRADE=1100``
built from a clean checkout of commit 794e5c9.

Supply
------

Both grades have the same grid: M5 straps in pairs every 5.4 um, M7 straps in pairs every 16 um, none on M3.

===== ======== ====== ============ ============ ============== ==============
layer pitch    straps strap tracks strap share  free per um    free at 235.44
===== ======== ====== ============ ============ ============== ==============
M3    0.036 um 0      0            0.0%         20.83          4,905
M5    0.048 um 82     389          8.4%         14.31          3,369
M7    0.064 um 28     308          8.9%         10.68          2,514
===== ======== ====== ============ ============ ============== ==============

At the two-lane width of 221.616 um the free tracks are 4,617, 3,171 and 2,366. The plan's estimate of
about 12% of M7 for the straps is higher than the 8.9% that the spacing rule gives.

Crossings
---------

Crossing wires per owner and layer. The x columns are the 10th, 50th and 90th percentiles of the crossings'
x position in um.

=================== ==== ==== ==== ===== ===== ===================== ==== ==== ==== ===== ===== =====================
owner               1,000 MHz                                         1,100 MHz
------------------- ------------------------------------------------ ------------------------------------------------
\                   M3   M5   M7   other total x                     M3   M5   M7   other total x
=================== ==== ==== ==== ===== ===== ===================== ==== ==== ==== ===== ===== =====================
lane 0, named       28   23   2    0     53    131.0, 138.0, 139.7   29   37   4    1     71    149.0, 157.5, 160.6
lane 1, named       25   26   0    1     52    148.7, 157.0, 160.7   13   34   5    0     52    131.6, 136.0, 139.1
lane 0, attributed  31   44   10   0     85    131.5, 138.1, 140.8   40   49   16   5     110   147.8, 156.4, 160.7
lane 1, attributed  26   40   5    1     72    147.3, 154.5, 160.1   17   53   10   0     80    131.4, 136.7, 140.7
assembly, attr.     169  260  116  37    582   55.1, 96.9, 116.5     179  322  148  22    671   49.1, 99.6, 122.2
dequantizers, attr. 42   64   25   2     133   47.1, 73.8, 89.5      21   46   20   16    103   59.7, 78.0, 83.5
memo, attr.         4    26   15   8     53    19.0, 124.9, 192.0    6    22   13   15    56    36.7, 178.4, 200.0
clock nets          2    16   47   4     69    70.0, 103.7, 135.9    0    5    46   12    63    88.6, 109.5, 137.7
all                 277  453  221  53    1,004                       269  503  259  71    1,102
=================== ==== ==== ==== ===== ===== ===================== ==== ==== ==== ===== ===== =====================

The two lanes stand side by side east of the core's centre, and their cells straddle the band (lane 0 at
1,000 MHz, attributed: y 12.3, 41.7 and 93.8 um at the 10th, 50th and 90th percentiles). Their order is not
held by the floorplan: lane 0 is west at 1,000 MHz and east at 1,100 MHz. Each lane has 841 named cells,
which lie at x 125.8 to 146.3 um (lane 0) and 128.4 to 165.0 um (lane 1) from the 10th to the 90th
percentile at 1,000 MHz.

The densest 5 um of crossings, all owners, lies in the assembly's stretch: 39 M5 wires at x 85 to 90 um
(54.5% of the free M5 tracks there) and 24 M7 wires (45.0%) at 1,000 MHz, and 40 M5 wires (55.9%) at x 107
to 112 um at 1,100 MHz.

Budget at three lanes
---------------------

Each lane keeps its own crossings, so three lanes take three times the mean measured lane, and every other
crossing is counted once, unchanged. Worst lane is three times the larger lane instead. The span is the
width over which the larger lane's crossings fill the free tracks at the mean supply per um, once the other
crossings are spread over the whole width.

========= ======================================= =======================================
layer     1,000 MHz layout: wires, free, use       1,100 MHz layout: wires, free, use
          (worst lane), span                       (worst lane), span
========= ======================================= =======================================
M3 named  304, 4,905, 6.2% (6.3%), 1.4 um         290, 4,905, 5.9% (6.4%), 1.5 um
M5 named  478, 3,369, 14.2% (14.3%), 2.1 um       538, 3,369, 16.0% (16.1%), 3.0 um
M7 named  222, 2,514, 8.8% (9.0%), 0.2 um         264, 2,514, 10.5% (10.5%), 0.5 um
M3 attr.  306, 4,905, 6.2% (6.4%), 1.6 um         298, 4,905, 6.1% (6.8%), 2.0 um
M5 attr.  495, 3,369, 14.7% (14.9%), 3.5 um       554, 3,369, 16.4% (16.6%), 4.2 um
M7 attr.  228, 2,514, 9.1% (9.4%), 1.0 um         272, 2,514, 10.8% (11.2%), 1.7 um
========= ======================================= =======================================

If every crossing grew by half with the third lane, not the lanes' own alone, use would be 8.5%, 20.2% and
13.2% (1,000 MHz) and 8.2%, 22.4% and 15.5% (1,100 MHz) on M3, M5 and M7.

What the figures mean
---------------------

Across the width the band has room: no layer passes 17% at three lanes, and a lane needs at most 4.2 um of
M5 at the mean supply, while the measured lanes spread their crossings over 7 to 13 um (10th to 90th
percentile). The limit is local. The assembly and dequantizer crossings already take up to 56% of M5 and
47% of M7 in 5 um stretches. A mean also says nothing of single gcells: release 1.4's measurement showed M7
over 95% in 231 band gcells, where the mean M7 use here is below 11%. Gcells beside the 0.544 um M7 straps
keep few tracks, which is a likely cause but was not checked.

For the first floorplan the lanes stand side by side in the plan's order, lane 0 west and lane 2 east, each
held to its own crossing span of about 13 um (the widest measured lane), so the three spans take about 40 um
without overlapping. They lie together east of the assembly's crossing stretch (x 47 to 122 um at two
lanes) and west of the south-east memo pair, where the measured lanes already cross, so that lane crossings
don't stack on the assembly's densest stretch. The order itself does not change the band counts, because
the lanes are identical, so it follows the stream and memo pairs. Because the placer swapped the lanes
between the grades, each lane needs a placement region or guide for its span to be known before the global
route.

Not measured
------------

The derivative has not been placed or routed, so these are estimates from two-lane layouts. The
per-gcell use in the band was not computed here, and the global route of the first floorplan with the
band's per-layer figures is still to be run. The scaling assumes that the non-lane crossings do not grow,
but the crossbars' selects and the assembly's inputs widen with the lane count, so the bound above is given.
Crossbar logic that the attribution gives to the assembly or the memo is counted as non-lane. The supply at
235.44 um assumes release 1.5's strap pitches, and the strap share follows the LEF spacing rule, not the
router's own blockage. The script is not part of a make target. Its failure was shown once, on a copy of
the 1,000 MHz DEF with the 516 pass-through pins taken out of PINS (exit 1, ``no placed ray_state_in and
ray_state_out pins, so no pass-through band``), and on a missing file (exit 1, ``missing layout``).
