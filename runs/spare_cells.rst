Spare cells, metal revision and the trial metal ECO
===================================================

Release 1.4 adds ``METAL_REV`` (commit 0c00abc), the spare groups of the placement stage and the own checks
of both (dba5212), and the metal-only ECO stage with its trial, metal revision 1 (5b422e6); the
specification describes them in section Spare cells and metal ECOs. The runs below were made in the work
tree on those commits, both grades side by side at four threads for the flow and eight for sign-off. The
release runs of the release commit are in the record of release 1.4.

METAL_REV in the RTL
--------------------

Sign-off's function checks on the new RTL (``--only design,bench,coverage,mutants``): 16 of 16 bench
items, 100% of lines (1,116) and 98.8% of branches (426 of 431), 30 of 30 mutants and 19 of 20 in control
logic, the survivor being the fill generation bit of earlier releases. No mutant was drawn in the new code,
and no coverage exclusion was needed. The equivalence checker proved the synthesized netlist equal to the
RTL. The read-path check on the synthesized netlist::

    metal-rev: bit 4: path of 4 cells to u_regs.rdata_held[4]$_DFFE_PP_/D: _070951_ (INVx1_ASAP7_75t_L) A->Y, ...
    metal-rev: the ties read 0x00, revision 0 in bits [3:0] and 0x0 in bits [7:4]
    metal-rev: PASS, 8 bits checked

and on the netlist with bit 4's read arm folded (``make metal-rev-check-bad``)::

    metal-rev: FAIL bit 4: neither tie is loaded, so the read arm is folded
    metal-rev-check-bad: rejected as it must be

Spare groups, judged at placement and global routing
----------------------------------------------------

A first insertion with 50 groups shared out by cell count gave 64 groups, 1,216 cells, 1.92% of the placed
cells, because 12 groups had to be added for the reach. With 40 shared out, the placement stage gave:

============================================= ======================== ========================
placement stage                               1,000 MHz                1,100 MHz
============================================= ======================== ========================
groups (shared out by cells, added for reach) 59 (43, 16)              61 (43, 18)
spare cells, share of the placed cells        1,121, 1.78%             1,159, 1.87%
farthest row point from a group (own check)   22.4 um                  22.0 um
worst setup at SS                             +20.7 ps                 +24.9 ps
global routing overflow, tightest gcell area  0, 92%                   0, 91%
setup at SS, hold at FF after repair at GR    +21.0 ps, +10.3 ps       +14.9 ps, +10.4 ps
============================================= ======================== ========================

Release 1.3's placement of the same scripts, run before the RTL change, had +16.8 ps at SS at 1,000 MHz.
The groups per region at 1,000 MHz were dequantizers 10, assembly 9, memo 13, fill 11, intake 4, each lane
4, and one each in the register file, the register bridge, stream and directory control; most of the
groups added for reach stand at the core's edges beside the macros and in the pass-through stage columns,
where few cells stand. Both grades then went on to the routed layout without a change.

Final layouts
-------------

The work tree's whole sign-off runs of both grades passed every check but ``record``, which failed only on
figures that the spares moved::

    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 5316, recorded as 5314 (within 0.02)
            fail wire_length_um: 5.6779e+05, recorded as 5.5475e+05 (within 1.11e+04)
    SIGNOFF FAIL mattock_cvd (not signed off): 28 passed; failed: record; ...

at 1,000 MHz, and ``wire_length_um`` alone at 1,100 MHz (567,731 against 551,515 um). Those figures were
renewed with ``--only routing,exceptions --record`` and ``--only routing --record``. The other recorded
figures stay release 1.3's and lie within 2% of the new runs. The same layouts passed the own checks:
every chain shifts, 12,560 and 12,564 scan flip-flops (the spare flip-flops are on the chains: chain 8 on
``cfg_clk`` is 88 long, against 86), the spare measurement and the read-path check on the final netlists.
The figures of these layouts are those of release 1.4, whose clean checkout rebuilt them.

