Release 1.6
===========

Release 1.6 is commit 529a32f. It adds the three-lane derivative ``mattock_cvd_l3`` beside both two-lane
grades and the trial metal revision 1. The RTL is release 1.5's with the ``CVD_LANES`` define (commit
a3a8b4a); without the define the top keeps two lanes. The derivative's runs before the release are in the
record of the three-lane derivative, and its recorded figures come from ``signoff run
signoff/mattock_cvd_l3.toml --record`` on the work tree's final layout of the same scripts (commit
529a32f). The repository has no tag for the release; the commit alone names it.

A fresh checkout of commit 529a32f, with ``build`` linked to an empty scratch folder, ran the three blocks,
two at a time::

    git clone REPOSITORY release && cd release && git checkout 529a32f
    make signoff RELEASE=1 SIGNOFF_THREADS=6               # 1,000 MHz, then metal revision 1
    make signoff RELEASE=1 GRADE=l3 SIGNOFF_THREADS=6      # the derivative, then
    make signoff RELEASE=1 GRADE=1100 SIGNOFF_THREADS=6

``RELEASE=1`` gives every sign-off run in ``make signoff`` the release bars (``--release``, nothing may be
open), so each block's clean rebuild and its release run are one run. The checkout stood outside the work
tree, where sign-off finds no locked copy, so its lock check had nothing to compare (N/A). In the work tree
the lock of all four configurations passed (``--only lock``: 3 of 3 for each block, 2 of 2 for the trial),
and ``signoff lock`` found 0 of 39 locked files missing or changed.

The two-lane layouts are release 1.5's: the synthesized netlists and the final DEF of the 1,000 MHz grade
equal release 1.5's byte for byte (``cmp`` against the build of commit 794e5c9), and every sign-off figure
of both grades equals release 1.5's. The derivative's final DEF equals the one whose figures were recorded.

1,000 MHz grade
---------------

::

    PASS  slack        33 of 33 items passed, 1599 s
    PASS  power        4 of 4 items passed, 1863 s
    PASS  drc          3 of 3 items passed, 2914 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mattock_cvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks: PASS

Metal revision 1
----------------

``make signoff`` then made the trial on that layout (the ECO stage on the released database, with its
edit list ``eco/metal_rev1.edits``) and signed it off with the release bars, on the record that release 1.5
renewed. This is the run that release 1.5 left open::

    eco: setup met and hold kept 10 ps at SS and FF in both modes
    PASS  frozen       4 of 4 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 770 s
    PASS  slack        33 of 33 items passed, 1129 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd_metal_rev1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    metal revision own checks: PASS

The frozen check kept the base layers, placement, pins, pin order and outline of the released layout, and
the goals held no cell added, removed, moved or resized. Setup at SS is +31.3 ps and hold at FF +11.5 ps.

1,100 MHz grade
---------------

::

    PASS  slack        33 of 33 items passed, 2366 s
    PASS  power        4 of 4 items passed, 2726 s
    PASS  drc          3 of 3 items passed, 3477 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mattock_cvd_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks: PASS

Its final DEF equals release 1.5's byte for byte, and setup at SS (+34.2 ps), hold at FF (+10.3 ps), the
power (49.2 mW) and the cell counts (55,660 and 74,111) are release 1.5's.

Three-lane derivative
---------------------

::

    PASS  bench        16 of 16 items passed, 2058 s
    PASS  slack        33 of 33 items passed, 2045 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd_l3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks: PASS
    rename: PASS every view in build/mattock_cvd_l3/views_renamed differs from build/mattock_cvd_l3/views in
        the cell name only (mattock_cvd to mattock_cvd_l3)
    pin order: PASS build/mattock_cvd_l3/views_renamed/mattock_cvd_l3.lef
    views-check: PASS

The goals are the rate (1,000 triangles per 1,000 cycles), the latency (7 cycles, limit 8) and the die area
(38,323.2 um2, at most 38,324). The views check loaded the renamed views as an integrator would: the
Liberty models at SS and FF, the netlist with its parasitics, and the GDS, whose top ``mattock_cvd_l3`` is
239.76 x 159.84 um with 1,093 labels for the LEF's 1,093 pins.

