include = "signoff/wgs_bank.limits.toml"
design = "designs/wgs_bank.json"

[files]
synth = "build/wgs_bank/synth.v"
def = "build/wgs_bank/final.def"
gds = "build/wgs_bank/final.gds"

# scan_en is held by case analysis in each mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/wgs_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wgs_bank.sdc"]
vars = { MODE = "shift" }

# scan ports pass the top without a register and keep the top's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ports registered on both sides of the boundary: half the period on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the bench builds the whole design, so dispatch's SRAM needs its model here too
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/sram_libs/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/sram_libs/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

