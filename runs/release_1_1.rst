Release 1.1
===========

Release 1.1 is commit 66fe75f, with the RTL of commit d284d09, and holds both speed grades. The repository
has no tag for it; the commit alone names the release. A fresh checkout of it, with ``build`` linked to an
empty scratch folder, ran in this order::

    git clone REPOSITORY release && cd release && git checkout 66fe75f
    make signoff
    signoff run signoff/mattock_cvd.toml --release -j 8 --out build/signoff/release
    make views-check
    make signoff GRADE=1100
    signoff run signoff/mattock_cvd_1100.toml --release -j 8 --out build/1100/signoff/release
    make views-check GRADE=1100
    make views-compare

The checkout stood in a scratch folder outside the work tree, where sign-off finds no shared lock, so its
lock check had nothing to compare (N/A in every run below). The lock of both configurations was checked
in the work tree at the same commit (``signoff run CONFIG --only lock``): 3 of 3 items passed for each.

Release 1.0 was commit 0a6947c (``runs/release.rst``). Between the two, the RTL and the testbench did not
change; the 1,000 MHz grade's constraints moved the core period into ``constraints/grade_1000.sdc``, and its
floorplan takes the pins from a table of release 1.0's. Its final DEF from this checkout is byte for byte
the DEF of release 1.0's run.

1,000 MHz grade
---------------

``make signoff`` ended in SIGNOFF PASS and the own checks passed; the release run on its result ended in
SIGNOFF PASS too. The release run's report, in part::

    PASS  coverage     3 of 3 items passed, 306 s
    PASS  bench        16 of 16 items passed, 422 s
    PASS  slack        36 of 36 items passed, 446 s
    PASS  gatesim      24 of 24 items passed, 870 s
    PASS  drc          3 of 3 items passed, 969 s
    PASS  ir           2 of 2 items passed, 1018 s
    PASS  mutants      2 of 2 items passed, 1068 s
    PASS  clocks       16 of 16 items passed, 1097 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both runs gave the same figures, equal to release 1.0's: setup at SS +26.4 ps (shift +179.5 ps), hold
+10.2 ps at FF and +30.9 ps at SS, port register skew 12.3 ps, static drop 1.40% (9.8 mV), 58,582
synthesized and 73,235 routed cells, 68.9 mW on the workload (54.5 mW in the SRAMs), 667 triangles per
1,000 cycles at a latency of 8, coverage 100% of lines and 98.8% of branches, 30 of 30 and 19 of 20 mutants,
and DRC without a violation (40,126 stock markers). Own checks: SLVT 4.5%, ``clk`` insertion 246.8 to
281.5 ps and skew 34.6 ps at SS, no global-routing overflow, no gcell over 95% in the band (peak 91.7%),
every scan chain shifts, no unknown control output after both resets. ``make views-check`` passed.

1,100 MHz grade
---------------

``make signoff GRADE=1100`` ended in SIGNOFF OPEN, with every failing item on ``signoff/pending``, and the own
checks passed. Its final DEF is byte for byte that of the grade's sign-off run at commit d517475
(``runs/grade_1100.rst``). The release run, where nothing may be open, ended in SIGNOFF FAIL on the same
items::

    FAIL  bench        15 of 16 items passed, 393 s
            fail run/test=miss,walk_engines: BENCH FAIL, after: ERROR at 1623.895 ns, cycle 1784: latency 36
            cycles over the limit of 8 for hit tag 005e slot 0 triangle 2 taken at cycle 1748
    ERROR coverage     1 of 2 items passed, 204 s
    ERROR mutants      0 of 1 items passed, 514 s
    PASS  slack        36 of 36 items passed, 510 s
    PASS  ir           2 of 2 items passed, 786 s
    FAIL  gatesim      22 of 24 items passed, 839 s
    PASS  drc          3 of 3 items passed, 904 s
    PASS  clocks       16 of 16 items passed, 1140 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL mattock_cvd_1100 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

The grade is therefore not signed off. The cause of the four items is in ``runs/grade_1100.rst``, section
Testbench at 909 ps. Both runs gave the same figures: setup at SS +31.2 ps (shift +123.0 ps), hold
+10.8 ps at FF and +29.5 ps at SS, port register skew 8.0 ps, static drop 1.62% (11.3 mV), 57,611
synthesized and 73,367 routed cells, 76.1 mW on the workload (59.8 mW in the SRAMs), 667 triangles per
1,000 cycles at a latency of 8 (666 on random memo hits), and DRC without a violation (38,892 stock
markers). Own checks: SLVT 13.0%, ``clk`` insertion 250.7 to 284.1 ps and skew 33.4 ps at SS, no
global-routing overflow, no gcell over 95% in the band (peak 88.9%), every scan chain shifts, no unknown
control output after both resets.

``make views-check GRADE=1100`` passed (netlist worst hold at FF 4.0 ps without an input driver), and
``make views-compare`` passed: the same outline and all 1,093 pins in both grades' LEFs.
