=============================
Mattock-CVD integration notes
=============================

Mattock-CVD is a flat ASAP7 hard macro, ``mattock_cvd``, that decodes compressed
geometry clusters for the ray-tracing unit. It runs its core clock ``clk`` at
1.0 GHz at SS (0.63 V, 100 C) and its configuration clock ``cfg_clk`` at
250 MHz, holds nine SRAM macros, and carries the 258-bit ray-state bus from
traversal to the any-hit stage through two register stages. You place one copy
in each ray-tracing unit, 144 in all. What the block does at its ports is
specified in Mattock-CVD interface, and its design in Mattock-CVD
specification. These notes give what you need to place, route, clock, power
and time the macro.

Since release 1.6, commit ``b918e2a`` mends two faults of the register bridge in
every block: a configuration reset that cut a pending request changed
``reg_rdata`` with no acknowledge, and a request held through a core reset could
wait for an acknowledge forever, depending on the order in which the bridge saw
the end of the reset and the core's acknowledge. The ports, their protocol as
the interface states it, the outline, the pins and their order are unchanged,
and all three blocks and the trial were laid out again and signed off at commit
``1abc09b`` (run record of the register bridge, and the README for their
figures). Take the new GDS, netlist, Liberty and parasitics of each block
together; the LEF pins are those of release 1.6. The figures in the rest of
these notes are release 1.6's unless a section says otherwise.

This is release 1.6, commit ``529a32f``. It adds the three-lane derivative
``mattock_cvd_l3``, which returns one triangle per cycle on memo hits where
the two-lane block returns two in three, for a ray-tracing unit that needs the
full rate (section Three-lane derivative). The two-lane block keeps its two
speed grades (section Speed grades) and release 1.5's layouts. The only RTL
change of release 1.6 is a define that sets the derivative's lane count, and
without it the RTL builds two lanes as before: the synthesized netlist at
1,000 MHz is byte for byte release 1.5's, and so is its floorplan DEF. The
release runs of release 1.6 rebuild both grades and the derivative from a
clean checkout. The release runs are given in the run record
Release 1.6.

Release 1.5 lowered the block's power. It added clock gates for the registers
that load under an enable, idle gating of each unit's free-running registers,
and a clock gate in front of each of the nine SRAM macros (section Memory
clock gates). The function, the latency and the rate at the ports stayed those
of release 1.4. The standard cells draw 27% less than in release 1.4 on the
workload at 1,000 MHz, and 58% less when the block is idle (section Power).

The figures of the two-lane grades in these notes are release 1.5's. They come
from ``make signoff`` and ``make signoff GRADE=1100`` on a clean checkout of
commit 794e5c9 (RTL of commit 44a11fb). In both runs every check of the
sign-off command passed except the record check, which compares the figures
with those recorded in the run table and failed because the table still held
release 1.4's. Once the table was renewed, the release run of each grade gave
SIGNOFF PASS on the same layouts. The project's own checks passed (run record
Release 1.5). The derivative's figures come from its own runs (section
Figures).

Release 1.5's GDS, netlist and Liberty models replaced release 1.4's. Its LEF
keeps release 1.4's outline, pins and pin order, which are release 1.3's. The
pin-order check holds the LEF of each grade to the pin plan, and
``make views-compare`` finds the outline and all 1,093 pins of the two grades
the same, with their direction, use and shapes (views). Only the LEF's
obstructions are new, and they lie on the layers that you block over the
outline anyway (section Routing over the block), so a top built on release
1.4's abstract takes release 1.5 without a change to its floorplan or to its
routes to the pins. You must time it again with release 1.5's models and
parasitics. Release 1.4 stays buildable from commit 50c7419. Every figure of
these notes that is not marked for the 1,100 MHz grade or given in section
Three-lane derivative is the 1,000 MHz grade's.

Figures
=======

Every figure in these notes names its source in a Run column or in the text
below its table. The sources are:

==================== ==========================================================
run                  what it is
==================== ==========================================================
sign-off             the sign-off command's run in ``make signoff`` on the
                     clean checkout of commit 794e5c9 (RTL of commit 44a11fb)
                     for each grade, its report, and ``make power-split`` on
                     its power table. Figures of release 1.4 come from the
                     same runs of release 1.4 (commit 50c7419).
own checks           the project's own checks on the same layout (the layout
                     measurement, the spare cell measurement and the scan
                     shift simulation) and the flow's chain and clock tree
                     reports of the same run
views                the hand-off views of that layout, read as files
load check           ``make views-check`` on those views
idle                 ``make idle-power`` on the final layout of each grade, of
                     release 1.5 and of release 1.4, split by group as the
                     workload's power is
trial                metal revision 1 of release 1.5's 1,000 MHz layout, made
                     by the same ``make signoff`` run, with the ECO stage's
                     report and the frozen check of its sign-off configuration
derivative           the sign-off command's run with ``--record`` on the
                     three-lane derivative's final layout, built by the flow of
                     commit 04b03e5 (``build/mattock_cvd_l3/signoff/full``),
                     and its report
derivative views     the floorplan stage's DEF and log and the hand-off views
                     of that layout (``build/mattock_cvd_l3/flow`` and
                     ``build/mattock_cvd_l3/views``), read as files
derivative checks    the project's own checks on that layout
                     (``make own-checks GRADE=l3``): the layout measurement,
                     the spare cell measurement and the scan shift simulation
derivative idle      ``make idle-power GRADE=l3`` on that layout, split by group
==================== ==========================================================

Outline and placement
=====================

The outline is frozen.

================================ ===================================== =========
item                             value                                 run
================================ ===================================== =========
die (the LEF's SIZE)             225.936 x 155.52 um, 35,137.6 um2      sign-off
core                             221.616 x 151.2 um, inset 2.16 um on  sign-off
                                 every side
area of 144 copies               5.06 mm2                              sign-off
LEF class                        BLOCK, origin at the lower left       views
================================ ===================================== =========

Place the block in R0 only. The pin sides follow the GPU's floorplan (hits,
fill and registers face traversal and L1 on the north edge, triangles face
intersection on the south edge, the ray-state bus runs west to east), and any
other orientation breaks one of them. The LEF carries no SYMMETRY statement.

Put the block's origin on a multiple of 0.048 um in x and of 0.064 um in y
from your die origin, with the kit's track offsets (M5 tracks at x = 0.012 um
+ n x 0.048 um, M6 tracks at y = 0.016 um + n x 0.064 um). Every M5 pin then
sits on one of your M5 tracks and every M6 pin on one of your M6 tracks.

The block's own cells stop 2.16 um inside the outline, but its wires to the
pins on M2 to M7 come within 0.05 um of the edges. Keep a placement halo of
at least 2 um around the outline, as the block keeps around its own SRAMs
(Mattock-CVD specification, section Floorplan), so that your followpins and
cells stay clear of them. Between the block and another macro, leave either
18 um or more (14 um of rows, because shorter rows beside a macro get no tap
cells, and a 2 um halo on each side, as in the block's own macro channels) or
no rows at all. In front of each pin edge, keep the pin layer free on the
pin's track, so that each pin is reached straight on its own track (M5 on the
north and south edges, M6 on the west and east edges).

Pins
====

