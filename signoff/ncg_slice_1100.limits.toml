kind = "block"
kit = "asap7"
cells = 18500

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "slice_height_to_width"
value = "die_height_um / die_width_um"
min = 1.98
max = 2.02

[[goal]]
figure = "die_area_um2"
min = 11270.0
max = 11730.0
