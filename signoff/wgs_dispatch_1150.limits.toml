kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# the SRAMs' estimated power scaled with the clock from 1.05 GHz
[power]
macro_mw.fakeram_256x64 = 2.2

# 1.15 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the released outline, 88.83 um square, at 64% utilization
[[goal]]
figure = "die_area_um2"
max = 7891
