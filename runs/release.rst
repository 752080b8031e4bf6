Release 1.0
===========

Release 1.0 is commit 0a6947c, with the RTL of commit d284d09. The repository has no tag for it; the
commit alone names the release. A fresh checkout of it,
with ``build`` linked to an empty scratch folder, ran the whole rebuild and sign-off, and then the release
bars and the views' load check on its result::

    git clone REPOSITORY release && cd release && git checkout 0a6947c
    make signoff
    signoff run signoff/mattock_cvd.toml --release -j 8 --out build/signoff/release
    make views-check

An earlier candidate, commit 7f9bcc6, passed the same runs, but a release run counted only the twelve runs
of ``design.json`` then, and left the tests ``bank_order``, ``reset_port`` and ``walk_engines`` out. Commit
0a6947c runs those tests inside the twelve runs and changes no RTL, constraint or flow script. A clean
``make signoff`` of commit 7ccc0db, whose build inputs equal those of 7f9bcc6, was run again on this machine
first and gave the same figures, with the miss queue mutant as the second survivor. The routed DEF of the
two rebuilds is the same file, and so is the layout picture.

Result
------

Both sign-off runs end in SIGNOFF PASS, and the own checks pass. The design is signed off::

    make signoff:  SIGNOFF PASS mattock_cvd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                   own checks: PASS
    --release:     SIGNOFF PASS mattock_cvd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines from the release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 380 s
    PASS  bench        16 of 16 items passed, 395 s
    PASS  slack        36 of 36 items passed, 572 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed, 880 s
    PASS  gatesim      24 of 24 items passed, 882 s
    PASS  drc          3 of 3 items passed, 996 s
            note: the deck ran on 74 of the die's 368 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1085 s
            note: survivor 96 (control): rtl/cvd_fill.sv:443: u_fill.slot_store[3].generation[0] stuck at 0
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_triangles_per_kilocycle=667 bench_hit_latency_cycles=8 synth_cells=58582
             die_area_um2=35138 cell_area_um2=10557 power_mw=68.949 setup_slack_ns=0.026372
             hold_slack_ns=0.010243

The figures equal those recorded in ``runs/signoff.csv`` from the run of commit c3df12e, because the flow
repeats exactly at four router threads. The release run's mutation check caught 30 of 30 mutants over all
modules and 19 of 20 in control logic, and its coverage check found 100% of lines and 98.8% of branches.

============================================ ============== ===========================================
figure                                       release run    limit
============================================ ============== ===========================================
setup at SS, ``func``                        +26.4 ps       0
hold at FF, both modes                       +10.2 ps       0, and 10 ps kept for flat timing
hold at SS, both modes                       +30.9 ps       0
setup at SS, ``shift``                       +179.5 ps      0
skew at the port registers, ``clk`` at SS    12.3 ps        50 ps
static drop, worst rail                      1.40%          3%
cells, synthesized and routed                58,582, 73,235 about 50,000 placed, at most 100,000
die area                                     35,137.6 um2   35,138 um2
triangles per 1,000 cycles, latency          667, 8 cycles  at least 500, at most 8
power at TT on the workload                  68.9 mW        reported (an estimate)
============================================ ============== ===========================================

The flow's own reports on the way: setup at SS +22.1 ps after placement, +38.0 ps after the tree, +16.2 ps
at routing and +19.5 ps after the ECO stage, whose hold repair took FF hold to +11.4 ps in its own timing.
The own layout measurement of the final layout gives 0 gcell edges over the adjusted capacity, no gcell of
the pass-through band over 95% (peak 91.7%), an SLVT share of 4.5% and a ``clk`` tree of 246.8 to 281.5 ps
with 34.6 ps of skew at SS.

Views
-----

``make views-check`` on the release's views passed. Both models loaded with the LEF in the check's top
netlist, and the netlist with its parasitics and each corner's constraints::

    views-check: model ss: signal pins: the same 1091 in LEF and Liberty
    views-check: model ff: launch to hit_valid hold slack 79.8 ps
    views-check: netlist ss: worst setup slack 19.2 ps, worst hold slack 14.4 ps
    views-check: netlist ff: worst setup slack 277.5 ps, worst hold slack 3.5 ps
    views-check: gds: standard cells: 243 of 243 types have a layout
    views-check: gds: 2 cells left empty as allowed: fakeram_256x128, fakeram_256x64
    views-check: gds: labels: 1093 names on the top cell, 1093 pins in the LEF
    views-check: PASS

The worst hold of the netlist at FF, +3.5 ps, is ``scan_in[8]`` with no input driver, which the plan's
section Hold margin discusses.

DRC on other windows
--------------------

Sign-off's DRC check runs the deck on a fifth of the die's 368 windows, 74 of them, drawn by a seed. On the
release's layout it ran six more times, each with another draw::

    for seed in 2 3 4 5 6 7; do
        signoff run signoff/mattock_cvd.toml --only drc --seed $seed -j 3 --out build/signoff/drc-seed$seed
    done

Every run passed, with no violation in its 74 windows and 38,586 to 41,217 markers in the 13 or 14 rules
that stock blocks break too. The draws overlap, so the seven runs together do not cover the whole die.

Not checked
-----------

DRC judged seven draws of 74 of the die's 368 windows, and the rest of the die was not checked. The SRAMs
are black boxes in LVS and DRC and have typical-only timing views, so every figure through them is an
estimate. The fill generation mutant survives without a proof.