Signal pins stand on the die edge, 0.024 x 0.084 um on M5 and 0.070 x 0.032 um
on M6. Release 1.5 has release 1.4's pins, which are release 1.3's. Release
1.3's LEF replaced release 1.2's: the block kept its outline, pin names, layers
and edges, but most north and south pins moved (table below), so a top level
built on release 1.2's abstract must be routed to them again. Every bus stands
in one run in bit order: on the north and south edges bit 0 is the westmost pin
and the bits rise eastwards, one pin on every second M5 track (0.096 um apart,
x = 0.012 + 0.096 n um); on the west and east edges bit 0 is the southmost pin.
Each interface's handshake pins stand together at one end of its bus. The spans
below are the pin centres, read from the LEF of the views (release 1.5, both
grades alike, and the same in releases 1.3 and 1.4); take the position of each
bit from ``mattock_cvd.lef``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - pins, west to east (south to north)
     - count
     - edge, layer
     - span along the edge (um), bit order
   * - ``scan_in[8:0]``
     - 9
     - north, M5
     - x 4.044 (bit 0) to 4.812 (bit 8)
   * - ``scan_out[8:0]``
     - 9
     - north, M5
     - x 41.868 (bit 0) to 42.636 (bit 8)
   * - ``scan_mode``, ``scan_en``, ``reg_req``, ``reg_write``, ``reg_ack``
     - 5
     - north, M5
     - x 46.092, 46.188, 46.284, 46.380, 46.476
   * - ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 72
     - north, M5
     - x 46.572 to 47.244, 47.340 to 50.316, 50.412 to 53.388, each from bit 0
   * - ``cfg_rst_n``, ``cfg_clk``
     - 2
     - north, M5
     - x 53.484, 53.580
   * - ``fill_tdata[127:0]``, then ``fill_tvalid``, ``fill_tready``,
       ``fill_tlast``
     - 131
     - north, M5
     - x 64.236 (bit 0) to 76.428 (bit 127); the three controls at 76.524,
       76.620, 76.716
   * - ``rst_n``, ``clk``
     - 2
     - north, M5
     - x 108.972, 116.076
   * - ``hit_valid``, ``hit_ready``, then ``hit_slot[3:0]``,
       ``hit_triangle[5:0]``, ``hit_tag[15:0]``
     - 28
     - north, M5
     - x 116.268, 116.364; 116.460 to 116.748, 116.844 to 117.324, 117.420
       to 118.860, each from bit 0
   * - ``tri_data[287:0]``, then ``tri_valid``, ``tri_ready``, ``tri_error``
     - 291
     - south, M5
     - x 66.444 (bit 0) to 93.996 (bit 287); the three controls at 94.092,
       94.188, 94.284
   * - ``tri_tag[15:0]``, ``tri_triangle[5:0]``, ``tri_slot[3:0]``
     - 26
     - south, M5
     - x 122.124 to 123.564, 123.660 to 124.140, 124.236 to 124.524, each
       from bit 0
   * - ``ray_state_in[257:0]``
     - 258
     - west, M6
     - y 49.360 (bit 0) to 67.344 (bit 257)
   * - ``ray_state_out[257:0]``
     - 258
     - east, M6
     - y 49.360 (bit 0) to 67.344 (bit 257)

What moved from release 1.2 to release 1.3 (same edges and layers; x in um).
Releases 1.4 and 1.5 keep the positions of release 1.3:

==================================== ============================== ===========================
pins                                 release 1.2                    release 1.3
==================================== ============================== ===========================
``scan_in``                          4.044 to 4.812, bit 8 west     same span, bit 0 west
``scan_out``                         41.868 to 44.748, spaced       41.868 to 42.636
register port                        46.284 to 53.388, buses from   same span, buses from
                                     bit 31 (bit 7) at the west     bit 0, controls first
``fill_tdata`` and controls          68.268 to 108.876, controls    64.236 to 76.716, controls
                                     among the bits                 at the east end
hit port                             119.052 to 148.908, fields     116.268 to 118.860
                                     interleaved
``tri_data`` and controls            53.676 to 105.036, controls    66.444 to 94.284, controls
                                     among the bits                 at the east end
``tri_tag``, ``tri_triangle``,       120.876 to 125.676,            122.124 to 124.524
``tri_slot``                         interleaved
``clk``, ``rst_n``, ``cfg_clk``,     --                             unmoved
``cfg_rst_n``, ``scan_mode``,
``scan_en``, pass-through
==================================== ============================== ===========================

The north edge carries 258 pins, the south edge 317, the west and east edges
258 each (views).

Bit n of ``ray_state_in`` and bit n of ``ray_state_out`` stand at the same y,
on the same M6 track, so the bus runs straight through the block on M6. The
bits take every M6 track (0.064 um apart), except at two gaps of 0.832 um,
between bits 13 and 14 and between bits 170 and 171, where the block's M6
straps run. The band is 18.0 um tall and lies clear of the memo banks, whose
halo ends at y = 46.16 um. Route the bus up to the west edge and away from the
east edge straight on those tracks, because no free M6 track is left between
them for a wire to change tracks near the edge.

Supply pins
-----------

``VDD`` and ``VSS`` are horizontal M8 straps across the whole width of the
block. They are the top of the block's grid and the pins at the same time.

====== ======= ======== ====================================== ========
net    layer   width    centre lines (um)                      count
====== ======= ======== ====================================== ========
VSS    M8      1.6 um   y = 3.56 + 16 n, n = 0 to 9            10
VDD    M8      1.6 um   y = 6.36 + 16 n, n = 0 to 9            10
====== ======= ======== ====================================== ========

Source: views (LEF). Connect your M9 grid to every strap with V8 vias where
your M9 straps cross them.

Routing over the block
======================

The block's signals use M2 to M7 and none is routed above M7 (sign-off). You
may route over the block as follows:

====== ==================================================================
layer  over the block
====== ==================================================================
M9     free for your grid and your signals
M8     taken by the supply pins, so route no signal of your own there
M1-M7  taken by the block, so route nothing of your own there
====== ==================================================================

The LEF's obstructions are the block's own shapes on M1 to M8 and on the
threshold-voltage layers, not a cover over the whole outline, so a router sees
free tracks between them. Put a routing blockage over the outline on M1 to M8
so that none of your wires enters the block.

The LEF carries no antenna data, so your antenna check sees neither the gates
behind the block's input pins nor the drivers behind its outputs. Every port
has a buffer inside the block (sign-off). Keep each of your wires into the
block within the antenna rule on its own, or put a diode beside the pin.

Clocks
======

``clk`` enters on the north edge at x = 116.076 um and ``cfg_clk`` at
x = 53.580 um. Each drives one tree inside the block, and the two clocks are
asynchronous to each other.

The port budgets count from the mean clock arrival at the block's port
registers, the registers that take an input or drive an output. Your tree must
therefore clock your registers that talk to the block at the time that the
clock reaches the block's clock pin plus the mean arrival below, so that both
sides of each port path see the same edge.

======== ======= ============================ ================= ================ =========
clock    corner  mean arrival at the port     skew at the port  port registers   run
                 registers from the pin       registers (limit)
======== ======= ============================ ================= ================ =========
clk      SS      245.4 ps                     13.7 ps (50 ps)   1,215            sign-off
clk      TT      183.8 ps                     13.9 ps (50 ps)   1,215            sign-off
clk      FF      149.9 ps                     14.7 ps (50 ps)   1,215            sign-off
cfg_clk  SS      72.7 ps                      0.59 ps (200 ps)  77               sign-off
cfg_clk  TT      52.6 ps                      0.58 ps (200 ps)  77               sign-off
cfg_clk  FF      41.6 ps                      0.61 ps (200 ps)  77               sign-off
======== ======= ============================ ================= ================ =========

Skew here is the largest offset of a port register's arrival from the mean. At
every corner the port register of ``clk`` farthest from the mean is
``u_intake.first_valid``, in the intake, which is late (259.1 ps at SS). These
arrivals include the ``BUFx4_ASAP7_75t_L`` that the sign-off constraints put
in front of every input, the clocks included. The whole ``clk`` tree reaches
its 12,485 sinks at SS in 227.2 to 265.7 ps, with 38.4 ps of skew, and at
1,100 MHz in 241.9 to 278.2 ps, with 36.3 ps of skew (own checks). The sinks
are the 12,476 flip-flops on ``clk``, 120 of them spares (section Spare cells
and metal revision), and the clock pins of the nine SRAM macros (section
Memory clock gates). The insertion is about 5 ps longer than in release 1.4.
The tree is built of SLVT buffers, apart from 20 leaves at 1,000 MHz that the
flow slows with a smaller LVT buffer because their registers came out early.

