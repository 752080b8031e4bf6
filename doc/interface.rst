=====================
Mattock-CVD interface
=====================

Mattock-CVD takes leaf hits and fill packets on its north edge and returns
decoded triangles on its south edge. Its registers sit behind a request and
acknowledge port on the north edge, which runs on a clock of its own. The
ray-state bus of traversal crosses the block from west to east through two
register stages. Every output is driven by a flip-flop through one buffer, and
every input other than the two clocks enters through one buffer.

The encodings of fill packets, the decode and dequantization rules and the
result of a hit are given in Mattock-CVD specification, sections Data formats,
Vertex decode, Dequantization and Hits and triangles. This document gives what
you see at the ports.

Ports
=====

=================== ===== ===== =========== ====================================
name                dir   width clock       meaning
=================== ===== ===== =========== ====================================
``clk``             in    1                 core clock, 1.0 ns
``rst_n``           in    1     async       core reset, active low
``cfg_clk``         in    1                 configuration clock, 4.0 ns,
                                            asynchronous to ``clk``
``cfg_rst_n``       in    1     async       configuration reset, active low
``hit_valid``       in    1     ``clk``     a hit is offered
``hit_ready``       out   1     ``clk``     the block can take a hit
``hit_slot``        in    4     ``clk``     cluster slot of the hit
``hit_triangle``    in    6     ``clk``     triangle index in the cluster
``hit_tag``         in    16    ``clk``     ray tag, returned with the triangle
``fill_tvalid``     in    1     ``clk``     a fill beat is offered
``fill_tready``     out   1     ``clk``     the block can take a fill beat
``fill_tdata``      in    128   ``clk``     fill beat
``fill_tlast``      in    1     ``clk``     last beat of a packet
``tri_valid``       out   1     ``clk``     a triangle is offered
``tri_ready``       in    1     ``clk``     the receiver can take a triangle
``tri_data``        out   288   ``clk``     three vertices in FP32, all zero
                                            when ``tri_error`` is high
``tri_tag``         out   16    ``clk``     the hit's tag
``tri_slot``        out   4     ``clk``     the hit's slot
``tri_triangle``    out   6     ``clk``     the hit's triangle index
``tri_error``       out   1     ``clk``     the hit met an error
``reg_req``         in    1     ``cfg_clk`` register request level
``reg_write``       in    1     ``cfg_clk`` the request is a write
``reg_addr``        in    8     ``cfg_clk`` byte address
``reg_wdata``       in    32    ``cfg_clk`` write data
``reg_ack``         out   1     ``cfg_clk`` acknowledge level
``reg_rdata``       out   32    ``cfg_clk`` read data, valid while ``reg_ack``
                                            is high
``ray_state_in``    in    258   ``clk``     ray state from traversal
``ray_state_out``   out   258   ``clk``     ``ray_state_in`` two cycles later
``scan_en``         in    1     both        scan shift enable
``scan_mode``       in    1     both        test mode, in which the resets
                                            bypass their synchronizers
``scan_in``         in    9     both        chains 0 to 7 on ``clk``, chain 8
                                            on ``cfg_clk``
``scan_out``        out   9     both        chain outputs
=================== ===== ===== =========== ====================================

Hits, fill, the register port, clocks, resets and test ports are on the north
edge, triangles on the south edge. ``ray_state_in`` enters on the west edge and
``ray_state_out`` leaves on the east edge, both in the lower middle.

In functional mode, ``scan_en`` and ``scan_mode`` must be low.

``cfg_clk`` may stop while ``reg_req`` and ``reg_ack`` are low. Hits, fills and
triangles do not need it.

Handshakes
==========

Hits, fill beats and triangles move on valid and ready. A transfer happens at
a rising edge of ``clk`` at which both are high. The side that drives valid
must keep valid high and its data stable until the transfer, and must not wait
for ready before it raises valid. The block follows the same rule on the
triangle port, and a core reset is the only exception to the rule on any of
these ports (section Core reset). The block's ready outputs may rise and fall
in any cycle, with or without a transfer. Inputs that go with a valid are
ignored while it is low.

