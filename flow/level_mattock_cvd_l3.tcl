# Three-lane derivative outline

# Core at 46% of the first three-lane netlist (9,811 um2 of cells and 7,022 um2 of memories), 3:2
set core_width 235.44
set core_height 155.52

# Lane columns across the band, lane 0 west: three columns of 28 um from x 96 to 180 um, over the span
# where the placer puts the lanes when left free (in the order lane 2, 1, 0 from the west). A lane's
# crossings need about 13 um of the band at two lanes' counts, and at most 4.2 um of M5 at the band's
# mean supply. Columns of 20 um lost the lanes' register file loads, and of 34 um the memo's delivery
# to the assembly, at placement.
set lane_west 96.0
set lane_width 28.0
