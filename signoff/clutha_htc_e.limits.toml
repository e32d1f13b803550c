kind = "block"
kit = "ihp-sg13g2"
# A ceiling at twice the estimate of about 39,000 placed cells for six lines a frame, because synthesis settings
# alone move the count by half. The placed count is reported against the estimate itself.
cells = 78000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_frame_cycles"
max = 1600

[[goal]]
figure = "bench_hit_cycles"
max = 2

# OUTLINE
# The E stepping is a drop-in for the A stepping, so it keeps the A stepping's die: 2736.96 x 684.18 um,
# the outline that the 52% starting utilization gave the A stepping at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 1872600