Sign-off's structure check finds nothing on the spare cells, so they need no ``[[allow]]`` entry. A trial
configuration that listed them as constant outputs and unread inputs failed for that (``--only
structure``)::

    pass constant_output: 0 unlisted constant outputs
    pass unread_input: 0 unlisted unread inputs
    fail listed: 2 [[allow]] names that match no finding: constant_output spare_*, unread_input spare_*

The LEFs of both grades have the pins of release 1.3: ``scripts/compare_lef.py`` of release 1.3's
1,000 MHz LEF, rebuilt from a fresh checkout of commit 5f7df16 on this machine, against each new LEF::

    PASS outline: 225.936 x 155.52 um in both
    PASS pins: all 1093 pins the same, with direction, use and shapes

Trial metal ECO
---------------

The first run of the ECO stage stopped at the first edit, because the router refuses to connect a pin of
a dont_touch instance (ODB-0370); each edit now frees its cells and nets and marks them again. The second
run routed but timed the result with no wire parasitics at all (registers clocked at 147 to 159 ps at SS
against 254 to 270 ps, hold -32.6 ps at FF), because the extraction writes the SPEF without annotating the
timer; the stage now reads its own SPEF back for every corner. The release's own ECO stage
(``flow/eco.tcl``) reads the routing stage's SPEF before its repair and does not read its own extraction
back, so its closing report times the final layout on the routing stage's parasitics; sign-off's
extraction is the one that signs off, and it read 10.5 ps of hold at FF where that report gave 11.0 ps.
The third run of the metal ECO stage::

    eco: 9 edits, 572298 instances unchanged
    eco: 10 nets rerouted: _012381_ _024571_ _024590_ metal_rev1_net_0 metal_rev1_net_1 metal_rev1_net_2 net7946 ...
    eco: 0 router violations
    eco: 0 antenna violations
    eco: fast setup WNS 269.3 ps, TNS 0.0 ps, hold WNS 11.0 ps, TNS 0.0 ps
    eco: through spare_regs_g57_flop0/D at fast setup 806.5 ps, hold 35.1 ps
    eco: setup met and hold kept 10 ps at SS and FF in both modes

Detailed routing of the ten nets took 9 s. The new paths keep 35.1 ps of hold at FF at the spare
flip-flop's D, so no spare hold cell was needed. ``make metal-eco-bad`` adds ``resize
spare_regs_g00_nand20 NAND2x2_ASAP7_75t_L`` to the edits, and the stage stops before it touches the
layout::

    Error: metal_eco.tcl, 73 eco: line 25: 'resize' would add, remove, move or resize an instance, which a metal-only ECO must not
    metal-eco-bad: rejected as it must be

The first whole sign-off run of the trial (with ``--record``, which wrote its figures into
``runs/signoff.csv``) passed 28 checks and failed ``goals`` on one figure of the frozen check::

    PASS  frozen       4 of 4 items passed, 451 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail cells_removed: 2 (at most 0)

The frozen check itself found no change to the base layers (``base_layers: 0 changes``), and both cells were
in its final netlist: they were the low ties of bits 0 and 4, which the two ``redrive`` edits had left with
no pin connected (``TIELOx1_ASAP7_75t_L \u_regs.u_metal_rev.g_bit[0].u_low ();``), and the figure counts
such a cell as removed. In the release layout every unloaded tie drives a net of its own, so the stage now
leaves an old driver on a new net (``metal_rev1_open_0`` and ``_1``), which holds no wire. The frozen check
of the edited layout then counted no cell removed (below).

A sign-off run of the trial before that was killed by the kernel's out-of-memory handler during its DRC, with
both grades' runs beside it (three runs on 47 GB), after ``frozen`` (4 of 4) and ``equiv`` (6 of 6) had
passed. Two sign-off runs at a time are what this machine takes.
