kind = "block"
kit = "ihp-sg13g2"
cells = 280000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.19]

# PORTS, FUNCTIONAL MODE

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "plane_ready"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "plane_*"
modes = ["func"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# PORTS, SCAN SHIFT

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVERS AND LOADS

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
# The eight-lane derivative: one 2048-pixel line, all planes, every 280 cycles on the sustained workload.

[[goal]]
figure = "bench_lanes"
min = 8
max = 8

[[goal]]
figure = "line_time_ratio"
value = "bench_line_cycles / 280"
max = 1.0

# OUTLINE
# Fixed at RTL freeze from the routed design at 62% utilization and 3:1: die 3816.00 x 1288.98 um.

[[goal]]
figure = "die_area_um2"
max = 4919000