The Liberty models carry the same insertion as clock tree path arcs on each
clock pin, which a tree builder that reads them takes as the pin's latency.

======== ======= ===================== ==================== ============ =========
clock    corner  clock tree path, min  clock tree path, max  pin load    run
                 (rise, 20 ps slew)    (rise, 20 ps slew)
======== ======= ===================== ==================== ============ =========
clk      SS      194.0 ps              232.1 ps              8.56 fF     views
clk      FF      125.7 ps              152.6 ps              8.81 fF     views
cfg_clk  SS      46.9 ps               50.7 ps               3.14 fF     views
cfg_clk  FF      30.9 ps               33.4 ps               3.39 fF     views
======== ======= ===================== ==================== ============ =========

If your tree does not allow for this insertion, the block's input registers
are clocked late and hold fails at its inputs. ``make views-check`` shows it
with a register of your own (``DFFHQNx1_ASAP7_75t_L``) on ``hit_valid``, with
no wire between, timed against each Liberty model in two sessions. With ideal
clocks, which stand for a balanced tree, the path meets hold. With propagated
clocks and no top tree, your register is clocked when ``clk`` reaches the
block's pin, and hold fails at both corners and both grades.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 12 16

   * - hold slack at ``hit_valid``
     - 1,000 MHz, SS
     - 1,000 MHz, FF
     - 1,100 MHz, SS
     - 1,100 MHz, FF
     - run
   * - ideal clocks
     - +202.4 ps
     - +89.3 ps
     - +164.5 ps
     - +77.5 ps
     - load check
   * - propagated clocks, no top tree
     - -24.9 ps
     - -60.0 ps
     - -71.4 ps
     - -75.6 ps
     - load check

Hold at the inputs is budgeted with a minimum input delay of 0, so new data
from your side must not reach a pin before the clock edge at the block's port
registers (the mean arrival). The block keeps 10 ps of hold slack at FF and SS
in both modes for flat timing at your level, as derived in Mattock-CVD
specification, section Hold margin. With the sign-off's input drivers, the
whole block meets hold by 11.5 ps at FF and 31.5 ps at SS (sign-off).

The netlist timed at FF with the FF constraints view, which drives the inputs
with ideal edges, keeps less at the inputs. On release 1.5's views the views
stage's FF session reads a worst hold slack of 4.7 ps, and 4.8 ps at 1,100 MHz
(views). That session reports no path. On release 1.3's views the worst was
3.7 ps on ``scan_in[8]`` into the register bridge's scan chain
(``u_reg_bridge.wdata_held[30]``), 0.2 ps at 1,100 MHz
(``u_reg_bridge.addr_held[0]``), and the worst ``clk`` input path, into the
fill port's registers, kept 6.8 ps. These paths and their slacks are release
1.3's and were not measured again on the views of release 1.4 or 1.5. The BUFx4
of the sign-off constraints takes about 12 ps at FF. A path at your level
starts at a register, whose clock-to-output at FF (29 ps for the block's own
SDFHx1) is longer than that, so these figures bound what your flat run can show
at the inputs.

Memory clock gates
------------------

From release 1.5 each of the nine SRAM macros is clocked through a clock gate
of its own in its wrapper. The gate is opened by the macro's access (its
``ce``) and drives a clock buffer placed at the macro's clock pin, which drives
the pin. ``ce`` stays on the macro as well, so every read and write happens at
the same ``clk`` edge as in release 1.4, and nothing changes at the block's
ports. The gate's enable is forced low while ``scan_en`` is high, and its test
input is tied low, so no macro is clocked or written during scan shift. The
scan shift simulation saw no clock edge at any of the nine macros during shift
at either grade (own checks).

The macros are clocked about where the registers around them are. The flow
hangs each gate one level up the register tree, where the placement estimate
of the clock tree stage put the macros' clock pins at 256.6 to 281.6 ps at SS,
against a median register arrival of 271.2 ps (276.4 to 290.0 ps against
292.8 ps at 1,100 MHz). In the final layout the nine macro clock pins are
among the sinks of the ``clk`` tree, which all see the clock within 227.2 to
265.7 ps at SS (own checks). The memory clock path is inside the block, and
the Liberty models and the sign-off timing include it.

Resets
======

``rst_n`` resets the core and ``cfg_rst_n`` the configuration domain. Both are
asynchronous, active low and independent of each other, and each passes a
synchronizer on its own clock inside the block, so you drive them without
synchronizing them first. Neither touches the ray-state pass-through. What a
reset of each domain alone does is given in Mattock-CVD specification, section
Clocks, resets and modes. How long a reset must be held, the edges at which
each port changes, and the first transfer after each reset ends are given in
Mattock-CVD interface, section Resets.

The reset ports are bounded by a maximum delay of one core period (1.0 ns)
from the port into their synchronizers, with no hold check. The Liberty models
therefore hold a setup arc for each reset port and no hold arc. In
``scan_mode`` the reset ports reach the logic directly.

Port timing
===========

The block meets these budgets, set in ``constraints/func.sdc`` and derived in
Mattock-CVD specification, section Timing budget. The input delay is the time
that your side may take from the clock edge to the pin, and the output delay
the time that your side needs after the pin. Both count from the mean clock
arrival at the block's port registers. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16 24

   * - interface
     - clock
     - input delay, max
     - output delay, max
     - ports
   * - hit
     - ``clk``
     - 400 ps
     - 400 ps
     - ``hit_*``
   * - fill
     - ``clk``
     - 500 ps
     - 500 ps
     - ``fill_*``
   * - triangle
     - ``clk``
     - 450 ps
     - 450 ps
     - ``tri_*``
   * - ray-state pass-through
     - ``clk``
     - 550 ps
     - 500 ps
     - ``ray_state_in``, ``ray_state_out``
   * - register port
     - ``cfg_clk``
     - 1,600 ps (40%)
     - 1,600 ps (40%)
     - ``reg_*``
   * - core scan and test controls
     - ``clk``
     - 400 ps (40%)
     - 400 ps (40%)
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_mode``
   * - configuration scan chain
     - ``cfg_clk``
     - 1,600 ps (40%)
     - 1,600 ps (40%)
     - ``scan_in[8]``, ``scan_out[8]``

The budgets assume a ``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on
each pin.

=============================================== =============== =========
result                                          figure          run
=============================================== =============== =========
setup at SS, whole block, ``func``              +31.3 ps        sign-off
setup at SS, worst output (``tri_error``)       +203.0 ps       sign-off
hold at FF, whole block, ``func``               +11.5 ps        sign-off
hold at SS, whole block, ``func``               +31.5 ps        sign-off
hold at FF, worst output (``tri_data[136]``)    +54.7 ps        sign-off
setup at SS, ``shift``                          +204.3 ps       sign-off
hold at FF, ``shift``                           +11.5 ps        sign-off
=============================================== =============== =========

Timing models
-------------

``mattock_cvd_ss.lib`` and ``mattock_cvd_ff.lib`` each hold one corner, written
in a session with that corner alone loaded. They model functional mode only,
with ``scan_en`` and ``scan_mode`` low, from the functional constraints
without their input driver, because the driver's delay would otherwise be
counted into every arc.

=================================== ======================= ======================= =======
content                             SS model                FF model                run
=================================== ======================= ======================= =======
library name                        ``mattock_cvd_ss``      ``mattock_cvd_ff``      views
inputs with setup and hold arcs     467                     467                     views
inputs with a setup arc only        2 (``rst_n``,           2                       views
                                    ``cfg_rst_n``)
inputs without arcs                 2 (``scan_en``,         2                       views
                                    ``scan_mode``)
outputs with clock-to-output arcs   618 (min and max)       618                     views
``clk`` minimum period              977.0 ps                655.1 ps                views
``cfg_clk`` minimum period          601.0 ps                344.3 ps                views
=================================== ======================= ======================= =======

Note the following about the models:

