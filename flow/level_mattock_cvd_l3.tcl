# Three-lane derivative outline

# Core at 46% of the first three-lane netlist (9,811 um2 of cells and 7,022 um2 of memories), 3:2
set core_width 235.44
set core_height 155.52

# Memory clocks: where a level up lands before the registers' median, try the buffer in front of the
# memory's gate as well. With the level up alone the north-middle stream bank and the directory came out
# 21 and 19 ps before the median after routing, before every register, and the tree's skew was 44.0 ps.
set memory_clock_early_buffer 1
