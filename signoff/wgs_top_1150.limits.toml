kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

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

# External delays stay those of 1.05 GHz, because the links' wires and the neighbours' registers do not get
# faster with this block's clock.

# command link, both directions
[[timing.port]]
name = "command_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# launch links, credit return included
[[timing.port]]
name = "launch*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# completion links from the far clusters, credit return included
[[timing.port]]
name = "completion*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "pressure*"
modes = ["func"]
input_ns = [0.0, 0.380]

# reset and scan ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_launches_per_kcycle"
min = 250

# the update loop of 15 cycles plus the pick cycle
[[goal]]
figure = "bench_relaunch_cycles"
max = 16

# the released outline: the partitions, 12 um channels and the northeast keep-out, 449.2 x 348.3 um
[[goal]]
figure = "die_area_um2"
max = 156466
