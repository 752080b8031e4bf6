Hand-off views load check
=========================

The hand-off views in ``build/views`` were loaded once each, as an integrator reads them, by the load check.
They came from the flow of commit f59e721 (RTL of commit d284d09), written from ``build/flow/10_eco.odb``
after the ECO stage. The netlist carries its supply ports and the GDS holds no placement blockages or regions,
as the views and GDS scripts write them from commit 9c52fb4 on. The layout is the one that the recorded
sign-off run (commit c3df12e) read, because that run's DEF and GDS inputs have the same checksums as
``10_eco.def`` and ``mattock_cvd.gds``. The check first ran on the views of the layout of commit 420dd78, where it failed, and
both results are given below::

    make views-check

The single constraints file of these views was written in the slow corner's session, and its port delays
refer to a register that the FF clock reaches 34 ps before the FF mean, which is why the netlist's worst hold
at FF reads -1.2 ps below. From commit 3d121fd on, each corner's session writes its own constraints file, and
the check of those views at FF reads +3.5 ps (``scan_in[8]``), as the FF model's session does. The load check
of the release's views is in the release record.

The check ran five steps in about 31 s. The model and netlist steps each ran once at SS and once at FF, in a
session of their own with the kit's technology, cells and SRAM views of that corner read first. No view was
rebuilt.

========= ======================================================= ========================================
step      views read                                              timed or compared
========= ======================================================= ========================================
model     ``mattock_cvd.lef``, ``mattock_cvd_CORNER.lib``, and a  LEF pins against Liberty pins, then
          top netlist with one ``mattock_cvd`` and two registers  a register into ``hit_valid`` and
          that the check writes into ``build/views-check``        ``tri_valid`` into a register, setup
                                                                  and hold, ideal clocks
netlist   ``mattock_cvd.lef``, ``.v``, ``.sdc``, ``.spef``        netlist ports against LEF pins,
                                                                  parasitic annotation, then
                                                                  ``ray_state_in[0]`` and
                                                                  ``ray_state_out[0]``, setup and hold
GDS       ``mattock_cvd.gds`` with the LEF and the netlist        top cell, layers, a layout for every
                                                                  cell type of the netlist, pin labels
========= ======================================================= ========================================

Result
------

Every view loaded in full, and the check passed::

    views-check: model ss: LEF macro mattock_cvd, class BLOCK, 225.936 x 155.520 um, 1091 signal pins, supplies VDD power, VSS ground
    views-check: model ss: signal pins: the same 1091 in LEF and Liberty
    views-check: model ss: launch to hit_valid setup slack 775.7 ps
    views-check: model ss: launch to hit_valid hold slack 175.6 ps
    views-check: model ss: tri_valid to capture hold slack 240.6 ps
    views-check: netlist ss: netlist mattock_cvd, 574533 instances, 1093 ports
    views-check: netlist ss: signal ports: the same 1091 in LEF and netlist
    views-check: netlist ss: read mattock_cvd.sdc
    views-check: netlist ss: parasitics: 101 drivers unannotated (101 drive nothing), 0 partially
    views-check: netlist ss: worst setup slack 19.2 ps, worst hold slack 14.4 ps
    views-check: model ff: launch to hit_valid hold slack 79.8 ps
    views-check: model ff: tri_valid to capture setup slack 881.7 ps
    views-check: netlist ff: ray_state_in[0] to stage 1 hold slack 14.1 ps
    views-check: netlist ff: worst setup slack 284.0 ps, worst hold slack -1.2 ps
    views-check: gds: 40 layers of the kit's table: 1/0 well drawing; ...; 235/0 DIEAREA
    views-check: gds: netlist: 574533 instances of 245 cell types, 243 of them standard cells, macros fakeram_256x128 x 1, fakeram_256x64 x 8
    views-check: gds: standard cells: 243 of 243 types have a layout
    views-check: gds: 2 cells left empty as allowed: fakeram_256x128, fakeram_256x64
    views-check: gds: labels: 1093 names on the top cell, 1093 pins in the LEF
    views-check: PASS

