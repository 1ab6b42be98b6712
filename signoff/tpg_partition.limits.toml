# Almonte-TPG partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.0

[timing]
max_slew_ns = 1.2

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "func_fresh"]
period_ns = 8.5333
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.256]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline fixed at RTL freeze: 1635.84 x 1028.16 um, a wide rectangle at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1681906
