kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.5104
uncertainty_ns = [0.05, 0.1953]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.4883]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 26.0417
uncertainty_ns = [0.05, 0.7813]

[[timing.clock]]
name = ["clk_core", "clk_smp", "clk_cfg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 7.3]

[[timing.port]]
name = ["chip_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["pc_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_chips_per_kcycle"
min = 99.5

[[goal]]
figure = "bench_weight_latency_chips"
max = 64

[[goal]]
figure = "die_area_um2"
min = 4250000
max = 4300000
