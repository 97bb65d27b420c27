# The 1.15 GHz speed grade of the bank, with the key change of eco/, laid out afresh in the released outline.
include = "signoff/wgs_bank_1150.limits.toml"
design = "designs/wgs_bank_1150.json"

[files]
synth = "build/1150/wgs_bank/synth.v"
def = "build/1150/wgs_bank/final.def"
gds = "build/1150/wgs_bank/final.gds"

# scan_en is held by case analysis in each mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/1150/wgs_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/1150/wgs_bank.sdc"]
vars = { MODE = "shift" }

# scan ports pass the top without a register and keep the top's budget; for hold they count half the top's
# shortest route to or from them, less the lateness of the chain's ends, at most 0 ps in and 8 ps out
# (constraints/1150/wgs_bank.sdc), in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.008, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0.08, 40]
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

# The speed grade keeps the released bank's outline, pins and their order.
[frozen]
start = "build/wgs_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade drops into the die's floorplan in place of the released bank, so its outline and pins are the released ones"
