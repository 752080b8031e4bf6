Release 1.4
===========

Release 1.4 is commit 50c7419, with the RTL of commit 0c00abc, and holds both speed grades and the trial
metal revision 1 of the 1,000 MHz grade. The repository has no tag for it; the commit alone names the
release. Since release 1.3 the block has ``METAL_REV`` at 0x28 (the only RTL change, for finding S1 of the
spare-cell review), spare groups fixed in the placement stage, and a metal-only ECO stage with its trial;
the pins, outline, constraints, limits and the rest of the flow are release 1.3's. The runs that led there
are in the record of the spare cells. A fresh checkout of commit 166184b, with ``build`` linked to an empty
scratch folder, ran both grades side by side::

    git clone REPOSITORY release && cd release && git checkout 166184b
    make signoff SIGNOFF_THREADS=6                  # 1,000 MHz, then metal revision 1
    make signoff GRADE=1100 SIGNOFF_THREADS=6
    signoff run signoff/mattock_cvd.toml --release -j 6 --out build/signoff/release

``make signoff`` of the 1,000 MHz grade gave SIGNOFF PASS. ``make signoff GRADE=1100`` failed only the
record check, on a figure that the record commit 166184b had not renewed for that grade::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 5314, recorded as 5316 (within 0.02)
    SIGNOFF FAIL mattock_cvd_1100 (not signed off): 27 passed; failed: record; ...

Commit 50c7419 renewed it in the work tree (``--only exceptions --record``) and changes nothing else: it
differs from 166184b in that one row of ``runs/signoff.csv``, which no build step reads. Release 1.4 is
therefore commit 50c7419. The checkout was moved to 50c7419 without a rebuild, and the 1,100 MHz release run
ran there on the layouts that 166184b had built::

    git checkout 50c7419
    signoff run signoff/mattock_cvd_1100.toml --release -j 6 --out build/1100/signoff/release
    make views-check; make views-check GRADE=1100; make views-compare

The 1,000 MHz release run had started at 166184b, ten minutes after that grade's sign-off run had ended and
beside the trial's run, so that no more than two DRC runs met (three had run the machine out of memory in
the work tree); the checkout moved to 50c7419 while it ran, and its record check read that commit's file,
whose rows for the grade are those of 166184b. A first 1,100 MHz release run at 166184b was stopped after
five minutes, since it could only fail the same record item. A second, at 50c7419, was stopped after
eleven minutes, when the free memory of the machine had fallen to 4 GB with three runs beside each other,
and the third started once the other two were past their largest steps. So the 1,100 MHz grade's SIGNOFF PASS is its
release run, and its ``make signoff`` at the release commit was not repeated.

The checkout stood in a scratch folder outside the work tree, where sign-off finds no locked copy, so its
lock check had nothing to compare (N/A in every run below). The lock of all three configurations was checked
in the work tree at commit 166184b, whose locked files 50c7419 keeps (``signoff run CONFIG --only lock``:
PASS, 2 of 2 for each grade and 1 of 1 for the trial).

The clean checkout's layouts equal those of the work tree's runs (the runs of the record of the spare cells,
made on the same scripts before the release commit): ``flow/8_route.def``, ``flow/10_eco.def`` and
``flow/10_eco.v`` of both grades are equal byte for byte, and so are the LEF, Liberty, constraints and
netlist views of both grades, the trial's ``10_eco.def``, ``10_eco.v`` and LEF, and the layout pictures.

1,000 MHz grade
---------------

``make signoff`` ended in SIGNOFF PASS for the grade, and the own checks passed. Its report, in part::

    PASS  bench        16 of 16 items passed, 1038 s
    PASS  slack        36 of 36 items passed, 1604 s
    PASS  gatesim      24 of 24 items passed, 2141 s
    PASS  ir           2 of 2 items passed, 2322 s
    PASS  drc          3 of 3 items passed, 2520 s
    PASS  mutants      2 of 2 items passed, 2667 s
    PASS  clocks       16 of 16 items passed, 2691 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures: setup at SS +40.7 ps (shift +143.5 ps), hold +10.5 ps at FF and +31.8 ps at SS, port register skew
15.6 ps, static drop 1.38% (9.7 mV), 58,475 synthesized and 73,806 routed cells, 567,789 um of wire, 69.7 mW
on the workload (54.5 mW in the SRAMs), 667 triangles per 1,000 cycles at a latency of 8, 667 on random memo
hits, coverage 100% of lines and 98.8% of branches, 30 of 30 and 19 of 20 mutants (the fill generation bit
survives), and DRC without a violation (39,097 stock markers). Own checks: SLVT 5.5%, ``clk`` insertion
222.2 to 259.3 ps and skew 37.1 ps at SS, no global-routing overflow, no gcell over 95% in the band (peak
91.7%), every scan chain shifts (12,560 scan flip-flops), no unknown control output after both resets, 59
spare groups of 1,121 cells (1.52% of the routed cells) with the farthest row point 22.4 um from a group,
none in the band, every group's mix and every metal revision tie pair in place, and the ``METAL_REV`` read
path of all eight bits in the synthesized and final netlists, reading 0.

