# Three-lane derivative outline

# Core at 46% of the first three-lane netlist (9,811 um2 of cells and 7,022 um2 of memories), 3:2
set core_width 235.44
set core_height 155.52
