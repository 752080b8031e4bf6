The 1,100 MHz speed grade
=========================

The grade is the same design as release 1.0 with ``clk`` at 909 ps (``doc/plan.rst``, section Speed grade at
1,100 MHz). This record gives the re-timing of the released layout under the grade's constraints, made before
any change, and the runs that closed the grade.

Re-timing of release 1.0 at 909 ps
----------------------------------

Run: ``make retime GRADE=1100`` at commit a171780 on the final layout of the release run (``make signoff``
from a clean checkout of 0a6947c, ``runs/release.rst``), with the parasitics that sign-off extracted from it
in that run (``RETIME_LAYOUT`` and ``RETIME_PARASITICS`` pointed at that build). The grade's constraints are
those of release 1.0 with the core period at 909 ps: the port budgets keep their values in ps, the crossings
and reset ports are bounded by 0.909 ns, and the scan ports take 40% of 909 ps. ``scripts/retime_paths.tcl``
times functional mode in the router with one corner loaded a session, as sign-off does, and writes each
endpoint whose worst path misses. ``scripts/retime_classes.py`` groups them by the names at the path's two
ends. Shift mode was not re-timed: only its crossing bound changes, by 91 ps, and its worst setup slack in the
release was +179.5 ps.

The same session at 1,000 MHz gives the release's sign-off hold figures (+10.2 ps at FF, +30.9 ps at SS), so
the parasitics and corners are those of sign-off.

=========== ========== =============== ============= =========== ===========================
corner      check      failing         TNS           worst       release at 1,000 MHz
                       endpoints                                 (sign-off)
=========== ========== =============== ============= =========== ===========================
SS          setup      576             -17,864.7 ps  -64.7 ps    +26.4 ps
SS          hold       0               0             +30.9 ps    +30.9 ps
FF          setup      0               0             +173.4 ps   not read
FF          hold       0               0             +10.2 ps    +10.2 ps
=========== ========== =============== ============= =========== ===========================

The setup misses at SS by class. The unit is the capture register's; the depth counts the cells on the worst
path between its two registers or pins.

============================================ ========= =========== ======== ===== ==========================
class                                        endpoints TNS ps      worst ps depth worst path
============================================ ========= =========== ======== ===== ==========================
dequantizer stage 2 (add, normalize, round)  279       -10,668.7   -64.7    25    ``small_aligned_1`` to
                                                                                  ``result``, assembly
dequantizer stage 1 (order, align)           190       -5,672.9    -61.6    24    ``stage_0_vertex`` to
                                                                                  ``small_aligned_1``
memo order to the slots' clock-gate enables  16        -495.6      -48.6    23    ``u_memo.order_head`` to
                                                                                  ``g_slot[5].u_gate``
memo to assembly                             12        -414.9      -48.1    23    ``u_memo.order_head`` to
                                                                                  ``u_assemble.complete``
SRAM reads                                   14        -250.3      -54.5    18    directory ``rd_out`` to
                                                                                  ``u_memo.queue_crowded``
intake to assembly                           12        -129.6      -15.4    15    ``u_intake.first_slot`` to
                                                                                  ``u_assemble.hit_error``
chain step                                   45        -97.1       -7.7     17    ``field_a`` to ``group_y``,
                                                                                  lane 0
stream and directory addresses               4         -90.4       -36.5    21    ``u_fill.packet_length_m1``
                                                                                  to stream bank 3's address
port paths                                   2         -29.5       -28.6    9     ``tri_ready`` to
                                                                                  ``u_assemble.free_entries``
fill to fill                                 2         -15.7       -9.7     21    ``packet_length_m1`` to
                                                                                  ``spare_data``
register bridge                              0         0           --       --    --
all                                          576       -17,864.7   -64.7
============================================ ========= =========== ======== ===== ==========================

What each class needs:

- The dequantizers hold 469 of the 576 endpoints and 92% of the negative slack. Both of their stages miss by
  about the same amount (-64.7 and -61.6 ps), so moving logic from one stage to the other cannot close them:
  each needs about 65 ps, some 2.6 ps in each of its 24 or 25 cells. No hold buffer lies on any of these
  paths. They need faster cells (SLVT, larger drive) chosen for this period, which the release's synthesis,
  mapped to LVT for 1,000 ps, did not.
