# The 1.15 GHz speed grade of dispatch, laid out afresh in the released outline.
include = "signoff/wgs_dispatch_1150.limits.toml"
design = "designs/wgs_dispatch_1150.json"

[files]
synth = "build/1150/wgs_dispatch/synth.v"
def = "build/1150/wgs_dispatch/final.def"
gds = "build/1150/wgs_dispatch/final.gds"

# scan_en is held by case analysis in each mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/1150/wgs_dispatch.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/1150/wgs_dispatch.sdc"]
vars = { MODE = "shift" }

# bits outside the completion format and above the 9-bit dispatch registers are ignored, as the
# interface specifies
[[allow]]
what = "unread_input"
names = ["completion*_data[13]", "completion*_data[14]", "completion*_data[15]", "completion*_data[32]", "completion*_data[33]", "completion*_data[34]", "completion*_data[35]", "completion*_data[36]", "completion*_data[37]", "completion*_data[38]", "completion*_data[39]", "completion*_data[40]", "completion*_data[41]", "completion*_data[42]", "completion*_data[43]", "completion*_data[44]", "completion*_data[45]", "completion*_data[46]", "completion*_data[47]", "completion*_data[48]", "completion*_data[49]", "completion*_data[50]", "completion*_data[51]", "completion*_data[52]", "completion*_data[53]", "completion*_data[54]", "completion*_data[55]", "completion*_data[56]", "completion*_data[57]", "completion*_data[58]", "completion*_data[59]", "completion*_data[60]", "completion*_data[61]", "config_data[9]", "config_data[10]", "config_data[11]", "config_data[12]", "config_data[13]", "config_data[14]", "config_data[15]"]
reason = "the completion format uses bits 63:62, 31:16 and 12:0 only, and the widest dispatch register has 9 bits"

# launch and completion links pass the top without a register and keep the top's budgets
[[timing.port]]
name = "launch*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "completion*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan ports pass the top without a register and keep the top's budget; for hold they count half the top's
# shortest route to or from them, less the lateness of dispatch's registers, at most 16 ps in and 20 ps out
# (constraints/1150/wgs_dispatch.sdc), in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.016, 0.430]
output_ns = [0.020, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.16, 40]
output_pct = [0.20, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ports registered on both sides of the boundary: half the period on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4345]
output_ns = [0.0, 0.4345]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the bench builds the whole design, so the banks' SRAMs need their models here too
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/sram_libs/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The speed grade keeps the released dispatch's outline, pins and their order.
[frozen]
start = "build/wgs_dispatch/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade drops into the die's floorplan in place of the released dispatch, so its outline and pins are the released ones"
