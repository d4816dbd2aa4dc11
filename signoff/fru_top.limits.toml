kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x256 = 6.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "slice_off"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "slice_off"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "fab_*"
modes = ["func", "slice_off"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "disp_*"
modes = ["func", "slice_off"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "reg_*"
modes = ["func", "slice_off"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 6214

# Outline at RTL freeze: four slices at 63% utilisation, channels of at most 12 um, bands and west end
[[goal]]
figure = "die_area_um2"
max = 265100