- The memo's order pointer fans out to the slots' clock-gate enables and to the assembly's ``complete``
  flags (28 endpoints, about 48 ps short over 23 cells), and the directory's read data reaches the memo's
  queue state (14 endpoints, 54.5 ps short after the macro's own 240 ps of derated clock-to-output): faster
  cells on the decode and the fan-out trees.
- The chain step misses by 7.7 ps at most (45 endpoints), so a few faster cells suffice; it stays one cycle.
- The stream address paths from the fill unit (4 endpoints, -36.5 ps) and two fill-to-fill paths carry up to
  three hold buffers each. Hold buffers cost setup at SS three to four times their hold gain at FF, so these
  need the hold repair to take other cells, or fewer of them, rather than more speed in the logic.
- The port paths lost the whole 91 ps cut, as the port budgets keep their values in ps, but only
  ``tri_ready`` into the assembly's free-entry count misses (28.6 ps over 9 cells); every other port path kept
  slack at 909 ps.
- Hold does not move with the period and keeps its 10 ps margin at FF.

Closure runs
------------

Each run is a ``make eco`` of the grade in a scratch build folder (``BUILD=build/try/NAME``) with four
router threads, from the frozen RTL of commit d284d09 and the scripts of the commit named, changed only as
the run says. Setup and hold are the flow's own figures at SS and FF in functional mode: at placement on
estimated wires with ideal clocks, after the tree before and after repair on estimated wires, and at the
ECO stage on the extracted routed layout. The tree and band figures are the own layout measurement's
(``make measure``) of the final layout.

================================= ============ ============ ============ ============ ============ ============
figure                            1: LVT       1: LVT and   pins of      2: skew      sign-off run
                                                SLVT         release 1.0  bound 20 ps
================================= ============ ============ ============ ============ ============ ============
scripts                           a171780      a171780      2d4f483      2d4f483      d517475
synthesized cells                 60,775       57,620       57,620       57,620       57,620
setup at placement                +23.4 ps     +11.1 ps     +20.2 ps     +20.2 ps     +20.2 ps
setup after the tree, unrepaired  -217.3 ps    -128.2 ps    -183.9 ps    -186.0 ps    -186.0 ps
setup and FF hold after repair    +14.3, +12.0 +25.8, +12.0 +24.1, +12.0 +17.5, +12.0 +17.5, +12.0
global-routing overflow           3 edges      0            0            0            0
setup SS, hold FF at the ECO      not routed   +23.3, +11.8 +19.7, +12.0 +24.5, +11.5 +24.5, +11.5
SLVT share                        11.6% (tree) 9.1%         16.3%        13.0%        13.0%
``clk`` skew, insertion at SS     --           44.2 ps,     50.7 ps,     33.4 ps,     33.4 ps,
                                               234.6-278.8  226.6-277.4  250.7-284.1  250.7-284.1
band peak, gcells over 95%        --           88.9%, 0     86.1%, 0     88.9%, 0     88.9%, 0
================================= ============ ============ ============ ============ ============ ============

Attempt 1, synthesis at the grade's period. The re-timing above showed that the dequantizers' two stages,
the memo's order pointer and the directory's read paths need faster cells, and the release's netlist was
mapped to LVT for 1,000 ps. Synthesis at 909 ps with LVT alone met timing at placement, but after the tree
setup at SS missed by 217.3 ps before repair, and after repair global routing overflowed 3 gcell edges at
the register port's pins on the top edge (x 53.0 to 54.2 um, y 153.9 to 154.5 um, above stream bank 1),
so the routing stage stopped. With SLVT offered to synthesis as well (LVT first, so that flip-flops and
clock buffers stay LVT), the netlist had 3,155 fewer cells, missed by 128.2 ps after the tree before
repair, and routed without overflow. Its sign-off run, at commit d517475 less the two changes below,
passed setup (+26.8 ps at SS) and hold (+11.5 ps at FF), and every layout check.

Two faults of that run led to the next two changes. Its LEF placed 575 of the 1,091 pins elsewhere than
release 1.0's, because the pin placer orders each interface's pins by the netlist; the pins are now a
table of release 1.0's (``flow/pins.tcl``), and the 1,000 MHz grade's final DEF stays byte for byte that
of release 1.0. And its ``clk`` tree had 44.2 ps of skew at SS once routed, and 50.7 ps with the frozen
pins, over the own target of 40 ps. The tree builder had taken its 25 ps bound to 32.3 ps, and the earliest
sinks were the dequantizers' result registers behind their clock gates (226.6 ps against the latest
277.4 ps).