The fill port is an AXI4-Stream port without TKEEP, TSTRB, TID, TDEST or TUSER.
Every beat carries 128 bits.

You may hold ``tri_ready`` low for as long as you like. The block goes on taking
hits until its assembly buffer is full, and then holds ``hit_ready`` low.

``ray_state_out`` is ``ray_state_in`` delayed by exactly two cycles of ``clk``:
a value sampled at one edge appears after the next edge. The pass-through has no
reset and no handshake, so its output is unknown for the first two cycles after
power-up.

Triangle data
=============

Vertex k (v0, v1, v2 from the directory entry) and axis a are at
``tri_data[96k + 32a +: 32]``:

============ ====== ==============
vertex       axis   bits
============ ====== ==============
v0           x      [31:0]
v0           y      [63:32]
v0           z      [95:64]
v1           x      [127:96]
v1           y      [159:128]
v1           z      [191:160]
v2           x      [223:192]
v2           y      [255:224]
v2           z      [287:256]
============ ====== ==============

Triangles leave in the order they complete, not in the order of their hits.
Match a triangle to its hit by (``tri_tag``, ``tri_slot``, ``tri_triangle``).
Among hits with the same three values, any order is legal.

The rates and latency depend on ``LANES``, which is 2 in both grades of the
block and 3 in the derivative ``mattock_cvd_l3``. On memo hits
of all three vertices in distinct banks with ``tri_ready`` high, you see:

=================================== ============================ ==============
quantity                            two lanes                    three or four
                                                                 lanes
=================================== ============================ ==============
edges from the hit's transfer to    8                            7
the triangle's
hits taken and triangles returned   two in every three cycles    one a cycle
=================================== ============================ ==============

The latency holds for every such hit whose requests meet no other request on
a memo bank, whatever other traffic the block carries at the same time
(misses and walks, error triangles, hits whose requests share a memo bank).
At two lanes the block takes at most two hits in any three consecutive
cycles. On back-to-back conflict-free hits ``hit_ready`` is therefore high in
two cycles and low in the third, again and again. On an idle block a hit that
meets an error returns its triangle no later than a memo hit would.

Registers
=========

The registers are 32 bits wide at byte addresses, and they live in the core
clock domain. No read has a side effect and every write is idempotent, so a
request that is carried out twice has the same result as one carried out once.
Every address not in the table, including those whose low two bits are not
zero, reads as zero, and a write to it or to a read-only register does nothing.
The counters are 32 bits, wrap, and clear on a write of any value.

====== ====================== ====== ========== ===================================
addr   name                   access reset      contents
====== ====================== ====== ========== ===================================
0x00   ``ID``                 RO     0x43560102 {16'h4356, 8'h01, 8-bit
                                                ``LANES``}: 0x43560103 in the
                                                derivative
0x04   ``STATUS``             RO     0          [15:0] slot valid bits, [16] fill
                                                error (sticky), [17] fill in
                                                progress
0x08   ``FILL_ERROR``         RW     0          [2:0] cause of the first fill
                                                error since the last clear,
                                                [8] sticky flag, both cleared by
                                                a write of any value
0x0C   ``SCRATCH``            RW     0          32 bits for your own use
0x10   ``HIT_COUNT``          RW     0          hits transferred
0x14   ``TRIANGLE_COUNT``     RW     0          triangles transferred
0x18   ``ERROR_COUNT``        RW     0          triangles transferred with
                                                ``tri_error`` high
0x1C   ``WALK_COUNT``         RW     0          walks started
0x20   ``FILL_COUNT``         RW     0          packets that passed
0x24   ``FILL_ERROR_COUNT``   RW     0          packets that failed
0x28   ``METAL_REV``          RO     0          metal revision
====== ====================== ====== ========== ===================================

``STATUS[16]`` is the same bit as ``FILL_ERROR[8]``. ``STATUS[17]`` is high from
the edge after a header transfers until the packet has taken effect after its
``fill_tlast``. A slot's valid bit falls when its header takes effect and rises
when a packet that passed has taken effect.

