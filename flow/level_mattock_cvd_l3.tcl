# Three-lane derivative outline

# Core at 46% of the first three-lane netlist (9,811 um2 of cells and 7,022 um2 of memories), 3:2
set core_width 235.44
set core_height 155.52

# Memory clocks: where a level up lands before the registers' median, try the buffer in front of the
# memory's gate as well. With the level up alone the north-middle stream bank and the directory came out
# 21 and 19 ps before the median after routing, before every register, and the tree's skew was 44.0 ps.
set memory_clock_early_buffer 1

# North strip: the register port's pins stand over the north-west stream pair, and the fill unit's write
# buses cross the north-west and middle stream banks to their write pins (19 to 37 um above each bank's
# foot). Over a bank M6 is the only horizontal layer, and in its top 10 um it ran at 96 to 100% of the
# reserved capacity while the rows 15 to 25 um lower ran at 65 to 80%; the first global routes overflowed
# 3 gcell edges over bank 2 and then over bank 1. Cells are held to 30% in the top 10 um of the core, so
# that the registers that drive the write buses sit lower and their wires cross the banks lower.
set north_strip_um 10.0
set north_strip_density 30
