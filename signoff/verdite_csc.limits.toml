# Verdite-CSC: the specification's limits for the one flat level

kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 105,000 placed cells
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.259

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift runs on the core clock pin
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

# PORTS

[[timing.port]]
name = "cam_*"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "msg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "alarm"
modes = ["func"]
output_ns = [0.0, 4.6]

# Drive and load at every port: an abutting block's buffer and a short wire
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS

# Outline: 2.5:1 at 64% starting utilization of the frozen RTL gave a die of
# 3945 x 1578 um (6,225,210 um2). The bound holds that outline, with about 1%
# for registers that closure adds, well inside the 7 mm2 budget.
[[goal]]
figure = "die_area_um2"
max = 6300000

# Sustained workload: two pixels per cycle on every tap
[[goal]]
figure = "bench_tap_pixels_per_cycle"
min = 2.0
