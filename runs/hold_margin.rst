Hold margin at FF
=================

The layout of the clean ``make signoff`` run on commit 420dd78 met hold at FF by 5.7 ps in sign-off. The GPU
times its netlist flat with its own clock tree, and hold inside a block then reads several picoseconds worse
than it does alone. The plan's timing budget (section Hold margin) derives a margin of 10 ps from three
causes. Two of them were measured here, on the routed layout of 420dd78, in a session of the router with the FF
corner alone, the hand-off constraints and the extracted parasitics:

=================================================== ================
change in the session                               worst hold at FF
=================================================== ================
sign-off constraints (inputs driven by BUFx4)       +5.3 ps
no input driver (hand-off constraints)              +2.1 ps
no input driver, clock ports at 15 ps               +1.9 ps
no input driver, clock ports at 30 ps               +1.6 ps
no input driver, clock ports at 50 ps               +1.3 ps
no input driver, clock ports at 80 ps               +1.0 ps
=================================================== ================

The same steps on the release layout (flow of commit f59e721) moved the worst hold at FF without an input
driver from +3.4 ps at 5 ps to +2.3 ps at 80 ps, again 1.1 ps. There the worst path without a driver is
``scan_in[8]`` into the register bridge's scan chain, at +3.5 ps, against +15.8 ps with the BUFx4 of the
sign-off constraints, so the driver's delay is worth about 12 ps on input paths. The first draft of the
margin took the 3.2 ps of the earlier layout as an allowance for stronger drivers. The plan now takes none,
because a path at the GPU level starts at a register whose clock-to-output at FF (29 ps for SDFHx1) is longer
than the BUFx4's delay.

The ECO stage now repairs hold in both modes at SS and FF on the extracted layout, where it aimed at 5 ps
before and found nothing to repair. Commit 6cfb3d4 aimed at 10 ps. Sign-off then read +9.9 ps at FF on the new
band's layout, on a shift path between two pass-through registers, 0.6 ps less than the stage's own timing,
so commit f59e721 aims at 11 ps. The stage's own timing, before and after:

============================= ======== ======== ======== ============== =========== ============= =================
layout                        setup SS hold SS  hold FF  hold FF, shift cells added nets rerouted router violations
============================= ======== ======== ======== ============== =========== ============= =================
420dd78, before               +21.8 ps +12.8 ps +5.3 ps  +5.3 ps        --          --            --
420dd78, after (scratch run)  +21.8 ps +33.6 ps +11.2 ps +11.2 ps       1,255       3,541         0
new band (6cfb3d4), before    +19.5 ps +16.9 ps +8.7 ps  +8.7 ps        --          --            --
new band, aim 10 ps (6cfb3d4) +19.5 ps +31.1 ps +10.5 ps +10.5 ps       1,250       3,393         0
new band, aim 11 ps (f59e721) +19.5 ps +31.1 ps +11.4 ps +11.4 ps       1,203       3,541         0
============================= ======== ======== ======== ============== =========== ============= =================

The repair adds delay cells on the short paths of both corners, so hold at SS rises more than at FF. Setup
at SS did not move. The ECO stage took 43 to 53 s at four threads on the new band's layout.

With the 10 ps aim, sign-off read hold on the new band's layout at +9.9 ps at FF and +30.9 ps at SS in both
modes, in a run of every check but mutants and coverage on the working tree of commit 1f33b95 (``--out
build/signoff/pre``). The release run's figures, with the 11 ps aim, are in the README.

Not checked
-----------

The 6 ps for flat timing is taken from the sign-off tool's notes, not measured on a GPU netlist, which this
project does not have. The clock slew steps were run on one layout at FF only.
