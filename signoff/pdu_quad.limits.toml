kind = "block"
kit = "sky130hd"
cells = 17500

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[goal]]
figure = "die_area_um2"
max = 218220