- The SRAMs have typical-only timing views, which the block times with a 10%
  derate at every corner, so every arc whose path passes through an SRAM is an
  estimate.
- The model writer leaves out path exceptions given with ``-to`` or
  ``-through``. An arc that such an exception would relax is modelled without
  it, which can only make the model tighter than the block.
- Both files give nominal conditions of 0.70 V and 25 C in their headers,
  which do not name their corners. Tell your tools which file is SS and which
  is FF.
- Shift mode is not modelled. Time it flat with the netlist, the parasitics
  and ``constraints/shift.sdc`` if you need it.

Power
=====

The grid has followpins on M1 and M2 and straps on M5 to M8, designed in
Mattock-CVD specification, section Power grid.

========= ====== ========== ======== ==========================
layer     dir    width      pitch    use
========= ====== ========== ======== ==========================
M1, M2    H      0.018 um   0.54 um  followpins on every row
M5        V      0.12 um    5.4 um   straps
M6        H      0.288 um   10.8 um  straps
M7        V      0.544 um   16.0 um  straps
M8        H      1.6 um     16.0 um  straps and supply pins
========= ====== ========== ======== ==========================

Pitches are per net, and VDD and VSS alternate at half the pitch.

The static drop may be 3% of each rail in all, and the drops of the block and
of your grid add. The block's grid was designed for half of it, 10.5 mV of the
21 mV at 0.7 V and TT, measured from its M8 pins with ideal supplies there,
which leaves you the other half.

====== =============== ================= ========================= ================ =========
rail   limit in all    block, designed   block, measured           left to you      run
====== =============== ================= ========================= ================ =========
VDD    3% (21 mV)      1.5% (10.5 mV)    1.18% (8.25 mV), above    1.5% (10.5 mV)   sign-off
                                         memo bank 3 at the east
                                         edge
VSS    3% (21 mV)      1.5% (10.5 mV)    1.13% (7.91 mV), above    1.5% (10.5 mV)   sign-off
                                         memo bank 3 at the east
                                         edge
====== =============== ================= ========================= ================ =========

The worst VDD point lies at (223.4, 47.3) um and the worst VSS point at
(223.4, 47.0) um, both between the top of memo bank 3 and the pass-through
band. At 1,100 MHz they read 1.38% (9.65 mV) at (217.7, 48.3) um and 1.26%
(8.79 mV) at (223.4, 47.0) um. Hold your grid's drop to the block's M8 pins
within 1.5%, although the measured figures would leave 1.82% on VDD and 1.87%
on VSS, because the SRAM power behind them is an estimate. The grid was
designed for the assumed SRAM power of 3 mW per 256x64 macro and 5 mW for the
256x128 (29 mW in all, and 31.9 mW at 1,100 MHz, where the limits scale it
with the clock), and sign-off measures the drop with that allowance added to
the SRAMs' own power from their typical views.

Power on the workload
---------------------

The table gives the power of the testbench's workload run at TT, as sign-off
reads it on the final layout with its extracted parasitics, split by
``make power-split``. Release 1.4 stands beside release 1.5 at each grade.
Every row that holds SRAM power is an estimate, because the SRAMs have
typical-only views. The supply current is the power divided by 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - power at TT, workload
     - 1,000 MHz, release 1.4
     - 1,000 MHz, release 1.5
     - 1,100 MHz, release 1.4
     - 1,100 MHz, release 1.5
     - run
   * - one copy (estimate)
     - 69.7 mW
     - 45.3 mW
     - 76.5 mW
     - 49.2 mW
     - sign-off
   * - of which the SRAM allowance of the limits
     - 29.0 mW
     - 29.0 mW
     - 31.9 mW
     - 31.9 mW
     - sign-off
   * - of which the SRAM model's clock charge (estimate)
     - 24.2 mW
     - 4.0 mW
     - 26.6 mW
     - 4.3 mW
     - sign-off
   * - of which the SRAMs' access power and leakage (estimate)
     - 1.3 mW
     - 1.2 mW
     - 1.3 mW
     - 1.2 mW
     - sign-off
   * - of which the standard cells
     - 15.1 mW
     - 11.1 mW
     - 16.6 mW
     - 11.8 mW
     - sign-off
   * - supply current of one copy at 0.7 V (estimate)
     - 99.5 mA
     - 64.7 mA
     - 109.3 mA
     - 70.3 mA
     - sign-off
   * - 144 copies (estimate)
     - 10.03 W
     - 6.52 W
     - 11.01 W
     - 7.09 W
     - sign-off
   * - 144 copies, standard cells and the SRAMs' access power and leakage
       (estimate)
     - 2.37 W
     - 1.77 W
     - 2.59 W
     - 1.88 W
     - sign-off

The SRAM allowance is not the SRAMs' power. It is the power that the limits
add to every SRAM for the drop analysis, and it is the same in both releases.
The SRAM model's clock charge is not their power either. It is the 1.345 pJ
that the SRAM model charges for every edge at its clock pin, whether or not
the SRAM is enabled. From release 1.5 the memory gates pass edges to that pin
only in the cycles in which the SRAM is enabled, so the model's charge falls
from 24.2 mW to 4.0 mW (26.6 mW to 4.3 mW at 1,100 MHz). That fall is a
saving of the model. What a real SRAM saves at its clock depends on the views
of a real SRAM, which the kit does not provide. Only the standard cells' figure and the
SRAMs' access power and leakage are figures of the design. The standard cells
draw 26.8% less than in release 1.4 at 1,000 MHz and 29.0% less at 1,100 MHz.
The activity comes from a simulation without cell delays, so glitch power is
left out.

The real saving of the memory clock path is that of its standard cells, the
buffers at the memory pins and the memory gates:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - memory clock path, workload
     - 1,000 MHz, release 1.4
     - 1,000 MHz, release 1.5
     - 1,100 MHz, release 1.4
     - 1,100 MHz, release 1.5
     - run
   * - buffers at the memory pins
     - 0.234 mW (14 buffers)
     - 0.029 mW (9 buffers)
     - 0.270 mW (15 buffers)
     - 0.031 mW (9 buffers)
     - sign-off
   * - memory gates
     - none
     - 0.009 mW
     - none
     - 0.009 mW
     - sign-off
   * - in all
     - 0.234 mW
     - 0.038 mW
     - 0.270 mW
     - 0.040 mW
     - sign-off

The memory clock path therefore saves 0.20 mW a copy at 1,000 MHz and
0.23 mW at 1,100 MHz on the workload (sign-off), and 0.23 mW and 0.26 mW when
the block is idle (idle). These figures are part of the standard cells' power
above.

Idle power
----------

The block is idle when both resets are released, every one of the 16 cluster
slots is filled, ``clk`` and ``cfg_clk`` run, and no hit, fill beat or
register access arrives, with the pass-through inputs held and ``scan_en`` and
``scan_mode`` low (Mattock-CVD specification, section Power).
``make idle-power`` measures 2,000 cycles of ``clk`` in that state, after the
last fill beat and 100 cycles of settling, by a gate-level run of the final
netlist whose activity is read with the final layout's extracted parasitics at
TT. Release 1.4's final layouts were measured
in the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - power at TT, idle
     - 1,000 MHz, release 1.4
     - 1,000 MHz, release 1.5
     - 1,100 MHz, release 1.4
     - 1,100 MHz, release 1.5
     - run
   * - standard cells
     - 7.97 mW
     - 3.38 mW
     - 8.81 mW
     - 3.43 mW
     - idle
   * - SRAM allowance of the limits
     - 29.0 mW
     - 29.0 mW
     - 31.9 mW
     - 31.9 mW
     - idle
   * - SRAM model's clock charge (estimate)
     - 24.2 mW
     - 0.0 mW
     - 26.6 mW
     - 0.0 mW
     - idle
   * - SRAMs' leakage (estimate)
     - 1.2 mW
     - 1.2 mW
     - 1.2 mW
     - 1.2 mW
     - idle
   * - one copy (estimate)
     - 62.3 mW
     - 33.5 mW
     - 68.5 mW
     - 36.5 mW
     - idle
   * - supply current of one copy at 0.7 V (estimate)
     - 89.1 mA
     - 47.9 mA
     - 97.9 mA
     - 52.1 mA
     - idle
   * - 144 copies (estimate)
     - 8.98 W
     - 4.83 W
     - 9.86 W
     - 5.26 W
     - idle
   * - 144 copies, standard cells and the SRAMs' leakage (estimate)
     - 1.31 W
     - 0.65 W
     - 1.44 W
     - 0.66 W
     - idle

