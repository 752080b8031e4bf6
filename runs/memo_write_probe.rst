Memo walk write probe
=====================

Every vertex that a walk builds is offered to its memo bank, and the bank drops the write in two cases
(Mattock-CVD specification, section Shared SRAM ports): several lanes write the bank in the same cycle,
and all but one are dropped, or a write arrives while the bank's write register is occupied and the bank
reads. A dropped vertex stays invalid, so a later request walks its group again, and ``WALK_COUNT`` can
exceed the number of distinct (slot, group) pairs requested since each slot's last fill (Mattock-CVD
interface, section Registers). This record gives how often that happens at two lanes, as built, on the
testbench's workload and random runs. The figures come from ``make memo-probe`` on the RTL of commit d284d09 and
the testbench of commit 78e23f6. They are measurements beside the testbench and are not checked against any limit.

Method
------

The probe ``tests/probe/memo_write_probe.sv`` is bound into ``mattock_cvd`` with ``bind`` and only reads
signals. In every core cycle outside reset it counts:

- walk starts, from the intake's assignment (``assign_valid`` with ``assign_start``),
- writes offered, from the lanes' ``memo_write_valid``, sorted by bank,
- per bank, the write taken into the write register (``offer_valid``, ``offer_lane``) when the register is
  free (``pending_valid`` low or ``queue_read`` low), the others as dropped in the same cycle, and every
  offered write as dropped while the register is not free,
- writes that leave the register, as landed when ``pending_allowed`` is high and as refused otherwise,
- error-free requests taken by the lanes, and each (slot, group) pair the first time one is requested
  after the slot's header cleared its memo valid bits (``memo_clear``).

A walk of a pair that has been walked before since the header is a repeat walk. The probe sorts each one
by the state of the vertex at the head of the miss queue when the walk starts: valid in the memo already,
a write of it in flight (in a lane, in the write register, or a walk of its group running), its last
write dropped in the same cycle as another, its last write dropped at a busy register, or never built
since the header (earlier walks of the group stopped before it).

The probe prints its totals as ``PROBE`` lines from a ``final`` block, and with ``+probe_history=FILE`` it
writes the running totals in every cycle in which one changes. ``tests/probe/run_memo_probe.sh`` builds
the bench with the same Verilator command as ``tests/run_bench.sh`` plus the probe, runs one bench run at
the given period, splits the history at the bench's notes (a phase runs from its first note to its last)
and prints the table. It fails when the bench fails or when one of two cross-checks disagrees:

- walk starts, rising edges of the lanes' ``walk_active``, and ``WALK_COUNT`` in every cycle, which must
  equal the starts up to three cycles back (the counter changes two edges after a start), and
- writes taken, which must equal writes landed plus refused plus still waiting at the end.

Both checks agreed in every run below, so every read of ``WALK_COUNT`` by the bench (18 in the workload
run, none in the random run) returned the probe's count of walk starts, two edges late. Each check was
seen to fail once on a bad copy of the RTL. With ``ev_walk`` counting joins as well as starts, the walk
check disagreed in 15,840 of 16,538 cycles of the workload run (``WALK_COUNT`` 242, walk starts 203),
while the bench itself still passed. With the write register freed only when empty, the write check
disagreed (2,842 writes taken, 317,100 landed) and the random run failed.

The probe changes no bench result. The bench's output of each of the four runs below, built without the
probe, is the same line for line as with it, apart from the ``PROBE`` lines and the simulator's summary.

Results
-------

Phases 1 and 3 of the workload run are its sustained conflict-free memo hits and its random memo hits.
The bench settles the memo before each of them until a pass over the triangles starts no walk, so both
start no walk and offer no write at either period (phase 2, conflict-free hits during two fills, also
none). The walks of that run fall before phase 1 (warming slot 0), before phase 3 (loading the random
set, warming every slot and settling it) and in phase 4 (refill of slot 0 and warming it again). The bench
gives no note between the warming and the settling passes, so those parts are not split further.

=================== ====== ====== ===== ===== ========= ======== ========= ========= ======
run, part           period misses walks pairs walks per writes   dropped,  dropped,  landed
                    (ns)                      pair      offered  same      busy
                                                                 cycle     register
