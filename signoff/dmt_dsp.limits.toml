kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

[[timing.clock]]
name = ["pll_a"]
modes = ["full", "reduced"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["pll_b"]
modes = ["full", "reduced"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.0400]

[[timing.clock]]
name = ["lane_clk_*"]
modes = ["full"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["lane_clk_*"]
modes = ["reduced"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.0400]

[[timing.clock]]
name = ["fab_clk"]
modes = ["full", "reduced"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["pll_a", "pll_b", "fab_clk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["dac_data_*"]
modes = ["full"]
output_ns = [0.0, 0.356]
against = "pin"
load_ff = 5.0

[[timing.port]]
name = ["dac_data_*"]
modes = ["reduced"]
output_ns = [0.0, 0.533]
against = "pin"
load_ff = 5.0

[[timing.port]]
name = ["adc_data_*"]
modes = ["full"]
input_ns = [0.0, 0.400]
against = "pin"

[[timing.port]]
name = ["adc_data_*"]
modes = ["reduced"]
input_ns = [0.0, 0.600]
against = "pin"

[[timing.port]]
name = ["s_axis_*", "m_axis_*", "ahb_*", "irq"]
modes = ["full", "reduced"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_lane_bits_per_cycle"
min = 4.0

[[goal]]
figure = "die_area_um2"
max = 208100
