# Mattock-CVD at three lanes, the full-rate derivative: the specification's limits.
# Clocks, budgets and the drop analysis are the 1,000 MHz block's.

kind = "block"
kit = "asap7"
cells = 100000              # ceiling: twice the 50,000 placed cells planned for three lanes

[limits]
ir_drop_pct = 3             # static drop per rail

[routing]
top_layer = "M7"            # signals on M1 to M7

[power]
# Assumed macro power for the drop analysis
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[timing]
max_delay_ns = 1.0          # crossings and asynchronous inputs, bounded by the core period

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# Port budgets in functional mode, each interface in both directions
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
# the last, and hit-to-triangle latency, from the workload run: one triangle per
# cycle at three lanes.
[[goal]]
figure = "bench_triangles_per_kilocycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8