Both blocks in one library
--------------------------

After all three runs, ``make views-merge GRADE=l3`` merged the 1,000 MHz grade's GDS
(``build/views/mattock_cvd.gds``) with the derivative's renamed GDS::

    merge: shared memory macros: 2, identical 2, different 0
    merge: shared standard cells: 230, identical 230, different 0
    merge: shared via cells: 13, identical 13, different 0
    merge: read back build/mattock_cvd_l3/views_merge/blocks.gds: 286 cells, top cells mattock_cvd, mattock_cvd_l3
    merge: PASS both blocks stand in one library without a name collision

Every cell that both files hold, the generated via cells included, is identical, and the merged library
holds both tops.

The derivative against the 1,000 MHz block
------------------------------------------

Both columns come from the release runs above: the sign-off report, the own checks in the same run
(``measure``, ``scan-sim``) and the power split and idle power of the same layouts. Figures through the
SRAMs, their power included, are estimates. Energy per triangle is the workload's power over the
conflict-free rate, 1 triangle per ns at three lanes and 0.667 at two.

=============================================== ======================== ========================
figure                                          1,000 MHz, two lanes     three lanes
=============================================== ======================== ========================
triangles per 1,000 cycles, conflict-free hits  667                      1,000
random memo hits                                667                      986
hit to triangle, conflict-free memo hit         8 cycles                 7 cycles
setup at SS, hold at FF                         +31.3 ps, +11.5 ps       +31.3 ps, +11.1 ps
clock tree at SS, SRAM pins included            227.2 to 265.7 ps,       252.4 to 289.6 ps,
                                                skew 38.4 ps             skew 37.2 ps
clock spread at the port registers              14.7 ps                  15.9 ps
cells synthesized, routed                       56,380, 73,476           67,543, 86,661
flip-flops (synthesis), scan flip-flops         12,442, 12,564           14,428, 14,560
die, core                                       35,137.6 um2, 33,508.3   38,323.2 um2, 36,615.6
                                                um2                      um2
standard-cell area, utilization after routing   10,681.8 um2, 53.2%      12,599.1 um2, 53.9%
SLVT share                                      7.6%                     7.0%
static IR drop                                  1.18%                    1.20%
wire length                                     565,684 um               653,853 um
global-routing overflow                         0                        0
band gcells over 95%, summed use                none, peak 83.3%         none, peak 91.4%
band gcells over 95% per layer (M2 to M7)       0, 0, 3, 0, 320, 231     0, 0, 6, 0, 2, 256
north-edge gcells over 95%                      16 of 2,114              17 of 2,532
power on the workload at TT                     45.3 mW                  46.6 mW
of which SRAMs (estimate), standard cells       34.2 mW, 11.08 mW        34.8 mW, 11.87 mW
idle standard cells at TT                       3.38 mW                  3.51 mW
energy per triangle, all and standard cells     67.9 pJ, 16.6 pJ         46.6 pJ, 11.9 pJ
spare groups, cells, share, farthest point      61, 1,159, 1.58%,        66, 1,254, 1.45%,
                                                21.2 um                  21.2 um
=============================================== ======================== ========================

The derivative takes 9% more die and 18% more standard-cell area for 50% more triangles per cycle, and its
standard cells draw 7% more on the workload, so each triangle costs 29% less of them. Its band is fuller
(peak 91.4% against 83.3%), because three lanes cross where two did, but no gcell passes 95%. Per layer, M7
passes 95% in 256 band gcells (231 at two lanes) and M6 in 2 (320 at two lanes). Gcells beside the M7
straps keep few tracks, which is a likely cause of the first; neither figure's cause was checked further.

What was not run
----------------

The derivative has no metal revision trial; the trial stays at the 1,000 MHz grade. ``make lanes``,
``make memo-probe`` and extra DRC seeds were not run for this release. The views check of the 1,000 MHz and
1,100 MHz views ran on the same checkout after their sign-off runs (``make views-check`` and ``make views-check GRADE=1100``: PASS), and ``make
views-compare`` found both grades' LEFs equal in all 1,093 pins and in pin order.