When the block is idle, its standard cells draw 57.6% less than in release
1.4 at 1,000 MHz and 61.0% less at 1,100 MHz. No SRAM is enabled, so the
memory gates stay closed and the model charges no clock. Of the standard
cells' 3.38 mW, the pass-through's registers, which load in every cycle and
stay on the free clock, take 0.65 mW, and the spare flip-flops 0.15 mW.

Scan
====

Every flip-flop is a scan flip-flop, 12,564 of them on nine chains in each
grade, of which 122 are the spare flip-flops (sign-off, own checks). From
release 1.5 the 1,000 MHz grade holds 61 spare groups, as the 1,100 MHz grade
does, against 59 in release 1.4 (section Spare cells and metal revision). Four
of its ``clk`` chains (1, 3, 5 and 7) are therefore one flip-flop longer than
in release 1.4 and no longer invert, so scan patterns made for release 1.4 must
be made again. The two grades now have the same chain lengths and inversions,
but the order of the flip-flops on each chain follows each layout, and you must
build your scan patterns for the grade that you place. The scan shift
simulation shifted a pattern through every chain of each grade with the lengths
and inversions below.

====== ================================== =========== ================ ================ ==========
chain  ports                              clock       1,000 MHz:       1,100 MHz:       run
                                                      length, inverts  length, inverts
====== ================================== =========== ================ ================ ==========
0      ``scan_in[0]`` to ``scan_out[0]``  ``clk``     1,559, yes       1,559, yes       own checks
1      ``scan_in[1]`` to ``scan_out[1]``  ``clk``     1,560, no        1,560, no        own checks
2      ``scan_in[2]`` to ``scan_out[2]``  ``clk``     1,559, yes       1,559, yes       own checks
3      ``scan_in[3]`` to ``scan_out[3]``  ``clk``     1,560, no        1,560, no        own checks
4      ``scan_in[4]`` to ``scan_out[4]``  ``clk``     1,559, yes       1,559, yes       own checks
5      ``scan_in[5]`` to ``scan_out[5]``  ``clk``     1,560, no        1,560, no        own checks
6      ``scan_in[6]`` to ``scan_out[6]``  ``clk``     1,559, yes       1,559, yes       own checks
7      ``scan_in[7]`` to ``scan_out[7]``  ``clk``     1,560, no        1,560, no        own checks
8      ``scan_in[8]`` to ``scan_out[8]``  ``cfg_clk`` 88, no           88, no           own checks
====== ================================== =========== ================ ================ ==========

The ASAP7 scan flip-flops have only an inverting output, so a chain of odd
length delivers each bit inverted. Shift runs both clocks at 10 ns (100 MHz)
with ``scan_en`` and ``scan_mode`` high. Every register clock gate is open
while ``scan_en`` is high, and every memory clock gate is closed, so that no
SRAM is clocked during shift (section Memory clock gates). In ``scan_mode``
the reset ports reach the logic directly.

In functional mode you must hold ``scan_en`` and ``scan_mode`` low. The
block's functional timing and its Liberty models assume both low, and with
``scan_mode`` high the resets bypass their synchronizers.

Ray-state pass-through
======================

``ray_state_out`` is ``ray_state_in`` two ``clk`` cycles later, without a
handshake (Mattock-CVD interface, section Handshakes). The two stages have no
reset, so neither reset of the block interrupts the bus, and the output is
unknown for the first two cycles after power-up only. The first stage stands
within 16 um of the west core edge and the second within 16 um of the east
core edge, 18.2 um or less from the die edge. Each stage stands in 17 slices of
four rows (1.08 um), with every register in the slice that holds its pin's
track. Between the stages a soft placement blockage keeps the crossbars' cells
out of the band, so that only the pass-through's repeaters stand in it. Your
side gets 550 ps from its clock edge to ``ray_state_in`` and has 500 ps after
``ray_state_out`` (section Port timing).

Speed grades
============

The block comes in two grades of the same design: ``mattock_cvd``, with ``clk`` at 1,000 MHz, and
``mattock_cvd_1100``, with ``clk`` at 1,100 MHz (909 ps). Both are the cell ``mattock_cvd`` with the same
RTL, two lanes, nine SRAMs and ray-state band, and both are built by the same flow; ``make views`` writes
the 1,000 MHz views into ``build/views`` and ``make views GRADE=1100`` the grade's into
``build/1100/views``.

The same in both, so that one can stand in for the other without a change to your floorplan:

- The outline, 225.936 x 155.52 um, and every one of the 1,093 pins, with its name, direction, use, layer
  and shape, and the supply pins on M8. ``make views-compare`` compares the two LEFs, and holds both to
  the pin plan's bit order, and passes (views).
- The layers that the block takes (M1 to M8) and what you may route over it, the power grid and its supply
  pins, the clock and reset ports, the scan ports and the number of chains, and ``METAL_REV``.
- The port budgets outside the block in ps: hits 400, fill 500, triangles 450, pass-through 550 in and 500
  out, and 40% of 4 ns on the register port.

What differs:

- The Liberty models at SS and FF and the constraints files: ``clk`` has a period of 909 ps in the grade's,
  the crossings and reset ports are bounded by 0.909 ns, and the scan ports on ``clk`` take 40% of 909 ps
  (364 ps). Time your top with the models and constraints of the grade that you place.
- The netlist, parasitics and GDS, and the LEF's obstructions, which are the routed shapes of each layout.
  They lie on the layers that you block over the outline anyway (section Routing over the block).
- The places of the 61 spare groups, which each layout sets, and with them the order of the flip-flops
  on every chain. From release 1.5 both grades hold 61 groups and have the same chain lengths and
  inversions (section Scan).
- Power: the grade draws 49.2 mW on the sign-off workload at TT, against 45.3 mW (sign-off).

Release 1.1 left the 1,100 MHz grade open on the testbench's miss run, which took a hit for a memo hit
after the memo had dropped one of two walk writes that met on one bank. That was a fault of the test, and
release 1.2 corrected it with no RTL change (run record Memo-hit precondition of the miss test). For your
traffic it means that a warm-up of one hit per triangle does not promise memo hits after it: repeat the
hits until ``WALK_COUNT`` stops moving, as Mattock-CVD interface, section Registers, says.

Three-lane derivative
=====================

``mattock_cvd_l3`` is the block with three decode lanes in place of two, for a ray-tracing unit that
needs one triangle per cycle. It is the same RTL with its lane count set to 3, in an outline of its own
with its own floorplan, power grid and pin positions, and it runs ``clk`` at 1,000 MHz. Its clocks, modes,
ports, port budgets and constraints are those of the 1,000 MHz grade, and so are the function at the ports
and every register but ``ID``. ``make TARGET GRADE=l3`` builds each step into ``build/mattock_cvd_l3``.
The other sections give the two-lane block's figures. Where the derivative's differ, they are given here.
The derivative's release run on a clean checkout of commit 529a32f gave SIGNOFF PASS with every own check
passed (run record Release 1.6), and its figures equal those of the recorded run (derivative).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - two lanes, 1,000 MHz
     - three lanes
     - run
   * - hand-off cell name
     - ``mattock_cvd``
     - ``mattock_cvd_l3``
     - ``make views-rename GRADE=l3``
   * - triangles per 1,000 cycles on conflict-free memo hits
     - 667
     - 1,000
     - sign-off, derivative
   * - hit to triangle on a conflict-free memo hit
     - 8 cycles
     - 7 cycles
     - sign-off, derivative
   * - ``ID`` register, lane count in bits [7:0]
     - 0x43560102
     - 0x43560103
     - Mattock-CVD interface, section Registers
   * - die
     - 225.936 x 155.52 um, 35,137.6 um2
     - 239.76 x 159.84 um, 38,323.2 um2
     - sign-off, derivative views
   * - core, inset 2.16 um on every side
     - 221.616 x 151.2 um
     - 235.44 x 155.52 um
     - sign-off, derivative views
   * - area of 144 copies
     - 5.06 mm2
     - 5.52 mm2
     - sign-off, derivative views

