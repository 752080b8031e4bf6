Pin plan (release 1.3)
======================

Release 1.0 froze the signal pins where the pin placer left them, as a table of coordinates, and releases
1.1 and 1.2 kept it. Release 1.3 places them by the pin plan (specification, section Pin plan) from the
floorplan stage, which finds the ports by query. This record holds the pin-order check on release 1.2's
abstract, the judgement of the plan at placement and global routing in both grades, the clock tree runs
that the new placement needed, and the figures before and after. The release runs themselves are in the
record of release 1.3.

Release 1.2's figures below come from a rebuild of commit a31fa20 on this machine (``make backend`` and
``make backend GRADE=1100`` in a fresh checkout): its DEF, netlist and views are byte for byte those of
the release 1.1 rebuild recorded in the record of release 1.2, and its port figures are those of ``make
port-report`` on that build. Release 1.3's come from the runs named in each table.

The pin-order check on release 1.2
----------------------------------

``scripts/check_pin_order.py`` on release 1.2's two LEFs (the rebuild above) fails both, with 16 failed
items each, and finds their pins the same. The items of the 1,100 MHz grade's LEF, shortened::

    pin order: FAIL mattock_cvd.lef: fill_tdata: turns back 74 times in 127 steps, 3 other pins among its bits, such as fill_tvalid (wanted bit 0 first, west to east)
    pin order: FAIL mattock_cvd.lef: hit_slot: turns back 1 time in 3 steps (wanted bit 0 first, west to east)
    pin order: FAIL mattock_cvd.lef: hit_tag: turns back 8 times in 15 steps, 4 other pins among its bits, such as hit_triangle[1] (wanted bit 0 first, west to east)
    pin order: FAIL mattock_cvd.lef: hit_triangle: turns back 3 times in 5 steps, 6 other pins among its bits, such as hit_tag[9] (wanted bit 0 first, west to east)
    pin order: FAIL mattock_cvd.lef: reg_addr: turns back 7 times in 7 steps (wanted bit 0 first, west to east)
    pin order: FAIL mattock_cvd.lef: reg_rdata: turns back 30 times in 31 steps (wanted bit 0 first, west to east)
    pin order: FAIL mattock_cvd.lef: reg_wdata: turns back 30 times in 31 steps (wanted bit 0 first, west to east)
    pin order: FAIL mattock_cvd.lef: scan_in: turns back 8 times in 8 steps (wanted bit 0 first, west to east)
    pin order: FAIL mattock_cvd.lef: tri_data: turns back 129 times in 287 steps, 3 other pins among its bits, such as tri_error (wanted bit 0 first, west to east)
    pin order: FAIL mattock_cvd.lef: tri_slot: turns back 1 time in 3 steps, 6 other pins among its bits, such as tri_tag[12] (wanted bit 0 first, west to east)
    pin order: FAIL mattock_cvd.lef: tri_tag: turns back 8 times in 15 steps, 9 other pins among its bits, such as tri_triangle[2] (wanted bit 0 first, west to east)
    pin order: FAIL mattock_cvd.lef: tri_triangle: turns back 4 times in 5 steps, 8 other pins among its bits, such as tri_slot[1] (wanted bit 0 first, west to east)
    pin order: FAIL mattock_cvd.lef: fill_tdata handshake fill_tvalid, fill_tready, fill_tlast: among the bus's bits, not at an end
    pin order: FAIL mattock_cvd.lef: tri_data handshake tri_valid, tri_ready, tri_error: 11 other pins between, such as tri_data[211]
    pin order: FAIL mattock_cvd.lef: hit fields: hit_triangle: 6 other pins between, such as hit_tag[9]
    pin order: FAIL mattock_cvd.lef: triangle side fields: tri_tag: 9 other pins between, such as tri_triangle[2]
    pin order: PASS both files have the same 1091 pins, in place and layer