On the views of 420dd78 the constraints failed to load. The functional constraints load every port with
``set_load 10 [get_ports *]``, which in the database also takes ``VDD`` and ``VSS``, while that netlist was
written without supply ports, so the reader found no port for the two ``set_load`` lines and the check stopped
there, as the flow's own constraint reader does. ``flow/views.tcl`` now writes the netlist with
``write_verilog -include_pwr_gnd``, and the same constraints load without a warning. The GDS merge now leaves
out the DEF's placement blockages and regions, which had put 9 shapes on layer 31/0 and 14 on 32/0, layers
that the kit's table does not name.

===================================================== ===================== =====================
figure                                                views of 420dd78      views of f59e721
===================================================== ===================== =====================
check                                                 FAIL (SDC, netlist    PASS
                                                      step at SS and FF)
netlist instances, ports                              576,381, 1,091        574,533, 1,093
drivers without parasitics (all drive nothing)        95                    101
model SS, launch to ``hit_valid``, setup              +801.8 ps             +775.7 ps
model SS, launch to ``hit_valid``, hold               +153.8 ps             +175.6 ps
model FF, launch to ``hit_valid``, hold               +69.2 ps              +79.8 ps
model SS, ``tri_valid`` to capture, hold              +240.4 ps             +240.6 ps
model FF, ``tri_valid`` to capture, setup             +877.7 ps             +881.7 ps
netlist SS, ``ray_state_in[0]`` to stage 1, setup     +265.2 ps             +242.3 ps
netlist FF, ``ray_state_in[0]`` to stage 1, hold      +8.9 ps               +14.1 ps
netlist FF, worst setup                               +290.1 ps             +284.0 ps
netlist FF, worst hold                                +2.2 ps               -1.2 ps
GDS cell types of the netlist, standard cells         252, 250              245, 243
GDS layers that the kit's table does not name         31/0, 32/0            none
===================================================== ===================== =====================

The 101 drivers without parasitics are the supply ports ``VDD`` and ``VSS``, 89 unused SRAM outputs and 10
unused full-adder outputs. The check fails on any driver without parasitics that has a load. The GDS also
holds 18 via cells that are not in the netlist, which the check lists.

Failing inputs
--------------

The check was run on copies of the views of 420dd78 with one view spoiled, through the same target (``make
views-check VIEWS_DIR=build/views-bad VIEWS_CHECK_DIR=build/views-bad-check``), and both folders were removed
afterwards:

=========================================== ==================================================================== ====
bad input                                   what the check printed                                               exit
=========================================== ==================================================================== ====
LEF with the macro renamed                  ``model ss: FAIL mattock_cvd.lef holds no macro mattock_cvd``, the    2
``mattock_cvd_renamed``                     same in the other three sessions, and ``gds: FAIL mattock_cvd.lef
                                            has no macro mattock_cvd``
SS Liberty cut off after 1,500,000 bytes    ``model ss: FAIL mattock_cvd_ss.lib did not load:``, followed by the  2
                                            Liberty reader's syntax error at line 36319, a string without its
                                            end
=========================================== ==================================================================== ====

The views of 420dd78 themselves were a third failing input, through their constraints (section Result).

Views rule
----------

``make views`` names all seven views as targets. The slow corner's session writes the LEF, the SS model, the
netlist, the parasitics and the constraints as one group. The session copies the parasitics with their old time
stamp, so the rule touches the group once every view of it exists. On the checkpoint of 420dd78, run into a
scratch folder with the checkpoint and the final GDS held as they were (``-o``), the rule wrote all seven in
29 s, each equal byte for byte to the views then in ``build/views``, and a second call had nothing to do.

