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


# No [frozen] section: the key ECO changes the bank, not the top, so the top's own layout is the signed-off file
# itself, named under [files], and there is no changed layout of the top for a frozen check to hold against a
# start. What the ECO must keep is held where it can change: the ECO bank's own frozen check holds the bank's
# ports, pins, pin order, outline, placement and clock tree against the signed-off bank, and make eco-top-frozen
# holds the ECO bank's abstract (outline, every pin shape, its layer and direction) to the released one.
