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

=================================================================== ==============================
attempt                                                             result
=================================================================== ==============================
PDR on P alone, whole design                                        frame 11 after 45 minutes
PDR on the head assumption alone, whole design                      frame 10 after 45 minutes
k-induction of the head assumption with its invariants              no answer in 10 to 30 minutes
PDR with the invariants on a model with more cut points             frames 17 to 19 after 40 to 55
bounded run of P from reset                                         no violation in 41 cycles
equivalence checker, sequential mode, RTL against a mutant netlist  no answer (see below)
=================================================================== ==============================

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

Third attempt
-------------

The third attempt keeps the model of the first two and changes how the head assumption is stated. The
request tokens are checked for one watched token only. Its entry and corner are free constants
(``$anyconst``), fixed for the run, so a proof for the watched token holds for every token. This
replaces the 36 copies of the token count with one, and the count itself became a chain of "seen" and
"seen twice" bits instead of adders. The other invariants were split into groups that are proven one by
one. A group proven without assumptions may then be assumed by a later group, which keeps each
induction query small.

The files are ``formal/fill_generation_split.sby`` and ``formal/fill_generation_split_check.sv``. Both
were run from a copy of ``formal/`` in a build folder with the same layout. The runs used the files under
their earlier names, and only the file name changed when they were copied. ``make formal`` does not run
them, and ``formal/run.sh`` is unchanged and still fails.

Note that the watched constants must be set free right after ``proc``. If this is done after
``opt_clean``, the two wires have already been replaced by ``x``, and the solver then picks a different
token at every use. The script checks that exactly two ``$anyconst`` cells exist.

Invariants
~~~~~~~~~~

============ ======================================================== ===========================================
group        invariant                                                reason
============ ======================================================== ===========================================
order        a complete entry is busy                                 completion needs the entry busy and not taken
order        two busy entries are ordered one way exactly             each allocation makes the new entry the youngest
order        the age order of busy entries is transitive              same, so a complete entry can always be picked
entries      free count plus busy entries is at most 12               a take always frees a picked entry
entries      free count covers the hit register and ``hit_ready``     the entry credit is checked a cycle ahead
entries      a busy entry keeps its slot in ``slot_busy``             ``slot_busy`` registers the entry slots
intake       buffer and miss counts at most 16, miss tail matches     the credits below keep both queues in range
intake       waiting requests at most 8, misses in flight at most 15  the pace and miss credits, with their slack
intake       live buffer, stage and miss tags name entries 0 to 11    tags come from the allocator and corners 0 to 2
             and corners 0 to 2
lanes        an idle lane has no waiters and no delivery              a walk ends only when both are empty
lanes        ``walk_space`` means a free waiter                       it registers the same condition
memo         queue counts at most 8, tails match, full flags match    pushes stop at a full queue
memo         a queue of 4 or more sets ``queue_crowded``              it registers the same comparison
memo         live order masks are non-zero and their lane bits add    one mask is pushed per cycle with pushes,
             up to each queue count                                   and one bit is cleared per read
memo         queue count plus the future takes of its lane at most 8  a hit is taken only while no queue is crowded
tokens       the watched token is in one place while its entry is     tokens move between places, are made at the
             busy and not done, and in none otherwise                 second stage and end in ``done``
tokens       the watched token carries its entry's slot               slots are copied with tags
tokens       a complete entry has the watched corner done or arriving completion is computed a cycle ahead
tokens       a head miss with the watched token has a busy slot       follows from the three above and the entries
============ ======================================================== ===========================================

Results
~~~~~~~

Every task below was run with ``smtbmc yices`` and ``depth 1``, each under ``timeout 1800``.

======= ========================== ===================== =================================================
task    asserts                    assumes               result
======= ========================== ===================== =================================================
order   order                      none                  PASS, 6 s of induction
intake  intake                     none                  PASS, 1 s
lanes   lanes                      none                  PASS, under 1 s
entries order and entries          none                  no result, see below
credit  entries                    order                 stopped after 4 minutes at the end of the time box
memo    intake and memo            none                  time-out at 30 minutes
tokens  tokens                     all groups above      time-out at 30 minutes
======= ========================== ===================== =================================================

::

    SBY 13:13:59 [fill_generation_order] summary: successful proof by k-induction.
    SBY 13:13:59 [fill_generation_order] DONE (PASS, rc=0)
    SBY 13:05:52 [fill_generation_intake] DONE (PASS, rc=0)
    SBY 13:05:48 [fill_generation_lanes] DONE (PASS, rc=0)
    SBY 13:16:23 [fill_generation_entries] engine_0.induction: ##   0:10:28  Temporal induction successful.
    sqlite3.OperationalError: no such table: task_status
    SBY 13:20:50 [fill_generation_memo] engine_0.induction: ##   0:15:00  waiting for solver (15 minutes)
    SBY 13:35:20 [fill_generation_memo] engine_0.induction: terminating process
    SBY 13:37:02 [fill_generation_tokens] engine_0.induction: terminating process

In the entries task the induction engine reported success after 10 minutes 28 seconds, and its base case
had passed. SymbiYosys then stopped with an error in its status database before it wrote a result, so the
task has no PASS line and is not counted. The cause of the error was not found. Several tasks of the same
job were running in one folder at the time.

Before the split, all the new invariants were tried together as one task. Neither depth 1 nor depth 2
gave an answer in 5 to 8 minutes, and PDR was in frame 6 after 5 minutes. All three runs were stopped by
hand. The token task of the second attempt, run with ``smtbmc yices`` at depth 2 instead of PDR, gave no
answer in 17 minutes and was also stopped.

Open
~~~~

The head assumption is still unproven, so P and the mutant stay open and ``make formal`` fails. The
memo and token groups gave no answer, and the entries result was not recorded cleanly. No induction
counterexample was found in any group, so it is not known whether these groups are incomplete or only
slow. The groups that stay open all tie a counter to the number of set bits in a vector: the order
masks against the queue counts, and the busy entries against the free count. Such links are hard for
SAT solvers. A next attempt could give each order entry a ghost copy of its queue position, so that
the link no longer needs a count. The generation task was not rerun against the split harness.
