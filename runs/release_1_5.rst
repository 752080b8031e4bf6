Release 1.5
===========

Release 1.5 is commit 56ab69b, with the RTL of commit 44a11fb, and holds both speed grades and the
trial metal revision 1 of the 1,000 MHz grade. The repository has no tag for it; the commit alone names the
release. Since release 1.4 the block has register clock gating, idle gating and a clock gate for each
SRAM (commits de9de8f, 825f200, d1665bc and 44a11fb, whose messages name release 1.4's power table as the
reason), and a clock tree stage that hangs the memory gates on the register tree and slows the early leaves
(a964c09); the pins, outline, constraints, limits, testbench and the rest of the flow are release 1.4's.
The runs that led there are in the record of the power recovery. A fresh checkout of commit 794e5c9, with
``build`` linked to an empty scratch folder, ran both grades side by side::

    git clone REPOSITORY release && cd release && git checkout 794e5c9
    make signoff SIGNOFF_THREADS=6                  # 1,000 MHz, then metal revision 1
    make signoff GRADE=1100 SIGNOFF_THREADS=6

Both passed every check but the record, whose figures were still release 1.4's, and every own check::

    FAIL  record       13 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): standard_cell_power_mw
            fail excepted_endpoints: 5366, recorded as 5316 (within 0.02)
            fail power_mw: 45.307, recorded as 69.254 (within 1.39)
            fail setup_slack_ns: 0.031274, recorded as 0.052491 (within 0.02)
            fail synth_cells: 56380, recorded as 58582 (within 1.17e+03)
    SIGNOFF FAIL mattock_cvd (not signed off): 27 passed; failed: record; ...
    SIGNOFF FAIL mattock_cvd_1100 (not signed off): 27 passed; failed: record; ...
    own checks: PASS

The same checkout then renewed the figures of the checks that had moved (``signoff run CONFIG --only
power,slack,size,exceptions,placement,goals --record``, and ``--only power,size,exceptions --record`` for the
trial), and commits 4dc7f74, ca3372e and 56ab69b put them into ``runs/signoff.csv``. The
release runs ran in a second checkout at those commits, with ``build`` linked to the same folder, so on the
layouts that 794e5c9 had built::

    signoff run signoff/mattock_cvd_1100.toml --release -j 6 --out build/1100/signoff/release
    signoff run signoff/mattock_cvd.toml --release -j 6 --out build/signoff/release

The commits after 794e5c9 change documents, recorded figures and three scripts that check or measure but
build nothing (the power split, the views check and their make files), so the release commit builds the
same layouts. The checkouts stood outside the work tree, where sign-off finds no locked copy, so their lock
check had nothing to compare (N/A). The lock of all three configurations was checked in the work tree
(``--only lock``: PASS, 3 of 3 for each grade and 2 of 2 for the trial; ``signoff lock``: 0 of 38 locked
files missing or changed). The layouts equal those of the scratch runs on a964c09 in the record of the
power recovery: the synthesized netlists and ``flow/6_stitch.def`` are equal byte for byte, and the clock
tree, routing and ECO stages printed the same figures.

1,100 MHz grade
---------------

The release run gave SIGNOFF PASS::

    PASS  slack        33 of 33 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS mattock_cvd_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

1,000 MHz grade
---------------

The release run, at commit ca3372e, gave SIGNOFF PASS::

    PASS  slack        33 of 33 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS mattock_cvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Metal revision 1
----------------

The trial's run inside ``make signoff`` passed every check but the record::

    PASS  frozen       4 of 4 items passed, 314 s
    PASS  equiv        6 of 6 items passed, 647 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       15 of 18 items passed, 0 s
            fail excepted_endpoints: 5368, recorded as 5318 (within 0.02)
            fail power_mw: 45.307, recorded as 69.671 (within 1.39)
            fail synth_cells: 56587, recorded as 58349 (within 1.17e+03)

Its goals are the frozen check's counts: 0 cells added, removed, moved or resized. The ECO stage made the
nine edits of ``eco/metal_rev1.edits`` on the released layout, routed the changed nets and kept 39.7 ps of
hold at FF through the spare flip-flop, and the trial's own checks passed (the read-path check reads 1 with
bit 4 from ``spare_regs_g59_flop0``, the spares, the scan shift). Its record run renewed the three figures; the trial was not run again with them, for lack of
time before the release, so no run shows its SIGNOFF PASS with the renewed record.