The release run on its result ended in SIGNOFF PASS too, with the same figures. Its report, in part::

    PASS  slack        36 of 36 items passed, 1244 s
    PASS  bench        16 of 16 items passed, 1526 s
    PASS  ir           2 of 2 items passed, 2789 s
    PASS  clocks       16 of 16 items passed, 2852 s
    PASS  gatesim      24 of 24 items passed, 2856 s
    PASS  drc          3 of 3 items passed, 3078 s
    PASS  mutants      2 of 2 items passed, 3180 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make views-check`` passed: every view loaded, and the GDS read back in full.

Metal revision 1
----------------

After the grade's sign-off run, ``make signoff`` applied ``eco/metal_rev1.patch`` to a copy of the RTL and
testbench, synthesized the copy, ran the metal ECO stage with ``eco/metal_rev1.edits`` on the new
``build/flow/10_eco.odb``, wrote the GDS and views of the result, and ran the trial's sign-off and own
checks. The ECO stage::

    eco: 9 edits, 572298 instances unchanged
    eco: 10 nets rerouted: _012381_ _024571_ _024590_ metal_rev1_net_2 metal_rev1_net_3 metal_rev1_net_4 ...
    eco: 0 router violations
    eco: 0 antenna violations
    eco: fast setup WNS 269.3 ps, TNS 0.0 ps, hold WNS 11.0 ps, TNS 0.0 ps
    eco: through spare_regs_g57_flop0/D at fast setup 806.5 ps, hold 35.1 ps
    eco: setup met and hold kept 10 ps at SS and FF in both modes

Its sign-off run ended in SIGNOFF PASS. Its report, in part::

    PASS  frozen       4 of 4 items passed, 397 s
    PASS  equiv        6 of 6 items passed, 539 s
    PASS  slack        36 of 36 items passed, 1510 s
    PASS  rtl          6 of 6 items passed, 1562 s
    PASS  drc          3 of 3 items passed, 3151 s
    PASS  mutants      2 of 2 items passed, 3242 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd_metal_rev1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Frozen figures: base_layers, pins, pin_order and outline with 0 changes, 0 cells added, removed, resized
and moved, 10 nets rerouted. Hold at FF +10.5 ps (sign-off), setup at SS +40.7 ps, the same as the base; the new paths keep 35.1 ps of hold at FF at the spare
flip-flop's D in the ECO stage's timing, so neither spare hold cell was needed. The testbench reads
``METAL_REV`` as 0x01 after reset, 0x11 after a ``SCRATCH`` write, 0x11 after writes of ones and zeros to
0x28, and 0x01 again after a core reset, in its ``registers`` and ``core_reset`` runs. The trial's own
checks passed: the read-path check finds revision 1, with bit 4 read from ``spare_regs_g57_flop0``; the
spare measurement is unchanged; every chain shifts. The released layout, ``build/flow``, stays at revision 0.

1,100 MHz grade
---------------

