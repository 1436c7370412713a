kind = "block"
kit = "ihp-sg13g2"
cells = 32000                     # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.0                 # the top's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0                # crossings and asynchronous inputs
max_slew_ns = 1.0                 # long-life grade, data nets

# FUNCTIONAL AND END-OF-LIFE CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "eol"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_sample"]
modes = ["func", "eol"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "eol"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# SCAN SHIFT AT 20 MHZ
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_sample"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_reg"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

# PORT BUDGETS, FUNCTIONAL AND END-OF-LIFE
[[timing.port]]
name = ["sample_*"]
modes = ["func", "eol"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["line_*"]
modes = ["func", "eol"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["shot_*"]
modes = ["func", "eol"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "eol"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

# EVERY PORT IN EVERY OTHER CASE
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# SUSTAINED RUN
[[goal]]
figure = "bench_angle_cycles"
max = 16800

[[goal]]
figure = "bench_turnaround_cycles"
max = 40000

# OUTLINE, FIXED AT RTL FREEZE
# 2,940.96 by 2,336.04 um, aspect 1.26: four partitions with their channels and the top's column
[[goal]]
figure = "die_area_um2"
max = 6870201
