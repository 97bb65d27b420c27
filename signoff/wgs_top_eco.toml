include = ["signoff/wgs_top.limits.toml", "signoff/wgs_top.power.toml"]
design = "designs/wgs_top_eco.json"
patience = 4

[files]
synth = "build/wgs_top/synth.v"
def = "build/wgs_top/final.def"
gds = "build/wgs_top_eco/final.gds"

# scan_en is held by case analysis in each mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/wgs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgs_top_shift.sdc"]

# the bank after the key ECO, in all four copies
[[macro]]
name = "wgs_bank"
lef = "build/wgs_bank_eco/views/wgs_bank.lef"
gds = "build/wgs_bank_eco/final.gds"
lib = { slow = "build/wgs_bank_eco/views/wgs_bank_ss.lib", fast = "build/wgs_bank_eco/views/wgs_bank_ff.lib", typical = "build/wgs_bank_eco/views/wgs_bank_tt.lib" }
report = "build/signoff/wgs_bank_eco/report.json"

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
lef = "build/macro_views/fakeregfile_128x64.lef"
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


# The top's own layout is the one it had before the ECO. The bank keeps its pins and outline, so the top takes
# the ECO bank's views and layout without a change of its own.
[frozen]
start = "build/wgs_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree", "base_layers"]
reason = "the bank's key ECO keeps the bank's pins and outline, and the top is not touched"
