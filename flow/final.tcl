source flow/load.tcl

write_db $build_dir/final.odb
write_def $build_dir/final.def
set written 1

# netlist without the physical cells, which have no logic
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] { $lib getMasters }]] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $build_dir/final.v

# The kit has one set of extraction rules, so every corner's SPEF holds the same wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $build_dir/final_$corner.spef
}

source flow/save.tcl
