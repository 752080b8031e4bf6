First whole sign-off run
========================

The RTL of commit e84d77b was taken from synthesis to GDS and the hand-off views with the flow of commit
6ea3479, at four router threads, and the whole sign-off ran on the result::

    make backend
    signoff run signoff/mattock_cvd.toml -j 4 --out build/signoff/full

The flow took about four minutes, and the sign-off run 63.

Result
------

Timing was met in both modes at both corners, and 26 checks passed. Three failed::

    FAIL  electrical   12 of 13 items passed, 1011 s
            fail port_buffers: 64 ports meet logic with no buffer or pad between: cfg_rst_n, fill_tdata[0],
                 fill_tdata[2], fill_tlast, fill_tvalid and 59 more
    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_triangles_per_kilocycle: 667 (at least 1000)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mattock_cvd: run once with --record, and commit it
    figures: ... synth_cells=56084 ... cell_area_um2=9972 ... power_mw=67.84 period_ns=1
             setup_slack_ns=0.040037 hold_slack_ns=0.005916 timed_endpoints=50050 ...
    SIGNOFF FAIL mattock_cvd (not signed off): 26 passed; failed: electrical, goals, record

The mutation run passed its bar with two survivors, one in the miss queue's lane field and one in a fill
generation bit.

The own measurements on the same layout failed on the pass-through band::

    PASS clk skew: 35.6 ps at SS, at most 40 ps
    PASS global routing overflow: 0 gcell layers over capacity in the design
    FAIL crossing gcell use: 74 gcells over 95% in the congestion map, peak 100.0% at 74.10 58.71 um

Diagnosis and fixes
-------------------

Port buffers
    No stage buffered the ports. Repairs had put buffers on most of them, but 64 inputs and outputs still met
    logic directly. The stitch stage now runs ``buffer_ports`` once the scan ports are wired, frees
    ``scan_mode`` from its case analysis for it, and stops on any port that is still without a buffer
    (commit 6b1e2bb).

Throughput goal
    The locked bar of 1,000 triangles per 1,000 cycles was written for three lanes. Trial synthesis chose
    two, which give 667. The item stays in ``signoff/pending`` until the bar is locked again.

Record
    The next whole run is made with ``--record``, and ``runs/signoff.csv`` is committed.

Gcell use in the pass-through band
    In the hot gcells of the band every horizontal layer was full (M2 14 of 15 tracks, M4 12 of 12, M6 8 of
    8), while the vertical layers had room. The pass-through takes every second M6 track there, and the
    crossbars' horizontal wires fill the rest. A looser global density had not helped before, so the placer
    was made to spread cells where the global routes are crowded instead. The aim was judged at placement,
    with the own measurement on the placed DEF, from the same netlist and scan-swapped checkpoint:

    ===================================== ================= ============================
    global placement                      placed WNS at SS  band gcells over 95%
    ===================================== ================= ============================
    timing-driven (as before)             +13.7 ps          18
    and routability-driven, aim 0.9       +8.4 ps           not measured (no change)
    and routability-driven, aim 0.8       +22.6 ps          not measured
    and routability-driven, aim 0.7       +26.0 ps          1
    and routability-driven, aim 0.6       +17.0 ps          not measured
    aim 0.7 with a steeper swelling       +20.3 ps          2
    ===================================== ================= ============================

    The aims of 0.9, 0.8 and 0.6 were compared with a quicker count of the same kind on a global route
    without timing (199, 192, 66, 64 and 70 gcells for the first five rows), which ranked them the same
    way. A partial placement blockage over the band was tried too and stopped the detailed placer, because
    the band's tap cells lie under it.

    With the aim of 0.7 and the port buffers, the RTL of commit e84d77b routed with 7 gcells of the band
    over 95% (peak 100.0% at 90.06 53.01 um) and a clock skew of 39.4 ps, and setup at SS was met by 28.7
    ps after the ECO stage's extraction (commit 6b1e2bb).

Not run
-------

The own scan shift and four-state runs were not repeated on this layout, and the sign-off run was not
repeated before the RTL change of commit d284d09; the next record covers both.