The rate and latency are those that Mattock-CVD interface, section Triangle data, gives for three lanes,
and the testbench's workload measured them on the derivative's RTL and on its synthesized and final
netlists. The latency is one cycle shorter than at two lanes, so a hit and its triangle are 7 ``clk``
edges apart on a conflict-free memo hit.
Read ``ID`` to tell the blocks apart in software: its bits [7:0] hold the lane count.

Hand-off cell name
------------------

The RTL's top module is ``mattock_cvd`` in both blocks, because the testbench and the gate-level runs take
that name, so the derivative's views in ``build/mattock_cvd_l3/views`` carry it as well. Two cells of one
name with different outlines and pins cannot stand in one library or one GDS: whichever is read last
replaces the other, with no error. ``make views-rename GRADE=l3`` therefore writes the derivative's
hand-off views again under the name ``mattock_cvd_l3`` into ``build/mattock_cvd_l3/views_renamed``, and
these are the views that you take. ``make signoff GRADE=l3`` writes them after its sign-off run and loads
them as ``make views-check`` does:

=============== ============================================================
view            file
=============== ============================================================
GDS             ``mattock_cvd_l3.gds``
LEF abstract    ``mattock_cvd_l3.lef``
Liberty at SS   ``mattock_cvd_l3_ss.lib``, library ``mattock_cvd_l3_ss``
Liberty at FF   ``mattock_cvd_l3_ff.lib``, library ``mattock_cvd_l3_ff``
netlist         ``mattock_cvd_l3.v``
parasitics      ``mattock_cvd_l3.spef``
constraints     ``mattock_cvd_l3_ss.sdc``, ``mattock_cvd_l3_ff.sdc``
=============== ============================================================

Only the name changes: the LEF's ``MACRO``, ``FOREIGN`` and ``END`` statements, the Liberty library and
cell names, the netlist's module, the parasitics' ``*DESIGN``, the constraints' ``current_design`` and the
GDS's top cell. ``scripts/rename_views.py`` compares every renamed view with its source and fails on any
other difference, and the pin-order check holds the renamed LEF to the pin plan.
``make views-merge GRADE=l3`` merges the 1,000 MHz grade's GDS and the renamed one into one library. It
fails where a cell that both hold, such as a standard cell or a via, differs in content, and where both
tops have one name. What the renamed views are made from, and what they leave out, is as for the
two-lane block (section Hand-off views). On the release layout every view differed from its source in the name only,
the renamed LEF passed the pin-order check and the views check passed (run record Release 1.6).

Outline and pins
----------------

The die is 239.76 x 159.84 um (38,323.2 um2) and the core 235.44 x 155.52 um, with the 2.16 um margin of
the two-lane block on every side (derivative views). The core was sized at 46% utilization from the first
three-lane synthesis, and the die is 13.824 um wider and 4.32 um taller than the two-lane block's. The
rules of section Outline and placement hold as they are: R0 only, the origin on the 0.048 um and 0.064 um
grid, the 2 um halo and the 18 um channel to another macro. Unlike the two speed grades, the derivative
cannot stand in for the two-lane block without a change to your floorplan and to your routes to its
pins.

The pins follow the pin plan as in the two-lane block. The same 1,091 signal pins stand on the same edges,
in the same order, each bus in one run in bit order, with the same layers, shapes and track pitch
(0.096 um on M5). The floorplan sets every run from the new edges in one of three ways, and each run moves
by as much as its reference does:

- From the core's west edge, which has not moved: the scan, register port and configuration pins keep
  their x.
- From the core's middle, which lies 6.912 um further east, half the width difference of 13.824 um:
  ``rst_n``, ``clk``, the hit port and the triangle's side fields move east by 6.912 um.
- Centred between a point taken from the west edge and one taken from the middle: the fill port, between
  the stream pairs, and the triangle data, between the south-west memo pair and the middle, move east by
  half as much, 3.456 um.

The spans below are the pin centres in the floorplan stage's DEF
(``build/mattock_cvd_l3/flow/1_floorplan.def``), whose log prints the span of each run, and the final
LEF has every pin at the same place (derivative views). Take the
position of each bit from ``mattock_cvd_l3.lef``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 40 12

   * - pins, west to east
     - count
     - edge, layer
     - span along the edge (um), bit order
     - moved from the two-lane block
   * - ``scan_in[8:0]``
     - 9
     - north, M5
     - x 4.044 (bit 0) to 4.812 (bit 8)
     - no
   * - ``scan_out[8:0]``
     - 9
     - north, M5
     - x 41.868 (bit 0) to 42.636 (bit 8)
     - no
   * - ``scan_mode``, ``scan_en``, ``reg_req``, ``reg_write``, ``reg_ack``
     - 5
     - north, M5
     - x 46.092, 46.188, 46.284, 46.380, 46.476
     - no
   * - ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 72
     - north, M5
     - x 46.572 to 47.244, 47.340 to 50.316, 50.412 to 53.388, each from bit 0
     - no
   * - ``cfg_rst_n``, ``cfg_clk``
     - 2
     - north, M5
     - x 53.484, 53.580
     - no
   * - ``fill_tdata[127:0]``, then ``fill_tvalid``, ``fill_tready``, ``fill_tlast``
     - 131
     - north, M5
     - x 67.692 (bit 0) to 79.884 (bit 127); the three controls at 79.980, 80.076, 80.172
     - +3.456
   * - ``rst_n``, ``clk``
     - 2
     - north, M5
     - x 115.884, 122.988
     - +6.912
   * - ``hit_valid``, ``hit_ready``, then ``hit_slot[3:0]``, ``hit_triangle[5:0]``, ``hit_tag[15:0]``
     - 28
     - north, M5
     - x 123.180, 123.276; 123.372 to 123.660, 123.756 to 124.236, 124.332 to 125.772, each from bit 0
     - +6.912
   * - ``tri_data[287:0]``, then ``tri_valid``, ``tri_ready``, ``tri_error``
     - 291
     - south, M5
     - x 69.900 (bit 0) to 97.452 (bit 287); the three controls at 97.548, 97.644, 97.740
     - +3.456
   * - ``tri_tag[15:0]``, ``tri_triangle[5:0]``, ``tri_slot[3:0]``
     - 26
     - south, M5
     - x 129.036 to 130.476, 130.572 to 131.052, 131.148 to 131.436, each from bit 0
     - +6.912

``ray_state_in[257:0]`` stands on the west edge (x = 0) and ``ray_state_out[257:0]`` on the east edge
(x = 239.76 um), both on M6 from y 53.648 um (bit 0) to 71.632 um (bit 257), bit n of each at the same y.
The band keeps the two-lane block's height and track use, but it stands 4.288 um higher, below the
directory, and its two gaps of 0.832 um, where the block's M6 straps run, lie between bits 64 and 65 and
between bits 221 and 222 (derivative views). The bits between the gaps therefore change their offset
from the two-lane block's, and your straight M6 routes to the bus must follow the derivative's LEF.

``VDD`` and ``VSS`` are M8 straps 1.6 um wide across the whole width, 10 of each, as in the two-lane block,
but at other heights: ``VSS`` at y = 5.72 + 16 n um and ``VDD`` at y = 8.52 + 16 n um, n = 0 to 9
(derivative views). Connect your M9 grid to them as section Supply pins says. The layers that the block
takes and what you may route over it are as in section Routing over the block.

