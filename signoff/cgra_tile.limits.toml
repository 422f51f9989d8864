kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at the specification's 58% starting utilization, on the row and track grid
[[goal]]
figure = "die_area_um2"
max = 5081.0

[[goal]]
figure = "die_side_difference_um"
value = "abs(die_width_um - die_height_um)"
max = 0.0
