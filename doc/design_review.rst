=========================
Mattock-CVD design review
=========================

The plan was reviewed before any design work, against the requirements alone.
Every finding below is a concrete case that fails under the plan as it then
stood, worked through step by step. The plan was then fixed, and the
specification carries every fix. The changed plan was reviewed again, and the
cases S1 to S5 came from that second pass.

A test named ``+test=NAME`` is a run of the top-level testbench. The
testbench runs at the chosen ``LANES`` of 2, and ``tests/run_lanes.sh`` runs it
in the project's own simulation at ``LANES`` = 3 and 4.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - R1
     - Triangles left in hit order. A memo-hit triangle taken one cycle after
       a miss waited for the whole walk, about 18 cycles, with ``hit_ready``
       low all the while, and the next triangle of a strip walked the same
       group a second time.
     - serious
     - Triangles leave in the order they complete and are matched to hits. A
       miss parks its triangle in the assembly buffer, and a miss joins a
       running walk of the same slot and group.
     - ``+test=miss`` (the hits behind a miss overtake it and stay within 8
       edges, walks counted on strips), ``+test=backpressure``,
       ``+test=random``
   * - R2
     - With two or four lanes, one batch of requests spanned two triangles,
       so an all-hit triangle waited for another triangle's miss.
     - serious
     - Vertex requests retire on their own, and nothing moves in lockstep.
     - ``+test=miss`` at two lanes, and ``tests/run_lanes.sh``, which runs
       every test at three and four
   * - R3
     - Per-bank alternation on the stream banks livelocked requests that need
       two banks: three lanes walking right after a fill, or a fill beat and a
       window, each got one bank of the pair, cycle after cycle.
     - serious
     - The four stream banks are granted together in one rotating order, and
       a requester gets both its banks or neither.
     - ``+test=arbitration`` (walks of one group in every lane right after
       its fill, and walks while packets stream into other slots, each hit
       answered within 200 cycles)
   * - R4
     - With memo bank v mod 4, random all-hit triangles share a bank 40 times
       in 64, about 593 triangles per 1,000 cycles, and the workload measured
       only conflict-free triangles.
     - serious
     - A request queue per memo bank and lane, and an assembly buffer
       collected by request. The locked figure counts conflict-free hits, and
       a second figure counts random hits, planned at 950 or more with three
       lanes. With two lanes the lanes, not the banks, set the random rate.
     - ``+test=workload`` (``triangles_per_kilocycle`` and
       ``random_triangles_per_kilocycle``), ``+test=arbitration`` (random
       triangles with bank conflicts)
   * - R5
     - A counter read under traffic was sampled by the configuration domain on
       an edge asynchronous to the core, so 0x0000FFFF turning into
       0x00010000 could read as 0x0001FFFF.
     - serious
     - The core loads the read data into a holding register as it raises its
       acknowledge, and holds it until the request falls.
     - ``+test=registers`` (counter reads under traffic), sign-off crossings
   * - R6
     - The synchronous reset of registers behind a closed clock gate never
       reached them, so a slot stayed valid through a core reset and the
       first hit after it returned the old triangle without an error.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - ``+test=core_reset``, the four-state simulation
   * - R7
     - A core reset cleared the acknowledge and read data while the
       configuration domain sampled them, so ``reg_ack`` rose with data that
       no register held. A configuration reset cleared the held address and
       data in the middle of a write, so another register could be written.
     - serious
     - Only the handshake flip-flops are reset, and the held fields change
       only when a request starts. The bridge keeps ``reg_ack`` low while it
       sees the core reset, and after its own reset it waits for fresh
       synchronizer samples.
     - ``+test=core_reset``, ``+test=cfg_reset``
   * - R8
     - A hit to a slot during its fill walked the half-written stream with the
       new group table and wrote valid memo entries, which later hits returned
       without an error.
     - serious
     - A request that carries an error never reads the memo or walks. A memo
       write needs the slot valid and the fill generation of the walk's start.
       A header waits for pending memo writes as well as for hits.
     - ``+test=refill`` (hits before, during and right after a refill, and
       misses in flight at a header), ``+test=random``
   * - R9
     - Packet fields went unchecked. A forward reference read a register left
       by another slot, group offsets and widths could point outside the
       stream, and the dequantizer rounded the product on its own, so a
       finite sum overflowed and a needed small product was flushed.
     - serious
     - A reference at or above the vertex's index is a decode error. The
       parser checks every used group's widths and offsets. The dequantizer
       rounds the exact sum once and flushes only the corner and the result.
     - ``+test=malformed``, ``+test=dequant``, the gate-level runs of the
       sign-off testbench
   * - R10
     - The directory in the middle of the north edge sat on the
       pass-through's crossing, and its blockage of M1 to M4 left 265 M4
       tracks for 385 wires.
     - serious
     - The directory moves to the north-east corner. The pass-through's pins
       take every free M6 track in an 18 um band below the directory, clear
       of the memo banks, and the crossbars' cells are kept out of the band.
     - ``scripts/measure_layout.py`` (``make measure``): overflow and gcell
       use in the crossing region from the router's global route of the
       final layout (run record of the pass-through crossing)
   * - R11
     - Pin channels of 10 um leave 6 um of rows after the halos, which get no
       tap cells, so the SRAMs' hold buffers cannot be placed legally.
     - serious
     - Macros stand in facing pairs that share an 18 um channel.
     - sign-off placement and the ``--early`` tap check,
       ``scripts/check_floorplan.py`` channel widths
   * - R12
     - Supply pins on M8 cannot be reached from straps on M5 and M6 alone,
       because M6 and M8 both run horizontally.
     - serious
     - Straps on M7 and M8, with the pitch chosen from a computed drop and the
       M7 tracks that they take counted in the crossbar budget.
     - sign-off grid and ir checks (3% per rail), the drop computation in
       Mattock-CVD specification, section Power grid
   * - R13
     - During a fill, an accepted memo hit waited for the fill's directory
       writes and left after 9 cycles or more.
     - serious
     - The intake has the directory port in the cycle after every accepted
       hit, so an accepted hit never waits. While a walk or a fill write waits,
       the intake lowers ``hit_ready`` every other cycle to leave the port
       free.
     - ``+test=workload`` (conflict-free hits while two slots fill, latency
       at 8 or less)
   * - R14
     - The locked goals assume three lanes, so two lanes could never meet
       1,000 triangles per 1,000 cycles, and a count that includes the
       pipeline's start reads 993 with three.
     - serious
     - Throughput counts from the first ``tri_valid`` to the last. The bar is
       to be locked again at the two-lane rate that the requirements accept,
       one triangle per two cycles or better, because trial synthesis chose
       two lanes. Open: the locked bar of 1,000 triangles per 1,000 cycles
       still stands for three lanes, and the workload figure at two lanes
       (Mattock-CVD specification, section Measured rates) misses it
       until the bar is locked again.
     - ``+test=workload`` figures, the trial synthesis record
   * - R15
     - The kit's simulation model of the SRAM ORs every write into the old
       word, so a refill fails in simulation for a reason outside the design.
     - medium
     - The project's simulations use a corrected model, named as the macro's
       model in the sign-off configuration.
     - ``+test=refill`` (every triangle of each new generation) in the
       project's simulation and in the sign-off testbench
   * - R16
     - The locked ceiling of 100,000 cells lets synthesis reach twice the
       estimate of 50,000.
     - note
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. The size is held to the estimate by
       trial synthesis, which sets ``LANES``.
     - the trial synthesis record, with counts at ``LANES`` = 2, 3 and 4

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - S1
     - Two hits with the same tag whose triangles leave out of order cannot be
       matched to their hits.
     - serious
     - ``tri_slot`` and ``tri_triangle`` echo the hit, and a triangle is
       matched by tag, slot and triangle.
     - ``+test=tags`` (equal tags on a miss and a hit to different slots,
       repeated keys, with at least one triangle overtaking an earlier hit)
   * - S2
     - After its vertex requests had retired, a triangle waiting in the
       assembly buffer for the dequantizers took the corner and step of a
       refill of its slot.
     - serious
     - A hit counts as in flight for its slot until the dequantizers have
       taken the slot's corner and step, and a header waits for that count.
     - ``+test=refill`` (a header sent while the slot's triangles wait
       behind a low ``tri_ready``)
   * - S3
     - A decode error did not pass to the vertices that refer to the faulty
       one, so stale lane data could leave as a good triangle.
     - serious
     - Every entry of the group register file carries an error bit, and a
       vertex that refers to an entry in error is in error itself.
     - ``+test=malformed`` (the decode-error clusters and every hit error
       class)
   * - S4
     - A core reset cleared the core's acknowledge while the request was still
       high, so the core carried a write out again after the reset, the
       bridge reported the erased write as done, and a read could mix bits of
       the old and new values.
     - serious
     - The bridge takes no acknowledge while it sees the core reset, and an
       acknowledge that is already high when it first sees the reset is
       marked stale and never taken. A request not yet acknowledged at the port when the
       bridge sees the reset is therefore carried out again after it.
     - ``+test=core_reset`` (a read and a write in flight, and a read late
       enough that the core may already have answered it)
   * - S5
     - The user could not tell when a filled slot becomes usable, so a hit
       right after ``fill_tlast`` could return an error.
     - medium
     - ``hit_ready`` is held low after a ``fill_tlast`` transfer until the
       packet has taken effect, so every hit after that edge sees the new
       cluster.
     - ``+test=refill`` (hits right after the ``fill_tlast`` edge must see
       the new cluster)

