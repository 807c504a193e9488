kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["lane_clk"]
modes = ["full"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["lane_clk"]
modes = ["reduced"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.0400]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[goal]]
figure = "die_area_um2"
max = 12050
