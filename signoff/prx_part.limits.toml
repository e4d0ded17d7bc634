kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.47

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: 53% starting utilisation, about 1,617 x 1,032 um
[[goal]]
figure = "die_area_um2"
max = 1680000