Review of the RTL
=================

The RTL was read against the specification and the interface, and each finding
below is a concrete case in which the two disagreed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - F1a
     - A walked triangle that had waited three advancing cycles went ahead of
       every memo-only triangle. With walked triangles completing one a cycle
       beside a stream of conflict-free memo hits, a memo hit left 13 edges
       after its transfer at two, three and four lanes.
     - serious
     - Commit d284d09. The triangle that completes in its nominal cycle is
       picked first, and at most one can in any cycle. Every other triangle
       goes oldest first, ages after 12 advancing cycles, and stops the
       intake while it waits, so the bound on waiting is 29 advancing cycles
       at two lanes and 28 at three and four.
     - ``+test=miss`` (walked triangles beside timed memo hits, each within
       8 edges at two lanes and 7 at three and four), ``+test=backpressure``
       (a walked triangle starved by on-time triangles leaves within 100
       advancing edges)
   * - F1b
     - An older memo hit delayed by its own bank conflict completed in the
       same cycle as a younger conflict-free memo hit, and oldest first sent
       the older one, so the younger left at edge 9 at two lanes.
     - serious
     - Commit d284d09, the pick order of F1a.
     - ``+test=miss`` (a timed hit right behind a hit delayed by a bank
       conflict)
   * - F2
     - When the miss queue or a memo queue could overflow, every lane
       stopped, and a conflict-free memo hit already taken waited behind the
       stop: 17 to 22 edges with the miss queue full of walks of fresh
       clusters, and 12 to 15 with requests piled up in one memo bank.
     - serious
     - Commit d284d09. The lanes never stop. The intake takes a hit only
       when the miss queue, now 16 deep, can hold every request up to the
       hit's last one as a miss, and while every memo queue, now 8 deep at
       two lanes and 10 at three and four, holds fewer than 4 requests (7 at
       three and four). Assertions check that neither queue overflows.
     - ``+test=miss`` (misses of eight fresh clusters, and hits piled up in
       one memo bank, beside timed memo hits)
   * - F1c
     - The specification kept an error triangle one extra cycle in the
       dequantizer input registers to load zeros, so a hit to an invalid slot
       on an idle block was to return its triangle 9 edges after the hit at
       two lanes. The RTL no longer has that cycle and returns it after 8
       edges at two lanes and 7 at three or four, as for a memo hit.
     - medium
     - Commit e84d77b removed the zeroing cycle. The error bit travels beside
       the dequantizer stages and clears their output registers, and error
       marks reach the assembly buffer in the cycle of a memo read. The
       specification was corrected to match.
     - ``+test=backpressure`` (an error triangle behind a held port, within
       8 edges plus the held edges and older triangles picked first),
       ``+test=malformed`` (``tri_data`` zero on every error triangle)
   * - F3
     - The specification gave the two-lane rate only as one the requirements
       accept, and its measured rates came from the RTL of commit 71b5a4b.
       The workload run at two lanes gives 667 triangles per 1,000 cycles
       against a locked goal of 1,000, and nothing recorded that this goal was
       written for three lanes and is missed at two.
     - medium
     - The specification was corrected. Two lanes take two hits in every
       three cycles, 667 triangles per 1,000 cycles from the first
       ``tri_valid`` to the last, above the one per two cycles that the
       requirements accept. The locked goal is listed as open under R14, and
       the figures were measured again on the RTL of commit d284d09.
     - ``+test=workload`` (``triangles_per_kilocycle``, held to 666 at two
       lanes), ``tests/run_lanes.sh`` at three and four lanes
   * - F4
     - The specification let a memo bank serve the fullest lane queue first
       among the requests of one cycle. With requests A in lane 0 and B in
       lane 1 arriving at bank 2 in one cycle, and lane 1 pushing another
       request to bank 2 a cycle later, B was read before the older A, which
       delays A's triangle.
     - medium
     - Commit e84d77b serves a bank's requests by the cycle in which they
       arrived and, within one cycle, the lowest lane first, which is the
       order of the request buffer. The specification was corrected.
     - ``bank_order`` (run ``+test=arbitration,bank_order``): this case, a tie
       in one cycle that decides which of two triangles leaves first, an earlier
       cycle ahead of a lower lane, and 60 random memo hits of one warm cluster.
       The run gives every triangle the edge that follows from the bank order
       and the pick order of the specification and fails on any other edge. It
       failed on a copy of the RTL that serves the highest lane of a cycle
       first.
   * - F5
     - A core reset during a register read whose acknowledge the bridge
       samples together with the reset: the specification said only that the
       bridge keeps ``reg_ack`` low while it sees the reset, so the
       acknowledge could be expected to be taken once the reset is no longer
       seen. The RTL marks it stale and takes only an acknowledge raised after
       the reset, and the specification also called the bridge's reset input a
       synchronized copy of the early reset, which the RTL first passes
       through one more core flip-flop.
     - medium
     - The specification was corrected to the RTL, with no RTL change. It now
       states the stale acknowledge, when ``reg_ack`` rises and falls, and
       that the held fields change only when a request starts and
       ``reg_rdata`` only when an acknowledge is taken.
     - ``+test=core_reset`` (reads and a write across core resets at several
       points of the handshake), ``+test=cfg_reset`` (a request in the first
       cycle after the reset)
   * - F6
     - With ``tri_ready`` low and a triangle waiting at the port, ``rst_n``
       falls, and at edge 4 ``tri_valid`` falls without a transfer, so the
       triangle is lost. The interface said that the block keeps the valid
       and ready rule on the triangle port without exception.
     - medium
     - The specification was corrected, with no RTL change. A core reset is
       the only exception to the rule, on the triangle port and on the hit
       and fill ports, where you may lower valid during the reset.
     - ``reset_port`` (run ``+test=core_reset,reset_port``): ``rst_n`` falls
       while a triangle waits behind a low ``tri_ready``, with more triangles, a
       walk and a packet in flight. The triangle must stay offered and unchanged
       after edges 1 to 3, and ``tri_valid`` must be low after edge 4, with
       ``hit_ready`` and ``fill_tready`` low after edge 3. In a second round
       ``tri_ready`` is high at edge 4 alone and the triangle must transfer
       there. No triangle may leave later in the reset or in the 40 cycles after
       it. The run failed on a copy of the RTL whose logic is reset one edge
       early.

