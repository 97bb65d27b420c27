# The 1.15 GHz top with the producer-limit ECO bank in all four copies, timed flat with it (make flat-timing-meco).
include = ["signoff/wgs_top_1150.limits.toml", "signoff/wgs_top.power.toml"]
design = "designs/wgs_top_1150_meco.json"
patience = 4

[files]
synth = "build/1150/wgs_top/synth.v"
def = "build/1150/wgs_top_meco/final.def"
gds = "build/1150/wgs_top_meco/final.gds"

# scan_en is held by case analysis in each mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/1150/wgs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1150/wgs_top_shift.sdc"]

# the bank after the metal-only ECO, in all four copies
[[macro]]
name = "wgs_bank"
lef = "build/1150/wgs_bank_meco/views/wgs_bank.lef"
gds = "build/1150/wgs_bank_meco/final.gds"
lib = { slow = "build/1150/wgs_bank_meco/views/wgs_bank_ss.lib", fast = "build/1150/wgs_bank_meco/views/wgs_bank_ff.lib", typical = "build/1150/wgs_bank_meco/views/wgs_bank_tt.lib" }
report = "build/signoff/wgs_bank_1150_meco/report.json"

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

# The change is the bank's alone: the top's own layout is its base's, every cell and wire in place, and the ECO
# bank's abstract matches the base bank's (make meco-top-frozen).
[frozen]
start = "build/1150/wgs_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "the change is a metal-only ECO inside the bank, so the top's base layers are frozen"
