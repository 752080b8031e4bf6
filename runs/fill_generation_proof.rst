Fill generation proof
=====================

The sign-off mutation run leaves one survivor, ``u_fill.slot_store[3].generation[0]`` stuck at 0. The
generation of a slot counts its headers, and the memo lets a waiting walk write land only while the slot
is valid and still has the generation that the walk started with. A header takes effect only while its
slot is not busy, so the compare should never refuse a write whose slot is valid. If that holds in every
reachable state (property P), the mutant changes no port: slot 3 then keeps generation 0, every walk of it
carries 0, and its compare passes exactly where the RTL's does.

``make formal`` runs ``formal/run.sh``, which proves P with SymbiYosys on the RTL of commit d284d09, and
fails unless every task ends as expected. The run recorded here was made from the files of the commit
that added ``formal/``, and took 63 minutes.

Model
-----

- ``scan_en`` and ``scan_mode`` are 0, and ``cfg_clk`` runs on ``clk``. The register bridge's levels then
  change at core edges chosen by the free inputs, as they can with two clocks. Metastability is not
  modelled.
- Both resets are held for the first four cycles and are free after, so resets in mid-traffic are included.
- The SRAMs are removed, so their read data is free in every cycle.
- Each clock gate becomes a clock enable on ``clk`` for the flip-flops behind it (161 flip-flops behind 47
  gates). The script stops if a gate's test enable is not tied off or a gated clock still drives anything.
- The intake's copies of the slot's valid bit and counts are cut free.
- The RTL's own assertions are left out, because the reader does not parse them.

The free SRAM data and the cut points leave the model at least as free as the RTL, so they keep a proof
sound. The held scan inputs, the single clock and the reset at the start restrict it to functional mode
as described. The model is built at two lanes only.

Result
------

=========== ============================================================== =========== ========
task        property                                                       engine      result
=========== ============================================================== =========== ========
generation  P, and that every walk, lane write and waiting write holds     k-induction PASS
            the current generation of a busy slot, assuming that the miss
            at the head of the queue belongs to a busy slot
start       that assumption, with invariants on the request tokens, the    PDR         time-out
            assembly entries, the queue shapes and the credit bounds
bmc, bad    the properties of the first task from reset, on a copy whose   BMC         FAIL
            header ignores the busy bit
bmc         the same on the RTL, run apart from ``make formal``            BMC         open
=========== ============================================================== =========== ========

::

    SBY  [generation] summary: successful proof by k-induction.
    SBY  [generation] DONE (PASS, rc=0)
    SBY  [bmc, bad copy] failed assertion fill_generation_check._witness_.assert_auto_add_cc_44_add_formal_48508 at step 13
    SBY  [bmc, bad copy] DONE (FAIL, rc=2)

    SBY  [start] engine_0: 11 : 0 2 2 5 41 163 741 3403 6843 6390 3015 2739 ~1827 ...
    SBY  ---- Keyboard interrupt or external termination signal ----
    formal: start ERROR, generation PASS, bad copy FAIL (FAIL expected)
    formal: FAIL

PDR on the second task was in frame 11 when its hour ran out. The script printed a time-out as ERROR then,
and prints it as TIMEOUT since. The bounded run on the RTL
(``sby -f fill_generation.sby bmc`` in ``formal/``, depth 30) found no violation in steps 0 to 20, and
step 21 had not finished when the run was stopped at 40 minutes.

The bad copy breaks the walk invariant at step 13, where a header takes effect while a walk of its slot
runs. That copy does not break P itself in 49 steps, because P needs a refill to finish as well.

Before the committed job, the same properties were tried in other ways, each stopped at its time limit:

================================================================= ==============================
attempt                                                           result
================================================================= ==============================
PDR on P alone, whole design                                      frame 11 after 45 minutes
PDR on the head assumption alone, whole design                    frame 10 after 45 minutes
k-induction of the head assumption with its invariants            no answer in 10 to 30 minutes
PDR with the invariants on a model with more cut points           frames 17 to 19 after 40 to 55
bounded run of P from reset                                       no violation in 41 cycles
equivalence checker, sequential mode, RTL against a mutant netlist no answer (see below)
================================================================= ==============================

The team's equivalence checker can compare two designs after their resets with free registers. On the RTL
against a netlist of the mutant, it gave no answer within its 30-minute budget, and it gave none either on
the RTL against the netlist of the RTL itself, so it cannot settle this question at this size. The job and
its verdict lines are in ``tools/README.rst``.

Open
----

P stands only under the head assumption, and from reset for a bounded number of cycles, so no proof of
the mutant stands and ``make formal`` fails. Whether the invariants of the second task are incomplete or
only too hard for the solvers was not found out. The step from P to equal ports is argued, and was not run
as a miter of the RTL and the mutant.
