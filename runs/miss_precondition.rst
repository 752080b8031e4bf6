Memo-hit precondition of the miss test
======================================

Release 1.1 left the 1,100 MHz grade open on one testbench run, ``+test=miss,walk_engines``, which failed at
909 ps (``runs/grade_1100.rst``, section Testbench at 909 ps). The test warmed slot 0 with ``warm(0)``, one
hit per good triangle with a drain after each, and then took every hit on the slot's conflict-free
triangles for a memo hit. The interface does not promise that. One hit on a triangle whose vertices lie in
two groups starts two walks, and two walk writes that reach one memo bank in the same cycle keep only one
(``doc/plan.rst``, section Shared SRAM ports). During the warm-up at 909 ps the writes of vertices 39 and 43
met on bank 3, vertex 39 was dropped, and a timed hit on triangle 2 walked for 36 cycles. At 1,000 ps the
phase of the rotating write order dropped a vertex that no timed hit reads, so the run passed by chance.
The fault was the test's at both periods, and the test is corrected at both.

Until release 1.1 the testbench was held in the locked copy of the project. It is now the project's own,
and the lock holds only the two limits files. The RTL, the constraints and the flow did not change, so
both grades' layouts rebuild as in release 1.1 (``runs/release_1_2.rst``).

The correction was made from ``doc/interface.rst`` and the testbench alone, without reading the RTL. Two
sentences were added to the interface, in the text on ``WALK_COUNT``: which of two colliding writes is kept
is not specified, and a vertex stays in the memo until its slot's next header or a core reset, so once a
series of hits has started no walk, later hits on their triangles are memo hits. The figures below come
from the testbench of commit 78e23f6 on the RTL of commit d284d09, built with ``tests/run_bench.sh``,
except where a later commit is named.

Correction
----------

Every test that times memo hits after ``warm()`` now calls ``settle_memo`` on the timed triangles first. It
repeats passes over them until one starts no walk, reading ``WALK_COUNT`` around each pass, and fails after
four passes. ``settle_memo`` now also notes how many passes it took. No check, bound, count or run was
removed or loosened: the 8-cycle limit on each timed memo hit, the check that at least one memo hit
overtakes the miss ahead of it, and the data of every triangle stay as they were.

The testbench has twenty calls of ``warm()``. Each was read and sorted:

============================== ========= ================================================================
test, call                     changed   reason
============================== ========= ================================================================
``workload``, slot 0           yes       phases 1 and 2 time conflict-free hits and give the latency
                                         figure; one unchecked second pass followed the warm-up
``workload``, random set       yes       phase 3 checks that it starts no walk and gives the random rate;
                                         at 1,000 ps the first settling pass still starts one walk
``workload``, phase 4          no        already followed by ``settle_memo``
``miss``, slot 0               yes       the failing case
``miss``, crowded slot         no        its hits are untimed and only their data is checked
``timed_among_traffic``, four  no        untimed hits on other slots; the timed set of slot 0 is
calls                                    settled there, and slot 0 is not filled again
``refill``, five calls         no        untimed; data and counts only
``core_reset``                 no        untimed; data only
``backpressure``,              yes       a memo hit stands ahead of the error triangle whose latency
``error_behind_held_port``               bound is checked, and the next case takes slot 0's hits as on time;
                                         it never failed (24 of 24 seeds at both periods)
``registers``                  no        untimed; a miss only slows the hits
``tags``                       yes       timed memo hits behind a miss; failed at 909 ps with seed 20
``bank_order``                 no        already followed by ``settle_memo``
``reset_port``, two calls      no        untimed; it needs only a triangle waiting at the port
============================== ========= ================================================================

Before and after, with the testbench binary run as ``bench +test=T +seed=N +period_ns=P`` for seeds 1 to
24 (before: the testbench of commit 5a2f06d; after: commit 78e23f6):

======================================= ======== ============= =============
run                                     period   before        after
======================================= ======== ============= =============
``+test=miss``                          1.0 ns   24 pass       24 pass
``+test=miss``                          0.909 ns 2 pass        24 pass
``+test=miss,walk_engines``             0.909 ns 2 pass        24 pass
``+test=miss,walk_engines,memo_drop``   1.0 ns   --            24 pass
``+test=miss,walk_engines,memo_drop``   0.909 ns --            24 pass
``+test=tags``                          0.909 ns 23 pass       24 pass
``+test=memo_drop``                     both     --            24 pass each
======================================= ======== ============= =============