Attempt 2, the clock tree's skew bound. With a bound of 20 ps the tree had 15.6 ps of skew before routing
and 33.4 ps routed, insertion stayed within 300 ps, and setup after repair stayed met. A bound of 15 ps
built the same tree. The grade takes 20 ps (``tools/pnr_options_1100.tcl``, named in ``grades.mk``).

Testbench at 909 ps
-------------------

Sign-off runs the testbench, then held in the locked copy of the project, at the grade's period, 0.909 ns (0.91 ns as the simulator's 1 ps step
rounds the half period), with ``cfg_clk`` at 4 ns as before. Eleven of its twelve runs pass, with the same
figures as at 1,000 ps in cycles: 667 triangles per 1,000 cycles, a latency of 8 cycles, and 666 on random
memo hits. The run ``+test=miss,walk_engines`` fails, on the RTL and on both netlists::

    ERROR at 1623.895 ns, cycle 1784: latency 36 cycles over the limit of 8 for hit tag 005e slot 0
    triangle 2 taken at cycle 1748

The test warms slot 0 by one hit on each of its good triangles, then sends six misses on cold slots, each
followed by 24 timed hits on slot 0's conflict-free triangles, and takes every such hit for a memo hit.
A probe of the RTL in the same bench (a bound module that printed the memo's valid bits, walk writes and
write order each cycle; not committed) showed the cause:

- During the warm-up, at cycle 789, both lanes' walks write memo bank 3 in the same cycle: lane 0
  vertex 39 of slot 0 and lane 1 vertex 43. The plan takes one such write in a rotating order and drops
  the others (``doc/plan.rst``, section Shared SRAM ports), and the order put lane 1 first, so vertex 39
  stayed invalid.
- Triangle 2 reads vertex 39, so the hit on it at cycle 1748 was a memo miss and walked its group behind
  the miss ahead of it. Vertex 39's valid bit rose at cycle 1782.
- At 1,000 ps the same warm-up drops vertex 37 instead, and the run passes. The valid bits of vertices 32 to 39
  rose in cycles 774 to 782 at 1,000 ps and 781 to 790 at 909 ps. The order rotates every
  cycle between the two lanes, so a shift by an odd number of cycles hands a collision to the other lane.
  The shift comes from the parts of the test's start that are timed in ns rather than in core cycles (the
  reset of 40.1 ns and 3.3 ns and the register accesses on ``cfg_clk``); which of them moves it was not
  traced. Over twelve testbench seeds (``+seed=1`` to 12) the miss test alone failed at 909 ps with eleven
  and passed at 1,000 ps with all twelve.

The design does what its plan says, and the requirement of 8 cycles holds for memo hits; the test counts a
hit on a vertex whose write was dropped as a memo hit. No layout or constraint change can move the failure,
since it comes from the order of events in cycles, and the RTL was frozen and the testbench locked then. The run
stays in and is listed in ``signoff/pending``, with the two gate-level runs of the same test. Because
sign-off measures coverage and runs mutants only when every run passes, coverage and mutants are not
judged at the grade, and are listed too. The same weakness of the test stands at 1,000 ps, where it passes
only because the dropped vertex is not one that a timed hit reads.

Release 1.2 corrected the test at both periods, once the testbench had become the project's own: every
test that times memo hits now settles the memo first, and the new case ``memo_drop`` keeps the collision
(``runs/miss_precondition.rst``). The run passes at 909 ps with every seed from 1 to 24.

Sign-off run of the grade
-------------------------

``make signoff GRADE=1100`` at commit d517475 (RTL of commit d284d09): a clean rebuild into ``build/1100``,
the whole sign-off run of ``signoff/mattock_cvd_1100.toml`` and the own checks. The flow's stages gave the
figures of the last column above, identical to attempt 2's. Sign-off's report, in part::

    OPEN  coverage     1 of 2 items passed, 282 s
    PASS  lvs          7 of 7 items passed, 285 s
    PASS  electrical   13 of 13 items passed, 509 s
    PASS  slack        36 of 36 items passed, 512 s
    PASS  corners      11 of 11 items passed, 512 s
    OPEN  bench        15 of 16 items passed, 513 s
    PASS  routing      5 of 5 items passed, 918 s
    OPEN  mutants      0 of 1 items passed, 918 s
    OPEN  gatesim      22 of 24 items passed, 1038 s
    PASS  ir           2 of 2 items passed, 1170 s
    PASS  drc          3 of 3 items passed, 1194 s
    PASS  clocks       16 of 16 items passed, 1359 s
    PASS  sdc          23 of 23 items passed, 1360 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL mattock_cvd_1100 (not signed off): 24 passed; failed: record; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The open items are those of the section Testbench at 909 ps. ``record`` failed because ``runs/signoff.csv``