Power and energy per triangle
-----------------------------

The derivative's power was measured as the two-lane block's was (section Power), on the testbench's
workload at TT by its sign-off run and with the block idle by ``make idle-power GRADE=l3``. Every row that
holds SRAM power is an estimate, because the SRAMs have typical-only views, and the activity comes from a
simulation without cell delays.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - power at TT, workload
     - two lanes, 1,000 MHz, release 1.5
     - three lanes
     - run
   * - one copy (estimate)
     - 45.3 mW
     - 46.6 mW
     - sign-off, derivative
   * - of which the SRAMs, the limits' allowance of 29.0 mW included (estimate)
     - 34.2 mW
     - 34.8 mW
     - sign-off, derivative
   * - of which the standard cells
     - 11.1 mW
     - 11.9 mW
     - sign-off, derivative
   * - supply current of one copy at 0.7 V (estimate)
     - 64.7 mA
     - 66.6 mA
     - sign-off, derivative
   * - 144 copies (estimate)
     - 6.52 W
     - 6.72 W
     - sign-off, derivative
   * - 144 copies, standard cells
     - 1.60 W
     - 1.71 W
     - sign-off, derivative

The SRAM row of the derivative is the sign-off report's ``macro_power_mw``, which holds the same 29.0 mW
of allowance as the two-lane block's (section Power on the workload). Split as for the two-lane block (``make power-split GRADE=l3``), it is 29.0 mW of allowance,
4.5 mW of the SRAM model's clock charge and 1.2 mW of the SRAMs' access power and leakage (estimates).
On the workload the derivative's standard cells draw 7% more than the two-lane block's, for 50% more
triangles.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - power at TT, idle
     - two lanes, 1,000 MHz, release 1.5
     - three lanes
     - run
   * - standard cells
     - 3.38 mW
     - 3.51 mW
     - idle, derivative idle
   * - SRAM allowance of the limits
     - 29.0 mW
     - 29.0 mW
     - idle, derivative idle
   * - SRAM model's clock charge (estimate)
     - 0.0 mW
     - 0.0 mW
     - idle, derivative idle
   * - SRAMs' leakage (estimate)
     - 1.2 mW
     - 1.2 mW
     - idle, derivative idle
   * - one copy (estimate)
     - 33.5 mW
     - 33.7 mW
     - idle, derivative idle
   * - supply current of one copy at 0.7 V (estimate)
     - 47.9 mA
     - 48.1 mA
     - idle, derivative idle
   * - 144 copies (estimate)
     - 4.83 W
     - 4.85 W
     - idle, derivative idle
   * - 144 copies, standard cells and the SRAMs' leakage (estimate)
     - 0.65 W
     - 0.67 W
     - idle, derivative idle

When the block is idle, the third lane adds little: the derivative's standard cells draw 0.13 mW (3.7%)
more than the two-lane block's. Of their 3.51 mW, the clock tree's buffers and inverters take 2.08 mW,
the pass-through's registers 0.65 mW and the spare cells 0.17 mW, and the registers of each lane
0.024 mW (derivative idle). No SRAM is enabled, so the memory gates stay closed and the model charges no
clock.

The energy per triangle is the power on the workload divided by the triangle rate. At 1,000 MHz the
derivative returns 1,000 triangles per 1,000 cycles, one triangle per ns, and the two-lane block 667,
0.667 triangles per ns, so a figure in pJ per triangle is the power in mW divided by 1.0 and by 0.667.
It assumes that the workload window over which the power is read runs at the measured rate throughout,
so every row is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - energy per triangle at TT, workload (estimate)
     - two lanes, 1,000 MHz, release 1.5
     - three lanes
     - run
   * - one copy
     - 67.9 pJ
     - 46.6 pJ
     - sign-off, derivative
   * - one copy without the SRAM allowance
     - 24.4 pJ
     - 17.6 pJ
     - sign-off, derivative
   * - standard cells
     - 16.6 pJ
     - 11.9 pJ
     - sign-off, derivative

The allowance is not power that the SRAMs draw, and neither is the SRAM model's clock charge, which the
second row still holds (section Power on the workload). Per triangle, the derivative's standard cells spend 29% less energy
than the two-lane block's.

Cells, timing and test
----------------------

The derivative's Liberty models, constraints, netlist and parasitics are its own, written from its own
layout, and so are its clock and timing figures. The figures of sections Clocks, Port timing and Timing
models are the two-lane block's: time your top with the derivative's views and take its figures from
the table below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - two lanes, 1,000 MHz, release 1.5
     - three lanes
     - run
   * - cells, synthesized
     - 56,380
     - 67,543
     - sign-off, derivative
   * - cells, routed
     - 73,476
     - 86,661
     - sign-off, derivative
   * - setup at SS, whole block, ``func``
     - +31.3 ps
     - +31.3 ps
     - sign-off, derivative
   * - hold at FF, whole block, ``func``
     - +11.5 ps
     - +11.1 ps
     - sign-off, derivative
   * - ``clk`` mean arrival at the port registers at SS, TT and FF
     - 245.4, 183.8 and 149.9 ps
     - 271.3, 203.4 and 166.4 ps
     - sign-off, derivative
   * - ``clk`` spread at the port registers (limit 50 ps)
     - 14.7 ps
     - 15.9 ps
     - sign-off, derivative
   * - ``clk`` tree at SS, every sink (skew limit 40 ps)
     - 227.2 to 265.7 ps, skew 38.4 ps
     - 252.4 to 289.6 ps, skew 37.2 ps, 14,481 sinks
     - own checks, derivative checks
   * - ``clk`` clock tree path in the Liberty models, min to max (rise, 20 ps slew), SS and FF
     - 194.0 to 232.1 ps, 125.7 to 152.6 ps
     - 214.8 to 251.8 ps, 135.2 to 165.0 ps
     - views, derivative views
   * - ``cfg_clk`` clock tree path, the same way
     - 46.9 to 50.7 ps, 30.9 to 33.4 ps
     - 46.0 to 49.7 ps, 30.2 to 32.9 ps
     - views, derivative views
   * - ``clk`` pin load, SS and FF
     - 8.56 fF, 8.81 fF
     - 11.79 fF, 12.04 fF
     - views, derivative views
   * - ``clk`` minimum period in the Liberty models, SS and FF
     - 977.0 ps, 655.1 ps
     - 978.9 ps, 660.8 ps
     - views, derivative views
   * - scan flip-flops, chains
     - 12,564 on 9 chains
     - 14,560 on 9 chains
     - own checks, derivative checks
   * - spare groups and cells
     - 61 and 1,159
     - 66 and 1,254 (1.45% of 86,661 cells)
     - own checks, derivative checks

Because the ``clk`` tree is longer, your tree must allow for the derivative's own insertion, as section
Clocks describes. Your registers that talk to the block are clocked at the time that ``clk`` reaches the
block's pin plus the derivative's mean arrival, not the two-lane block's.

Each of the eight ``clk`` chains of the derivative holds 1,809 flip-flops and delivers its bits inverted,
and the ``cfg_clk`` chain (8) holds 88 and does not invert. The scan shift simulation shifted a pattern
through every chain with these lengths and saw no SRAM clocked during shift (derivative checks). Scan
patterns must be made for the derivative's own chains.

Spare cells and metal revision
==============================

From release 1.4 the block holds spare cell groups for metal-only ECOs, and a
register, ``METAL_REV`` at 0x28, that tells a metal revision from the base
(Mattock-CVD interface, section Registers, gives what each block reads). Read
it once after reset.

Each group is 19 fixed cells over three rows (NAND2, NOR2, inverters, buffers,
AOI22, OAI22, XOR2, AO22, AO21, two hold cells, two scan flip-flops and a TIEHI
and TIELO that hold every spare input), named ``spare_<region>_g<NN>_*``. The
groups are shared out over the units' regions by their cell counts, and more
are added until every row point outside the pass-through band stands within
25 um of a group (Mattock-CVD specification, section Spare cells and metal
ECOs). None stands in the band.