Every failure before was the latency check on a hit that was a memo miss, for example with seed 1::

    ERROR at 1623.895 ns, cycle 1784: latency 36 cycles over the limit of 8 for hit tag 005e slot 0
    triangle 2 taken at cycle 1748
    ERROR at 1768.585 ns, cycle 1943: latency 39 cycles over the limit of 8 for hit tag 0042 slot 0
    triangle 2 taken at cycle 1904     (tags, seed 20)

After the change slot 0 settles in two passes at 909 ps (one walk, then none) and in one pass at 1,000 ps,
for every seed::

    [1822.9 ns] conflict-free triangles of slot 0: settled after 2 passes over 64 triangles, walks per pass 1, 0

All twelve runs of ``design.json`` pass at both periods (``make bench`` and ``make bench GRADE=1100``), and
at three and four lanes (``make lanes``), with 667 triangles per 1,000 cycles and a latency of 8 at two
lanes.

Directed case
-------------

``memo_drop`` (``tb/memo_drop_test.svh``, run after ``miss`` and ``walk_engines`` in one run) keeps the
failing case with the outcome that the specification gives. It fills slot 9 with a two-group cluster whose
vertices all have distinct values, and walks group 0 to vertex 6 and group 1 to vertex 10, one walk at a
time. The hit on triangle (7, 11, 1) then starts one walk in each group, and each walk writes only its last
vertex, both to memo bank 3. The windows of the two groups share stream banks, and at two lanes the rotating
stream order grants the windows of vertices 7 and 11 in the same cycle at every phase, so the two writes
reach bank 3 together 18 to 20 edges after the hit. In each of six rounds, sent one edge apart, the run
checks:

- every triangle against the expected data,
- that each warm-up walk keeps every memo write: the same hit again starts no walk, because a lone walk on
  an idle block meets no other write and no read on its banks (group 0 walks in lane 0's engine, and
  group 1 in lane 1's, from the triangle (4, 10, 5) whose only missing vertex is read by lane 1),
- that exactly one of vertices 7 and 11 walks again when hit beside two valid vertices, and that its
  triangle is correct, whichever of the two the memo kept,
- that after passes over the cluster until one starts no walk, the same hit starts no walk and returns its
  triangle within 8 cycles,
- that the six rounds met every phase of the two rotating orders, and the counters at the end.

It reports which write was kept without judging it. At 1,000 ps the dropped vertices were 11, 11, 11, 7, 7, 7
and at 909 ps 11, 11, 7, 7, 7, 11, with every settled hit at 8 cycles. At three lanes the stream order
differs and two of the six rounds meet no collision, which the run notes; it fails at two lanes when a round
meets none, and at any lane count when no round does.

Mutants at 909 ps
-----------------

With the corrected test the grade's mutation run could run for the first time (``signoff run
signoff/mattock_cvd_1100.toml --only design,bench,coverage,mutants``, commit e3c844a). Besides the known
fill generation survivor, ``u_memo.write_order[1]`` stuck at 0 survived (control draw 18 of 20). At two
lanes it leaves lane 1 out of the memo's write order in every other cycle, so lane 1's walk writes are
dropped then even when no other write meets them. The settled warm-ups walk such vertices again, so no
timed hit sees it. At 1,000 ps the same run caught it in ``+test=miss,walk_engines,memo_drop``.

Two causes were found. The grade's design description, ``design_1100.json``, still named the run
``+test=miss,walk_engines``, so the grade never ran ``memo_drop``. And ``memo_drop`` itself caught the mutant
only through a collision whose outcome it changed, which need not happen at every phase. Both were
mended:

- ``memo_drop`` now checks that each warm-up walk keeps every memo write (commit decf869). On a copy of the
  RTL with that line held at 0 the check fails at both periods, for example::

      ERROR at 350.870 ns, cycle 386: round 0: a lone walk of vertices 8 to 10 lost a memo write, the same
      hit started 1 walks

