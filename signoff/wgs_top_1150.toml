# The 1.15 GHz speed grade of the top, with the speed grade's bank and dispatch, in the released outline and grid
# (so the released bumps, signoff/wgs_top.power.toml, feed it).
include = ["signoff/wgs_top_1150.limits.toml", "signoff/wgs_top.power.toml"]
design = "designs/wgs_top_1150.json"
patience = 4

[files]
synth = "build/1150/wgs_top/synth.v"
def = "build/1150/wgs_top/final.def"
gds = "build/1150/wgs_top/final.gds"

# scan_en is held by case analysis in each mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/1150/wgs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1150/wgs_top_shift.sdc"]

[[macro]]
name = "wgs_bank"
lef = "build/1150/wgs_bank/views/wgs_bank.lef"
gds = "build/1150/wgs_bank/final.gds"
lib = { slow = "build/1150/wgs_bank/views/wgs_bank_ss.lib", fast = "build/1150/wgs_bank/views/wgs_bank_ff.lib", typical = "build/1150/wgs_bank/views/wgs_bank_tt.lib" }
report = "build/signoff/wgs_bank_1150/report.json"

[[macro]]
name = "wgs_dispatch"
lef = "build/1150/wgs_dispatch/views/wgs_dispatch.lef"
gds = "build/1150/wgs_dispatch/final.gds"
lib = { slow = "build/1150/wgs_dispatch/views/wgs_dispatch_ss.lib", fast = "build/1150/wgs_dispatch/views/wgs_dispatch_ff.lib", typical = "build/1150/wgs_dispatch/views/wgs_dispatch_tt.lib" }
report = "build/signoff/wgs_dispatch_1150/report.json"

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/sram_libs/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/sram_libs/fakeregfile_128x64.lib" }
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

# The speed grade keeps the released top's outline, pins and their order.
[frozen]
start = "build/wgs_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade drops into the die's floorplan in place of the released block, so its outline and pins are the released ones"