``make signoff GRADE=1100`` at 166184b passed every check but the record item above, and the own checks
passed. Its report, in part::

    PASS  bench        16 of 16 items passed, 1395 s
    PASS  slack        36 of 36 items passed, 1458 s
    PASS  ir           2 of 2 items passed, 2234 s
    PASS  gatesim      24 of 24 items passed, 2254 s
    PASS  clocks       16 of 16 items passed, 2518 s
    PASS  drc          3 of 3 items passed, 2604 s
    PASS  mutants      2 of 2 items passed, 2694 s
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 5314, recorded as 5316 (within 0.02)
    SIGNOFF FAIL mattock_cvd_1100 (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures: setup at SS +26.4 ps (shift +176.7 ps), hold +11.8 ps at FF and +32.0 ps at SS, port register skew
16.5 ps, static drop 1.62% (11.3 mV), 57,347 synthesized and 74,112 routed cells, 567,731 um of wire,
76.5 mW on the workload (59.8 mW in the SRAMs), 667 and 667 triangles per 1,000 cycles, latency 8, coverage
100% and 98.8%, 30 of 30 and 19 of 20 mutants, DRC without a violation (39,505 stock markers). Own checks:
SLVT 12.2%, ``clk`` insertion 227.7 to 263.9 ps and skew 36.1 ps at SS, no global-routing overflow, no gcell
over 95% in the band (peak 88.6%), every chain shifts (12,564 scan flip-flops), no unknown control output,
61 spare groups of 1,159 cells (1.56%) with the farthest row point 22.0 um from a group, and the
``METAL_REV`` read path in both netlists.

The release run at 50c7419 on the same layout ended in SIGNOFF PASS, with the same figures. Its report, in
part::

    PASS  bench        16 of 16 items passed, 1274 s
    PASS  slack        36 of 36 items passed, 2049 s
    PASS  gatesim      24 of 24 items passed, 2721 s
    PASS  ir           2 of 2 items passed, 2750 s
    PASS  drc          3 of 3 items passed, 2976 s
    PASS  mutants      2 of 2 items passed, 3145 s
    PASS  clocks       16 of 16 items passed, 3431 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make views-check GRADE=1100`` passed.

Pins and views of both grades
-----------------------------

``make views-compare`` in the clean checkout passed::

    PASS pins: all 1093 pins the same, with direction, use and shapes
    compare: PASS
    pin order: PASS build/views/mattock_cvd.lef
    pin order: PASS build/1100/views/mattock_cvd.lef
    pin order: PASS both files have the same 1091 pins, in place and layer

Both LEFs also have release 1.3's outline and pins: ``scripts/compare_lef.py`` of release 1.3's 1,000 MHz
LEF, rebuilt from a fresh checkout of commit 5f7df16, against each new LEF found the outline and all 1,093
pins the same (record of the spare cells). The trial's LEF has the base's outline and all pins too
(``scripts/compare_lef.py`` on the clean checkout's two LEFs), and only its obstructions differ.

Against release 1.3
-------------------

Release 1.3's figures are those of its release runs (record of release 1.3), and its port figures those of
the record of the pin plan; release 1.4's port figures are its ECO stage's report of the same layouts.

=============================== ===================== ===================== ===================== =====================
figure                          1,000 MHz, 1.3        1,000 MHz, 1.4        1,100 MHz, 1.3        1,100 MHz, 1.4
=============================== ===================== ===================== ===================== =====================
setup at SS                     +52.5 ps              +40.7 ps              +21.7 ps              +26.4 ps
hold at FF, SS                  +11.6, +34.4 ps       +10.5, +31.8 ps       +11.0, +26.1 ps       +11.8, +32.0 ps
shift setup at SS               +158.9 ps             +143.5 ps             +171.4 ps             +176.7 ps
port slack, worst setup at SS   triangle 99.7 ps      fill 73.2 ps          fill 31.3 ps          fill 42.1 ps
port slack, worst hold at FF    fill 17.1 ps          register 17.6 ps      register 18.2 ps      register 17.4 ps
port register skew at SS        12.7 ps               15.6 ps               11.2 ps               16.5 ps
``clk`` insertion, skew at SS   206.6 to 241.6, 35.0  222.2 to 259.3, 37.1  219.1 to 250.1, 31.0  227.7 to 263.9, 36.1
wire length                     554,748 um            567,789 um            551,515 um            567,731 um
routed cells                    72,444                73,806                73,390                74,112
SLVT share                      5.3%                  5.5%                  14.0%                 12.2%
power on the workload           69.3 mW               69.7 mW               76.0 mW               76.5 mW
static drop                     1.37%                 1.38%                 1.61%                 1.62%
band peak, gcells over 95%      88.9%, 0              91.7%, 0              88.9%, 0              88.6%, 0
band layers over 95% (gcells)   M2 1, M4 3, M6 322,   M2 2, M4 5, M6 320,   M4 9, M6 320, M7 231  M4 4, M6 320, M7 231
                                M7 231                M7 231
global-routing overflow         0                     0                     0                     0
spare groups, cells, share      none                  59, 1,121, 1.52%      none                  61, 1,159, 1.56%
farthest row point from a group none                  22.4 um               none                  22.0 um
scan flip-flops                 12,442                12,560                12,442                12,564
=============================== ===================== ===================== ===================== =====================

Setup at SS lost 11.8 ps at 1,000 MHz and gained 4.7 ps at 1,100 MHz. The trees, with 118 and 122 more
sinks, came out 9 to 18 ps later and 2.1 and 5.1 ps wider, and the spare groups took placement sites from the
logic around them; the runs do not separate the two causes, and the repair then worked on other paths in
each grade. Hold at FF at 1,000 MHz is now 0.5 ps over the 10 ps margin. Wire length rose by 2.4% and 2.9%,
which was not broken down further.

What was not run: ``make lanes`` and ``make memo-probe`` were not repeated for release 1.4 (the RTL differs
from release 1.3's only by ``METAL_REV``), nor were the six extra DRC draws; the trial has no release run
of its own.
