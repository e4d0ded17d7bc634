kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.47

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 15.15
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tdm_clk"
modes = ["func", "mbist"]
period_ns = 61.03
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "tdm_*"
modes = ["func", "mbist"]
input_ns = [0.0, 27.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "egr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["jtag_*", "scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_pass_cycles"
max = 44

[[goal]]
figure = "bench_decision_latency"
max = 28

# Outline at RTL freeze: the 2x2 array of partitions with its channels, spine and margins, about 3,335 x 2,397 um
[[goal]]
figure = "die_area_um2"
max = 8050000
