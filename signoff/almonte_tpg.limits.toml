# Almonte-TPG top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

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
name = ["axi_clk"]
modes = ["func", "func_fresh"]
period_ns = 17.0667
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.256]

[[timing.port]]
name = ["smp_*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["raw_in*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["raw_out*"]
modes = ["func", "func_fresh"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["prim_*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["s_axi_aw*", "s_axi_w*", "s_axi_b*", "s_axi_ar*", "s_axi_r*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# Die fixed at RTL freeze: 3391.20 x 2570.82 um, the 2 x 2 array of partition outlines with 40 um channels and the strip
[[goal]]
figure = "die_area_um2"
max = 8718165
