kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[goal]]
figure = "macro_area_um2"
min = 10533

# Outline at RTL freeze: 63% utilisation of the slice's measured cell and macro area
[[goal]]
figure = "die_area_um2"
min = 34600
max = 34800
