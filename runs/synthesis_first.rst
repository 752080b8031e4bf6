First synthesis of the RTL
==========================

The first complete RTL was synthesized at three lanes with the functional constraints, ASAP7 LVT cells at SS
(0.63 V, 100 C) and medium effort, and timed at once in OpenSTA before any placement::

    make synth equiv

The figures come from one snapshot of the sources taken shortly after the top first elaborated, the first
of the two snapshots in the trial synthesis record. The RTL has changed since, and the later snapshot is
8,000 cells smaller at three lanes.

Result
------

=================================== ===============================================
Item                                Value
=================================== ===============================================
Cells                               70,848, of which 9 SRAM macros
Flip-flops                          13,662 (all ``DFFHQNx1`` to ``DFFHQNx3``)
Clock gates                         122 ``ICGx1``, as instantiated
Area                                16,950 um2, of which 6,880 um2 macros
Standard-cell area                  10,071 um2 (plan: about 7,000 um2)
Synthesis's estimate of the layout  clock met with 8 ps to spare
Equivalence with the RTL            passed
``check_setup`` (func)              clean
Setup, ideal clocks, no wires       worst +5.6 ps, no failing endpoint
Hold, ideal clocks, no wires        worst -2.1 ps, at SRAM inputs before hold buffers
=================================== ===============================================

The quick timing has no wire parasitics and ideal clocks. Placement will add wire delay, the clock tree's
skew and 18 ps for each scan flip-flop, so every path below with less than about 150 ps of slack here is
expected to fail after placement. The paths are mended in the RTL first.

Long paths
----------

==== ======================================================== ========= ========= ==========================
No.  Start and end                                            Arrival   Slack     Endpoints within 200 ps
==== ======================================================== ========= ========= ==========================
1    ``u_directory.u_sram.u_macro/rd_out`` to                 948 ps    +5.6 ps   about 1,100 (memo queues,
     ``u_memo.queue_tag``, ``queue_row``, ``queue_space``,                        intake miss queue)
     ``queue_count`` and ``u_intake.miss_*``
2    ``u_assemble...u_dequant.small_aligned_1`` and           896 ps    +57 ps    about 280
     ``large_significand_1`` to ``u_dequant.result``
3    ``u_memo.read_tag`` to ``u_assemble.stage_0_vertex``,    870 ps    +82 ps    about 250
     ``stage_0_min``, ``stage_0_step``, ``stage_0_error``
4    ``g_lane[*].u_lane.field_a``, ``field_b``, ``field_c``   862 ps    +100 ps   about 300
     to ``group_x``, ``group_y``, ``group_z``,
     ``group_error``, ``memo_write_data``
5    ``tri_ready`` (input, 450 ps) to                         829 ps    +133 ps   47 endpoints
     ``u_assemble.free_entries``, ``busy``, the output
     pipeline's clock-gate enables
==== ======================================================== ========= ========= ==========================

The worst path, as OpenSTA reports it (cells shortened)::

      239.8  239.8 ^ u_directory.u_sram.u_macro/rd_out[2] (fakeram_256x128)
       ...
       27.8  499.9 ^ _112089_/Y (AND2x4_ASAP7_75t_L)       fanout 6
       ...
       52.9  718.8 ^ _121099_/Y (AO332x2_ASAP7_75t_L)      fanout 7
       ...
       25.4  948.0 ^ _126635_/Y (AO22x1_ASAP7_75t_L)
        0.0  948.0 ^ u_memo.queue_tag[145]$_DFFE_PP_/D
               953.6   data required time
                 5.6   slack (MET)

After a trial placement
-----------------------

The same netlist was taken through the layout flow up to global placement, with scan flip-flops swapped in
and wires estimated from placement, but no clock tree and no hold repair. The placement's own repair had
already resized cells (6.6% of them to SLVT) and added buffers, so the directory paths gained slack, while
the memo read into the assembly buffer, path 3 started at the SRAM, became the worst:

=================================================================================== ========= ===========
Start and end                                                                       Slack     Endpoints
=================================================================================== ========= ===========
``u_memo.g_bank[*].u_sram.u_macro/rd_out`` to ``u_assemble.stage_0_min``            -42.2 ps  89 under 100
``u_assemble.stage_0_min`` to ``u_dequant.small_aligned_1``                         -35.6 ps  130 under 100
``u_memo.g_bank[*].u_sram.u_macro/rd_out`` to ``u_assemble.stage_0_vertex``         -33.9 ps  127 under 100
``u_assemble.stage_0_vertex`` to ``u_dequant.small_aligned_1``                      -4.7 ps   82 under 100
=================================================================================== ========= ===========

