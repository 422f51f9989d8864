kind = "block"
kit = "asap7"
cells = 29000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_results_per_cycle"
min = 4.0

[[goal]]
figure = "bench_macs_per_cycle"
min = 16.0

# outline of the 4x4 tile grid and its strips, as the specification derives it
[[goal]]
figure = "die_area_um2"
max = 110631.0

[[goal]]
figure = "die_aspect_ratio"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.2