The turn counts are those that led to the plan. ``scan_out`` and the pass-through pass: their bits are in
order, with gaps (the pass-through's at the two M6 straps). The check also fails on a copy of a release
1.3 LEF with ``fill_tdata[6]`` and ``[7]`` swapped (``make views-compare-bad``: "turns back 1 time in 127
steps"). On release 1.3's floorplan and on both grades' LEFs it passes.

Judged at placement
-------------------

The worst port path slack by interface at placement, ideal clocks and estimated wires, from ``make
port-report PORT_STAGE=5_place`` (functional mode). Placement is the same in all the runs below, which
changed only the clock tree stage onward; release 1.3's placement is commit 79a7863's.

============== ===================== ===================== ===================== =====================
interface      1,000 MHz, SS         1,000 MHz, FF         1,100 MHz, SS         1,100 MHz, FF
               1.2 / 1.3 setup       1.2 / 1.3 setup       1.2 / 1.3 setup       1.2 / 1.3 setup
============== ===================== ===================== ===================== =====================
hit            265.5 / 321.4 ps      407.8 / 423.6 ps      173.9 / 270.8 ps      310.8 / 363.2 ps
fill           118.8 / 144.6 ps      275.1 / 283.2 ps      51.0 / 32.0 ps        203.3 / 184.8 ps
register       1,955.5 / 1,951.1 ps  2,129.5 / 2,128.6 ps  1,963.0 / 1,893.7 ps  2,133.5 / 2,099.7 ps
triangle       78.0 / 80.4 ps        272.8 / 275.7 ps      42.8 / 27.0 ps        204.5 / 194.9 ps
pass-through   283.6 / 290.7 ps      382.8 / 386.6 ps      227.4 / 212.5 ps      301.0 / 299.1 ps
============== ===================== ===================== ===================== =====================

Every port path met setup at placement in both grades. At 1,100 MHz the fill and triangle ports lost 19
and 16 ps against release 1.2, and the hit port gained 97 ps. Hold at placement is before any repair
(the pass-through's -2.0 ps at FF is the same in both releases).

Run 1: the pin plan with release 1.2's clock tree
------------------------------------------------

Flow of commit 79a7863, both grades, to the ECO stage and the views.

Global routing: no gcell edge over the 25% reserve in either grade; the tightest area was at (42.2, 3.4)
to (44.5, 5.7) um at 1,000 MHz and (95.8, 148.2) to (98.0, 150.5) um at 1,100 MHz, 92% of what
detailed routing can fill, with nothing of the die over 100%. After the repairs on the global routes the
worst port paths at SS were the fill port's (35.6 ps at 1,000 MHz, 29.7 ps at 1,100 MHz) and the
triangle port's (41.0 and 39.2 ps). The worst fill path, read in full on the routed layout at 1,000 MHz,
runs from ``fill_tvalid`` through a hold buffer at the pin and the pin buffer to ``u_intake.hit_ready``
(52.2 ps once routed): ``fill_tvalid`` also reaches registers beside its pin on a short path, which took
the hold buffer, and the ``hit_ready`` register stands by the hit pins, about 40 um east of
``fill_tvalid``, which release 1.2 had placed among the fill bits at 104.8 um. It met setup, so the
plan was kept. The spread of clock arrival at the port registers was 16.7 to 33.3 ps, within 5% of the
period.

The ECO stage ended with setup +22.3 ps and +21.3 ps at SS and hold +11.9 ps and +11.8 ps at FF. The own
layout measurement failed in both grades:

================================ ============================ ============================
item                             1,000 MHz                    1,100 MHz
================================ ============================ ============================
``clk`` insertion at SS          244.8 to 286.3 ps            272.6 to 311.0 ps (over 300)
``clk`` skew at SS               41.5 ps (over 40)            38.4 ps
global-routing overflow          1 gcell edge                 1 gcell edge
================================ ============================ ============================

Diagnosis. The tree builder placed the registers' clocks differently for the new placement: at
1,100 MHz its tree was 6 to 8 levels deep against 5 to 6 in release 1.2 (latency 282.0 to 299.4 ps at
the tree against 258.8 to 274.4 ps), and at 1,000 MHz the latest sink was a stream bank of the middle
pair, hung on a leaf 17.3 um away. Both overflows stood in the top slices of the pass-through's east
stage, under the directory (a horizontal gcell edge at (214.9, 63.3) and (209.8, 65.6) um, 18 of 18
and 18 of 17 tracks). Release 1.2's placement holds about as many cells in that corner (267 against
272 between x 205 and 224 um and y 58 and 68 um), and the routing stage's own global routing, before the
ECO stage, found no overflow there; the cause was not found further.

Clock tree runs
---------------

Each run starts from run 1's scan-stitched placement and repeats the clock tree, routing and ECO stages;
its result is the own layout measurement of the ECO stage's layout.

================================ ============================= =============================
run                              1,000 MHz                     1,100 MHz
================================ ============================= =============================
2: SLVT clock buffers            tree 33.8 ps, routed 198.1 to  tree 19.2 ps, routed 219.1 to
                                 253.0 ps, skew 54.9 ps;       250.1 ps, skew 31.0 ps;
                                 overflow 0                    overflow 0: passes
3: skew bound 20 ps at 1,000 MHz tree 23.2 ps, routed 206.0 to  as run 2
                                 246.6 ps, skew 40.6 ps;
                                 overflow 0
4: memory buffer beside the leaf routed 206.2 to 251.4 ps,     overflow 1 gcell edge
                                 skew 45.2 ps                  at (209.5, 64.1) um
5: a level up, one buffer        no memory moved (a level up   no memory moved
                                 is about 45 ps earlier)
6: skew bound 15 ps at 1,000 MHz the same tree as 20 ps        --
7: a level up, two buffers       five memories moved; routed   no memory moved: run 2
                                 206.6 to 241.6 ps, skew
                                 35.0 ps; overflow 0: passes
================================ ============================= =============================

- Run 2. SLVT buffers take about 13% off each stage. The 1,100 MHz grade passed every own item. At
  1,000 MHz the tree builder, with its bound of 25 ps, built a tree of 33.8 ps, which routed at 54.9 ps:
  the same effect that set the 1,100 MHz grade's bound to 20 ps in release 1.1.
- Run 3. A bound of 20 ps gave 23.2 ps at the tree and 40.6 ps routed. The latest sinks were the
  north-west stream banks, 3.5 ps after the latest register and 19 ps after the registers' median: their
  nearest ungated leaf stands 30.5 and 48.6 um away, because the registers beside them are behind clock
  gates.
- Run 4, dropped. The memory's buffer beside the leaf, driving the long wire to the memory, made the
  banks later, not earlier.
- Runs 5 and 6, dropped. Fed from one level further up, a memory's clock came about 45 ps earlier,
  farther from the median than before for every memory. A bound of 15 ps built the tree of 20 ps.
- Run 7, kept. Fed from one level further up through two buffers in a row, a memory is moved only where
  that brings it nearer the registers' median at SS: at 1,000 MHz the directory, memo banks 0 and 1 and
  stream banks 0 and 1 moved (stream bank 0 from 270.9 to 246.0 ps at the tree, median 251.0 ps); at
  1,100 MHz none did, and the run equals run 2.

Runs 2 to 6 were uncommitted variants of the clock tree stage; the flow of a55cf86 (SLVT buffers and the
memory step of run 7) with the tools of 6f1acc9 (the bound of 20 ps at both grades) is run 7. Run 7's ECO stage ended with setup +45.5 ps (1,000 MHz) and +14.6 ps
(1,100 MHz) at SS and hold +12.3 and +11.7 ps at FF, SLVT at 5.3% and 14.0% of the cells.

Port paths and congestion, before and after
-------------------------------------------

Worst port path slack at the ECO stage, release 1.2's layout and run 7's (``make port-report`` and the
ECO stage's own report, functional mode, the routed layout's extraction):

============== =================== =================== =================== ===================
interface      1,000 MHz, SS       1,000 MHz, FF       1,100 MHz, SS       1,100 MHz, FF
               setup 1.2 / 1.3     hold 1.2 / 1.3      setup 1.2 / 1.3     hold 1.2 / 1.3
============== =================== =================== =================== ===================
hit            224.5 / 164.3 ps    21.0 / 20.1 ps      104.8 / 159.0 ps    23.9 / 22.8 ps
fill           108.2 / 117.4 ps    23.8 / 17.1 ps      34.4 / 31.3 ps      19.9 / 25.7 ps
register       1,902.8 / 1,906.1   16.1 / 17.9 ps      1,902.8 / 1,829.2   16.1 / 18.2 ps
triangle       58.9 / 99.7 ps      27.0 / 35.5 ps      60.0 / 38.7 ps      31.4 / 29.0 ps
pass-through   172.2 / 184.0 ps    19.9 / 20.4 ps      84.7 / 90.9 ps      25.4 / 20.6 ps
============== =================== =================== =================== ===================

Spread of clock arrival at the port registers of ``clk`` (latest at SS, earliest at FF):

============================ ============= =============
figure                       1,000 MHz     1,100 MHz
============================ ============= =============
SS, release 1.2 / 1.3        23.8 / 23.1   16.0 / 22.2
FF, release 1.2 / 1.3        14.7 / 11.0   11.2 / 18.1
limit (5% of the period)     50.0          45.5
============================ ============= =============

Congestion in front of the pins, from the own layout measurement's global routing of the final layout
(gcells within 10 um of the edge across that edge's signal pins, memories left out):

============================ ============================ ============================
edge                         1,000 MHz, 1.2 / 1.3         1,100 MHz, 1.2 / 1.3
============================ ============================ ============================
north: gcells over 95%       25 of 2,565 / 16 of 2,114    28 of 2,565 / 16 of 2,114
north: peak                  100% / 100%                  100% / 100%
south: gcells over 95%       1 of 2,271 / 1 of 1,854      0 of 2,271 / 1 of 1,854
south: peak                  97.1% / 97.1%                94.3% / 97.1%
============================ ============================ ============================

The north peak of both releases stands at (53.01, 154.47) um, in the 2.16 um margin above the
north-west stream pair's east bank, where the register port's 79 pins, unmoved, leave the edge. The
spans differ because the pins' spans did. The band kept its figure: peak 88.9% at both grades in run 7
against 91.7% and 88.9% in release 1.2, no gcell over 95%, no overflow.
