Register bridge: reset faults, and the layouts that followed
============================================================

Two faults of the register bridge touched every block: a configuration reset that cut a pending request
loaded ``reg_rdata`` without an acknowledge, and a request held through a core reset could hang when the
bridge saw the core's new acknowledge before it saw the end of the reset. The RTL mend is commit b918e2a;
this record keeps the runs that showed both faults and their mends, the layouts of the three blocks and
the metal revision trial that followed, and the figures of the two crossings that the second fault
turned on.

The configuration reset
-----------------------

The locked testbench's configuration-domain monitor checks that ``reg_rdata`` changes only at an edge at
which ``reg_ack`` rises (commit 6e2547d copies it in). The simulator's run of all twelve testbench runs at
a 1 ns core period (``tests/run_bench.sh``):

====================================== ===================================================================
RTL                                    ``cfg_reset`` run
====================================== ===================================================================
before the mend (commit 46ac091's)     BENCH FAIL, three errors: ``reg_rdata changed from c0c00000 to
                                       00000000`` at 1,038 ns and ``from 00000000 to 00000010`` at 1,774
                                       and 2,070 ns, each with ``cfg_rst_n`` low and ``reg_ack`` low
after (commit b918e2a)                 BENCH PASS; the other eleven runs pass with both
====================================== ===================================================================

The mend: ``accept`` in ``cvd_reg_bridge`` now also requires that neither the port flip-flop's reset
(``cfg_port_rst``) nor the logic's (``cfg_rst``) is applied, so no acknowledge is taken at an edge at which
either is, and the read-data register, which has no reset, keeps its value. ``start`` was left as it is:
a request that starts at edge 3 of a configuration reset is dropped at edge 4, which the interface's
table allows for a request that the reset meets.

The order of the two crossings
------------------------------

The bridge marked as stale every acknowledge that it saw together with the core reset. As the reset ends,
the copy of the reset falls one core cycle before the core can raise the acknowledge of a held request,
and the two pass separate two-flop synchronizers on ``cfg_clk``; if one ``cfg_clk`` edge saw the new
acknowledge while it still saw the reset, the mark stayed set as long as the acknowledge, which stayed high
as long as the request, which waited for an acknowledge that the mark refused.

The mend makes the bridge independent of the order: it marks as stale only an acknowledge that is already
high at the first edge at which it sees the reset (a flip-flop ``reset_seen`` holds the last sample of the
reset), so an acknowledge raised as the reset ends is taken once the end is seen. The constraints are
unchanged.

``make bridge-order`` (``tests/bridge/order_tb.sv``, in CI as ``ci-bridge``) shows it: the project's reset
synchronizers, bridge and register file, connected as in the top level, with a transport delay on the
reset copy or on the acknowledge on its way to the bridge. Each trial raises a read of ``ID`` 1.2 ns
before ``rst_n`` falls and holds it through a core reset of 60 to 63 ns; the configuration clock's phase
moves by 1 ps a trial and the reset's length by a core period, so that 1,000 trials place the reset's end
at 1,000 points of a configuration period. A trial fails if ``reg_ack`` does not rise within 400 ns of the
reset's end, if ``reg_rdata`` is then not the ``ID``, or if ``reg_rdata`` changes without an acknowledge.
``make bridge-order-bad`` runs the same test on a copy whose stale rule is the former one. Trials that hung,
of 1,000 for each pair of delays:

========================= ========================= =================== ===================
reset copy delayed by     acknowledge delayed by    former stale rule   mended bridge
========================= ========================= =================== ===================
0                         0                         0                   0
0.99 ns                   0                         0                   0
1.03 ns                   0                         7                   0
2.0 ns                    0                         250                 0
3.5 ns                    0                         625                 0
0                         1.03 ns                   0                   0
========================= ========================= =================== ===================

The former rule hangs as soon as the reset copy's path is longer than the acknowledge's by more than a
core period, and never below it, as the fault's reasoning said. The test is zero-delay apart from the two
transport delays, so it shows no metastable settling; the mended bridge does not depend on the order, so
settling cannot bring the hang back. The test is written in picoseconds because the simulator keeps no
delay finer than a module's time unit (``tools/README.rst``).

The two paths in sign-off's timing
----------------------------------

Both crossings into the bridge's synchronizers are bounded by the func constraints'
``set_max_delay -ignore_clock_latency`` of one core period, with hold dropped. Their slack against that
bound, from the endpoint table of the sign-off runs below (``timing/func/SS/sta.tsv`` and
``timing/func/FF/sta.tsv`` in each run's folder, the rows of ``u_reg_bridge.ack_sync.stage_1$_DFF_P_/D``
from ``u_regs.ack_level$_DFFE_PP_/QN`` and of ``u_reg_bridge.reset_sync.stage_1$_DFF_P_/D`` from
``core_rst_flop$_DFF_P_/QN``):

=========== ====== =================== =================== ============================================
block       corner acknowledge path    reset copy path     reset copy minus acknowledge, in arrival
=========== ====== =================== =================== ============================================
1,000 MHz   SS     879.2 ps of 1,000   888.6 ps of 1,000   9.4 ps earlier
1,000 MHz   FF     938.4 ps            943.6 ps            5.3 ps earlier
1,100 MHz   SS     787.9 ps of 909             793.7 ps of 909             5.8 ps earlier
1,100 MHz   FF     847.4 ps             851.1 ps             3.7 ps earlier
three lanes SS     883.7 ps of 1,000   883.8 ps of 1,000   0.1 ps earlier
three lanes FF     941.0 ps            941.8 ps            0.8 ps earlier
=========== ====== =================== =================== ============================================

Each path's slack leaves it about 60 to 120 ps of its period (the bound less the slack), and
the two stand within 10 ps of each other in every block. Sign-off checks only the upper bound; nothing in
the constraints orders the two paths, and since commit b918e2a the bridge does not need an order.

Layouts
-------

The first layouts of the mended RTL (work tree at commit 46b3c19, flow unchanged, 4 router threads) missed
three closure targets:

================ ================================================================= ==================
block            miss                                                              layout measurement
================ ================================================================= ==================
1,000 MHz        tree skew 47.6 ps at SS: directory memory earliest (243.3 ps),    ``make measure``
                 fill buffer's gated registers latest (290.9 ps)
1,100 MHz        none: skew 33.5 ps, no overflow                                   ``make measure``
three lanes      global routing overflowed 3 gcell edges at the routing stage      routing stage
================ ================================================================= ==================

What was tried, in order (runs on the work tree; the flow column gives the committed state each led to):

- Derivative: the overflow stood over the top of stream bank 2 (x 108.9 to 110.6 um, y 150.5 um), one
  track over on 3 edges. The router's own rounds ended at 6 of 50, also with ``-congestion_iterations``
  given and with timing off in the router (``-critical_nets_percentage 0``: 4 edges). The global router's
  use of M6, the only horizontal layer over a bank, was 96 to 100% of the reserved capacity in the banks'
  top 10 um and 65 to 80% 15 to 25 um lower; in release 1.6's layout the same rows ran at 84 to 100%
  (106 nets on M6 over bank 1's top: 43 of the fill unit's, 24 of the stream unit's, 26 port nets). A
  region adjustment of M6 over the banks' top 10 um (0.35) gave 53 overflowing edges and was dropped. A
  cap of 30% on the cell density of the core's top 10 um during global placement (``north_strip_um``,
  ``north_strip_density`` in the derivative's level file) gave no overflow at the routing stage.
- Derivative: the final layout then measured 2 gcell edges over at the east edge below the pass-through
  band. 222 of the 258 ``ray_state_out`` port buffers stood below the band, outside the fenced slices of
  their registers, which the floorplan makes before the buffers exist; ``stitch.tcl`` now joins each
  pass-through port buffer to its register's slice (516 in each block). No overflow after.
- 1,000 MHz: a step at the tree that moved clock gates whose registers all came 10 ps past the median a
  level up moved 74 gates at 1,000 MHz and 55 at 1,100 MHz, and the measured skew went to 69.7 and
  70.2 ps (the cause was not traced further). Limited to gates 20 ps late, with the new
  buffer beside the former driver and kept only where it narrowed the spread of all sinks, it moved the
  fill buffer's gate and the measured skew was 52.9 ps. Both were dropped. A resizing step in the ECO
  stage, judged on the routing stage's parasitics with the derates, cut the spread it saw from 41.7 to
  35.4 ps, while the layout measurement read 41.6 ps. The step now takes the skew as the measurement takes
  it (clock latency report at SS, no derates); with the pass-through buffers in their slices the
  1,000 MHz tree measured 36.8 ps with no resize, the 1,100 MHz tree went from 39.7 to 34.4 ps with three
  resizes and the derivative's from 38.3 to 32.8 ps with one.

Measured on the work tree's final layouts of commit 58bb992 (``make measure``):

========================================= ============ ============ ============
figure                                    1,000 MHz    1,100 MHz    three lanes
========================================= ============ ============ ============
clk insertion at SS                       218.8 to     225.2 to     237.8 to
                                          255.6 ps     259.6 ps     270.6 ps
clk skew at SS                            36.8 ps      34.4 ps      32.8 ps
global routing overflow                   0            0            0
band peak (summed use)                    94.4%        89.2%        85.7%
SLVT share                                6.0%         15.3%        5.7%
ECO stage: setup at SS, hold at FF        +23.7, +12.4 +25.3, +11.4 +17.2, +11.4
========================================= ============ ============ ============

Sign-off
--------

A fresh clone of commit 1abc09b for each block, with ``build`` an empty folder, ran (two at a time)::

    make signoff RECORD=1 SIGNOFF_THREADS=6               # 1,000 MHz, then metal revision 1
    make signoff RECORD=1 GRADE=l3 SIGNOFF_THREADS=6      # the derivative, then
    make signoff RECORD=1 GRADE=1100 SIGNOFF_THREADS=6

``RECORD=1`` gives each sign-off run ``--record``, which writes its main figures into ``runs/signoff.csv``
and leaves the record item with nothing to judge; the renewed rows are committed after these runs. The
clones stand outside the work tree, where sign-off finds no locked copy (lock N/A). Each block's final DEF
equals the work tree's of the same commit byte for byte (``cmp``), and so do the netlists and parasitics
that the idle power reads.

1,000 MHz::

    PASS  equiv        6 of 6 items passed, 112 s
    PASS  slack        33 of 33 items passed, 522 s
    PASS  power        4 of 4 items passed, 762 s
    PASS  bench        16 of 16 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1376 s
    PASS  mutants      2 of 2 items passed, 1476 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mattock_cvd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks: PASS

Metal revision 1, made by the same ``make signoff`` on that layout with the edit list of commit 9a1c567::

    eco: 9 edits, 567283 instances unchanged
    eco: slow setup WNS 23.7 ps, TNS 0.0 ps, hold WNS 35.8 ps, TNS 0.0 ps
    eco: fast setup WNS 266.3 ps, TNS 0.0 ps, hold WNS 12.4 ps, TNS 0.0 ps
    PASS  frozen       4 of 4 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mattock_cvd_metal_rev1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    metal-rev: FAIL bit 4: 0 instances match the register spare_regs_g59_flop0
    metal revision own checks: FAIL

The trial's own read-path check still named release 1.6's spare flip-flop, so ``make signoff`` ended with
exit 2 on it while every sign-off check of both runs passed. Commit b4d27be takes the flip-flop from the
edit list; ``make metal-own-checks`` in the same clone at that commit, on the same trial layout, then
passed (``METAL_REV`` reads 0x01 with bit 4 from ``spare_regs_g57_flop0``, 59 spare groups, every chain
shifts). ``make views-check`` in the same clone passed.

Three lanes::

    PASS  equiv        6 of 6 items passed, 146 s
    PASS  bench        16 of 16 items passed, 217 s
    PASS  slack        33 of 33 items passed, 814 s
    PASS  power        4 of 4 items passed, 822 s
    PASS  drc          3 of 3 items passed, 1520 s
    PASS  mutants      2 of 2 items passed, 1683 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mattock_cvd_l3: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks: PASS

The renamed views passed their check (``views-check: PASS``), and the derivative's pins, by name, layer
and place, equal those of release 1.6's routed layout (the DEF's pin section, compared with the layout
that commit 529a32f builds). The two-lane floorplan's pins equal release 1.6's too.

1,100 MHz::

    PASS  equiv        6 of 6 items passed, 178 s
    PASS  bench        16 of 16 items passed, 548 s
    PASS  slack        33 of 33 items passed, 635 s
    PASS  drc          3 of 3 items passed, 1344 s
    PASS  power        4 of 4 items passed, 1386 s
    PASS  mutants      2 of 2 items passed, 1456 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mattock_cvd_1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks: PASS

``make views-check GRADE=1100`` passed in its clone. ``make views-compare`` in the 1,000 MHz clone, with the
1,100 MHz clone's build beside it, found the same outline and all 1,093 pins in both LEFs and both in the
pin plan's order; ``make views-merge GRADE=l3`` there, with the derivative's clone's build, merged both
blocks' GDS with no name collision (289 cells, tops ``mattock_cvd`` and ``mattock_cvd_l3``).

Mutants and coverage, from the runs' reports: at 1,000 and 1,100 MHz lines 100%, branches 98.8%, mutants 30
of 30 and 18 of 20 of the control draw; at three lanes 99.2%, 98.4%, 28 of 30 and 18 of 20, the same as
release 1.6's. Each draw holds one mutant of the bridge, ``req_level`` stuck at 1, caught by the tags run,
and none on the changed lines (``accept``, ``reset_seen``, ``stale``); that a wrong stale rule is caught is
shown by ``make bridge-order-bad``, not by the locked testbench.

Release bars
------------

With the renewed rows committed (commit f90d671, which changes documents, the table and the trial's own
check only), each clone was checked out at that commit and sign-off ran with the release bars on the same
builds, two at a time, each with its own output folder::

    signoff run signoff/mattock_cvd.toml --release -j 6 --out build/signoff/release
    signoff run signoff/mattock_cvd_metal_rev1.toml --release -j 6 --out build/signoff/release_metal
    signoff run signoff/mattock_cvd_l3.toml --release -j 6 --out build/mattock_cvd_l3/signoff/release
    signoff run signoff/mattock_cvd_1100.toml --release -j 6 --out build/1100/signoff/release

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mattock_cvd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 166 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd_metal_rev1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mattock_cvd_l3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mattock_cvd_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit f90d671, ``make bridge-order``
and ``make bridge-order-bad`` among its steps.
