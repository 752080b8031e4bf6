Release 1.3
===========

Release 1.3 is commit 5f7df16, with the RTL of commit d284d09, and holds both speed grades. The repository
has no tag for it; the commit alone names the release. Since release 1.2 the pins are placed by the pin
plan (specification, section Pin plan), the clock trees are built from SLVT buffers with a skew bound of
20 ps at both grades, memories whose nearest ungated leaf stands far off are clocked from a level up, and
the layout measurement also reads the congestion in front of the pin edges; the RTL, the testbench, the
constraints and both grades' limits are unchanged. The runs that led there are in the record of the pin
plan. A fresh checkout of the commit, with ``build`` linked to an empty scratch folder, ran both grades side
by side, each in this order::

    git clone REPOSITORY release && cd release && git checkout 5f7df16
    make signoff GRADE=G
    signoff run CONFIG --release -j 8 --out BUILD/signoff/release
    make views-check GRADE=G

and then ``make views-compare``. The checkout stood in a scratch folder outside the work tree, where
sign-off finds no locked copy, so its lock check had nothing to compare (N/A in every run below). The lock
of both configurations was checked in the work tree at the same commit (``signoff run CONFIG --only
lock``).

The clean checkout's layouts equal those of the whole sign-off run made in the work tree before the
release commit (the run that ``runs/signoff.csv`` records): ``flow/8_route.def``, ``flow/10_eco.def``,
``flow/10_eco.v`` and the LEF, netlist, Liberty and constraints views are equal byte for byte at both
grades, and the sign-off figures are the same.

1,000 MHz grade
---------------

``make signoff`` ended in SIGNOFF PASS, and the own checks passed. Its report, in part::

    PASS  bench        16 of 16 items passed, 940 s
    PASS  slack        36 of 36 items passed, 1105 s
    PASS  gatesim      24 of 24 items passed, 1550 s
    PASS  ir           2 of 2 items passed, 1884 s
    PASS  drc          3 of 3 items passed, 2053 s
    PASS  mutants      2 of 2 items passed, 2172 s
    PASS  clocks       16 of 16 items passed, 2198 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures: setup at SS +52.5 ps (shift +158.9 ps), hold +11.6 ps at FF and +34.4 ps at SS, port register skew
12.7 ps, static drop 1.37% (9.6 mV), 58,582 synthesized and 72,444 routed cells, 554,748 um of wire, 69.3 mW
on the workload (54.5 mW in the SRAMs), 667 triangles per 1,000 cycles at a latency of 8, 667 on random memo
hits, coverage 100% of lines and 98.8% of branches, 30 of 30 and 19 of 20 mutants (the fill generation bit
survives), and DRC without a violation (38,593 stock markers). Own checks: SLVT 5.3%, ``clk`` insertion
206.6 to 241.6 ps and skew 35.0 ps at SS, no global-routing overflow, no gcell over 95% in the band (peak
88.9%), every scan chain shifts, no unknown control output after both resets.

The release run on its result ended in SIGNOFF PASS too, with the same figures. Its report, in part::

    PASS  bench        16 of 16 items passed, 603 s
    PASS  slack        36 of 36 items passed, 972 s
    PASS  ir           2 of 2 items passed, 1408 s
    PASS  gatesim      24 of 24 items passed, 1433 s
    PASS  drc          3 of 3 items passed, 1541 s
    PASS  mutants      2 of 2 items passed, 1651 s
    PASS  clocks       16 of 16 items passed, 1972 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make views-check`` passed: every view loaded, and the GDS read back in full.

1,100 MHz grade
---------------

``make signoff GRADE=1100`` ended in SIGNOFF PASS, and the own checks passed. Its report, in part::

    PASS  bench        16 of 16 items passed, 794 s
    PASS  slack        36 of 36 items passed, 1096 s
    PASS  gatesim      24 of 24 items passed, 1811 s
    PASS  ir           2 of 2 items passed, 1927 s
    PASS  drc          3 of 3 items passed, 2050 s
    PASS  mutants      2 of 2 items passed, 2171 s
    PASS  clocks       16 of 16 items passed, 2217 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures: setup at SS +21.7 ps (shift +171.4 ps), hold +11.0 ps at FF and +26.1 ps at SS, port register skew