had no row for the grade yet; a run with ``--record`` on the same build added them. Sign-off's figures:
setup at SS +31.2 ps (shift mode +123.0 ps), hold +10.8 ps at FF and +29.5 ps at SS in both modes, 8.0 ps
between the clock arrivals of the port registers (45.5 ps allowed), a static drop of 1.62% (11.3 mV) with
the macros at 3.3 and 5.5 mW, 57,611 synthesized and 73,367 routed cells, 10,609.5 um2 of cells, 76.1 mW on
the workload at TT (59.8 mW in the SRAMs), and DRC without a violation (38,892 stock markers on 74 windows).
The own checks passed: SLVT 13.0%, ``clk`` insertion 250.7 to 284.1 ps and skew 33.4 ps at SS, no
global-routing overflow, no gcell over 95% in the band (peak 88.9%), every scan chain shifts, and the
four-state run after both resets shows no unknown control output.

SRAM input paths at both corners
--------------------------------

``make retime`` with each grade's constraints on each grade's final layout and sign-off's parasitics of it
gives the worst path into each kind of bank. Hold buffers are the repair's ``hold*`` cells on the worst
setup path.

========================= ============================ ============================ =======================
bank inputs               1,000 MHz grade (release     release layout at 909 ps     1,100 MHz grade
                          layout)                                                   (commit d517475)
========================= ============================ ============================ =======================
stream, setup at SS       +54.5 ps, 3 hold buffers     -36.5 ps, 3 hold buffers     +59.0 ps, 1 hold buffer
memo, setup at SS         +167.8 ps                    +76.8 ps                     +173.7 ps
directory, setup at SS    +173.3 ps, 2 hold buffers    +82.3 ps, 4 hold buffers     +145.4 ps, 2 hold
                                                                                    buffers
stream, hold at FF        +17.0 ps                     +17.0 ps                     +18.4 ps
memo, hold at FF          +15.4 ps                     +15.4 ps                     +18.1 ps
directory, hold at FF     +18.2 ps                     +18.2 ps                     +20.7 ps
========================= ============================ ============================ =======================

The release's worst stream address path at 909 ps came from the fill unit's ``packet_length_m1`` through
three hold buffers. The grade's flow, repairing hold at FF and setup at SS in one session with both corners
loaded, left one hold buffer on its worst stream address path and at least 18 ps of hold at FF on every bank
input. The SRAMs are clocked as at 1,000 MHz, and no hold buffer or clock was moved by hand. The tree's SS to
FF ratio of 1.73 (``doc/plan.rst``, section Speed grade at 1,100 MHz) is why a hold buffer would cost more at
SS than it gains at FF; the figures above were each timed at both corners.

Views of the grade
------------------

``make signoff GRADE=1100`` wrote the grade's views into ``build/1100/views``, and
``make views-check GRADE=1100`` loaded them (commit d517475). Every view loaded in full and the check
passed::

    views-check: model ss: signal pins: the same 1091 in LEF and Liberty
    views-check: model ss: launch to hit_valid setup slack 707.4 ps
    views-check: model ff: launch to hit_valid hold slack 75.5 ps
    views-check: netlist ss: netlist mattock_cvd, 572946 instances, 1093 ports
    views-check: netlist ss: worst setup slack 24.5 ps, worst hold slack 22.2 ps
    views-check: netlist ff: worst setup slack 205.9 ps, worst hold slack 4.0 ps
    views-check: gds: labels: 1093 names on the top cell, 1093 pins in the LEF
    views-check: PASS

The netlist's worst hold at FF reads 4.0 ps in this check, whose constraints leave out the input driver, as
at 1,000 MHz (3.5 ps there, at ``scan_in[8]``); which path gives the 4.0 ps was not read. ``make views-compare`` compared the grade's LEF with the 1,000 MHz grade's::

    PASS outline: 225.936 x 155.52 um in both
    PASS pins: all 1093 pins the same, with direction, use and shapes
    compare: obstructions 81506 and 88609 lines, the routed shapes of each layout, not compared
    compare: PASS

On a copy with one pin moved it failed, as it must (``make views-compare-bad``).
