Trial synthesis at two, three and four lanes
============================================

The lane count moves the size of the block more than anything else, and the specification accepts two to
four lanes. The RTL of commit 0c0dbf5 was synthesized at each value with the functional constraints and ASAP7
LVT cells at SS (0.63 V, 100 C), and each netlist was then taken through the flow to global placement::

    make -f tools/tools.mk SYNTH_DIR=build/trial/synth trial-synth
    make -f flow/Makefile FLOW_DIR=build/trial/flow_N FLOW_NETLIST=build/trial/synth/lanes_N/mattock_cvd.v place

Placed cells are the components of the placed DEF less the tap cells. They include the nine macros, the scan
flip-flops and the placer's own buffers, but no clock tree or hold buffers yet.

Results
-------

======= ================= ================ ============== ====================== =====================
LANES   Synthesis cells   Flip-flops       Placed cells   Standard-cell area     Placed WNS at SS
======= ================= ================ ============== ====================== =====================
2       56,185            11,755           59,035         8,014 um2              +28.1 ps
3       62,548            13,053           66,012         9,033 um2              +26.6 ps
4       71,354            14,401           74,853         10,155 um2             +28.1 ps
======= ================= ================ ============== ====================== =====================

Each lane costs about 7,000 placed cells and 1,070 um2. Two lanes come nearest to the planned 50,000 placed
cells, 18% above it; three lanes are 32% above it. ``LANES`` is therefore set to 2 (commit 71b5a4b).

The clock tree, hold buffers in front of the SRAMs (about five on each of some 730 macro inputs) and timing
repair add to these counts after placement. That addition is an estimate of 5,000 to 8,000 cells and was not
measured in this trial.

Consequences
------------

Two lanes serve two triangles every three cycles on conflict-free memo hits. The bench then measures 667
triangles per 1,000 cycles where the locked bar, written for three lanes, asks for 1,000 (design review R14).
The requirements accept one triangle per two cycles with two lanes, so the bar is listed as open in
``signoff/pending`` until it is re-locked at the two-lane rate.

At two lanes the third vertex request of a hit is taken a cycle after the first two, so a conflict-free memo
hit sits at 8 cycles, exactly the limit. Two RTL changes were needed to keep it there: the intake paces hits
to the rate the lanes take their requests, and the assembly buffer picks memo-only triangles ahead of walked
ones (commit 71b5a4b).

Where the size comes from
-------------------------

At three lanes the block holds 13,053 flip-flops against about 10,000 in the plan, most of them in the
assembly buffer and dequantizers, the fill parser and slot registers, and the memo's valid bits and queues.
About one cell in six is an inverter, because the ASAP7 flip-flops that have a scan twin offer only an
inverted output and every register keeps the polarity of the source.