``WALK_COUNT`` counts the memo misses that started a walk. A miss that joins a
running walk is not counted, and a vertex can be walked more than once when its
memo write is dropped, so the count depends on timing. It is at most the number
of vertex requests that carry no error, and at least the number of distinct
(slot, group) pairs that were requested and had not been requested since the
slot's last fill.

Walk writes of two lanes that reach one memo bank in the same cycle keep one
and drop the other, even when one hit started both walks. Which of the two is
kept is not specified, and it can differ between runs of the same traffic. A
dropped write leaves its vertex out of the memo until a later request walks it
again. A vertex stays in the memo until a header for its slot takes effect or
the core is reset, so once a series of hits has started no walk, a later hit on
any of their triangles is a memo hit until then.

``FILL_COUNT`` and ``FILL_ERROR_COUNT`` count a packet when it has taken effect
after its ``fill_tlast``. ``FILL_ERROR`` and ``STATUS[16]`` are set when a
failed packet has taken effect after its ``fill_tlast``, at the edge at which
``FILL_ERROR_COUNT`` counts it. A counter changes two core edges after its
event (the triangle's transfer edge, the edge at which a walk starts, or the
edge at which a packet takes effect), and ``HIT_COUNT`` three edges after the
hit's transfer edge. A read right after a slot's valid bit has risen can
therefore still show the old ``FILL_COUNT``, and a read during traffic returns
a count between those at the rise of ``reg_req`` and at the rise of
``reg_ack``.

Read ``METAL_REV`` to tell a metal-only revision of the block from the base
layout, and so to decide whether your software applies or skips a workaround.
Bits [3:0] hold the revision, which is 0 in every block of the current
release. Bits [7:4] are reserved and read 0. Tie cells drive them, as they
drive the revision bits, so that a metal-only change can bring a status bit out
there. Bits [31:8] read 0. Metal revision 1 of the 1,000 MHz block reads 1,
with bit 4 set by a write to ``SCRATCH`` and cleared by the core reset.

Register port protocol
----------------------

The register port is a four-phase handshake on ``cfg_clk``:

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``,
   and hold all four until ``reg_ack`` rises.
2. The block carries the request out and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the value while ``reg_ack`` is high. For a write it holds
   zero.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack``. You may raise the next request only after
   ``reg_ack`` has fallen.

A read returns the register as it stood at one core cycle between the rise of
``reg_req`` and the rise of ``reg_ack``, never a mix of bits from two cycles. A
write takes effect at one core cycle in the same interval.

Outside resets, a request starts at the first rising edge of ``cfg_clk`` that
samples ``reg_req`` high, and the bridge captures ``reg_write``, ``reg_addr``
and ``reg_wdata`` at that edge. ``reg_ack`` rises three or four edges later
(about 14 ns), depending on the phase of the two clocks. ``reg_ack`` falls at
the first edge that samples ``reg_req`` low. ``reg_rdata`` holds the read value
while ``reg_ack`` is high and until the next request is acknowledged. A request
that you raise very soon after ``reg_ack`` has fallen may start up to two edges
late, because the bridge first waits to see the core's acknowledge of the
previous request fall.

Resets
======

Both resets are asynchronous, active low and may be asserted independently. A
reset must be held low for at least 8 ``cfg_clk`` cycles (32 ns) with both
clocks running. What each reset does inside the block is given in Mattock-CVD
specification, section Clocks, resets and modes.

Each reset port passes a synchronizer on its own clock, so the ports change at
fixed edges after it. Edges are counted on that clock, ``clk`` for ``rst_n``
and ``cfg_clk`` for ``cfg_rst_n``. Edge 1 is the first rising edge after the
port changes. When the port changes close to an edge, that edge may miss the
change, and every edge below comes one later.

=================== ====== =====================================================
port change         edge   what you see
=================== ====== =====================================================
``rst_n`` falls     3      ``hit_ready`` and ``fill_tready`` are low after it. A
                           hit or fill beat that transfers at edge 3 is the last
                           one taken, and it is dropped with the rest of the
                           traffic in flight.
``rst_n`` falls     4      The core is first reset, and ``tri_valid`` is low
                           after it. A triangle that was offered before edge 4
                           can still transfer at edge 4.
