# Two-lane block outline, both grades

# Core of release 1.0: 46% of its first netlist (8,390 um2 of cells and 7,022 um2 of memories), near 3:2
set core_width 221.616
set core_height 151.2
