# Mattock-CVD, the 1,100 MHz speed grade: the specification's limits.
# The same block, outline, memories and lane count as the 1,000 MHz grade,
# with the core clock at 909 ps. The neighbours' delays at the ports stay
# as they are in picoseconds, so the grade takes the whole cut of the period.

kind = "block"
kit = "asap7"
cells = 100000              # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3             # static drop per rail

[routing]
top_layer = "M7"            # signals on M1 to M7

[power]
# Assumed macro power for the drop analysis, scaled with the clock from
# 3 mW and 5 mW at 1,000 MHz
macro_mw.fakeram_256x64 = 3.3
macro_mw.fakeram_256x128 = 5.5

[timing]
max_delay_ns = 0.909        # crossings and asynchronous inputs, bounded by the core period

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# Both clocks shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Port budgets in functional mode, each interface in both directions, in
# picoseconds as at 1,000 MHz
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ray_state_in*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "ray_state_out*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drive and load at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput on memo hits in distinct banks, counted from the first triangle to
# the last, and hit-to-triangle latency, from the workload run, in cycles as
# at 1,000 MHz: two lanes, at most 8 cycles
[[goal]]
figure = "bench_triangles_per_kilocycle"
min = 500

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# The outline of the 1,000 MHz grade: die 225.936 x 155.52 um
[[goal]]
figure = "die_area_um2"
max = 35138
