Release 1.2
===========

Release 1.2 is commit a31fa20, with the RTL of commit d284d09, and holds both speed grades. The repository
has no tag for it; the commit alone names the release. Since release 1.1 only the testbench, the grade's
design description and their checks changed: the miss test's memo-hit precondition and the new case
``memo_drop`` (``runs/miss_precondition.rst``), ``design_1100.json`` now running ``memo_drop`` as
``design.json`` does, and ``signoff/pending`` cleared. The testbench is no longer part of the locked copy;
the lock holds the two limits files. A fresh checkout of the commit, with ``build`` linked to an empty
scratch folder, ran in this order::

    git clone REPOSITORY release && cd release && git checkout a31fa20
    make signoff
    signoff run signoff/mattock_cvd.toml --release -j 8 --out build/signoff/release
    make views-check
    make signoff GRADE=1100
    signoff run signoff/mattock_cvd_1100.toml --release -j 8 --out build/1100/signoff/release
    make views-check GRADE=1100
    make views-compare

The checkout stood in a scratch folder outside the work tree, where sign-off finds no locked copy, so its
lock check had nothing to compare (N/A in every run below). The lock of both configurations was checked in
the work tree at the same commit (``signoff run CONFIG --only lock``): 2 of 2 items passed for each.

Layouts against release 1.1
---------------------------

Release 1.1 (commit 66fe75f) was rebuilt on the same machine from a fresh checkout with ``make backend`` and
``make backend GRADE=1100``, and its outputs were compared with release 1.2's:

============================================ ============= =============
file                                         1,000 MHz     1,100 MHz
============================================ ============= =============
``flow/8_route.def``, ``flow/10_eco.def``    equal         equal
``flow/10_eco.v``                            equal         equal
hand-off views: LEF, netlist, SPEF, Liberty  equal         equal
and constraints at SS and FF
``flow/11_final.gds`` and the view's GDS     equal records equal records
============================================ ============= =============

Every file but the GDS is equal byte for byte (``sha256sum``). The GDS files differ only in the write
times that each library and cell header carries: ``scripts/compare_gds.py`` reads both record by record
with those fields left out and finds all records equal (13,857,576 at 1,000 MHz and 13,783,549 at
1,100 MHz, for the flow's GDS and the view's alike). It reported a difference on a copy with one bit
flipped. So the flow and both layouts are release 1.1's, and
every layout figure below equals release 1.1's.

1,000 MHz grade
---------------

``make signoff`` ended in SIGNOFF PASS and the own checks passed; the release run on its result ended in
SIGNOFF PASS too. The release run's report, in part::

    PASS  bench        16 of 16 items passed, 657 s
    PASS  slack        36 of 36 items passed, 840 s
    PASS  coverage     3 of 3 items passed, 1007 s
    PASS  gatesim      24 of 24 items passed, 1178 s
    PASS  ir           2 of 2 items passed, 1217 s
    PASS  drc          3 of 3 items passed, 1235 s
    PASS  mutants      2 of 2 items passed, 1330 s
    PASS  clocks       16 of 16 items passed, 1598 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both runs gave the same figures: setup at SS +26.4 ps (shift +179.5 ps), hold +10.2 ps at FF and +30.9 ps
at SS, port register skew 12.3 ps, static drop 1.40% (9.8 mV), 58,582 synthesized and 73,235 routed cells,
69.0 mW on the workload (54.5 mW in the SRAMs), 667 triangles per 1,000 cycles at a latency of 8, 667 on
random memo hits, coverage 100% of lines and 98.8% of branches, 30 of 30 and 19 of 20 mutants (the fill
generation bit survives), and DRC without a violation (40,126 stock markers). Own checks: SLVT 4.5%, ``clk``
insertion 246.8 to 281.5 ps at SS, no global-routing overflow, no gcell over 95% in the band (peak 91.7%),
every scan chain shifts, no unknown control output after both resets. ``make views-check`` passed.

The workload's power moved from 68.9 to 69.0 mW on the same layout, because the testbench's workload run
now settles the memo before its phases 1 and 3; ``record`` holds it within 2% of ``runs/signoff.csv``.

1,100 MHz grade
---------------

``make signoff GRADE=1100`` ended in SIGNOFF PASS and the own checks passed; the release run on its result
ended in SIGNOFF PASS too. The grade is signed off for the first time. The release run's report, in part::

    PASS  bench        16 of 16 items passed, 541 s
    PASS  slack        36 of 36 items passed, 616 s
    PASS  coverage     3 of 3 items passed, 691 s
    PASS  ir           2 of 2 items passed, 932 s
    PASS  gatesim      24 of 24 items passed, 1090 s
    PASS  drc          3 of 3 items passed, 1290 s
    PASS  mutants      2 of 2 items passed, 1394 s
    PASS  clocks       16 of 16 items passed, 1520 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both runs gave the same figures: setup at SS +31.2 ps (shift +123.0 ps), hold +10.8 ps at FF and +29.5 ps
at SS, port register skew 8.0 ps, static drop 1.62% (11.3 mV), 57,611 synthesized and 73,367 routed cells,
76.0 mW on the workload (59.8 mW in the SRAMs), 667 triangles per 1,000 cycles at a latency of 8, 667 on
random memo hits, coverage 100% of lines and 98.8% of branches, 30 of 30 and 19 of 20 mutants (the fill
generation bit survives, as at 1,000 MHz), and DRC without a violation (38,892 stock markers). Own checks:
SLVT 13.0%, ``clk`` insertion 250.7 to 284.1 ps at SS, no global-routing overflow, no gcell over 95% in the
band (peak 88.9%), every scan chain shifts, no unknown control output after both resets. ``make
views-check GRADE=1100`` passed.

Against release 1.1 the testbench items moved from open to passed: the run
``+test=miss,walk_engines,memo_drop`` and its two gate-level runs pass, and coverage and mutants were
measured at the grade for the first time, at the 1,000 MHz grade's figures. The workload's power moved from
76.1 to 76.0 mW and random memo hits from 666 to 667 triangles per 1,000 cycles, both from the settled
workload run. ``signoff/pending`` is empty.

Both grades
-----------

``make views-compare`` passed: both grades' LEFs have the same outline and all 1,093 pins the same, with
direction, use and shapes.

``make lanes`` on the testbench of this commit passed every run at three and four lanes, with 1,000
triangles per 1,000 cycles, a latency of 7 and 986 on random memo hits.