Review of the 1,100 MHz speed grade
===================================

The grade's plan, limits and order of work were reviewed once against the grade's budgets and limits before
the grade was built. The plan (``doc/plan.rst``, section Speed grade at 1,100 MHz) and the grade's locked
limits carry every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - G1
     - Port budgets written as shares of the period would shrink the neighbours' side at 909 ps by 36 to
       50 ps (the hit budget to 363.6 ps against the 400 ps promised), so the grade could pass its own
       sign-off and still fail in the GPU's flat timing.
     - serious
     - The core clock's interface budgets keep their values in ps at both grades (hits 400, fill 500,
       triangles 450, pass-through 550 in and 500 out); only the register and scan ports keep 40% of their
       clock. ``constraints/func.sdc`` writes them in ps and is shared by both grades.
     - The sign-off run of ``mattock_cvd_1100``: its slack items and port budget checks
       (``runs/grade_1100.rst``)
   * - G2
     - The testbench's pending list, then part of the locked copy, had one row, ``*``, without a level
       name, and could be read as covering no sign-off item, or as opening the released grade too.
     - not changed
     - No change. A failing item of either grade would be listed in ``signoff/pending``, the project's one
       list; the release run of each configuration admits no open item. Since release 1.2 the testbench
       is the project's own, and the lock holds only the limits.
     - ``signoff run --only lock`` of both configurations in CI, and the release run of both
       configurations (``runs/release_1_1.rst``)
   * - G3
     - The overflow and band checks divide by the router's capacity after its reserve, so a grade that set a
       10% reserve in place of 25% would read the release's 91.7% band peak as about 76% and pass up to about
       114% of today's use.
     - serious
     - The 25% reserve is one setting for both grades, in the routing stage, and the layout measurement reads
       it from that stage's script. A lower reserve is not a fix.
     - The own layout measurement of both grades (``make measure`` and ``make measure GRADE=1100``)
   * - G4
     - The plan said that an earlier macro clock costs setup one for one against hold. The ``clk`` tree's
       delay at SS is about 1.7 times that at FF, so moving a clock by x at FF costs about 1.7x at SS.
     - medium
     - The plan states the tree's SS to FF ratio (1.73 on the release layout), and each change to the SRAM
       input paths is judged by timing it at both corners.
     - The SRAM input paths of the grade at SS and FF (``runs/grade_1100.rst``)
   * - G5
     - The gap was given as 91 ps, but the release's worst register path had +26.4 ps, so it missed by about
       65 ps, and a list of endpoints within 91 ps of the worst took in ones that pass.
     - low
     - The first step re-times the released layout with the grade's constraints and counts the failing
       endpoints by class, before any change.
     - ``make retime GRADE=1100`` on the release layout (``runs/grade_1100.rst``, section Re-timing of
       release 1.0 at 909 ps): 576 endpoints, worst -64.7 ps

