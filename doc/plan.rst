=========================
Mattock-CVD specification
=========================

Design
======

Mattock-CVD decodes compressed geometry clusters for the ray-tracing unit. A
leaf hit names a cluster slot, a triangle and a 16-bit ray tag, and the block
returns the triangle's three vertices as nine FP32 values. It is one flat
ASAP7 hard macro, ``mattock_cvd``, with nine SRAM macros, and it runs at
1.0 GHz at SS (0.63 V, 100 C) with 5% OCV.

Sixteen clusters are resident at a time, one per slot. A cluster holds up to 64
vertices in eight groups of eight and up to 64 triangles. Positions are
quantized to 16 bits per axis against the cluster's FP32 minimum corner and a
power-of-two step. The first vertex of a group is stored raw, and every later
one is a signed delta from the parallelogram prediction a + b - c over earlier
vertices of its group. Clusters arrive as fill packets on an AXI4-Stream port.

The memories are:

================ ======================= ======================================
memory           macros                  contents
================ ======================= ======================================
stream           four ``fakeram_256x64`` the 4096-bit compressed stream of each
                                         slot
directory        one ``fakeram_256x128`` vertex indices of every triangle, and
                                         each group's bit offset and widths
memo             four ``fakeram_256x64`` 1,024 decoded vertices, one entry for
                                         every slot and vertex
================ ======================= ======================================

A hit is checked against its slot, and the triangle's vertex indices are read
from the directory. The hit becomes three vertex requests, which the lanes take
in order. A request whose vertex is valid in the memo is read from its memo
bank. On a miss a lane's walk engine walks the vertex's group from the anchor,
pulling 128-bit windows from the stream banks and rebuilding one vertex per
cycle, and it writes what it builds back to the memo. When all three vertices
of a triangle are in the assembly buffer, nine dequantizers turn them into
FP32, and the 288-bit triangle leaves on the south edge. Triangles leave in the
order they complete, not in hit order.

The number of lanes is the RTL parameter ``LANES``. The RTL is correct for 2, 3
and 4, and trial synthesis set it to 2, because two lanes come nearest to the
planned 50,000 placed cells. The counts below come from the trial synthesis
record (RTL of commit 0c0dbf5, LVT cells at SS). Placed cells are those after
global placement, including the nine macros and without the tap cells.

======= ================ ============
LANES   synthesis cells  placed cells
======= ================ ============
2       56,185           59,035
3       62,548           66,012
4       71,354           74,853
======= ================ ============

Two lanes take fewer hits per cycle than three. On conflict-free memo hits
they take two hits in every three cycles and return as many triangles, above
the rate of one triangle per two cycles that the requirements accept for two
lanes, which is the locked throughput goal of 500 triangles per 1,000 cycles
(section Measured rates). The rates and latencies that you see at the
ports are given in Mattock-CVD interface, section Triangle data.

==================== ===========================================================
unit                 work
==================== ===========================================================
``cvd_intake``       hit register, slot and index checks, directory read, three
                     vertex requests per hit, the request buffer and the miss
                     queue, walk assignment, ``hit_ready`` and the slots' busy
                     bits
``cvd_directory``    the directory bank and the arbiter of its port
``cvd_lane``         memo check of one request a cycle, and a walk engine with
                     a window funnel shifter, the reference select, a carry-save
                     stage, an 18-bit adder and an eight-entry group register
                     file (one per lane)
``cvd_stream``       the four stream banks, the window crossbar, arbitration of
                     the four banks as one resource, fill writes
``cvd_memo``         the four memo banks with one request queue per lane each,
                     the 1,024 valid bits, read and write crossbars, write
                     checks
``cvd_assemble``     the assembly buffer, the dequantizer input registers and
                     output stages, credits to the intake
``cvd_dequant``      FP32 dequantizer in two stages (nine of them)
``cvd_fill``         packet parser and checks, slot registers, directory and
                     stream writes, refill hazard
``cvd_regs``         register file in the core domain
``cvd_reg_bridge``   request and acknowledge bridge in the configuration domain
``cvd_pass``         the two ray-state pass-through stages
wrappers             ``cvd_sram_256x64``, ``cvd_sram_256x128``,
                     ``cvd_clock_gate``, ``cvd_sync``, ``cvd_reset_sync``
==================== ===========================================================

The ports, the register map and the outcome of every pair of requests that can
meet are given in Mattock-CVD interface.

Clocks, resets and modes
========================

============ =========== =====================================================
clock        period      reaches
============ =========== =====================================================
``clk``      1.0 ns      all of the core, the nine macros and the pass-through
``cfg_clk``  4.0 ns      the register bridge, asynchronous to ``clk``
============ =========== =====================================================