=================== ====== ====== ===== ===== ========= ======== ========= ========= ======
workload, phase 1   1.0    0      0     0     --        0        0         0         0
workload, phase 3   1.0    0      0     0     --        0        0         0         0
workload, before 1  1.0    28     26    8     3.25      65       1         0         64
workload, before 3  1.0    204    170   58    2.93      390      6         0         384
workload, phase 4   1.0    10     7     3     2.33      24       0         0         24
workload, whole     1.0    242    203   69    2.94      479      7         0         472
random seed 7       1.0    492    333   159   2.09      1,187    18        5         1,164
workload, phase 1   0.909  0      0     0     --        0        0         0         0
workload, phase 3   0.909  0      0     0     --        0        0         0         0
workload, before 1  0.909  28     26    8     3.25      65       1         0         64
workload, before 3  0.909  206    171   58    2.95      388      6         0         382
workload, phase 4   0.909  10     7     3     2.33      24       0         0         24
workload, whole     0.909  244    204   69    2.96      477      7         0         470
random seed 7       0.909  473    320   140   2.29      1,071    14        11        1,046
=================== ====== ====== ===== ===== ========= ======== ========= ========= ======

Misses are error-free requests that found their vertex invalid, and misses less walks is the number that
joined a running walk. The bench draws the random run's hits from the same generator that drives the
pass-through and ``tri_ready`` in every cycle, and its register accesses take a different number of core
cycles at the two periods. The random run therefore carries different traffic at 1.0 ns (7,962 core
cycles outside reset) and at 0.909 ns (6,415), and its two rows do not describe the same hits.

Repeat walks make up most of the walks per pair, but few of them follow a dropped write:

============== ====== ===== ============ =========== ========= =========== =========
run            period first  never built  dropped,    dropped,  already     write in
               (ns)   walks  before       same cycle  busy      valid       flight
============== ====== ===== ============ =========== ========= =========== =========
workload       1.0    69    131          3           0         0           0
workload       0.909  69    131          4           0         0           0
random seed 7  1.0    159   143          6           4         21          0
random seed 7  0.909  140   154          6           5         15          0
============== ====== ===== ============ =========== ========= =========== =========

A walk fetches only up to the highest vertex wanted, so a later request for a higher vertex of the group
walks again from the anchor. That gives the "never built before" column, which is the normal behaviour
of the walk engine and not a lost write. In the random run 15 to 21 walks started for a vertex that was
already valid at the start. The request's valid bit comes from the slot's valid bits registered in cycle
1 of its hit, before the write of an earlier walk landed, and when the miss reached the head of the queue
no running walk of the group could take it. Of the landed writes, 79 (1.0 ns) and 70 (0.909 ns) in the
random run rewrote a valid entry, and the workload run had none. No busy-register drop fell in a cycle in
which several lanes wrote the same bank.

Commands
--------

``make memo-probe`` runs, from the top of the repository::

    tests/probe/run_memo_probe.sh 1 +test=workload
    tests/probe/run_memo_probe.sh 1 +test=random +seed=7
    tests/probe/run_memo_probe.sh 0.909 +test=workload
    tests/probe/run_memo_probe.sh 0.909 +test=random +seed=7

``PROBE_OUT`` sets the build folder (default ``build/probe``), and ``PROBE_RTL`` sets the RTL folder
(default ``rtl``), which the bad copies used. The script prints, for the workload run at 1.0 ns::

    walk starts 203, walk_active rises 203, WALK_COUNT 203 at the end, 18 bench reads of it, 0 of 16538 cycles against the starts disagree: agree
    writes taken 472 = landed 472 + refused 0 + waiting 0: agree

Not measured
------------

- Three and four lanes, and every bench run but the two above.
- The random memo hits of the workload run under drops, because the bench settles the memo before phase 3
  and the phase then starts no walk.
- The warming and settling passes before phases 1 and 3 apart from each other.
- Which lane's write is kept when several reach one bank, and any cost in latency or rate of the repeat
  walks.
- The netlist. The probe ran on the RTL in the simulator only.