- ``design_1100.json`` runs ``memo_drop`` too, and ``scripts/check_grade_design.py`` (run by ``make
  ci-config`` for each grade) holds a grade's description equal to ``design.json`` apart from the core clock
  and the grade's constraints file (commit a31fa20). It failed on the old ``design_1100.json``::

      check_grade_design: design_1100.json differs from design.json beyond the core clock and the grade's
      constraints

The same mutation run at commit a31fa20 catches the mutant in ``+test=miss,walk_engines,memo_drop`` and
leaves the fill generation bit as the one survivor (control draw 19 of 20). The RTL passes
``+test=miss,walk_engines,memo_drop`` with seeds 1 to 24 at both periods. The figures of both grades'
release runs are in ``runs/release_1_2.rst``.

Checks on bad input
-------------------

Each check of the new case, and ``settle_memo`` in its new places, failed on a copy of the RTL or the
testbench (``+test=memo_drop`` at both periods, and the twelve runs at 1,000 ps, of which the run holding
``memo_drop`` is one; the second column counts the failing runs of the twelve):

=============================================== ========= ====================================================
copy                                            failing   first error, in part
                                                runs
=============================================== ========= ====================================================
old test at 909 ps (commit 5a2f06d)             --        ``latency 36 cycles over the limit of 8`` (miss)
one more edge at the triangle port              5         ``latency 9 cycles over the limit of 8`` (miss,
                                                          all 24 seeds at both periods)
memo requests one cycle later in the lanes      4         ``latency 9 cycles over the limit of 8`` (memo_drop,
                                                          each round)
both colliding writes dropped                   1         ``exactly one of the two colliding writes must be
                                                          dropped``, ``no round produced a collision``
a losing write still sets its valid bit         11        ``wrong triangle for hit tag 4d04``, ``neither vertex
                                                          7 nor vertex 11 walked again``
writes of group index 7 never offered           5         ``four passes over the cluster still started
                                                          walks``, ``vertex 7 still walked after the memo had
                                                          settled``, and in the workload ``slot 0 before
                                                          phase 1: four passes over warm triangles still
                                                          started walks``
``WALK_COUNT`` counts lane 0's walks only       1         ``the hit on vertices 7 and 11 started 1 walks, not
                                                          one in each group``
misses never join a running walk                not run   ``warming vertices 0 to 6 started 3 walks, not 1``
testbench with the hit edge at remainder 0      --        ``no round sent its hit at an edge with remainder 1
                                                          modulo 6``
=============================================== ========= ====================================================

The copy with one more edge at the triangle port wraps the RTL in a register stage and was made
without reading the RTL.

The copies that drop both colliding writes and that count one lane's walks passed every other run of the
testbench, so only ``memo_drop`` holds the memo to keeping one of two colliding writes. Three checks on
the case's own bookkeeping were not seen to fail (no room for another packet, and a hit that left no edge
in the log, twice).

Weaknesses
----------

- ``settle_memo`` gives up after four passes. The interface does not bound how often a walk of a dropped
  vertex can be dropped again, so a run could fail where the design keeps its promise. At most two passes
  were seen.
- The latency promise covers hits whose requests meet no other request on a memo bank. The interface does
  not say whether a miss's own lookup or the request of the hit before, read in the same cycle, counts as
  such a request. ``miss``, ``tags`` and the workload send timed hits back to back behind a miss or another
  hit without the bank guard that ``timed_hit`` uses; they pass, but rest on that reading.
- ``error_behind_held_port`` did not fail on the copy with one more edge on every triangle, because its bound
  grows with the time the port is held. Why it stayed within the bound was not traced.
- The crowding part of ``miss`` still follows ``warm()`` alone. Its hits are untimed, so a dropped write only
  weakens the stimulus.
- ``memo_drop`` relies on the stream order rotating lane 0, lane 1, fill, as the plan's order does at two
  lanes; the plan does not give the direction. With another direction the case may meet no collision, and
  the run then fails rather than passing.
- The testbench does not notice a ``WALK_COUNT`` that also counts misses that join a running walk; the
  counter's bounds in the interface allow it. The memo write probe's own cross-check finds it
  (``runs/memo_write_probe.rst``).