``rst_n`` rises     3      The core is reset for the last time.
``rst_n`` rises     4      The core runs, and ``hit_ready`` and ``fill_tready``
                           are high after it.
``rst_n`` rises     5      A hit or fill beat can transfer for the first time.
``cfg_rst_n`` falls 1, 2   ``reg_ack`` can still rise.
``cfg_rst_n`` falls 3      ``reg_ack`` is low after it.
``cfg_rst_n`` falls 4      The bridge is first reset, and the request that it
                           was carrying is dropped.
``cfg_rst_n`` rises 3      The bridge is reset for the last time.
``cfg_rst_n`` rises 4      The bridge runs and starts to sample the core's
                           acknowledge afresh.
``cfg_rst_n`` rises 6      A new request can start, at the earliest, if those
                           samples show the core's acknowledge low.
=================== ====== =====================================================

In ``scan_mode`` the reset ports reach the logic directly, and these edges do
not apply.

Core reset
----------

After a core reset you see the following:

- Every hit whose triangle had not transferred returns no triangle.
- Every slot is invalid, so a hit returns a triangle with ``tri_error`` high
  until its slot has been filled again.
- A packet that was in progress is lost. The first beat taken after the reset
  is a header, so you must send the packet again from its header. A packet
  offered in the first cycle after the reset is handled normally.
- Every register is at its reset value.
- ``ray_state_out`` goes on without a break.

A core reset breaks the valid and ready rule of section Handshakes on every
core port. If a triangle waits at the port with ``tri_ready`` low, ``tri_valid``
falls at edge 4 after ``rst_n`` falls without a transfer, and the triangle is
lost with the rest of the traffic in flight. You may lower ``hit_valid`` or
``fill_tvalid`` during the reset without a transfer. A hit or fill beat that
you keep valid through the reset transfers once its ready rises, at edge 5
after ``rst_n`` rises at the earliest, and is taken as new traffic.

The register bridge sees the core reset through a further synchronizer on
``cfg_clk``. ``reg_ack`` is low within three ``clk`` cycles and three
``cfg_clk`` cycles after ``rst_n`` falls (about 15 ns), and from then until the
bridge sees the reset end no request starts and no acknowledge is taken. A
request that waited for the reset starts within three ``clk`` cycles and four
``cfg_clk`` cycles after ``rst_n`` rises.

Configuration reset
-------------------

A configuration reset leaves the core's registers and ``reg_rdata`` as they
are, and hits, fills, triangles and the pass-through are not affected. The bridge starts a new
request only once its acknowledge synchronizer holds samples taken after the
reset, which keeps an acknowledge from before the reset from ending the new
request.

Register requests and resets
----------------------------

A core reset leaves the bridge's held fields and ``reg_rdata`` as they are.

============================================ ===================================
situation                                    outcome at the port
============================================ ===================================
core reset, no request                       every register takes its reset
                                             value and ``reg_ack`` stays low
core reset, ``reg_ack`` already high and the ``reg_ack`` falls while the reset
request still held                           is seen, and the request counts as
                                             acknowledged (you lower
                                             ``reg_req`` as usual, and a write
                                             made then is cleared by the reset)
core reset, request pending, and the core's  ``reg_ack`` rises with the result
acknowledge reaches the bridge before the    from before the reset, then falls
reset does                                   while the reset is seen, which can
                                             happen only before the bridge
                                             sees the reset (section Core
                                             reset)
core reset, request pending otherwise        any acknowledge from before the
                                             reset is discarded, and the request
                                             is carried out after the reset (a
                                             read returns the value after the
                                             reset, a write takes effect after
                                             it), with ``reg_ack`` rising only
                                             then
request raised during a core reset or in     the request waits until the bridge
the first cycle after it                     sees the reset end, and is then
                                             carried out normally
configuration reset, request pending         ``reg_ack`` is low and the request
                                             is dropped, and a write may or may
                                             not have taken effect, only at its
                                             own address with its own data, with
                                             no other register changed
