include = ["signoff/wgs_top.limits.toml", "signoff/wgs_top.power.toml"]
design = "designs/wgs_top.json"
patience = 4

[files]
synth = "build/wgs_top/synth.v"
def = "build/wgs_top/final.def"
gds = "build/wgs_top/final.gds"

# scan_en is held by case analysis in each mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/wgs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgs_top_shift.sdc"]

[[macro]]
name = "wgs_bank"
lef = "build/wgs_bank/views/wgs_bank.lef"
gds = "build/wgs_bank/final.gds"
lib = { slow = "build/wgs_bank/views/wgs_bank_ss.lib", fast = "build/wgs_bank/views/wgs_bank_ff.lib", typical = "build/wgs_bank/views/wgs_bank_tt.lib" }
report = "build/signoff/wgs_bank/report.json"

[[macro]]
name = "wgs_dispatch"
lef = "build/wgs_dispatch/views/wgs_dispatch.lef"
gds = "build/wgs_dispatch/final.gds"
lib = { slow = "build/wgs_dispatch/views/wgs_dispatch_ss.lib", fast = "build/wgs_dispatch/views/wgs_dispatch_ff.lib", typical = "build/wgs_dispatch/views/wgs_dispatch_tt.lib" }
report = "build/signoff/wgs_dispatch/report.json"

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