Sixteen endpoints fail, with a total of -211.6 ps. The equivalence check passed on the placed netlist too,
with the taps left out and ``scan_en`` held low.

Causes and mends
----------------

Path 1 is the intake's second cycle done in one: the directory read (240 ps with the 10% derate), the 4:1
choice of the triangle's 18-bit field, the 64:1 choice of each vertex's memo valid bit, the choice between a
fresh and a buffered request, the lane's gating into ``queue_push``, and in ``cvd_memo`` the slot sum
``queue_head + queue_count + push_count`` of earlier lanes for the same bank, decoded into the queue's
registers. The directory stands in the north-east corner and the memo banks along the south edge, so this
path will also cross the die. It needs a register between the intake's request and the memo's queue push,
for example on ``request_memo_hit``, ``queue_bank`` and ``queue_row`` at the lane outputs. That costs the one
spare cycle of hit latency (7 to 8), so the other choice is to register the directory data and the selected
valid bits in ``cvd_intake`` and to compute the queue slots from registered counts alone.

Path 2 is the dequantizer's second stage, which holds the significand addition (a carry chain of ``MAJ``
cells), the normalizing shift, whose select fans out to 23 loads, and the rounding increment. After placement
the first stage fails as well (``stage_0_min`` to ``small_aligned_1``), so moving work between the two stages
will not be enough.

Path 3 comes from ``cvd_assemble`` counting a vertex that arrives this cycle as present. The memo's read tag
is compared with every entry and corner (one net of 47 loads), then the entry's completion, the oldest-first
pick over 16 entries and the 16:1 choice of the picked entry's vertices all follow in the same cycle. After
placement the same cone fails from the memo SRAMs' read data, which enters it 240 ps into the cycle. Picking
from registered completion flags, with the arriving vertex written first, removes the bypass at the cost of
one cycle on the last vertex.

The hit-to-triangle limit of eight cycles leaves one spare cycle over the planned seven, and the mends of
paths 1, 2 and 3 would each like it. Only one can take it, so the other two must be mended within their
cycle.

Path 4 is the lane's build loop: the reference select from ``field_a``, ``field_b`` or ``field_c`` (a decode
with fan-outs of 17 and 22), the carry-save stage, a partly rippled 18-bit adder of ``FAx1`` cells and the
write back into the eight-entry group register file. The plan budgets 450 ps for it, and it takes 862 ps
here from the clock edge to the register file's input. The loop cannot be pipelined. Buffering the select's
fan-out per axis, or registering a one-hot copy of each reference index, shortens its front.

Path 5 breaks the rule that no input drives a pipeline enable. ``tri_ready`` enters the credit count
``free_entries <= free_entries - alloc_valid + take`` through a 5-bit adder, clears ``busy`` and opens the
clock gates of all three output stages and the 18 dequantizer stages through ``advance``. A 450 ps input
budget leaves too little for that. Registering the port (a skid register at the triangle output) keeps
``tri_ready`` to one flip-flop.

Later snapshot
--------------

The later snapshot of the trial synthesis record already carries mends of paths 1 and 3. Timed the same
way, its worst setup slack is +86.8 ps with ideal clocks and no wires, and +26.0 ps after the same trial
placement, where the worst endpoints are ``u_memo.queue_space`` from the directory read (+26.0 ps), the
dequantizer's first stage (+62.4 ps) and its second stage (+67.8 ps). ``tri_ready`` still reaches 57
endpoints, among them the clock-gate enables of every output and dequantizer stage, so path 5 stands.

Not run
-------

The quick timing used ideal clocks and no wires, and the trial placement had no clock tree, no hold repair and
no routing, so neither is a measure of sign-off slack. The shift mode was read but not timed in OpenSTA: with
``scan_en`` held high by case analysis, OpenSTA clocks no register behind an ``ICGx1``, and ``check_setup``
lists 3,329 such endpoints there. The router's timer times them. Hold was not looked at beyond the SRAM
inputs, no fast corner was run, and sign-off was not run.