============================================ ================== ================== ==========
spare cells                                  1,000 MHz          1,100 MHz          run
============================================ ================== ================== ==========
groups                                       61                 61                 own checks
spare cells                                  1,159              1,159              own checks
share of the routed cells                    1.58% of 73,476    1.56% of 74,111    own checks
spare flip-flops, all on the scan chains     122                122                own checks
farthest row point from a group (limit)      21.2 um (25 um)    22.0 um (25 um)    own checks
nearest spare cell to the band               0.13 um clear      0.14 um clear      own checks
============================================ ================== ================== ==========

The spare flip-flops are clocked from ungated leaves of the block's own trees
(120 on ``clk`` and 2 on ``cfg_clk`` in each grade) and sit in the scan chains,
so the chain lengths of section Scan include them. The spare cells draw only
leakage and the clock power of their flip-flops, which the power figures of
these notes include. Their unused outputs drive nothing and have no
parasitics (section Hand-off views).

A metal-only revision of the block rewires spare cells and tie cells and
changes no base layer. For you it changes:

- the GDS in metal and via layers only; the cells, their places and the fill
  are those of the base release,
- the netlist's connections, not its instances,
- the Liberty models and constraints, whose arcs follow the new wiring, and
  the parasitics,
- in the LEF only the obstructions, which are the routed shapes themselves,
  where the rerouted nets run. The outline, the pins and their order stay, so
  a top built on the base LEF takes the revision.

A spare flip-flop that a revision takes into use keeps its clock and its place
in its chain, so the chains keep their lengths and order.

Metal revision 1, the trial of the metal-only ECO stage on release 1.5's
1,000 MHz layout, shows the size of such a change. It makes ``METAL_REV`` read
1 and brings out on bit 4 a new status bit, set by a write to ``SCRATCH`` and
cleared by the core reset. The bit is built from the register file's spare
group (``spare_regs_g59`` in release 1.6's layout, ``spare_regs_g57`` in the
present one, which ``make metal-edits`` picks): a spare flip-flop, its NAND2,
NOR2 and two inverters.

=================================================== ================================== =======
metal revision 1 against release 1.5                figure                             run
=================================================== ================================== =======
edits                                               9 (2 outputs handed a net, 7       trial
                                                    inputs moved to another net)
instances                                           571,352, none added, removed,      trial
                                                    moved or resized
nets rerouted                                       10, with no router or antenna      trial
                                                    violation
hold at FF at the spare flip-flop's D               +39.7 ps                           trial
hold at FF, whole block                             +12.0 ps, as on the base layout    trial
setup at SS, whole block                            +23.0 ps, as on the base layout    trial
port paths and port register clock arrivals         within 0.1 ps of the base layout   trial
base layers, pins, pin order and outline            no change                          trial
LEF, by ``scripts/compare_lef.py``, release 1.4     outline and all 1,093 pins the     trial
                                                    same as the base LEF's
=================================================== ================================== =======

The timing figures of this table are the ECO stage's own, on its extraction of
each layout, and not sign-off's. The new paths keep 39.7 ps of hold at FF, so
no spare hold cell was needed. The frozen check of the revision's sign-off
configuration gives the row on the base layers, pins, pin order and outline.
The LEF comparison is that of the trial on release 1.4's layout, and was not
made again on release 1.5's.

The revision has a sign-off configuration of its own, whose frozen check
shows that the cells, fill, pins and outline are the base release's. On
release 1.5's layout that frozen check passed, and so did every other check
but the record, whose figures were renewed afterwards (trial). Take its GDS, netlist, Liberty and parasitics together, and time your
top again with them.

Hand-off views
==============

``make views`` writes all seven views into ``build/views`` from the final
checkpoint ``build/flow/10_eco.odb``, after the ECO stage. Each Liberty model
is written in a session of its own, and the slow corner's session writes the
LEF, the netlist, the parasitics and the constraints too. ``make backend`` and
``make signoff`` build them as well.

.. list-table::
   :header-rows: 1
   :widths: 18 22 25 35

   * - view
     - file
     - made from
     - what it leaves out
   * - GDS
     - ``mattock_cvd.gds``
     - a copy of ``build/flow/11_final.gds``, the routed DEF of the ECO stage
       with the kit's cell layouts merged in
     - the SRAM layouts (the kit ships none, so ``fakeram_256x64`` and
       ``fakeram_256x128`` are empty cells) and metal fill. The DEF's
       placement blockages and regions are left out, so every layer in it is
       one that the kit's layer table names.
   * - LEF abstract
     - ``mattock_cvd.lef``
     - the checkpoint, in the slow corner's session
     - antenna data and a SYMMETRY statement. Its obstructions are the shapes
       themselves, not a cover.
   * - Liberty at SS
     - ``mattock_cvd_ss.lib``
     - the checkpoint and its parasitics, SS alone, functional constraints
       without the input driver
     - shift mode, exceptions given with ``-to`` or ``-through``, SRAM timing
       other than typical
   * - Liberty at FF
     - ``mattock_cvd_ff.lib``
     - as at SS, FF alone
     - as at SS
   * - netlist
     - ``mattock_cvd.v``
     - the checkpoint, in the slow corner's session
     - nothing. It has the supply ports ``VDD`` and ``VSS`` and the supply
       connections of every instance, and holds every placed instance, fill,
       tap and spare cells included (571,352 in the load check's count, and
       568,819 at 1,100 MHz).
   * - parasitics
     - ``mattock_cvd.spef``
     - a copy of the ECO stage's extraction ``build/flow/10_eco.spef``
     - a separate extraction per corner. The 1,026 drivers without parasitics
       (1,027 at 1,100 MHz) drive nothing (load check). Of them 915 at each
       grade are the unused outputs of spare cells (views).
   * - constraints
     - ``mattock_cvd_ss.sdc``, ``mattock_cvd_ff.sdc``
     - the functional constraints without the input driver, each as its
       corner's session reads them
     - shift mode. The port delays refer to the clock pin of the register
       whose arrival is nearest the mean at that corner, so each file serves
       timing of this netlist at its own corner, not of your top.

``make views-check`` loads each view as you would, without rebuilding it. It
times each Liberty model with the LEF in a small top netlist, the netlist with
its parasitics and constraints at SS and at FF, and reads the GDS back. On the
release's views every view loaded in full and the check passed at both
grades (load check). The check prints the slack of the port paths and does not
judge it.

Open points
===========

- Hold at FF is met by 11.5 ps in sign-off (10.3 ps at 1,100 MHz), which
  keeps the 10 ps margin for flat timing at your level. With ideal input
  edges the views stage's FF session reads 4.7 ps at worst (4.8 ps at
  1,100 MHz), so a launch at your level that reaches a pin faster than a BUFx4
  would can show a miss there. That session names no path. On release 1.3's
  views the worst input was ``scan_in[8]`` (3.7 ps, and 0.2 ps at 1,100 MHz),
  which was not measured again on the views of release 1.4 or 1.5 (section
  Clocks).
- Release 1.3 moved most north and south pins (section Pins): a top built on
  release 1.2's LEF must take release 1.3's, which releases 1.4 and 1.5 keep.
- Figures through the SRAMs are estimates, and the SRAMs have no layout.
- The drop was measured with the requirement's SRAM allowance of 29 mW added to
  the SRAMs' own power from their typical views (5.2 mW, itself an estimate,
  and 31.9 mW and 5.5 mW at 1,100 MHz).
- The memory gates lower the SRAM model's clock charge, which is a saving of
  the model (section Power on the workload). What a real SRAM saves with them
  is not known until the SRAMs have views of their own.
- Scan patterns made for release 1.4's 1,000 MHz grade do not fit release 1.5,
  whose chains 1, 3, 5 and 7 are one flip-flop longer (section Scan).