Review of the testbench
=======================

The testbench's own precondition was read against the interface once the 1,100 MHz grade's sign-off run
failed on it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - T1
     - ``miss`` warmed slot 0 one triangle at a time and took every later hit on its conflict-free
       triangles for a memo hit. A hit whose vertices lie in two groups starts two walks, and when their
       writes reach one memo bank in one cycle the memo keeps one. At 909 ps the warm-up left vertex 39
       out of the memo, so the timed hit on triangle 2 was a memo miss of 36 cycles (22 of 24 seeds
       failed). At 1,000 ps the dropped vertex was one that no timed hit reads. ``tags``, the workload and
       ``error_behind_held_port`` rested on the same warm-up.
     - serious
     - The testbench, with no RTL change. Each of those tests now repeats passes over its timed triangles
       until one starts no walk. The interface states that which colliding write is kept is not
       specified, and that a settled vertex stays in the memo until its slot's next header or a core
       reset. The new case ``memo_drop`` keeps the collision.
     - ``+test=miss,walk_engines,memo_drop``, 24 seeds at 1,000 and 909 ps; the release runs of both
       grades (``runs/miss_precondition.rst``, ``runs/release_1_2.rst``)

Review of the pin plan (release 1.3)
====================================

The signal pins of releases 1.0 to 1.2 stood where the pin placer had left them in release 1.0, kept as a
table of coordinates. The finding below led to the pin plan (specification, section Pin plan). The plan
was then reviewed once, with the requirements, the plan and the released project, against the port
budgets, the clock spread at the port registers, hold, congestion at the pin edges and in the band, pin
access and the integration notes; both of its faults below are fixed in the plan. Spans, bit order against
the logic behind each bus and port timing showed no fault: at the pin pitch of 0.096 um every run fits over
rows, ``fill_tdata[63:0]`` and ``[127:64]`` reach the west and east bank of both stream pairs alike, and
each dequantizer takes its input from all four memo banks, so a monotone order forces no crossing.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - P0
     - Every bus was out of order along its edge. In release 1.2's LEF ``fill_tdata`` turns back 74 times
       in 127 steps, ``tri_data`` 129 times in 287, ``hit_tag`` 8 in 15, ``hit_triangle`` 3 in 5 and
       ``tri_tag`` 8 in 15; ``fill_tvalid``, ``fill_tready``, ``fill_tlast``, ``tri_valid``, ``tri_ready`` and
       ``tri_error`` stand among the data bits, the hit fields are interleaved, and the register buses and
       ``scan_in`` start from their top bit at the west. The neighbours drive and take their buses in bit
       order, so each turn is a crossing in the channel beside the block, 144 on the GPU's side.
     - serious
     - The pin plan: every bus in one run in bit order, the handshake pins together at one end of their
       bus, the hit fields and the triangle's side fields in one run each, set by the floorplan stage
       from the ports found by query. The coordinate table is gone. A new release, 1.3.
     - the pin-order check (``make ci`` on the floorplan, ``make views-compare`` on both LEFs), which
       fails on release 1.2's LEF with the turn counts above (run record of the pin plan)
   * - P1
     - The first plan held the pass-through's wires to M6. Its 258 bits sit on all 258 free M6 tracks of
       the band, and the router keeps 25% of each layer's capacity, so about 65 bits find no M6 capacity
       along the 180 um band, and the routing stage, which stops on any overflow, closes neither grade.
       Cells off their track (port, hold and repeater buffers) need M6 jogs that a full layer can't give.
     - serious
     - Dropped from this job. The wires stay free to leave M6, as in release 1.2, and the weakness stays
       listed. Holding them would need the bus routed beforehand as fixed wires.
     - the own layout measurement (overflow, band figure and layer table) of both grades in the release
       runs (``runs/release_1_3.rst``)
   * - P2
     - The first plan kept every port register in the rows by its pin. The register port, configuration
       and scan pins stand over the north-west stream pair, 42 um of macro with no rows, and about 210
       registers (the destinations of ``tri_ready``, and the ``hit_ready`` register, which also takes
       ``fill_tlast``) serve more than one pin, so the rule either stops placement or moves the
       memo-to-assembly pick logic.
     - serious
     - Port registers and pin buffers stay with the placer. The order is taken up between pin and logic
       inside a cycle. The fill, hit and triangle runs stand over rows where their span allows.
     - port path slack at SS and FF and the spread of clock arrival at the port registers in both grades
       (the layout stages' port report, ``make port-report``); sign-off's port skew; the pin-order check

Review of the spare cells and metal revision (release 1.4)
==========================================================

Releases 1.0 to 1.3 had no spare cells and no revision that a metal change could set. The finding S0 below
led to the spare groups and ``METAL_REV`` (specification, section Spare cells and metal ECOs). The plan
for them was reviewed once, with the requirements, the specification and the released project, against the
read path of the register file, scan stitching and the clock trees, hold, the placement stage and the
sign-off configuration. The ids S0 to S5 in this section are its own; the second review's S1 to S5 are other
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - S0
     - A fault found after the base layers are made needs every mask again, because the block has no spare
       cell to rewire, and software cannot tell a fixed part from the base, because no register holds a
       revision that a metal change can set.
     - serious
     - Spare groups in every unit's region, fixed before detailed placement, and ``METAL_REV`` at 0x28
       from tie pairs. A new release, 1.4.
     - the spare measurement (``make ci`` on the placed layout, ``make own-checks`` on the final one), and
       the trial metal ECO with its own sign-off run (run record of release 1.4)
   * - S1
     - ``METAL_REV`` at 0 reads like an unmapped address, so synthesis can fold its read arm and leave the
       tie nets unloaded, and the ``registers`` test still lists 0x28 as unmapped.
     - serious
     - Each bit's TIEHI and TIELO are instantiated in ``cvd_metal_rev`` and kept by synthesis and every
       later stage; the read multiplexer reads the bit net. The ``registers`` test reads ``METAL_REV`` in
       place of 0x28 in its unmapped list.
     - ``+test=registers`` at both grades; the read-path check on the synthesized and final netlists
       (``make metal-rev-check``, failing on a folded netlist with ``make metal-rev-check-bad``); the
       trial's read of 1
   * - S2
     - A spare flip-flop with its clock tied off stops scan stitching, one outside the chains leaves an
       ECO's state without scan, and a later clock hookup adds an unbalanced sink.
     - serious
     - Spare flip-flops are on their region's clock port net before the tree is built, so the tree builder
       balances them as sinks of an ungated leaf, and the stitching takes them into the chains.
     - the scan shift run of every chain; sign-off timing in both modes; the tree measurement
   * - S3
     - The 10 ps hold margin comes only from the ECO stage's hold buffers, which a metal-only change can't
       add.
     - serious
     - Each group holds two ``HB1xp67`` cells for hold, and the metal ECO stage times both modes at SS and
       FF and stops under the margin.
     - the trial's FF hold figure (metal ECO stage and its sign-off run)
   * - S4
     - Unit regions can't be found before global placement.
     - serious
     - The groups are inserted between global and detailed placement, with each region found from where its
       cells were placed.
     - the floorplan and scan check; the spare reach measurement
   * - S5
     - A home-made base-layer check would copy sign-off's frozen check, and an ECO's RTL change belongs in a
       patch in ``eco/``.
     - serious
     - The trial's configuration lists the released layout in ``[frozen]`` with base layers, pins, pin order
       and outline kept, and no check of the project's own compares the layouts. The RTL and testbench
       change is ``eco/metal_rev1.patch``, which make applies to a copy.
     - the trial's sign-off run with its ``[frozen]`` table

Testbench runs
==============

The testbench drives the hit, fill, triangle and register ports and takes
every expected triangle from the reference model's test cases, looked up by the
cluster that the slot holds when the hit transfers. It matches each triangle to
an outstanding hit with the same tag, slot and triangle, in any order among
equal keys. A run fails on an unexpected, wrong or missing triangle, on nonzero
``tri_data`` with ``tri_error`` high, on a change of the triangle port while it
waits, and on an unknown control output after reset. Every run also checks that
``ray_state_out`` is ``ray_state_in`` of exactly two edges earlier, that
``hit_ready``, ``fill_tready`` and ``tri_valid`` stay low once the core reset
has been held for five edges, and that ``reg_ack`` stays low in either reset
and never rises without a request. A run may name several tests, separated by
commas. Each later test starts from both resets at the clock phase of time
zero, with the random sequence and the packet list set up again, and its log
equals that of the test run alone, apart from times. The twelve runs of
``design.json`` hold the sixteen tests below, with ``walk_engines`` and
``memo_drop`` run after ``miss``, and ``reset_port`` and ``bank_order`` after
``core_reset`` and ``arbitration``. Sign-off's bench, gate-level, coverage and mutation checks
all run them, at a release too. ``tests/run_bench.sh`` runs the same twelve,
and ``tests/run_lanes.sh`` runs them on copies of the RTL with ``LANES`` set
to 3 and 4. The testbench reads the lane count from ``ID`` and holds the throughput
to 666 triangles per 1,000 cycles at two lanes and to 1,000 at three and four.
The assembly buffer's assertion on the wait of a complete triangle is checked
in every run.

=================== ===========================================================
test                contents
=================== ===========================================================
``workload``        1,200 conflict-free memo hits (the throughput and latency
                    figures), 600 more while two other slots fill, and 1,200
                    memo hits on random triangles
``miss``            misses followed by conflict-free memo hits, cold clusters
                    at full rate, walks counted on strips of fresh clusters,
                    and timed memo hits beside walked triangles, behind a hit
                    delayed by a bank conflict, with the miss queue full and
                    with one memo bank crowded
``refill``          hits around refills, a header while its slot's triangles
                    wait behind a low ``tri_ready``, misses in flight at a
                    header, every triangle of each new cluster
``core_reset``      core resets under hit, fill and register traffic, with an
                    access of each kind in the first cycle after the reset
``cfg_reset``       configuration resets in a write, a read and a counter
                    clear, with a request in the first cycle after the reset
``backpressure``    random and long ``tri_ready`` stalls, gaps between hits
                    and beats, refills under traffic, exact counts
``malformed``       every failing packet (causes 1 to 5, early and late
                    ``fill_tlast``), the kept first cause, dropped beats that
                    look like a header, every hit error class
``registers``       every register, unmapped addresses, a fill in progress,
                    counter reads under sustained hits
``random``          with ``+seed=7``, 40 segments of random hits, refills,
                    failing packets and back-pressure
``dequant``         the limit and random clusters, and the model's
                    dequantizer vectors in one-vertex packets
``arbitration``     walks of one group in every lane and of three groups right
                    after a fill, walks while other slots fill, bank conflicts
``tags``            equal tags on different slots, repeated keys, tags under
                    back-pressure
``bank_order``      memo reads that tie in one cycle, an earlier cycle ahead of
                    a lower lane, and 60 random memo hits of one warm cluster,
                    each triangle at the edge that the bank and pick orders of
                    the specification give (F4)
``reset_port``      a core reset while a triangle waits behind a low
                    ``tri_ready``, the triangle held for three edges and gone
                    after the fourth, and a transfer at edge 4 alone (F6)
``walk_engines``    the same two-walk hit after one to eight earlier misses in
                    lane 1's engine, which must leave at the same edge
``memo_drop``       two walks of one hit whose writes reach one memo bank in
                    one cycle: exactly one vertex walks again, and after a
                    settling pass its hit is a memo hit within 8 cycles (T1)
=================== ===========================================================

The testbench sees only the ports. It checks the stream arbiter's bound as the
time from a hit to its triangle, not as a grant time, and it checks walk counts
as at least one walk per group of a fresh cluster and fewer walks than
triangles, because no exact count is specified. The layout findings R10, R11
and R12 and the size finding R16 are covered by the scripts and sign-off checks
named in their rows, not by the testbench.

Surviving mutants
-----------------

The sign-off mutation run draws 30 mutants over all modules and 20 more in
control logic. The runs below were made on the RTL of commit d284d09. The
first two ran with the tests ``bank_order``, ``reset_port`` and
``walk_engines`` as sign-off's extra bench, which a release run does not
count. Since commit 0a6947c these tests stand in the twelve runs of
``design.json``, and the rows of 0a6947c and a31fa20 are ``make signoff`` and
the release run from a clean checkout of those commits. The 1,100 MHz grade's
first run, at commit e3c844a, ran without ``memo_drop``, which its design
description did not yet name (``runs/miss_precondition.rst``).

=========================================== ============ ============ =========
bench                                       all modules  control      survivors
=========================================== ============ ============ =========
twelve runs, commit e7e79d8                 29 of 30     19 of 20     2
twelve runs and the extra bench, e7e79d8    30 of 30     19 of 20     1
twelve runs, ``make signoff`` of 0a6947c    30 of 30     19 of 20     1
twelve runs, release run of 0a6947c         30 of 30     19 of 20     1
1,100 MHz, commit e3c844a                   30 of 30     18 of 20     2
``make signoff`` of a31fa20, 1,000 MHz      30 of 30     19 of 20     1
release run of a31fa20, 1,000 MHz           30 of 30     19 of 20     1
``make signoff`` of a31fa20, 1,100 MHz      30 of 30     19 of 20     1
release run of a31fa20, 1,100 MHz           30 of 30     19 of 20     1
=========================================== ============ ============ =========

Every run set aside 9 drawn mutants by the command's rule, as changing only a
RAM's idle pins, unused reads or scan mode, and drew others in their place.

- Bit 6 of an inverter in the logic of ``u_intake.miss_lane`` stuck at 1, which
  holds bit 0 of the lane of miss queue entry 3 at 1, is killed by the test
  ``walk_engines`` (run ``+test=miss,walk_engines``). It was taken to change
  only the order of contended walks, but it breaks the rule that a miss takes
  the engine of the lane that checked it while that engine is idle. A miss of
  lane 0 that sits in entry 3 starts in lane 1's engine, and the walks of a
  triangle then meet the rotating orders of the stream banks and the memo in
  other engines. Run with the same inputs on the RTL and on the mutant, 6 of the
  14 other runs gave triangles at other edges, and all of them passed. In
  ``walk_engines`` each variant releases a core reset at a multiple of 60 edges,
  fills one cluster, runs an earlier walk in lane 1's engine that serves one to
  eight misses, and sends the same hit at the same edge after the reset, whose
  two walks start in the engines of lanes 0 and 1. The specification ties a
  walk's engine to the lane and not to the miss queue, so the triangle must
  leave at the same edge in every variant. On the mutant the variant with three
  earlier misses, which puts the hit's first miss into entry 3, differs at all
  three start edges (25 edges against 27, 30 against 25, 29 against 25), and it
  passes on the RTL at two, three and four lanes. Run after ``miss`` in one run
  (commit 0a6947c), it fails in the same way on a copy of the RTL whose head
  entry 3 reads bit 0 of its lane as 1.
- ``u_fill.slot_store[3].generation[0]`` stuck at 0 survives, and no proof
  of it stands. The generation is used only by the memo's compare of a
  waiting write against its slot. With the bit held at 0, slot 3 keeps
  generation 0, every walk of it carries 0, and its compare always passes.
  The mutant is therefore equivalent at the ports if the compare never
  refuses a write whose slot is valid, which is property P: for every bank,
  a waiting write whose slot is valid carries that slot's generation. Every
  run of the testbench gave the same triangles at the same edges on the RTL
  and on the mutant.

  ``make formal`` (``formal/``) tries to prove P on the RTL with SymbiYosys.
  The model holds ``scan_en`` and ``scan_mode`` at 0, runs ``cfg_clk`` on
  ``clk``, holds both resets for the first four cycles and then leaves
  them free, leaves the SRAM outputs free, and turns each clock gate into
  a clock enable. It leaves out the RTL's own assertions, which its reader
  does not parse. The proof is split in two tasks, with two bounded runs
  beside them:

  ============ ======================================================= ========
  task         property                                                result
  ============ ======================================================= ========
  generation   P, and that every walk, lane write and waiting write    PASS
               holds the current generation of a busy slot, assuming
               that a miss at the head of the queue belongs to a busy
               slot (k-induction)
  start        that assumption, with invariants on every place that    time-out
               holds a vertex request and on the intake's credits
               (PDR, one hour)
  bmc, bad     the properties of the first task from reset, on a copy  FAIL
               whose header ignores the busy bit
  bmc          the same on the RTL, apart from ``make formal``         open
  ============ ======================================================= ========

  The second task did not converge in any attempt (PDR stopped at frame 10
  to 19 after 40 to 55 minutes, and k-induction gave no answer in 30), so
  P stands only under the assumption. The bounded run on the RTL found no
  violation in 21 steps from reset before it was stopped. The step from P
  to equal ports is argued above and was not run as a miter. The
  equivalence checker's sequential mode, run on the RTL against a netlist
  of the mutant, gave no answer, as it did against the netlist of the RTL
  itself (``tools/README.rst``). A third attempt checked one watched
  request token in place of all 36 and split the invariants into seven
  groups. Three groups passed by k-induction, and the groups that tie
  the memo's order masks and the entry count to their queues gave no
  answer in 30 minutes, so the head assumption is still unproven. The
  mutant stays listed as a survivor (``runs/fill_generation_proof.rst``).

Review of the power recovery (release 1.5)
==========================================

Release 1.4 reported 69.7 mW at 1,000 MHz and 76.5 mW at 1,100 MHz on the workload at TT, and the
integration notes called its 54.5 mW of macro power the SRAMs' typical power. The finding E0 below led to
the power recovery (specification, section Power). The plan for it was reviewed once, with the
requirements, the specification and the released project, against the power report's own instance table,
the memories' Liberty, the clock tree, the reset section of the specification and scan. The ids E0 to E4
in this section are its own.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - E0
     - Of the standard cells' 15.1 mW at 1,000 MHz, about 3.4 mW are flip-flops that load under an enable
       but are clocked in every cycle, and the clock tree buffers that feed them. A unit with no work still
       clocks its registers, and every memory is clocked in every cycle, so an idle block draws nearly what
       a busy one does. Across 144 copies that is the power a recovery can win.
     - serious
     - Register and idle clock gating in the RTL, and a clock gate for each memory in its wrapper. A new
       release, 1.5, measured on the locked testbench.
     - the power split of both releases from sign-off's instance table, and the idle measurement on both
       releases (``make power-split``, ``make idle-power``)
   * - E1
     - The macro figure is mostly the limits' allowance (3.0 mW per 256x64, 5.0 mW for the 256x128, 29.0
       mW in all) and the memory model's clock charge of 1.345 pJ per edge, which has no condition on
       ``ce_in`` (24.2 mW at 1 GHz). A goal on SRAM power or on the total would be unreachable, or won from
       the model.
     - serious
     - The goals are set on the standard cells' power (``power_mw`` less ``macro_power_mw``) and on their
       idle power. The memory gates' saving is reported apart, as the model's clock charge and as the real
       one of the pin's wire and the buffers that feed it.
     - the baseline split, the goals of both sign-off configurations, and the idle measurement on both
       releases
   * - E2
     - An ``ICGx1`` cannot drive a macro's clock pin: about 26 fF gives near 200 ps of slew at TT and 149
       ps of delay at SS.
     - serious
     - The gate drives a clock buffer placed at the pin, and its enable is timed to the gate's own clock
       pin. The flow takes each memory gate off the clock while the tree is built and hangs it on the
       register tree after, as the memories were before.
     - sign-off timing at both grades, the clock tree measurement with the macros in it, and sign-off's
       electrical check at the macro pins
   * - E3
     - Gating ``u_regs.rdata_held`` with the reset term reloads it during a core reset, so a read
       acknowledged before the reset returns 0 in place of the value from before it.
     - serious
     - Registers that must hold through their own domain's reset stay ungated: ``u_regs.rdata_held``, the
       bridge's held request fields and ``reg_rdata``.
     - ``+test=core_reset,reset_port`` at both grades, and the specification's gating list read against its
       reset section
   * - E4
     - A memory gate whose test input is ``scan_en`` passes the clock during shift, and its enable comes from
       shifting flip-flops, so the macros are clocked and written during shift.
     - minor
     - The memory gate's enable is forced low while ``scan_en`` is high, and its test input is tied low.
     - the scan shift simulation, which also counts the clock edges at every macro pin during shift