11.2 ps, static drop 1.61% (11.3 mV), 57,611 synthesized and 73,390 routed cells, 551,515 um of wire,
76.0 mW on the workload (59.8 mW in the SRAMs), 667 and 667 triangles per 1,000 cycles, latency 8, coverage
100% and 98.8%, 30 of 30 and 19 of 20 mutants, DRC without a violation (38,441 stock markers). Own checks:
SLVT 14.0%, ``clk`` insertion 219.1 to 250.1 ps and skew 31.0 ps at SS, no global-routing overflow, no gcell
over 95% in the band (peak 88.9%), every chain shifts, no unknown control output.

The release run on its result ended in SIGNOFF PASS too, with the same figures. Its report, in part::

    PASS  bench        16 of 16 items passed, 790 s
    PASS  slack        36 of 36 items passed, 846 s
    PASS  gatesim      24 of 24 items passed, 1448 s
    PASS  ir           2 of 2 items passed, 1487 s
    PASS  drc          3 of 3 items passed, 1595 s
    PASS  mutants      2 of 2 items passed, 1686 s
    PASS  clocks       16 of 16 items passed, 1775 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make views-check GRADE=1100`` passed.

Pins and views of both grades
-----------------------------

``make views-compare`` in the clean checkout passed: the LEF comparison found the outline and all 1,093 pins
the same, with direction, use and shapes, and the pin-order check passed on both LEFs (every bus contiguous
on its edge and in bit order, on the track grid, the handshake pins and field runs as planned) and found
both grades' 1,091 signal pins the same in place and layer::

    PASS pins: all 1093 pins the same, with direction, use and shapes
    compare: PASS
    pin order: PASS build/views/mattock_cvd.lef
    pin order: PASS build/1100/views/mattock_cvd.lef
    pin order: PASS both files have the same 1091 pins, in place and layer

The lock check in the work tree at the release commit passed for both configurations (2 of 2 items each).

Against release 1.2
-------------------

Release 1.2's figures are those of its release runs (record of release 1.2); port slack, clock spread and
edge congestion of both releases are in the record of the pin plan.

=============================== ===================== ===================== ===================== =====================
figure                          1,000 MHz, 1.2        1,000 MHz, 1.3        1,100 MHz, 1.2        1,100 MHz, 1.3
=============================== ===================== ===================== ===================== =====================
setup at SS                     +26.4 ps              +52.5 ps              +31.2 ps              +21.7 ps
hold at FF, SS                  +10.2, +30.9 ps       +11.6, +34.4 ps       +10.8, +29.5 ps       +11.0, +26.1 ps
shift setup at SS               +179.5 ps             +158.9 ps             +123.0 ps             +171.4 ps
port register skew at SS        12.3 ps               12.7 ps               8.0 ps                11.2 ps
``clk`` insertion, skew at SS   246.8 to 281.5, 34.6  206.6 to 241.6, 35.0  250.7 to 284.1, 33.4  219.1 to 250.1, 31.0
wire length                     555,564 um            554,748 um            551,649 um            551,515 um
routed cells                    73,235                72,444                73,367                73,390
SLVT share                      4.5%                  5.3%                  13.0%                 14.0%
power on the workload           69.0 mW               69.3 mW               76.0 mW               76.0 mW
static drop                     1.40%                 1.37%                 1.62%                 1.61%
band peak, gcells over 95%      91.7%, 0              88.9%, 0              88.9%, 0              88.9%, 0
band layers over 95% (gcells)   M4 3, M6 322, M7 231  M2 1, M4 3, M6 322,   M4 2, M6 320, M7 231  M4 9, M6 320, M7 231
                                                      M7 231
global-routing overflow         0                     0                     0                     0
=============================== ===================== ===================== ===================== =====================