The block has two modes. In ``func`` both clocks run at their periods. In
``shift`` both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` high.

Both clock trees are built from the clock ports after the scan chains are
stitched, with SLVT BUFx12 cells at the root and in the trunk and SLVT buffers
throughout. Up to release 1.2 they were LVT; with release 1.3's pins an LVT
tree routed at 311 ps of insertion at 1,100 MHz and 41.5 ps of skew at
1,000 MHz, and SLVT cells take about 13% off each stage (run record of the pin
plan). The ``clk`` tree must
reach every sink, registers and macros alike, with an insertion delay of 300 ps
or less and a skew of 40 ps or less at SS. The nine macros are taken off the
clock while the tree is built, because a tree of their own would clock them
well before the registers that they talk to and cost hold buffers on every
macro input. Each macro then gets a BUFx12 of its own beside its clock pin,
driven from the net that feeds the nearest ungated leaf buffer of ``clk``, so
that it is clocked like the registers around it. Where that leaf stands far
off, as for the north-west stream banks, whose neighbouring registers are all
behind clock gates, the macro came out about 20 ps after the registers' median
arrival. The clock tree stage therefore times each macro, and where it brings
the macro nearer the median at SS it feeds the macro's buffer from one level
further up the tree and puts a second buffer in front of the pin; a level up
alone is about 45 ps earlier, too early for any macro. The ECO stage on the
routed layout takes the ``clk`` skew from the clock latency report at SS
without the derates, as the layout measurement does, and while it is over
34 ps it resizes one buffer a round, the next size up on the latest sink's
clock path or the next size down on the earliest sink's, keeping the change
that narrows the skew most; the resized buffers are legalized and rerouted with
the stage's repairs.

Each clock domain has its own active-low reset, ``rst_n`` for the core and
``cfg_rst_n`` for the configuration domain. Each reset port passes a
synchronizer of three flip-flops (``cvd_reset_sync``) and becomes an
active-high synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous reset. The synchronizer has two outputs. The early one, taken
after the second flip-flop, resets the flip-flops that drive ``hit_ready``,
``fill_tready`` and ``reg_ack``. The late one, taken after the third, resets
the rest of the logic, and it also holds the ready flip-flops in reset until it
ends. A ready output therefore falls a cycle before the logic behind it is
reset and rises no earlier than the first edge at which that logic runs again,
so that no port takes a transfer at an edge where the logic behind it is
reset. In ``scan_mode`` both outputs come straight from the reset port. The
edges at which each port changes, and the shortest reset, are given in
Mattock-CVD interface, section Resets.

Control state, the registers of the register map and the ``tri_data`` output
registers are reset. The other datapath registers, the SRAM contents and the
pass-through are not. A slot's contents cannot be used after a reset, because
its valid bit and all its memo valid bits are cleared.

Every clock gate's enable includes the reset of its domain, so gated registers
are clocked while the reset is held. Without that, a gate that was closed when
the reset came would keep its registers, a slot's valid bit for example, at
their old value.

A reset of the core alone does the following:

- Every slot becomes invalid, its fill generation returns to 0, and all 1,024
  memo valid bits clear.
- The intake, lanes, queues, assembly buffer and dequantizers empty, so every
  hit whose triangle has not transferred is dropped and returns no triangle.
- A fill packet in progress is abandoned, and its slot stays invalid.
- The registers take their reset values (Mattock-CVD interface, section
  Registers).
- ``hit_ready``, ``fill_tready`` and ``tri_valid`` are low until the reset ends.
- The register bridge sees the early core reset through one more core
  flip-flop and a synchronizer on ``cfg_clk``. While the bridge sees the
  reset, ``reg_ack`` is low, no request starts and no acknowledge is taken. An
  acknowledge that is already high at the first edge at which the bridge sees
  the reset is marked stale and is never taken, and the mark clears once the
  core's acknowledge is seen low, so a request that was not acknowledged at
  the port is carried out again after the reset. The reset copy and the
  acknowledge cross on separate synchronizers, and an acknowledge raised as
  the reset ends is taken once the bridge sees the end, whichever of the two
  changes the bridge sees first (``make bridge-order``).

The fill parser starts again with a header after a core reset. A sender that
was cut off in the middle of a packet must send the packet again from its
header, because the beats that it sends on are taken as a new packet, which
will normally fail the format check.

A reset of the configuration domain alone resets only the handshake flip-flops
of the register bridge. ``reg_ack`` is low, the request that the bridge was
carrying is dropped, and hits, fills and triangles go on unchanged. The
address, data and write flag held by the bridge are not reset, so the core
never sees them change under a request. They are loaded only at the
``cfg_clk`` edge at which a request starts, and ``reg_rdata`` only at the edge
at which the bridge takes the core's acknowledge. The bridge takes no
acknowledge at an edge at which its port flip-flop or its logic is reset, so
``reg_rdata`` keeps its value through the reset. After the reset the bridge
waits two ``cfg_clk`` edges, so that its acknowledge synchronizer holds samples
taken after the reset, and starts a request only when they show the core's
acknowledge low.

Neither reset touches the pass-through, which has no reset and keeps
delivering ``ray_state_in`` two cycles later.

What a reset looks like at each port, including the first cycle after it ends,
is given in Mattock-CVD interface, section Resets.

Data formats
============

Fill packet
-----------

A fill packet is a header beat, 16 directory beats and L stream beats, where L
is 1 to 32. ``fill_tlast`` is high on beat 16 + L and on no other beat.

Header beat:

=========== ===================================================================
bits        field
=========== ===================================================================
[2:0]       format code, 3'b101
[6:3]       slot, 0 to 15
[12:7]      vertex count minus 1 (N = 1 to 64)
[18:13]     triangle count minus 1 (1 to 64)
[23:19]     stream length minus 1, in beats (L = 1 to 32)
[31:24]     step exponent e, two's complement (-128 to 127)
[63:32]     minimum corner x, FP32
[95:64]     minimum corner y, FP32
[127:96]    minimum corner z, FP32
=========== ===================================================================

Directory beat r (r = 0 to 15) is written as it stands to directory row
{slot, r}:

============================ ==================================================
bits                         field
============================ ==================================================
[18k+17:18k], k = 0 to 3     triangle 4r + k, as {v2, v1, v0} with 6 bits each
                             (v0 in the low bits)
[83:72], rows 0 to 7         bit offset O of group r in the stream, 0 to 4095
[88:84], rows 0 to 7         width of the x deltas of group r
[93:89], rows 0 to 7         width of the y deltas
[98:94], rows 0 to 7         width of the z deltas
other bits                   not used, stored as given
============================ ==================================================

Stream beat k (k = 0 to L - 1) carries stream word 2k in bits [63:0] and word
2k + 1 in bits [127:64]. Bit p of the 4096-bit stream is bit p[5:0] of word
p[11:6].

Stream banks
------------

Word w of slot s is stored in stream bank w mod 4 at row {s, w[5:2]}. A stream
beat therefore writes one row in banks 0 and 1 (k even) or in banks 2 and 3 (k
odd), at row {s, k[4:1]}. Any two consecutive words lie in different banks,
which lets a lane read a 128-bit window in one cycle.

Directory
---------

Row {s, r} of the directory holds directory beat r of the packet that last
filled slot s. The intake reads row {s, t[5:2]} for triangle t and takes
bits [18 t[1:0] + 17 : 18 t[1:0]]. A walk reads row {s, g} for group g.

Memo
----

Vertex v of slot s sits in memo bank v mod 4 at row {s, v[5:2]}. The memo is
direct-mapped over all 1,024 slot and vertex pairs, so it needs no tags. An
entry is valid when its valid bit is set. The 1,024 valid bits are flip-flops,
and a header clears the 64 bits of its slot.

=========== ===================================================================
bits        field
=========== ===================================================================
[15:0]      q_x
[31:16]     q_y
[47:32]     q_z
[48]        decode error
[63:49]     zero
=========== ===================================================================

Slot registers
--------------

Each slot holds its minimum corner, step exponent, vertex and triangle counts,
a valid bit and a 4-bit fill generation in flip-flops, behind one clock gate
per slot. A header loads them, clears the valid bit and steps the generation.
The valid bit is set when the packet has passed every check.

Vertex decode
=============

Vertex v belongs to group g = v[5:3] at index i = v[2:0]. Group g holds
n = min(8, N - 8g) vertices, and a group with n of zero or less is not used.
With the group's widths wx, wy and wz, every vertex after the anchor takes
S = 9 + wx + wy + wz bits, and the group takes 48 + (n - 1) S bits, starting at
its offset O.

The anchor (i = 0) is stored raw:

=========== ===================================================================
bits        value
=========== ===================================================================
O + 0       x, 16 bits
O + 16      y, 16 bits
O + 32      z, 16 bits
=========== ===================================================================

Vertex i from 1 to 7 starts at P = O + 48 + (i - 1) S:

=============== ===============================================================
bits            value
=============== ===============================================================
P + 0           reference a, 3 bits
P + 3           reference b, 3 bits
P + 6           reference c, 3 bits
P + 9           x delta, wx bits, two's complement
P + 9 + wx      y delta, wy bits
P + 9 + wx + wy z delta, wz bits
=============== ===============================================================

Fields are read from the low bit upward. A vertex record is at most 57 bits,
so it lies inside the 128-bit window formed by words P[11:6] and P[11:6] + 1.
When the second word would be word 64, beyond the stream, none of its bits are
used.

For each axis, vertex i is

  value(i) = (R[a] + R[b] - R[c] + delta) mod 2^18

where R[j] is vertex j of the same group. The exact sum lies between -98,303
and 163,837, a span below 2^18, so 18 bits tell every result outside 0 to
65535 apart from a valid one. The three 16-bit results are q_x, q_y and q_z.

Vertex i is a decode error when:

- a, b or c is i or more,
- any axis result is 65536 or more (bits 17:16 not zero), or
- R[a], R[b] or R[c] is itself a decode error.

The anchor is never a decode error. Because a reference must point below i and
errors pass on through references, no good vertex depends on what a lane's
group register file held from an earlier walk, or on the value of a vertex in
error.

A lane rebuilds one vertex per cycle. The loop is the reference select from the
eight-entry group register file, a 4:2 carry-save stage for
R[a] + R[b] + ~R[c] + delta + 1 and an 18-bit adder, with the vertex's error bit
formed alongside. Fields for vertex i + 1 are extracted while vertex i is
built, since bit positions depend only on the group's widths.

Dequantization
==============

Each of the nine dequantizers computes one axis of one vertex. With the slot's
corner component m, its step exponent e and the vertex's 16-bit value q:

1. A subnormal m is flushed to zero with its sign kept.
2. The exact value V = m + q x 2^e is formed. The product is never rounded on
   its own.
3. If V is exactly zero, the result is +0.0 (0x00000000), whatever the sign of
   m.
4. Otherwise V is rounded once to a 24-bit significand, to nearest with ties to
   even, with an unbounded exponent.
5. A rounded magnitude of 2^128 or more gives infinity with V's sign.
6. A rounded magnitude below 2^-126 gives zero with V's sign.
7. Any other value is the normal FP32 number.

Every step exponent from -128 to 127 is accepted. The product q x 2^e lies
below 2^143, so a sum can overflow to infinity, and the smallest nonzero
product is 2^-128, so a sum can flush to zero. Infinite and NaN corners are
refused at fill time, so no NaN ever leaves the block. These cases show the
rules at their limits:

============ ===== ======= ============ =======================================
m            e     q       result       note
============ ===== ======= ============ =======================================
0xFF7FFFFF   113   65535   0x7F7FFE01   the product alone exceeds FP32, the
                                        exact sum does not
0x00800000   -128  1       0x00A00000   the product alone would flush, the sum
                                        is normal
0x00000000   127   65535   0x7F800000   overflow to infinity
0x3F800000   -24   1       0x3F800000   a tie, rounded to even
0x3F800000   -24   3       0x3F800002   a tie, rounded to even
0x80800000   -127  1       0x80000000   flushed, sign kept
0xBF800000   0     1       0x00000000   exact zero is positive
0x80000001   0     0       0x00000000   subnormal corner flushed, exact zero
============ ===== ======= ============ =======================================

The assembly buffer loads the dequantizer input registers with the corner,
step and q of the triangle that it hands on. Each dequantizer then has two
register stages, each behind its own clock gate, and stage 2 is the output
register that drives ``tri_data``.

Hits and triangles
==================

For a hit (slot s, triangle t, tag), the triangle's vertex indices come from
directory row {s, t[5:2]}. The triangle returns with ``tri_error`` high and
``tri_data`` all zero when:

- slot s is not valid (never filled, filled by a packet that failed, being
  filled, or after a core reset),
- t is at or above the slot's triangle count,
- any of its vertex indices is at or above the slot's vertex count, or
- any of its vertices is a decode error.

Otherwise ``tri_error`` is low and ``tri_data`` holds v0, v1 and v2
dequantized. ``tri_tag``, ``tri_slot`` and ``tri_triangle`` always echo the
hit. The slot and triangle checks are made in cycle 1 and the vertex index check
in cycle 2. A request that fails one of them never reads the memo or walks,
and reaches the assembly buffer as an error mark. A decode error is found by
the walk and stored with the vertex in the memo, so a later memo hit on that
vertex returns the error without a walk.

Triangles leave in the order they complete. Tags need not be unique, and
``tri_slot`` and ``tri_triangle`` tell apart two hits with the same tag. Hits
with the same tag, slot and triangle return identical triangles unless a fill of
the slot comes between them, and they may leave in either order.

The latency and rate that you see at the ports are given in Mattock-CVD
interface, section Triangle data, and the cycles behind them in section
Pipeline below.

Pipeline
========

Cycles are counted from the edge at which the hit transfers, edge 0. Cycle n
ends with edge n, and a triangle transfers at the end of the cycle in which
``tri_valid`` is high.

The core's queues and buffers have these sizes. Only ``LANES`` is a parameter
of the top level.

================================= ========== ==================================
resource                          size       contents
================================= ========== ==================================
lanes (walk engines)              ``LANES``  2 to 4, 2 as built
request buffer                    16         vertex requests, in hit order
miss queue                        16         requests waiting for a walk
waiters per walk                  8          requests served by one walk
memo queues                       8 or 10    per memo bank and lane, 8 entries
                                             at two lanes and 10 at three and
                                             four
assembly buffer                   12         entries, one per hit
================================= ========== ==================================

Memo hit
--------

Each cycle the lanes take up to ``LANES`` requests from the request buffer,
oldest first, and lane j takes the j-th oldest. A hit's three requests reach
the buffer in cycle 2. With two lanes the first two are taken in cycle 2 and
the third in cycle 3, and with three or four lanes all three are taken in
cycle 2. A hit whose three vertices are valid in the memo and lie in distinct
banks, with ``tri_ready`` high, takes these cycles at two lanes:

===== ==========================================================================
cycle work
===== ==========================================================================
0     ``hit_valid`` and ``hit_ready`` high, and the hit register is loaded
1     directory row {slot, triangle[5:2]} read, slot valid and triangle count
      checked, and the slot's 64 memo valid bits, its vertex count and a free
      assembly entry registered
2     directory data in, the three vertex indices selected and checked against
      the vertex count and their valid bits looked up, and requests 0 and 1
      taken by the lanes, each memo hit written into the queue of its bank
3     requests 0 and 1 read from their banks, and request 2 taken and queued
4     request 2 read, and the assembly buffer told that the entry completes
      in the next cycle
5     read data in, the triangle picked, and its values with the slot's corner
      and step taken from the SRAM outputs straight into the dequantizer input
      registers
6     dequantizer stage 1
7     dequantizer stage 2, whose output registers raise ``tri_valid`` at edge 7
8     ``tri_valid`` high, and the triangle transfers at edge 8
===== ==========================================================================

With three or four lanes request 2 is read in cycle 3 with the others, and
every later step comes one cycle earlier, so the triangle transfers at edge 7.

A request that carries an error, from a failed slot, triangle or vertex index
check, is taken by a lane like any other. Its error mark passes two registers
and reaches the assembly entry in the cycle in which a memo read of the request
would return. A hit that fails its slot or triangle check therefore transfers
its triangle at edge 8 at two lanes and at edge 7 at three or four, as a memo
hit does. The same holds for a hit each of whose vertices is a memo hit or
fails the vertex index check.

SRAM read data are valid only in the cycle after the read (the macro's model
gives X when ``ce_in`` is low), so every read is captured at once. A vertex that
arrives from the memo is also stored in its assembly entry, so a triangle that
is not picked in the cycle its last vertex arrives, because another was picked
or the output is held, leaves from the buffer later.

Memo bank conflicts
-------------------

Each memo bank reads one request a cycle, so requests that meet on a bank wait
in its queues and delay only their own triangles. Every bank has one queue per
lane. A bank serves its requests in the order of the cycles in which they
arrived, and among the requests of one cycle it serves the lowest lane first.
Because lane j takes the j-th oldest request, this is the order of the
requests in the request buffer.

The lanes never stop. They take up to ``LANES`` requests every cycle, and the
intake keeps the queues from overflowing instead (section Assembly buffer and
credits). From the intake's decision to the last request of the hit that it
admits, a memo queue takes at most one request a cycle for five cycles at two
lanes and four at three and four lanes. The intake therefore takes a hit only
while every memo queue holds fewer than 4 requests at two lanes and fewer
than 7 at three and four, so no queue is full when one of the hit's requests
joins it. It also takes a hit only when the miss queue can hold every request
that may be taken up to the hit's last one, all of them counted as misses.
Assertions in the memo and the intake check in every simulation that neither
queue overflows.

Measured rates
--------------

The testbench's workload run measures these figures (Mattock-CVD design review,
section Testbench runs). They were measured on the RTL of commit d284d09, the
head commit at the time, at two lanes as built and at three and four lanes on
copies of that RTL with ``LANES`` changed. Rates count from the first
``tri_valid`` to the last.

======= ============================ ==================== ============================
LANES   conflict-free memo hits,     largest latency,     random memo hits,
        triangles per 1,000 cycles   edges                triangles per 1,000 cycles
======= ============================ ==================== ============================
2       667                          8                    667
3       1,000                        7                    988
4       1,000                        7                    988
======= ============================ ==================== ============================

At two lanes the lanes, not the memo banks, set the rate of random memo hits.
The two-lane figure of 667 is above the one triangle per two cycles (500 per
1,000 cycles) that the requirements accept for two lanes, and which the locked
goal now asks for. The goal was first written for three lanes, at 1,000
triangles per 1,000 cycles, and was locked again at the two-lane rate
(Mattock-CVD design review, finding R14).

Memo miss and group walk
------------------------

A request whose valid bit is clear goes through a stage register into the miss
queue. Each cycle the head of the miss queue either joins a walk of the same
slot and group that runs in any lane and has a free waiter entry, or starts a
walk in an idle engine. It takes the engine of the lane that checked it if
that one is idle, and the lowest idle engine otherwise. If neither is possible,
the head and the requests behind it wait. At most one request leaves the miss
queue per cycle. A joined request beyond the walk's target raises the target,
and one whose vertex the walk has already built is served from the walk's
register file. Requests retire on their own and never wait for other requests
of their hit or cycle.

A walk reads its group row from the directory, then fetches one 128-bit window
per vertex from the anchor up to the highest vertex wanted. The window arrives
in the cycle after the read and is funnel-shifted at once. The raw fields are
registered, and in the next cycle the deltas are sign-extended at the group's
widths. A single miss on vertex index i of a group, on an idle block, takes
these cycles when a lane takes the request in cycle 2. At two lanes a miss on
the third vertex of a triangle is taken in cycle 3, and every step below comes
one cycle later.

======= ========================================================================
cycle   work
======= ========================================================================
2       the valid bit is found clear and the request enters the miss stage
3       the request is written into the miss queue
4       the head of the miss queue starts a walk
5       group row read from the directory
6       group offset and widths registered
7       anchor window read from two stream banks
8       window shifted and raw fields registered
9       fields sign-extended and registered
10 + i  vertex i built into the walk's register file
11 + i  the waiting request moves to the walk's delivery register
12 + i  the result sent through a memo bank that reads nothing in this cycle
13 + i  the triangle picked into the dequantizer input registers
16 + i  the triangle transfers
======= ========================================================================

A triangle with more than one missing vertex leaves after the last of them, and
misses queued behind one another start one cycle apart. A triangle whose vertex
misses waits in the assembly buffer while later hits go on around it.

Every built vertex is offered to the memo, except those whose valid bit was set
when the walk's first request was checked, so that repeated walks of a group do
not rewrite its vertices. A decode error is stored with its error bit.

Assembly buffer and credits
---------------------------

Each accepted hit takes one of the 12 assembly entries in cycle 1 and keeps it
until its triangle enters the dequantizer input registers. The three vertices
arrive in any order, from the memo, from a walk, or as an error mark. Each
cycle one complete triangle moves on, picked in this order:

1. An on-time triangle, one that completes in its nominal cycle, which is
   cycle 5 after its hit's transfer edge at two lanes and cycle 4 at three and
   four lanes (section Memo hit).
2. Every other complete triangle, the oldest by acceptance order first.

The nominal cycle is counted from the entry's allocation, so the class is
known a cycle ahead from registers. Hits transfer on different edges, so at
most one triangle is on time in any cycle. A memo hit without bank conflicts
always completes in its nominal cycle, so it is picked at once whatever else
waits (walked triangles, error triangles, triangles delayed by their own bank
conflicts), and at two lanes it meets the limit of 8 edges that has no cycle
to spare. A triangle that is not picked in its nominal cycle, because the
output is held, joins the others by age.

A complete triangle that has waited 12 cycles (``AGE_CYCLES``) in which the
output advanced is aged. While an aged triangle waits, the intake takes no hit,
so the on-time triangles stop and the waiting ones are picked.

A complete triangle is picked within 29 cycles in which the output advances at
two lanes, and within 28 at three and four lanes (cycles in which a triangle
waits at the port are not counted). It ages after at most 12 such cycles. The
intake takes no hit from the next edge on, so after that at most the nominal
cycle plus one on-time triangles (6 at two lanes, 5 at three and four) and the
11 older triangles can go first, which gives 12 + 6 + 11 = 29. An assertion in
the assembly buffer checks this bound in every simulation. The age is long
because every aged triangle stops the intake, which would otherwise cost random
memo hits at three and four lanes a visible part of their rate.

The intake sets ``hit_ready`` for the next cycle only when all of these hold:

- the assembly buffer has more free entries than hits that may still claim
  one (the hit in cycle 1 and the hit that may transfer at the current edge),
- the request buffer has room for the three requests of every hit that may
  still arrive, counting none of those that the lanes may take,
- the new hit's requests would be taken by the lanes as early as they would be
  from an empty request buffer (the pacing rule below),
- the miss queue can hold every request that may be taken up to the new hit's
  last one, all counted as misses: the requests queued and staged, those in the
  request buffer, three for each hit in cycles 0 to 2 of the pipeline, two of
  the new hit's own at two lanes (taken a cycle before its last), and
  ``LANES`` more must fit in its 16 entries,
- every memo queue holds fewer than 4 requests at two lanes, or 7 at three and
  four (section Memo bank conflicts),
- no aged triangle waits in the assembly buffer,
- the fill unit does not hold the intake (``hit_hold``), and
- no directory cycle is due to a walk or a fill write (section Shared SRAM
  ports).

The pacing rule keeps a hit's requests from queueing behind those of earlier
hits, which at two lanes would push a memo hit past the limit of 8 edges. The
intake decides it from registers alone. It counts the hit that may transfer at
the current edge, the hits in cycles 1 and 2 and the requests left in the
request buffer, and compares them with what the lanes take in each of the next
three cycles. At two lanes this gives the pattern of ``hit_ready`` described
in Mattock-CVD interface, section Triangle data. At three and four lanes it
never binds, because the lanes take every request in the cycle it arrives.

The miss-queue rule is formed from registers alone and counts every request
that may still reach the lanes before the new hit's last one as a miss,
because the directory gives the vertices of the hits in cycles 0 to 2 too late
for a decision from registers. With only memo hits in flight at most 11
entries are counted at two lanes and 13 at four, so the rule holds back hits
only while misses wait.

Because the intake takes only a hit that has room everywhere, ``tri_ready``
never stalls the SRAM stages. The dequantizer input registers and the two
dequantizer stages, the second of which drives the triangle port, move together
whenever ``tri_valid`` is low or ``tri_ready`` is high, and all of them hold
while a triangle waits at the port, which keeps the triangle's outputs stable
until the transfer.

A triangle that carries an error moves through the output stages like any
other. Its error bit travels beside the dequantizer stages and clears the nine
output registers instead of loading them, so ``tri_data`` leaves as +0.0 in all
nine fields with no extra cycle.

Fill parser
===========

Beats enter a buffer of two entries. ``fill_tready`` comes from a flip-flop and
is high whenever the second entry will be free after the current edge, so the
port takes one beat per cycle as long as the parser keeps up. The parser works
on the oldest entry. A beat that needs a memory write stays in the buffer until
its write is granted, and a beat that needs none leaves in the cycle it reaches
the front.

================== =============================================================
beat               work
================== =============================================================
0 (header)         format code and corner exponents checked, then a wait until
                   no hit or memo write of the slot is in flight, then the
                   header takes effect in one edge
1 to 16            directory row r = beat - 1 written to row {slot, r}, rows 0
                   to 7 of used groups also checked
17 to 16 + L       stream beat k = beat - 17 written to row {slot, k[4:1]} of
                   banks 0 and 1 (k even) or 2 and 3 (k odd)
``fill_tlast``     the packet ends, and once its write is granted and every
                   check has finished the slot becomes valid if the packet
                   passed
================== =============================================================

When a header takes effect, its slot becomes invalid, the slot's fill
generation steps, its corner, step and counts are loaded and its 64 memo valid
bits clear. A header always takes effect on the slot in its slot field, even
when the packet fails. The group checks run in a pipeline of four stages that
takes one row per cycle, so they never slow the directory beats.

No memory write is made for a packet whose header fails (causes 1 and 2, or a
header that carries ``fill_tlast``). After any other failure at most four more
beats are written. The slot stays invalid, so the partial contents are never
used.

Shared SRAM ports
=================

================ =============================== ==============================
port             users                           rule
================ =============================== ==============================
directory        intake reads, walk group reads, the intake has cycle 1 of
                 fill writes                     every accepted hit, and other
                                                 cycles go to walks and fill
stream banks     fill beats (two banks), lane    all four banks as one
                 windows (two banks)             resource, one rotating order,
                                                 both banks or neither
memo bank        queued reads, walk writes, walk reads first, writes and
                 results                         results only in a cycle
                                                 without a read
================ =============================== ==============================

The intake reads the directory in cycle 1 of every accepted hit, and no other
user can have the port in that cycle. Any other cycle goes to a waiting walk
group read or fill write. When both wait they alternate, and the lanes take
turns in a rotating order. While a walk read or fill write waits, the intake
lowers ``hit_ready`` in every cycle after one in which it was high, so the port
is free at least every other cycle and hits still flow at half rate. An
accepted hit never waits for the port, so a fill slows the hit rate but never
adds to a hit's latency.

On the stream banks a window needs banks w mod 4 and (w + 1) mod 4, and a fill
beat needs banks 0 and 1 or 2 and 3. Each cycle the requesters are taken in a
rotating order, which moves on by one requester every cycle, and each gets
both its banks or neither. A waiting requester comes first in the order once
every LANES + 1 cycles and is then granted, so no requester waits longer than
LANES + 1 cycles. Per-bank alternation would livelock, with two requesters
each holding one bank that the other needs.

A memo bank reads whenever one of its queues holds a request. Each bank has one
write register. A walk write waits there until the bank has a cycle without a
read. A new write is taken into the register when it is empty or when its write
leaves in the same cycle. A write that arrives while the register is occupied
and the bank reads is dropped. When several lanes write to one bank in the
same cycle, one of them is taken in a rotating order and the others are
dropped. A dropped write only leaves the vertex invalid, so a later request
walks it again. A write lands only while its slot is valid and the slot's fill
generation equals the one at the start of the walk, and it then sets the
vertex's valid bit.

Walk results reach the assembly buffer through the read-data path of a memo
bank that reads nothing in that cycle, one result a cycle, lanes in a rotating
order. At most one hit is taken per cycle, so the banks read at most three
requests a cycle on average, and a free bank cycle always comes.

Refill hazards
==============

A fill must never change a slot under a request that still uses it. The busy
bit of slot s, which holds off a header for s, is set in the cycle after any of
these held:

- the hit register holds a hit to slot s,
- an assembly entry holds a hit to slot s (from cycle 2 until its triangle has
  entered the dequantizer input registers, which copy the slot's corner and
  step),
- a walk of slot s is running, or
- a walk write of slot s waits in a lane's write register or a memo bank's
  write register.

Every request in the request buffer, the miss queue, the memo queues and the
walks' waiter entries belongs to an assembly entry, so the second case covers
it. A hit therefore counts as in flight until the dequantizers have taken its
slot's corner and step, including any time that its triangle waits in the
assembly buffer.

``hit_hold`` tells the intake to keep ``hit_ready`` low in the next cycle. It is
high in the cycle of every header or ``fill_tlast`` transfer, where it follows
the port handshake directly, and it stays high while a header or last beat
waits in the buffer, while a header waits for its slot, and until the final
state of a packet is visible in the slot's valid bit. The parser trusts the
busy bit only after ``hit_hold`` has been high for three cycles, one more than
the registered busy view needs. With every write granted at once and nothing of
the slot in flight, the earliest cycles are:

=========================================================== =================
event, for a header at edge n or a last beat at edge m      cycle or edge
=========================================================== =================
``hit_hold`` high, in the header's transfer cycle           cycle n
busy bit first trusted                                      cycle n + 3
header takes effect                                         edge n + 3
``hit_hold`` low again                                      cycle n + 4
first hit that can transfer                                 edge n + 5
``hit_hold`` high, in the last beat's transfer cycle        cycle m
slot's final state registered                               edge m + 6
``hit_hold`` low again                                      cycle m + 7
first hit that can transfer, seeing the new cluster         edge m + 8
header that itself carries ``fill_tlast``: final state      edge m + 4
registered
``hit_hold`` low again, for that header                     cycle m + 5
first hit that can transfer, for that header                edge m + 6
=========================================================== =================

A hit transferred at or before the header's edge therefore sees the old
cluster, and the header waits until it has left the slot's busy count. A hit
transferred after the header has taken effect, up to and including the
``fill_tlast`` edge, finds the slot invalid and returns an error. Every hit
after that sees the new cluster. A walk that started before the header cannot
write into the new cluster, because the fill generation no longer matches, and
a hit taken while the slot was invalid carries an error and never reads the
memo or walks.

A header that arrives while the previous packet is still closing waits in the
buffer with ``hit_hold`` high. Note that a header also waits for triangles of
its slot that are held in the assembly buffer by a low ``tri_ready``, so a
stalled triangle port can hold off a refill of the same slot for as long as it
stays low.

Errors
======

A fill packet is checked as it arrives. When a check fails, the slot stays
invalid, the fill error is set with the cause unless an earlier error is still
held, and the rest of the packet up to ``fill_tlast`` is taken and dropped.

===== =========== ==============================================================
cause beat        failing condition
===== =========== ==============================================================
1     header      format code is not 3'b101
2     header      a corner component has exponent field 255 (infinity or NaN)
3     rows 0 to 7 a width of a used group is below 4 or above 16
4     rows 0 to 7 the offset of group 0 is not 0, the offset of group g is not
                  the end of group g - 1, or a used group ends beyond 128 L bits
5     any         ``fill_tlast`` on a beat before beat 16 + L, or missing on
                  beat 16 + L
===== =========== ==============================================================

Group g is used when 8g is less than the vertex count. The cause reported is
that of the first failing beat in packet order. When one beat fails several
checks, the lowest cause is reported, so a header with a bad format code and
an infinite corner reports 1, and a directory row with a bad width and an early
``fill_tlast`` reports 3. An early ``fill_tlast`` ends the packet at that beat,
and the next beat is taken as a header. After a missing ``fill_tlast`` every
beat is dropped up to and including the next beat that carries it. Unused
groups and directory rows 8 to 15 are stored as given and never checked.

The counts cannot be out of range, because they are coded minus one. A
triangle's vertex indices are not checked at fill time but when a hit reads
them.

Hit errors and decode errors are described in section Hits and triangles. No
error stops the block, and every error is counted (Mattock-CVD interface,
section Registers).

Progress
========

No resource waits on another within a cycle, so the core cannot deadlock:

- a walk always ends, because the directory port is free at least every other
  cycle, the stream banks grant within LANES + 1 cycles, memo writes never
  wait, and walk results wait only for a memo bank without a read,
- the memo queues drain one request per bank and cycle, and the lanes never
  stop, because the intake keeps room in the memo queues and the miss queue,
- the head of the miss queue waits only for a running walk to end,
- every request has its assembly entry before it is made, so a full assembly
  buffer or a long low ``tri_ready`` only stops the intake, and everything in
  flight completes into its entry, and
- a complete triangle is picked within the bound given in section Assembly
  buffer and credits.

The only unbounded wait is the refill of a slot whose triangle is held at the
port by a low ``tri_ready``.

Scan and clock gating
=====================

Every flip-flop is a scan flip-flop, swapped in after the floorplan. The layout
of the RTL of commit d284d09 holds 12,442 of them. There are eight core chains
on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) of 1,544 or 1,545
flip-flops each, and one configuration chain of 86 on ``cfg_clk``
(``scan_in[8]`` to ``scan_out[8]``). ``scan_out`` is tied to zero in the RTL,
and the flow stitches the chains by location after global placement, then
puts a buffer on every port. No chain ends on the first stage of a
synchronizer.

The ASAP7 scan flip-flops (SDFH) have only an inverting output, and the chain
runs from QN to the next SI, so every stage inverts. A bit that passes through
n flip-flops leaves the chain inverted when n is odd. The shift simulation
predicts each chain's output from its length.

Clock gates wrap ``ICGx1_ASAP7_75t_L``. Every register gate has ``SE`` tied to
``scan_en``, so it is open during shift. Every gate is clocked by the free
``clk`` or ``cfg_clk`` and none stands behind another, so that the tree has one
level of gates. From release 1.5 there are 260 gates.

======================================= =======================================
gate                                    enable, besides the reset
======================================= =======================================
one per lane: walk registers, fields,   a walk running or being assigned
group register file, delivery
one per slot: its 64 memo valid bits    a memo write or clear of the slot
one per slot: corner, step, counts,     the slot's header taking effect or its
valid bit and generation                packet closing
one for the parser's header registers   a header reaching the parser
one per assembly entry: tag, slot and   the entry being allocated
triangle
one per assembly entry and vertex       that vertex being written
one per assembly entry: its state       the entry allocated, busy, completing
                                        or being written
one for the assembly age order          an allocation
dequantizer input values                a triangle picked
dequantizer input hit fields            a triangle picked
hit fields beside stages 1 and 2        the stage loading
one per dequantizer stage (18)          the stage loading
one per counter (6)                     its event or a clear
``SCRATCH``                             a register write to it
one per memo queue entry (64)           an offer at that entry's tail
memo order masks, four entries a gate   a read at the head or an offer at the
                                        tail of the group
memo queue and order pointers, per bank a read or an offer
memo waiting write, per bank            a walk result offered to a free slot
intake hit register                     ``hit_ready``
one per intake request buffer entry     a second-stage hit that may land in it
(16)
one per intake miss queue entry (16)    a miss noted in it
fill parser head and spare beats        a beat offered or held
one per unit for its free-running       the unit's own work or its input
registers (memo, intake, assembly, fill handshake
checks)
one per memory (9)                      the memory's ``ce``, forced low while
                                        ``scan_en`` is high
======================================= =======================================

The flip-flops behind these gates hold data, apart from the memo valid bits,
the slot valid bits and generations, the counters and the dequantizer output
registers that drive ``tri_data``, which are reset through their gates.
Where a gate opens on a simpler condition than its registers' own load
condition, the registers keep that condition, so the gate only removes edges
that load nothing.

A memory gate has ``SE`` tied low and its enable forced low by ``scan_en``,
because a gate opened by ``scan_en`` would clock the memory and write it from
the shifting flip-flops. No memory is clocked during shift, which the scan
shift run checks at every memory pin. ``u_regs.rdata_held``, the register
bridge's held request fields and ``reg_rdata`` are never gated (section
Power).

Floorplan
=========

Sizes
-----

The outline is frozen with the RTL. The core was sized from the netlist of the
frozen RTL at the starting utilization of 46% and 3:2: the standard cells take
8,366.6 um2 and the macros 8 x 16.72 x 42 + 16.72 x 84 = 7,022.4 um2, so the
core needs (8,366.6 + 7,022.4) / 0.46 = 33,454 um2. Heights were rounded up to
2.16 um and widths to 0.432 um, so that rows, sites and the M3 to M5 tracks all
land on the core edges. The core came out at 221.616 x 151.200 um, and the die,
with a 2.16 um margin on each side, at 225.936 x 155.520 um (35,138 um2), in
the clean ``make signoff`` run on commit 420dd78.

The floorplan stage now takes these figures as fixed, prints the utilization
that the netlist gives in them (45.9% for the frozen RTL) and stops if the
netlist needs more than 50% of the core, because the tree, the repairs and scan
add about 7 points and the crossbars need the rest to route.

Macros are flush with the core edge, in R0 or MY, and stand in facing pairs
that share one pin channel. The channel carries the pair's logic and the
SRAMs' hold buffers, about five on each input. It is 14 um of rows, which take
tap cells, and a 2 um halo on each side, so the pairs stand 18.058 um apart
once the rows are rounded to whole sites. A 10 um channel would leave rows of
6 um, which get no taps, and no cell could be placed in them legally. The same
run inserts 4,224 tap and end cells, and every row has taps. A pair of 256x64
banks has 2 x 74 data and control inputs, so about 740 hold buffers of
0.073 um2 each take about 55 um2 of the 590 um2 of rows beside them.

=================== ==========================================================
macros              place
=================== ==========================================================
stream banks 0, 1   facing pair in the north-west corner
stream banks 2, 3   facing pair in the middle of the north edge
directory           north-east corner, pins facing west
memo banks 0, 1     facing pair in the south-west corner
memo banks 2, 3     facing pair in the south-east corner
=================== ==========================================================

A facing pair of 256x64 macros is 2 x 16.72 + 18.058 = 51.5 um wide and 42 um
tall. The fill and intake logic sit between and beside the stream pairs. The
directory is near the intake but out of the middle. The assembly buffer and
dequantizers sit between the memo pairs, at the triangle pins on the south
edge. The lanes fill the middle band, lane 0 west and the last lane east.

Pin plan
--------

Release 1.3 places the signal pins by this plan; releases 1.0 to 1.2 kept
them where the pin placer had left them in release 1.0, with every bus out of
order along its edge. The neighbours drive and take their buses in bit order,
so each turn of a bus along the edge would cost a crossing in the channel
beside the block.

- Every bus stands in one run on its edge, with no other pin between its bits
  and its bits in order: bit 0 at the west end on the north and south edges,
  and at the south end on the west and east edges, as the pass-through has it.
- Each interface's handshake pins stand together at one end of its bus:
  ``fill_tvalid``, ``fill_tready`` and ``fill_tlast`` at the east end of
  ``fill_tdata``, and ``tri_valid``, ``tri_ready`` and ``tri_error`` at the east
  end of ``tri_data``. The hit run is ``hit_valid`` and ``hit_ready``, then
  ``hit_slot``, ``hit_triangle`` and ``hit_tag``. The triangle's side fields
  follow each other as ``tri_tag``, ``tri_triangle`` and ``tri_slot``. The east
  ends face the hit port and the triangle's side fields, where ``fill_tlast``
  and ``tri_ready`` have most of their loads.
- The north and south pins are 0.024 x 0.084 um on M5, one on every second M5
  track (x = 0.012 + 0.096 n um), so that a free M5 track stands between any
  two pins. The pass-through pins are on M6, one on each free M6 track
  (section Pass-through), and do not move.
- The interfaces keep their places along the edges, because the macros and
  the units below them were placed for them. From west to east on the north
  edge: ``scan_in`` from x 4.044 um and ``scan_out`` from 41.868 um, over the
  north-west stream pair; from 46.092 to 53.580 um, also over that pair,
  ``scan_mode``, ``scan_en``, the register port (``reg_req``, ``reg_write``,
  ``reg_ack``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``), ``cfg_rst_n`` and
  ``cfg_clk``, which may stand over a macro because their clocks run at 4 ns
  and 10 ns; the fill run of 131 pins, centred over the rows between the
  north-west stream pair's halo and the middle pair's (64.236 to 76.716 um);
  ``rst_n`` at 108.972 and ``clk`` at 116.076 um, where they stood; and the hit
  run of 28 pins from 116.268 to 118.860 um, over the rows of the middle pair's
  channel, where release 1.2's hit registers stood. On the south edge: the
  triangle run of 291 pins, centred over the rows of release 1.2's triangle
  span, from the south-west memo pair's halo to 105.036 um (66.444 to
  94.284 um), and the side fields' 26 pins from 122.124 to 124.524 um, centred
  on their release 1.2 span.
- The port registers and the pin buffers stay with the placer. The order of a
  bus is taken up between each pin and the logic behind it, inside a cycle: no
  stage is added, and the RTL, the testbench and the constraints are those of
  release 1.2.

The floorplan stage (``flow/floorplan.tcl``) holds the plan as a list of runs,
each an edge, a start (a coordinate, a span to centre on, or a number of pin
steps after a placed port) and the ports in order. It finds each bus by query
and orders it by bit, sets every run on the M5 track grid, and stops on a port
that no run takes, on one that two runs take and on a track that two pins
take. A check of the result, ``scripts/check_pin_order.py``, runs in ``make
ci`` on the floorplan and in ``make views-compare`` on both grades' LEFs
(the run record of the pin plan).

Pass-through
------------

The 258 ray-state wires enter in the lower middle of the west edge and leave
on the same tracks of the east edge. Each bit takes one M6 track, and every M6
track that the straps leave free is used, so the band is as short as it can
be: it runs from y 49.36 to 67.34 um (18.0 um), directly below the directory's
halo (the directory starts at 69.36 um) and clear of the memo pairs, which end
at 44.16 um with their halo at 46.16 um. The band does not pass over a macro,
where M2 to M4 are blocked and only M6 would be left for horizontal wires.

Because the band's M6 is full, the crossbars must not run east-west inside it.
The placement stage puts a soft blockage over the band between the stages (x
22.16 to 203.78 um), so that the crossbars' cells stand north and south of it
and cross it north-south on M3, M5 and M7. Only the pass-through's own repeaters
are placed in it. The pins are on M6 and the band is laid out for M6, but the
router is free to use M2 to M7 for the wires between the stages.

The first stage is kept within 16 um of the west core edge and the second
within 16 um of the east core edge, 18.2 um from the die edge and inside the
limit of 20 um. Each stage stands in 17 slices of four rows (1.08 um), and each
register sits in the slice that holds its pin's track, so that a wire leaves
its register on its own track. The buffer that the scan stitch adds to each
port joins its register's slice, because the slices are fenced before the
buffers exist and legalization would otherwise keep them out, below the band.
With slices of 3 um in bit order, the wires
changed tracks at the edge of the second stage, where every M6 track was taken,
and global routing overflowed there. After the clock tree the second stage takes
109 um2 and the first, with the hold buffers on its inputs, 142 um2 of the
300 um2 of rows in their slices.

The crossing region is the band between the stages. It must show no
global-routing overflow and no gcell over 95%. The own layout measurement
(``make measure``) routes the final layout globally in the router, with the
routing stage's layers, capacity adjustment and constraints, and reads the
overflow from the router's own report. The runs that set the band are in the
run record of the pass-through crossing.

Routing layers
--------------

Signals are routed on M2 to M7 and clocks on M4 to M7, inside the M1 to M7 that
the GPU allows. M1 holds only the cells' own shapes and the followpins. The
straps are on M5, M6, M7 and M8, the supply pins are on M8, and M9 is left to
the GPU.

Power grid
----------

The grid has followpins on M1 and M2 and straps on M5 (vertical), M6
(horizontal), M7 (vertical) and M8 (horizontal). M5 and M6 serve the cells and
the macros, whose supply pins are M4 stripes reached from the M5 straps above
them. M7 and M8 bring the grid up to the M8 supply pins, because M6 and M8
both run horizontally. The M8 straps are the supply pins along their whole
length.

========= ====== ========== ======== ==========================================
layer     dir    width      pitch    use of the layer
========= ====== ========== ======== ==========================================
M1, M2    H      0.018 um   0.54 um  followpins on every row
M5        V      0.12 um    5.4 um   4.4%
M6        H      0.288 um   10.8 um  5.3%
M7        V      0.544 um   16.0 um  6.8%, counted in the crossbar budget
M8        H      1.6 um     16.0 um  supply pins
========= ====== ========== ======== ==========================================

Pitches are per supply net, and VDD and VSS alternate at half the pitch.

The static drop must stay within 3% per rail, which is 21 mV at 0.7 V at TT,
measured from the M8 pins. The GPU's grid above the pins adds its own drop, so
the macro's grid is designed for half of the limit, 10.5 mV, and the other half
is left to the GPU.

The power grid stage picks the widest M7 and M8 pitch, from 32.0 um down in
steps of 3.2 um, whose computed drop stays within 10.5 mV where the current is
densest. In the global placement run of commit 71b5a4b the loads are:

=============================== ========== ========== ===========================
load                            power      current    density
=============================== ========== ========== ===========================
eight 256x64 macros             3 mW each  4.3 mA     6.10 uA/um2 over a macro
one 256x128 macro               5 mW       7.1 mA     5.1 uA/um2 over the macro
standard cells (estimate)       27.8 mW    39.7 mA    3.0 uA/um2 at a placement
                                                      density of 0.6
total                           56.8 mW    81.2 mA
=============================== ========== ========== ===========================

The cell power is an estimate from the slow Liberty at an activity of 0.2,
doubled for the clock tree and the wires that do not yet exist.

Each level of straps is fed at its crossings with the level above. A segment
of length l, fed from both ends and loaded with current i per um, sags by
i r l^2 / 8 in the middle, where r is the strap's resistance per um. A strap of
pitch p carries the current of a strip p wide, so i = J p. Sheet resistances
are the platform's RC values (M1 1.27, M2 0.83, M5 0.46, M6 0.38 and M7 0.40
ohm per square), and the vias use the cut resistances of the same settings.
Every term is taken at the densest current, over a 256x64 macro at
J = 6.10 uA/um2, which overstates the part that only the cells draw:

====================================== ============ ==========================
part                                   length       drop at a 16.0 um pitch
====================================== ============ ==========================
M1 and M2 followpins between M5 straps 5.4 um       0.34 mV
V2 to V4 stack from the followpins                  0.82 mV
M5 between M6 straps                   10.8 um      1.85 mV
M6 between M7 straps                   16.0 um      2.78 mV
M7 between M8 straps                   16.0 um      2.30 mV
V5, V6 and V7 at the crossings                      1.64 mV
total                                               9.73 mV
====================================== ============ ==========================

At the next step, a pitch of 19.2 um, the same sum is 12.78 mV, over the half
limit, so the straps stand every 16.0 um. A pitch chosen from the core's
average current, 81.2 mA over 32,772 um2 or 2.5 uA/um2, would be 25.6 um, at
which the drop over a memo bank would be 21.65 mV, so the pitch must be chosen
at the macros. The placement stage of the
same run estimates the static drop of the placed design at an activity of 0.2
as 8.4 mV on VDD and 7.6 mV on VSS. All these figures are estimates. The
sign-off drop analysis uses the power of the workload run.

Spare cells and metal ECOs
==========================

From release 1.4 the block carries spare cells and a metal revision, so that a fault found after the base
layers are made can be fixed by a change to metal and vias alone, and software can tell the fixed part from
the base. Releases 1.0 to 1.3 had neither, and such a fix would have needed every mask.

Spare groups
------------

Each group is the same 19 cells, 8.1 um of row, placed as one block over three adjacent rows:

============ ======================== ===== ======================================
kind         cell                     count inputs held by
============ ======================== ===== ======================================
``nand2``    ``NAND2x1_ASAP7_75t_L``  2     the group's TIELO
``nor2``     ``NOR2x1_ASAP7_75t_L``   2     the group's TIEHI
``inv``      ``INVx1_ASAP7_75t_L``    2     TIELO
``buf``      ``BUFx2_ASAP7_75t_L``    2     TIELO
``aoi22``    ``AOI22x1_ASAP7_75t_L``  1     TIELO
``oai22``    ``OAI22x1_ASAP7_75t_L``  1     TIEHI
``xor2``     ``XOR2x2_ASAP7_75t_L``   1     TIELO
``ao22``     ``AO22x1_ASAP7_75t_L``   1     TIELO
``ao21``     ``AO21x1_ASAP7_75t_L``   1     TIELO
``hold``     ``HB1xp67_ASAP7_75t_L``  2     TIELO
``flop``     ``SDFHx1_ASAP7_75t_L``   2     D on TIELO; SI, SE and CLK as below
``tiehi``    ``TIEHIx1_ASAP7_75t_L``  1
``tielo``    ``TIELOx1_ASAP7_75t_L``  1
============ ======================== ===== ======================================

The control logic of the block maps mostly to AND-OR gates and inverters (in the synthesized netlist of
release 1.3: 10,005 ``INVx1``, 7,304 ``AO32x1``, 2,759 ``AO21x1``, 2,757 ``OR2x2``, 2,251 ``AND2x2``, against
997 ``NAND2x1`` and 1,094 ``NOR2x1``), so an ``AO21`` joins the plain gates. The kit has no 2-input
multiplexer, and an ``AO22`` with one of the inverters takes its place. The two ``HB1xp67`` cells are
there for hold, because a metal change can add no buffer (section Metal-only ECO). The two flip-flops are
the kit's scan flip-flop with the drive of the design's registers. Instances are named
``spare_<region>_g<NN>_<kind><index>``, and the tie nets ``spare_<region>_g<NN>_low`` and ``_high``.

Where the groups stand
----------------------

The placement stage inserts the groups between global and detailed placement (``flow/spares.tcl``). The
regions are the units' cells as placed: every logic cell is labelled with the unit of its own instance
prefix, and a cell that synthesis left without one takes the unit of the nearest named cell in the netlist
(clock, scan and nets of more than 48 pins aside). The regions are intake (``u_intake``), each lane's chain
step (``g_lane[0]``, ``g_lane[1]``), the memo crossbar (``u_memo``), assembly (``u_assemble``), the
dequantizers (``u_assemble.g_vertex``), fill (``u_fill``), the register file (``u_regs``) and the register
bridge's configuration side (``u_reg_bridge``), and stream and directory control (``u_stream``,
``u_directory``).

1. Each region gets 40 groups times its share of the labelled cells, at least one.
2. Its groups go to the centres of a k-means clustering of its cells.
3. Where a point of a row outside the band stands farther than 22 um from every group (rows every 1.08 um,
   points every 2 um and at the row ends), a group is added at the farthest such point, in the region of
   the nearest labelled cell, until none does.
4. Each group takes the free spot of three rows nearest its point, clear of the band, the macros' halos
   and every fixed cell, and its cells are fixed there with their rows' orientation.

The 22 um of step 3 leaves 3 um of the specification's 25 um for the move to a free spot. In release 1.4
this gives 59 groups (1,121 cells, 1.52% of the routed cells) at 1,000 MHz and 61 (1,159 cells, 1.56%) at
1,100 MHz, 16 and 18 of them added for the reach, with the farthest row point 22.4 and 22.0 um from a group
(own checks of the release runs). That is more than the 50 groups and 1% first aimed at, because the
macros' edges and the pass-through stage columns hold few cells and so draw few groups by share. No group stands
in the pass-through band. The gates, ties and tie nets are dont_touch from then on, so that repair, sizing
and hold insertion leave them alone. The flip-flops become dont_touch once the clock tree is built, because
the tree builder stops on a sink that is dont_touch.

The own measurement ``scripts/measure_spares.py`` reads the placed layout in ``make ci`` and the final one
in ``make own-checks``. It reports the groups, their cells and share, each group's mix, and the farthest row
point outside the band from a group (every 0.5 um along every row and at its ends), and fails over 25 um, on
a spare cell in the band, on a group with a different mix, on a spare cell that is not fixed, and on a metal
revision tie pair that is not side by side. ``make spares-bad`` shows it failing on a layout with a hole cut
among the groups, on one with a spare cell moved into the band and on one with a tie moved away.

Clock and scan
--------------

Before the clock tree is built, each spare flip-flop's clock pin is put on its region's clock port net,
``cfg_clk`` in the register bridge and ``clk`` elsewhere, so that the tree builder hangs it on an ungated
leaf and balances it with the registers around it. The scan stitching takes the spare flip-flops like any
other: by clock domain and by location, with SE on ``scan_en``. A flip-flop that an ECO takes into use
keeps its clock and its place in its chain, and only D and QN gain loads.

Metal revision
--------------

``METAL_REV`` (interface, section Registers) reads eight tie pairs in ``cvd_metal_rev``, a TIEHI and a
TIELO for each bit, one of which drives the bit net. Synthesis keeps both cells (dont_touch), the placement
stage stands each pair side by side and fixes it, and every later stage leaves the cells and the bit nets
alone, so that a metal change can hand the bit net from one tie to the other. Bits [3:0] are the revision,
0 in release 1.4. Bits [7:4] read 0 and are there for an ECO to bring a new status bit out through the read
path without new logic. ``scripts/check_metal_rev.py`` checks, on the synthesized netlist in ``make ci`` and
on the final netlist in ``make own-checks``, that both ties of every bit are there, that one of them drives
the bit net, and that the net reaches the D pin of its ``rdata_held`` register. ``make metal-rev-check-bad``
shows it failing on a netlist whose read arm is folded.

Metal-only ECO
--------------

A metal-only change starts from the released layout, rebuilt by make from the frozen RTL and scripts, and
runs as its own stage, ``flow/metal_eco.tcl``, on that database. It reads a list of edits (``eco/*.edits``)
with two verbs. ``connect PIN SOURCE`` moves an input pin onto the net of an output pin, and ``redrive OLD
NEW`` hands the net of one output pin to another that drives nothing yet. Names are the released layout's
instances and pins. The stage stops on any other verb, and on a pin of an instance that the layout lacks,
since it would need a new cell. It compares every instance's cell, place, orientation and status before the
edits, after them and after routing, and stops on any change. Only the nets whose pins changed lose their
wires and are routed again, incrementally, with fill and taps in place. It then extracts the layout, times
both modes at SS and FF, and stops if setup is missed or hold keeps less than 10 ps anywhere. The RTL and
testbench of the change are a patch in ``eco/``, which make applies to a copy, so that synthesis of the
changed RTL, the testbench and equivalence checking see the new behaviour while the release's own sources
stay as they are.

A metal change can add no buffer. Hold on a new path must therefore come from where its cells stand, from
the spare ``HB1xp67`` cells put in series, or from a slower choice of spare gate. The 10 ps margin of the
block (section Hold margin) is checked on the changed layout, not assumed.

Sign-off's frozen check is what shows that a change is metal-only: the change's own configuration lists the
released layout as its start and keeps its base layers, pins, pin order and outline, and its goals allow no
cell to be added, removed, moved or resized.

Power
=====

Release 1.4 draws 69.7 mW at 1,000 MHz and 76.5 mW at 1,100 MHz on the workload at TT, by sign-off's power
run on the final layout with its extracted parasitics. Most of it is not the standard cells', and much of
it is not real. The split below is from that run's own instance table (release 1.4 at commit 50c7419,
1,000 MHz; run record Release 1.5).

============================================================ ========= =========
part                                                         1,000 MHz 1,100 MHz
============================================================ ========= =========
macro allowance of the limits (3.0 mW per 256x64, 5.0 mW     29.0      31.9
for the 256x128, added for every instance)
macro clock charge of the memory model (1.345 pJ an edge,    24.2      26.6
with no condition on ``ce_in``)
macro leakage                                                1.2       1.2
standard cells                                               15.1      16.6
============================================================ ========= =========

The allowance is what the drop analysis assumes, and the memory model charges its clock pin in every
cycle whether or not the memory is enabled, so neither is a figure that the design can honestly lower
by much. The standard cells' 15.1 mW are the clock tree buffers (3.4 mW in 1,034 buffers), the
flip-flops (6.9 mW) and the combinational cells (4.5 mW). A flip-flop clocked in every cycle costs
about 1.1 uW at 1 GHz, even when its value does not change, and one behind a closed gate about 0.1 uW.

Registers clocked in every cycle
--------------------------------

About 4,900 flip-flops load under an enable but are clocked in every cycle, because they were written
with the enable as a multiplexer in front of the flip-flop. They take about 3.4 mW. The largest groups
are these:

============================================ ======= ====== =========================================
register                                     bits    mW     loads when
============================================ ======= ====== =========================================
``u_memo.queue_row``, ``queue_tag``          896     1.06   a miss is queued in that entry
``u_memo.pending_data``, ``pending_row``     228     0.27   a walk result waits for its bank
``u_memo.order_mask``                        128     0.15   a write is ordered behind a read
``u_intake`` buffer and miss fields          768     0.95   a hit is buffered or a miss is noted
``u_fill.head_data``, ``spare_data``         256     0.32   a fill beat is taken
``u_assemble.older``, ``wait_count``,        216     0.28   an entry is allocated or retired
``elapsed``, ``busy``
``u_regs.scratch``                           32      0.04   a register write
============================================ ======= ====== =========================================

A further 1,100 flip-flops load in every cycle although their unit has nothing to do (in ``u_memo``,
``u_intake``, the lanes and ``u_regs``), about 0.7 mW. The pass-through's 516 flip-flops (1.2 mW) must
load in every cycle and stay on the free clock.

Under the workload the units are far from busy. The stream banks are enabled in 4 to 5% of the cycles,
the memo banks in 20 to 26% and the directory in 36% (sign-off's activity of release 1.4). The fill
parser works only while a cluster streams in, the lanes only on a memo miss, and the register port
only on a request. When the block idles, every one of these registers is still clocked.

Changes
-------

Each change below keeps the interface, the latency of 8 cycles, the rate of 667 triangles per 1,000
cycles and the outcome of every request exactly as they are. The testbench is locked and runs unchanged.

1. Register clock gating. Registers that load under an enable move behind a gate of their own, in groups
   of 8 bits or more, where the enable is known in time for the gate's clock pin. Queue and buffer entries
   get a gate each, enabled by that entry's write. This should save about 2.5 mW of the 3.4 mW on the
   workload, and more of the leaf clock buffers that drive them.
2. Idle gating. A unit whose registers are all idle stops the clock of its free-running registers at its
   own gate, enabled by its own work and by its input handshake, so that the first hit after a long idle
   still leaves in 8 cycles and every port accepts as before. The gates stand flat on the free clock,
   never behind another gate, so that the tree keeps one level of gates and its skew. This should save
   about 0.4 mW on the workload and most of the 0.7 mW when idle.
3. Memory clock gates. Each of the nine memory wrappers gates its macro's clock with the access (``ce``),
   and the gate's enable is forced low while ``scan_en`` is high, with its test input tied low, so that no
   memory is clocked or written during shift. ``ce`` stays on the macro. The gate is too weak for the
   macro's clock pin (about 26 fF), so the flow puts a clock buffer at the pin, between the gate and the
   macro, and hangs the gate on the register tree after the tree is built, where the macro was hung
   before. This should lower the memory model's clock charge from 24.2 mW to about 4 mW at 1,000 MHz,
   which is a saving of the model alone. The real saving is that of the pin's wire and the buffer at the
   pin, which then switch only when the memory is enabled: about 0.1 mW.

Registers that must hold through their own domain's reset stay ungated, because a gate whose enable
carries the reset term would reload them during the reset: ``u_regs.rdata_held``, the register bridge's
held request fields and ``reg_rdata`` (section Clocks, resets and modes). A read acknowledged before a
core reset must still return the value from before it.

Idle power
----------

The block is idle when both resets are released, every one of the 16 cluster slots is filled, ``clk`` and
``cfg_clk`` run, and there is no hit, no fill beat and no register access, with the pass-through inputs
held with their valid low and ``scan_en`` and ``scan_mode`` at 0. Idle power is measured over 2,000
cycles of ``clk``, after the last fill beat and 100 cycles of settling, by a gate-level run of the final
netlist whose activity the power tool reads with the final layout's extracted parasitics at TT
(``make idle-power``).

Goals
-----

======================================================== ==================================================
goal                                                     where it is judged
======================================================== ==================================================
standard cells on the workload (``power_mw`` less        each grade's sign-off run (goal
``macro_power_mw``) at least 15% below release 1.4's     ``standard_cell_power_mw``): at most 12.86 mW at
                                                         1,000 MHz and 14.15 mW at 1,100 MHz
standard cells idle at least 50% below release 1.4's     ``make idle-power`` on both releases
======================================================== ==================================================

``power_mw``, ``macro_power_mw`` and the memory gates' two savings are reported beside them. The locked
limits do not change.

Timing budget
=============

========================================== ====================================
path                                       budget at SS
========================================== ====================================
flip-flop to flip-flop                     1000 ps less 30 ps uncertainty, then
                                           5% derate, about 920 ps
chain loop of a lane                       about 450 ps of that
SRAM read to flip-flop                     218 ps x 1.1 = 240 ps for the read,
                                           about 680 ps left
hit input to register                      400 ps outside, about 550 ps inside
fill input to register                     500 ps outside, about 450 ps inside
register to triangle output                450 ps outside, about 500 ps inside
pass-through in, middle, out               420, 920 and 470 ps
register port                              40% of 4 ns outside, about 2.3 ns
                                           inside
hold into an SRAM at FF                    50 ps x 1.1 plus 8 ps, about five
                                           buffers on each input
crossings and asynchronous inputs          at most 1.0 ns (``set_max_delay``)
scan and test ports in ``func``            40% of the period of their clock,
                                           400 ps on ``clk`` and 1.6 ns on
                                           ``cfg_clk``
every port in ``shift`` but the resets     40% of 10 ns outside, with 100 ps
                                           setup uncertainty on both clocks
hold at FF and SS, both modes              10 ps of slack kept for flat timing
                                           at the level above
========================================== ====================================

The kit's SRAM models have one timing view, measured at TT, which all corners
share. Their read time of 218 ps and setup and hold of 50 ps are therefore
scaled by 1.1, and every figure that rests on them is an estimate.

Port budgets count from the mean clock arrival at the port registers. An
interface's budget holds for its ports in both directions (``hit_ready`` 400
ps, ``fill_tready`` 500 ps and ``tri_ready`` 450 ps outside). Every output
comes from a flip-flop through one port buffer. Every input goes to a flip-flop or to shallow
logic in front of one, because 450 ps leaves only about 500 ps inside the
block. ``tri_ready`` reaches the valid flip-flops and clock-gate enables of the
output stages, the release of the picked assembly entry (its busy and
completion flags and the free-entry count), the entries' wait counts and the
triangle counters' event flip-flops, and goes no further. ``hit_hold`` from a
header or ``fill_tlast`` transfer feeds only the ``hit_ready`` flip-flop.

Every path between the two clocks, and every path from a reset port, is bounded
by ``set_max_delay`` of 1.0 ns, the core period, and has no hold check. The
request level, the acknowledge level and the core reset enter two-stage
synchronizers, and each reset port enters the first stage of its own reset
synchronizer. The bridge's held address, data and write flag and the core's
read holding register cross without synchronizers. The held fields change only
when a request starts, together with the request level, and the level passes
two synchronizer stages before the core uses the fields, so a bound of one core
period makes sure that they have settled. The read data are loaded with the
acknowledge level and are bounded in the same way in the other direction.

At 1,000 MHz, synthesis maps to LVT cells alone (at 1,100 MHz to LVT and SLVT, section Speed grade at
1,100 MHz). Placement and the repairs after it choose
among LVT, RVT and SLVT, and SLVT must stay at 32% of cells or less. The
release run's figures are in the README. Placed timing with scan flip-flops,
clock gates, OCV and uncertainty should reach -50 ps or better before the flow
goes on, and long paths are mended in the RTL first. The placement stage of
the layout in the run record of the pass-through crossing (third change) has a
worst setup slack of +22.1 ps at SS with ideal clocks. This is an estimate,
because it rests on the typical-only SRAM views and has no clock tree or
routed wires.

Hold margin
-----------

The GPU times its netlist flat, with each copy of the block read from its
netlist and parasitics and clocked by the GPU's own tree. Hold inside the block
then reads worse than it does alone, and the block keeps 10 ps of hold slack at
FF and SS in both modes to cover it:

================================================ =========== ====================
cause                                            allowance   source
================================================ =========== ====================
flat timing against the block alone: the top's   6 ps        sign-off tool's
clock slew and wiring at the clock port, and                 notes, "Tool traps
coupling to the wires above the block                        between a stock flow
                                                             and sign-off",
                                                             ASAP7 at 20,000
                                                             cells and more
clock port transition from 5 to 80 ps            1.1 ps      timing run below
left for the difference between the flow's       2.9 ps
timing and sign-off's, and for rounding
total                                            10 ps
================================================ =========== ====================

The clock-slew row was measured at FF on the routed layouts of commit 420dd78
and of the release, in a session with the FF corner alone and the hand-off
constraints: stepping the transition at ``clk`` and ``cfg_clk`` from 5 to
80 ps lowered the worst hold slack by 1.1 ps on both.

Inputs are timed with a BUFx4 in front of each port and a minimum input delay
of 0 from the mean clock arrival at the port registers. The BUFx4 takes about
12 ps at FF. Without any driver (the hand-off constraints at FF), the worst
input path of release 1.0's layout, ``scan_in[8]`` into the register bridge's
scan chain, kept +3.5 ps, and the pass-through's first stage +7.7 ps; in
release 1.3 the same input keeps +3.7 ps at 1,000 MHz and +0.2 ps at
1,100 MHz (the views stage's FF session), where the pin plan moved
``scan_in[8]`` to the east end of its run. A path
at the GPU level starts at a register, whose clock-to-output at FF (29 ps for
the block's own SDFHx1) is longer than the BUFx4's delay, so these figures
bound what flat timing can show at the inputs rather than predict it.

The ECO stage repairs hold to this margin on the extracted layout, in both
modes at FF and SS, and keeps setup at SS at zero or better. It aims at 11 ps,
because sign-off read 0.6 ps less than the stage's own timing on the same
layout. The clock tree stage repairs hold to 12 ps and the routing stage to
10 ps on estimated wires, and the ECO stage mends what extraction takes away. The run record of the hold margin gives the
figures before and after.

Speed grade at 1,100 MHz
========================

The block has a second grade, ``mattock_cvd_1100``, beside the 1,000 MHz grade ``mattock_cvd`` of release
1.0. It is the same design: the same RTL, two lanes, the nine macros, the outline, the pins, the
pass-through band, the testbench and every stage of the flow. Only the core period and what follows from it
change. ``make TARGET GRADE=1100`` builds and signs it off in ``build/1100``; ``grades.mk`` holds what is set
for each grade, and ``constraints/grade_1000.sdc`` and ``grade_1100.sdc`` hold each grade's core period,
which the functional and shift constraints read.

What changes
------------

============================================ ======================= ======================================
item                                         1,000 MHz               1,100 MHz
============================================ ======================= ======================================
``clk`` period                               1,000 ps                909 ps
flip-flop to flip-flop at SS                 about 920 ps            about 835 ps (909 ps less 30 ps
                                                                     uncertainty, then 5% derate)
hit input to register, inside the block      about 550 ps            about 460 ps
fill input to register, inside               about 450 ps            about 360 ps
register to triangle output, inside          about 500 ps            about 410 ps
pass-through in, middle, out                 420, 920 and 470 ps     330, 830 and 380 ps
scan ports on ``clk`` in ``func``            400 ps outside          364 ps outside (40% of 909 ps)
crossings and reset ports                    1.0 ns                  0.909 ns (``set_max_delay``)
registers on port paths, spread of clock     50 ps                   45.5 ps (5% of the period)
arrival
macro power for the drop analysis            3.0 mW a 256x64,        3.3 mW and 5.5 mW, scaled with the
                                             5.0 mW the 256x128      clock
synthesis flavours                           LVT                     LVT and SLVT, LVT first
============================================ ======================= ======================================

The port budgets outside the block keep their values in ps (hits 400, fill 500, triangles 450, pass-through
550 in and 500 out), because the neighbours' delays do not shrink with the block's period. The block
therefore takes the whole 91 ps cut on its side of every port path. The register port and the scan ports
keep 40% of their own clock's period, so the register port's budgets do not change.

Synthesis maps to LVT and SLVT at this grade, because with LVT alone the netlist missed by 217 ps after the
tree before repair and overflowed at global routing (the run record of the grade, attempt 1). LVT comes
first, so that flip-flops and clock buffers stay LVT.

What does not change
--------------------

``cfg_clk`` stays at 250 MHz and the scan shift at 100 MHz, with the same uncertainties (30 ps setup and
8 ps hold on ``clk``). Latency stays at 8 cycles at most and throughput at 500 triangles per 1,000 cycles
or more, counted in cycles by the same testbench. The die area (35,138 um2 at most, the frozen outline),
the cell ceiling, the static drop limit of 3% and the top routing layer M7 are unchanged.

Every own limit of the 1,000 MHz grade holds at 1,100 MHz too, measured by the same scripts:

- SLVT at most 32% of the standard cells (``make measure``).
- No global-routing overflow at the routing stage's 25% capacity reserve. The reserve is one setting,
  ``set_global_routing_layer_adjustment M2-M7 0.25`` in ``flow/route.tcl``, for both grades; the layout
  measurement reads it from that script, so the stage and the measurement cannot differ. A lower reserve
  for either grade is not a fix.
- No gcell over 95% in the pass-through band (run record History, section Pass-through band, for the definition).
- The 10 ps hold margin at FF and SS in both modes (section Hold margin); the ECO stage repairs to 11 ps at
  both grades.
- The ``clk`` tree's own targets at SS: an insertion delay of 300 ps or less and a skew of 40 ps or less,
  the same in ps as at 1,000 MHz. Neither is loosened: at 909 ps the skew target is 4.4% of the period,
  against 4.0% at 1,000 MHz.

Clock tree at SS and FF
-----------------------

The tree's delay scales by about 1.7 from FF to SS. In the ECO stage's report of release 1.0's layout (the
release run's build, with the OCV derates), the ``clk`` tree's sinks see 234.6 to 295.5 ps at SS and 133.2 to
172.8 ps at FF, midpoints of 265.0 and 153.0 ps, a ratio of 1.73. Moving a clock earlier or later by x at FF therefore moves it by about
1.7x at SS, so a clock that is scheduled to mend hold at FF costs about 1.7 times that in setup at SS, and a
hold buffer placed at FF costs three to four times its hold gain in setup at SS. Each such change is judged
by timing it at both corners. OCV is taken on the part of the tree that launch and capture do not share.

Three-lane derivative
=====================

The block serves 667 triangles per 1,000 cycles with two lanes. A ray-tracing unit that needs one triangle
per cycle takes the derivative ``mattock_cvd_l3``: the same RTL at three lanes, with an outline, floorplan,
grid and pins of its own, closed at 1,000 MHz beside both two-lane grades. ``make TARGET GRADE=l3`` builds
and signs it off in ``build/mattock_cvd_l3``, with the configuration ``signoff/mattock_cvd_l3.toml``.

What differs
------------

=============================== ============================== ===========================================
item                            two-lane block                 three-lane derivative
=============================== ============================== ===========================================
design description              ``design.json``                ``design_l3.json``, which sets the
                                                               ``CVD_LANES`` define to 3
``LANES``, ``ID`` lane field    2                              3 (``ID`` reads 0x43560103)
triangles per 1,000 cycles      667                            1,000
conflict-free memo hit          8 cycles                       7 cycles
synthesized cells (first)       56,389                         67,552
core                            221.616 x 151.2 um             235.44 x 155.52 um
die                             225.936 x 155.52 um            239.76 x 159.84 um
pin positions                   the pin plan from the edges    the same runs, set from the new edges
hand-off cell name              ``mattock_cvd``                ``mattock_cvd_l3``
=============================== ============================== ===========================================

The top module stays ``mattock_cvd`` in both, because the testbench and the gate-level runs take that
name. The derivative's views are written again under ``mattock_cvd_l3`` from its signed-off views, changed
in the name only (``make views-rename GRADE=l3``), so that both blocks can stand in one library. Clocks,
modes, ports, port budgets, the drop analysis and every closure target are the 1,000 MHz grade's.

The latency is exactly 7 cycles at three lanes, because the testbench expects the triangle 4 edges after
the hit in its back-pressure window and allows 7 cycles on conflict-free hits. No stage may be added, so
timing closes by placement, sizing and SLVT.

Sizes
-----

The first synthesis at three lanes (commit a3a8b4a) has 67,552 cells and 14,428 flip-flops, against 56,389
and 12,442 at two lanes. Each lane has 840 flip-flops, and the memo grows most (2,551 to 3,661 flip-flops),
because its request queues are 10 deep in place of 8 and it takes a write and a delivery from each lane.
The floorplan stage measures 9,811.0 um2 of standard cells and 7,022.4 um2 of memories. The core is sized
at 46% of their sum, 36,594 um2, on the row step of 2.16 um in height and the site step of 0.432 um in
width:

- height 155.52 um (72 steps), so width 36,594 / 155.52 = 235.30 um, which rounds to 235.44 um
- core 235.44 x 155.52 um (1.51 to 1), 45.97% at the floorplan
- die 239.76 x 159.84 um with the 2.16 um margin, 38,323.2 um2, frozen as the goal ``die_area_um2`` at
  most 38,324 in the derivative's configuration

``flow/level_mattock_cvd_l3.tcl`` holds the outline, and ``flow/level_mattock_cvd.tcl`` the two-lane one.

Floorplan
---------

The macros keep the two-lane arrangement, set from the core's edges and middle: the stream pairs along
the north edge, in the north-west corner and in the middle, the directory in the north-east corner, the
memo pairs in the south corners. The pass-through band takes the 258 highest free M6 tracks below the
directory (y 53.65 to 71.63 um). The pins follow the pin plan: the same runs on the same edges, in bit
order, set by the same script from the core's west edge and middle.

.. figure:: images/routed_l3.png
   :width: 80%

   The derivative's final layout by unit (whole sign-off run of commit 1abc09b): lanes side by side in the
   middle across the band.

Three lanes take 128-bit windows from the stream banks in the north and trade vertices with the memo banks
in the south, so their crossbars cross the band. The crossing budget was counted on release 1.5's final
two-lane layout at 1,000 MHz before the first placement (run record Band crossing budget):

===== ================= ======================== ================= ==========
layer free tracks at    crossings, two lanes     three lanes,      use
      235.44 um         (lane 0, lane 1, other)  scaled
===== ================= ======================== ================= ==========
M3    4,905             28, 25, 224              304               6.2%
M5    3,369             23, 26, 404              478               14.2%
M7    2,514             2, 0, 219                222               8.8%
===== ================= ======================== ================= ==========

The free tracks are those of the band across the core's width, less the straps and the router's 25%
reserve. A lane's crossings need at most about 4 um of the band at the mean supply, and the measured lanes
spread theirs over 7 to 13 um. The lanes therefore stand side by side, each across the band over about
13 um, in the middle of the core east of the assembly's crossing stretch, where the two lanes cross today.

The placer sets the lanes in that span itself, in the order lane 2, lane 1, lane 0 from the west. Holding
them to lane 0 west, by placement regions for each lane's cells, overflowed global routing where the regions
met the middle stream pair, in both attempts that kept timing (run record Three-lane derivative), so the
derivative keeps the placer's order. The order changes no figure of the budget, because the lanes are alike.
Global routing of the first floorplan gave no overflow; the band's per-layer figures and the north edge's
gcells are measured on the final layout by ``make measure``.

Over a stream bank M6 is the only horizontal layer, and the register port's wires and the fill unit's write
buses to the north-west and middle pairs (the write pins stand 19 to 37 um above each bank's foot) cross
the banks there. In the banks' top 10 um M6 runs at 96 to 100% of the reserved capacity and 15 to 25 um
lower at 65 to 80%. The derivative's global placement therefore holds the cell density of the core's top
10 um to 30% (``north_strip_um`` and ``north_strip_density`` in its level file), so that the registers that
feed the write pins sit lower and their wires cross lower; the cap is taken off before the spare groups
and legalization (run record of the register bridge's layouts).

RTL freeze
==========

The RTL is frozen at commit d284d09. The outline is frozen with it (section
Sizes). The release run's timing of its routed layout is given in the README. After the freeze, an RTL change needs a reason
from a report, a review or a failing test, named in its commit message. The 1,100 MHz grade changed no RTL:
its timing closed by implementation, and the testbench run that failed at 909 ps in release 1.1 came
from the test's reading of the memo, not from a path. Release 1.2 corrected the test (run record Memo-hit
precondition of the miss test).

Releases 1.4 and 1.5 changed the RTL after the freeze, release 1.6 adds a define, and after release 1.6
the register bridge was mended. Each commit names its reason:

======= ============================================= ===================== ==============================
release change                                        commits               reason
======= ============================================= ===================== ==============================
1.4     ``METAL_REV`` at 0x28, read from tie pairs    0c00abc               finding S1 of the spare-cell
                                                                            review
1.5     register gating, idle gates, memory gates and de9de8f, 825f200,     release 1.4's power table
        the fix of the ``SCRATCH`` gate               d1665bc, 44a11fb
1.6     the ``CVD_LANES`` define, which sets          a3a8b4a               the three-lane derivative
        ``LANES`` of the top module
after   the bridge takes no acknowledge in reset, and b918e2a               the testbench's ``cfg_reset``
1.6     marks stale only an acknowledge high when it                        run and a directed run of the
        first sees a core reset                                             bridge that hung
======= ============================================= ===================== ==============================

The present RTL is that of commit b918e2a, which all three blocks build. Release 1.5's RTL is that of
commit 44a11fb. Without ``CVD_LANES`` the top
module keeps its default of two lanes, so the two-lane grades build the same RTL as before, and only the
derivative's design description sets it to 3. The derivative has an outline of its own, 239.76 x 159.84 um,
set from its first synthesis. The metal revision's RTL change is a patch in ``eco/``,
applied to a copy, and changes no frozen file.