Review of the three-lane derivative (release 1.6)
=================================================

The plan for the full-rate derivative (specification, section Three-lane derivative) was reviewed once,
with the requirements, the plan's derivative section, the released project and the testbench, against the
testbench's own timing, the lane count in every step that reads it, the hand-off names and the band. The
ids D1 to D5 in this section are its own, and every finding is fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - D1
     - The first plan held a conflict-free memo hit to 8 cycles at three lanes, but the testbench allows 7
       there and expects the triangle 4 edges after the hit in its back-pressure window, so a stage added on
       the wider crossbars to close timing would fail the testbench on the RTL and the netlists.
     - serious
     - Exactly 7 cycles at three lanes, with no stage added; timing closes by placement, sizing and SLVT.
     - the testbench's workload and back-pressure runs at three lanes on the RTL (run record Three-lane
       derivative) and at gate level in the derivative's sign-off run
   * - D2
     - The three-lane rate and latency were last measured at release 1.2. About 530 lines of the units that
       the lanes use changed in release 1.5 and ran at two lanes only, coverage and mutants never ran at
       three lanes, and the goal of 1,000 has no margin (one bubble reads 999).
     - serious
     - Release 1.5's RTL runs at three lanes through the testbench, coverage and mutants first, and any
       fault is mended with two-lane equivalence kept.
     - the first run of the derivative's configuration (1,000 triangles, 7 cycles, coverage 99.2% and
       98.4%, mutants 28 of 30 and 18 of 20, no fault); its full sign-off run
   * - D3
     - Both blocks would hand off a cell named ``mattock_cvd`` with different outlines and pins, so a library
       or GDS merge that holds both keeps whichever it reads last, with no error.
     - serious
     - The top stays ``mattock_cvd`` for the testbench and sign-off; the derivative's views are written as
       ``mattock_cvd_l3`` from its signed-off views, changed in the name only.
     - ``make views-rename GRADE=l3`` and ``views-rename-bad``; the views check of the renamed views; the
       merge of both blocks' GDS into one library (``make views-merge``)
   * - D4
     - Synthesis took ``LANES`` from the RTL's default and the sequential equivalence script fixed it at 2,
       so the derivative would be synthesized and sized at two lanes while the testbench ran three, and CI
       would pass.
     - serious
     - make reads the lane count from the level's design description for synthesis, equivalence, the
       four-state, scan and power runs, and a check on the synthesized netlist counts the lanes and reads
       ``ID``.
     - ``make lanes-check`` in CI for the derivative, and ``lanes-check-bad`` on a two-lane netlist; sign-off's
       equivalence check on the derivative
   * - D5
     - The band crossing had no budget: the wider core adds about 4% of vertical tracks while a third lane
       adds half again the lanes' crossings, and release 1.4 had M7 over 95% in 231 band gcells.
     - serious
     - The crossings are counted per lane and layer on the two-lane layout, set against the band's tracks at
       the new width, and the first floorplan is routed globally before closure.
     - ``scripts/band_crossings.py`` on release 1.5's layouts (run record Band crossing budget); the first
       floorplan's global route; the band measurement per layer on the final layout
