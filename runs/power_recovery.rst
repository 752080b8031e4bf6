Power recovery: gating, the memory clock step and the tree's skew
=================================================================

Release 1.5 adds register clock gating (commit de9de8f), idle gating (825f200), a clock gate for each
memory (d1665bc) and a correction of the ``SCRATCH`` gate (44a11fb), with the clock tree stage changed
for the memory gates and early leaves (a964c09); the specification describes them in section Power. The
runs below were made in scratch checkouts of those commits, both grades side by side at four threads for
the flow. Skew and insertion are the layout measurement's (``make measure``, SS, no derates), and the
power figures are sign-off's power check on the final layout (``--only power,goals``) or the idle
measurement (``make idle-power``). The release runs are in the record of release 1.5.

Baseline
--------

``make power-split`` on release 1.4's sign-off tables, and ``make idle-power`` on its final layouts:

========================================================= ========= =========
release 1.4, standard cells                               1,000 MHz 1,100 MHz
========================================================= ========= =========
workload (sign-off, ``power_mw`` less ``macro_power_mw``) 15.135 mW 16.649 mW
of which flip-flops clocked every cycle under an enable   3.43 mW   3.77 mW
of which clock tree buffers and gates                     3.73 mW   4.06 mW
idle (own measurement)                                    7.97 mW   8.81 mW
========================================================= ========= =========

The idle table puts 4.68 mW of the 7.97 mW in flip-flops and 2.94 mW in clock buffers, and the memory
model's clock charge of 24.21 mW stays the same in idle as under the workload.

Register gating alone
---------------------

On commit de9de8f, with the flow of 76ffad1, both grades routed with no overflow, setup at SS +16.4 and
+22.2 ps and hold at FF +12.5 and +11.1 ps in the ECO stage. Sign-off's power check::

    figures: power_mw=65.8 standard_cell_power_mw=11.266
    figures: power_mw=72.577 standard_cell_power_mw=12.74

so the standard cells fell by 25.6% and 23.5%, past the goals of 15%, with register gating alone. The
ECO stage's own clock latency report gave 197.4 to 260.9 ps at 1,000 MHz, against a skew of 37.1 ps in
release 1.4, so the tree's own target of 40 ps was already at risk.

All three changes, and the tree's skew
--------------------------------------

With the idle and memory gates (d1665bc) and the memory clock step written for gates, the measurement
failed the skew target::

    PASS clk insertion delay: 225.1 to 277.0 ps over 12483 sinks at SS, at most 300 ps
    FAIL clk skew: 52.0 ps at SS, at most 40 ps

The arrivals of the final layout at SS, grouped by the gate above each register, showed where it came
from. The latest were the fill parser's beat buffer (260 registers behind one gate, 286 to 290 ps), one
assembly entry's state (290 ps) and memo banks 0 and 1 (288 and 291 ps), against a median of 266 ps. The
tree builder balances a gate's branch against the free ones only coarsely, and a memory hung on the
feed of its nearest leaf now takes the gate's delay as well as the pin buffer's.

The first fix moved every gate whose registers lay over 12 ps from the median to another level of the
tree, directly or through a small buffer. It made things worse: 55.2 ps at 1,000 MHz and 71.6 ps at
1,100 MHz, a port register spread of 46.2 and 60.9 ps, and two overflowing gcell edges at 1,100 MHz.
The moved gates hung from trunk nets far away, and the added wire made the pass-through's registers
about 30 ps later (299.6 to 331.4 ps after global routing, against 257.1 to 274.6 ps). The step was
dropped.

The second fix kept the gates where the tree builder put them and changed only the memory step: a
memory gate tries the feed of its leaf, one level up, and one level up through a small buffer, and keeps
the one nearest the median. Every memory then went one level up. The tree builder's ``-clone_clock_gates``
option, tried beside it, gave a layout identical to the run without it. At 1,000 MHz::

    PASS clk insertion delay: 225.9 to 266.5 ps over 12485 sinks at SS, at most 300 ps
    FAIL clk skew: 40.6 ps at SS, at most 40 ps

The earliest registers were now 12 spare flip-flops at 243.8 to 249.9 ps. The tree builder hangs the
spares on small leaves of their own (3 to 9 sinks on a BUFx8 or BUFx12), which are fast. The third fix
slows a free leaf whose registers all come more than a set margin before the median with a smaller
buffer, keeping the size that leaves them nearest the median. With a margin of 8 ps it slowed 2 leaves
and gave 39.6 ps; with 5 ps it slowed 21 leaves at 1,000 MHz and none at 1,100 MHz:

===================================== ====================== ======================
final layout, flow of a964c09         1,000 MHz              1,100 MHz
===================================== ====================== ======================
clock tree at SS (own measurement)    227.2 to 265.7 ps,     241.9 to 278.2 ps,
                                      skew 38.4 ps           skew 36.3 ps
setup at SS, hold at FF (ECO stage)   +23.0 ps, +12.0 ps     +20.9 ps, +10.8 ps
port register spread (ECO stage)      25.0 ps                17.6 ps
overflow, band peak                   0, 83.3%               0, 86.1%
SLVT share                            7.6%                   15.6%
===================================== ====================== ======================

Idle power
----------

On the final layout of d1665bc at 1,000 MHz (the first layout with all three changes), the idle
measurement gave 2.90 mW for the standard cells, 63.7% below release 1.4's 7.97 mW. The memory model's
clock charge fell to 0 in the window, because no memory is enabled. The figures of the release layouts
are in the record of release 1.5.

What is weak
------------

- The skew at 1,000 MHz keeps 1.6 ps of the own target's 40 ps, and the correction rests on placement
  estimates of the arrivals. Hold at FF keeps 0.8 ps over the 10 ps margin at 1,100 MHz in the ECO stage.
- The control mutant at ``cvd_memo.sv`` line 192 (``head_served[3]`` stuck at 1 in an order mask write)
  survives, where release 1.4 had 19 of 20 caught. It rewrites a mask entry that is already popped or
  free as far as its reading goes, but its proof did not finish, and the locked testbench cannot take a
  new test. The bar of 14 of 20 is met with 18.
- The directory is still read for a hit that fails its slot or triangle check, and a window fetch reads
  two stream banks where the field fits in one. Dropping either would change arbitration or bank
  conflicts, which the plan forbids, so neither was changed.