On the checkpoint of f59e721, ``flow/views.tcl`` was run again in the router, once at SS and once at FF, with
``build/flow`` as its results folder and a scratch folder for the views, in 18 s and 13 s. The six views that
it wrote were each equal byte for byte to those in ``build/views``, and ``mattock_cvd.gds`` is equal byte for
byte to ``build/flow/11_final.gds``. The two sessions printed::

    views: ss setup WNS 19.2 ps, hold WNS 14.4 ps
    views: ff setup WNS 277.5 ps, hold WNS 3.5 ps

Clock balance
-------------

The model's top netlist was also timed in a session of its own with propagated clocks and no tree, so that the
registers beside the block are clocked at the same time as its clock pin. Hold at ``hit_valid`` then fails by
62.4 ps at SS and 66.4 ps at FF, against +175.6 ps and +79.8 ps with ideal clocks. The integrator's tree must
therefore clock the registers that face the block later by the block's own insertion (Mattock-CVD integration
notes, section Clocks).

Hold at the inputs
------------------

The check prints only the worst hold slack of the netlist, so the netlist was timed again at SS and at FF in a
session of its own with the same views, and the worst endpoints were listed:

========================================================== ========== =====================
path at FF, views' constraints                             hold       clock
========================================================== ========== =====================
``scan_in[0]`` to ``u_fill.packet_min[28]`` (SI), the       -1.2 ps    ``clk``
first register of chain 0
``ray_state_in[83]`` to ``u_pass.stage_1[83]``             +2.2 ps    ``clk``
``scan_in[8]`` to ``u_reg_bridge.reg_ack`` (SI)            +3.5 ps    ``cfg_clk``
========================================================== ========== =====================

At SS the worst hold is +14.4 ps, into ``u_fill.packet_vcount_m1[3]`` (SI) from ``scan_in[4]``. The miss at FF
comes from the constraints view. It refers every port delay to the clock pin of
``u_fill.slot_store[12].minimum[33]``, which the clock reaches earlier than the port registers::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_fill.packet_min[28]$_DFF_P_
     Delay   Time   Description
       0.0    0.0   clock clk (rise edge)
     118.3  118.3   clock network delay (propagated)
       0.0  118.3 v input external delay
       0.0  118.3 v scan_in[0] (in)
      17.1  135.4 v input4924/Y (BUFx4_ASAP7_75t_R)
      18.4  153.8 v hold10857/Y (BUFx4_ASAP7_75t_R)
       0.0  153.8 v u_fill.packet_min[28]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
       0.0    0.0   clock clk (rise edge)
     140.8  140.8   clock network delay (propagated)
       8.0  148.8   clock uncertainty
       6.2  155.0   library hold time
      -1.2   slack (VIOLATED)

The view is written in the slow corner's session, while the session that wrote the FF model, with the same
functional constraints read at FF, gives +3.5 ps. Sign-off, which counts the budgets from the mean arrival at
the port registers (152.8 ps at FF) and drives the inputs with BUFx4, reads +10.2 ps for the whole block. The
miss therefore comes from the view's reference register, not from the block, which meets hold at FF with the
same constraints read at FF. A constraints view written per corner was not tried, and ``flow/views.tcl`` is not
changed here.

Not checked
-----------

- DRC and LVS of the hand-off GDS. It is equal byte for byte to ``build/flow/11_final.gds``, on which the
  recorded sign-off run ran both (its DRC on a sample of 74 of the die's 368 windows).
- The SRAM cells are empty in the GDS, because the kit ships no layout for them. The check lists them and
  lets them pass.
- Shift mode. The models and the SDC view are functional only, and neither was timed in shift mode.
- The slack of the port paths is printed, not judged. The check fails only on a missing or unconstrained
  path, which is why the hold miss at FF above did not fail it. The models were not compared with the flat
  netlist.
- The Liberty headers give 0.70 V and 25 C in both files. The LEF has no antenna data and no SYMMETRY
  statement, and its obstructions are the shapes themselves. These were read and are not judged.
- The netlist was not simulated, and the one SPEF was read at both corners.
