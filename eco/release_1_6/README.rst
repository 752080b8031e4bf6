Metal revision 1 of release 1.6
===============================

``metal_rev1.edits`` is the edit list of metal revision 1 on the 1,000 MHz layout of releases 1.5 and 1.6,
which commit 529a32f rebuilds (``make signoff RELEASE=1`` there runs it). It names that layout's instances
(spare group ``spare_regs_g59``, the reset copy ``rebuffer2727``), so no later layout takes it, and neither
make nor CI reads it. The revision's edit list for the present layout is ``eco/metal_rev1.edits``, which
``make metal-edits`` writes from the final layout.
