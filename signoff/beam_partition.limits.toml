kind = "block"
kit = "ihp-sg13g2"
cells = 26000                     # twice the estimate of 13,000

[limits]
ir_drop_pct = 1.0                 # the partition's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0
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

# OUTLINE, FIXED AT RTL FREEZE
# 1,610.40 by 555.66 um: the routed cells at 56% of the core less the memories
[[goal]]
figure = "die_area_um2"
max = 894835