request raised during a configuration reset  the request starts no earlier
or in the first cycle after it               than the edge given in section
                                             Resets and is then carried out
                                             normally
both resets together                         as for the core reset, with the
                                             pending request dropped (a write
                                             may or may not have taken effect,
                                             and is cleared by the core reset
                                             if it did)
============================================ ===================================

A write carried out both before a core reset and again after it is harmless,
because every write is idempotent. A read never returns a mix of bits from
before and after a reset.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one slot,
address or resource. A hit "sees" a slot's content when its triangle is
computed from it.

=========================================== ====================================
case                                        outcome
=========================================== ====================================
hit to slot s at or before the edge at      sees the old content of s and
which the header for s transfers            completes with it, however long
                                            ``tri_ready`` stays low, and the
                                            header waits for it
hit to slot s after the header edge, up to  returns ``tri_error`` high (the
and including the ``fill_tlast`` edge of    slot is being filled)
the packet
hit to slot s after the ``fill_tlast``      sees the new content if the packet
edge                                        passed, and returns ``tri_error``
                                            high if it failed
hit to another slot during a fill           unaffected, apart from cycles with
                                            ``hit_ready`` low
header for slot s while triangles of s      the fill port takes at most one
wait behind a low ``tri_ready``             more beat and then stops
                                            (``fill_tready`` low) until they
                                            have left the assembly buffer
two packets for one slot                    the later one replaces the earlier,
                                            and each follows the rows above
two hits with equal tag, slot and           identical triangles unless a packet
triangle                                    for the slot comes between them,
                                            in either order
two hits with equal tags and a different    told apart by ``tri_slot`` and
slot or triangle                            ``tri_triangle``, in either order
hits that share vertices or a group         the same triangles as alone, in
                                            either order
memo hits whose vertices lie in one memo    the same triangles as alone. The
bank (vertex index modulo 4)                bank reads one vertex a cycle, in
                                            the order of the hits, so only
                                            these triangles are delayed
a memo hit behind a miss                    may leave before the missing
                                            triangle
counter read and its increment in the same  the read returns the count at one
cycle                                       core cycle, before or after the
                                            increment, never a mix
counter write and an increment in the same  the counter restarts from zero and
cycle                                       the event is counted
``FILL_ERROR`` write and a fill error in    the clear comes first, so the
the same cycle                              register holds the new cause
``STATUS`` read and a slot changing         the read returns the bits of one
                                            core cycle, before or after
write and a later read of ``SCRATCH``       the read returns the written value,
                                            unless a core reset came between
register request and a core reset           ``reg_ack`` rises before the bridge
                                            sees the reset, with the result
                                            from before (which the reset then
                                            clears), or after the reset, with
                                            the request carried out again, and
                                            a read never mixes the two
register request and a configuration reset  the request is dropped, and a
                                            write may or may not take effect,
                                            at its own address with its own
                                            data
register request and core traffic           independent, apart from the counts
core reset and hits, fills and triangles    see section Core reset
configuration reset and core traffic        no effect
either reset and the pass-through           no effect
=========================================== ====================================

The block keeps ``hit_ready`` low at these points, and you must not depend on
it being high:

- after a header transfers at edge n, until the header has taken effect, so
  the next hit transfers at edge n + 5 at the earliest,
- after a ``fill_tlast`` transfer at edge m, until the packet has taken effect,
  so the next hit transfers at edge m + 8 at the earliest (m + 6 when the
  header itself carries ``fill_tlast``),
- in every other cycle while a walk or a fill write waits for the directory
  port,
- while the assembly buffer or the request buffer could not take another hit,
- while the miss queue could not hold every request that may be taken up to
  the new hit's last one, all counted as misses, or any memo queue holds 4
  requests or more at two lanes (7 at three and four),
- while a complete triangle that has waited 12 cycles of an advancing output
  is still in the assembly buffer, and
- where a new hit's requests would wait in the request buffer behind those of
  earlier hits, which at two lanes gives the pattern of section Triangle data.

The earliest edges hold when every write is granted at once and no hit of the
slot is in flight. The details are in Mattock-CVD specification, section
Refill hazards.