Power
-----

The split of sign-off's power table (``make power-split``) and the idle measurement (``make idle-power``),
in mW at TT. The standard cells' rows add up to the report's ``power_mw`` less ``macro_power_mw``:

=============================================== ======== ======== ======== ========
workload, mW                                    1.4 1000 1.5 1000 1.4 1100 1.5 1100
=============================================== ======== ======== ======== ========
whole block (``power_mw``)                      69.67    45.31    76.49    49.24
SRAM allowance of the limits                    29.00    29.00    31.90    31.90
SRAM model's clock charge                       24.21    3.99     26.60    4.27
SRAM access power, switching and leakage        1.33     1.24     1.34     1.24
standard cells                                  15.14    11.08    16.65    11.83
clock tree buffers and inverters                3.66     3.02     3.98     2.84
clock gates                                     0.07     0.16     0.08     0.18
registers of u_memo, u_intake, u_fill           3.65     0.71     4.01     0.76
registers of u_assemble                         1.33     1.02     1.44     1.10
pass-through (registers and repeaters)          3.49     3.51     3.83     3.89
combinational cells                             2.27     2.11     2.56     2.44
buffers at the SRAM pins and SRAM gates         0.23     0.04     0.27     0.04
idle: standard cells                            7.97     3.38     8.81     3.43
idle: clock tree buffers and inverters          3.18     2.07     3.41     1.84
idle: SRAM model's clock charge                 24.21    0.00     26.63    0.00
=============================================== ======== ======== ======== ========

The standard cells fell by 26.8% and 29.0% on the workload, against the goal of 15%, and by 57.6% and 61.0%
when idle, against 50%. The SRAM model's clock charge fell by 20.2 and 22.3 mW; that is a saving of the
model, whose clock energy has no condition on ``ce_in``. The real saving of the memory clock path, the
buffers at the pins and their wire, is 0.20 and 0.23 mW.

Before and after
----------------

============================================ ====================== ======================
figure                                       1,000 MHz: 1.4 to 1.5  1,100 MHz: 1.4 to 1.5
============================================ ====================== ======================
setup at SS                                  +40.7 to +31.3 ps      +26.4 to +34.2 ps
hold at FF, at SS                            +10.5, +31.8 to        +11.8, +32.0 to
                                             +11.5, +31.5 ps        +10.3, +26.4 ps
shift setup at SS                            +143.5 to +204.3 ps    +176.7 to +107.6 ps
port register spread (sign-off)              15.6 to 14.7 ps        16.5 to 9.2 ps
clock tree at SS (own measurement)           222.2-259.3, 37.1 to   227.7-263.9, 36.1 to
                                             227.2-265.7, 38.4 ps   241.9-278.2, 36.3 ps
wire length                                  567,789 to 565,680 um  567,731 to 566,510 um
cells, synthesized and routed                58,475, 73,806 to      57,347, 74,112 to
                                             56,380, 73,476         55,660, 74,111
SLVT share                                   5.5% to 7.6%           12.2% to 15.6%
static drop                                  1.38% to 1.18%         1.62% to 1.38%
band peak                                    91.7% to 83.3%         88.6% to 86.1%
overflow                                     0 to 0                 0 to 0
spare groups, cells, reach                   59, 1,121, 22.4 um to  61, 1,159, 22.0 um to
                                             61, 1,159, 21.2 um     61, 1,159, 22.0 um
scan flip-flops                              12,560 to 12,564       12,564 to 12,564
clock gates                                  106 to 260             106 to 260
mutants, control mutants                     30/30, 19/20 to        30/30, 19/20 to
                                             30/30, 18/20           30/30, 18/20
============================================ ====================== ======================

The band's per-layer figures were not measured again. Both grades' LEFs equal release 1.4's in outline
and all 1,093 pins (``scripts/compare_lef.py``), and ``make views-compare`` and ``make views-check`` passed
for both grades on the clean checkout.

What was not run or stays open
------------------------------

- The trial's sign-off run was not repeated with its renewed record, so its SIGNOFF PASS rests on the run
  inside ``make signoff`` (all but record) and the record run.
- ``make lanes``, ``make memo-probe`` and the extra DRC seeds were not repeated.
- The new control mutant survivor and the open items of earlier releases are listed in the README.
