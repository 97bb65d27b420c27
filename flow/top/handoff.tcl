set platform $::env(PLATFORM_DIR)
set views $::env(TOP_VIEWS)
set build $::env(TOP_BUILD)
set corner $::env(VIEW)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $views/wgs_bank.lef
read_lef $views/wgs_dispatch.lef
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
set view_corner [expr {$corner eq "lef" ? "ss" : $corner}]
foreach cell {wgs_bank wgs_dispatch} { read_liberty $views/${cell}_$view_corner.lib }
read_db $build/final.odb

set handoff $build/handoff
if {[info exists ::env(HANDOFF_OUT)]} { set handoff $::env(HANDOFF_OUT) }
file mkdir $handoff
if {$corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $handoff/wgs_top.lef
} else {
    set clock_tree_built 1
    set constraints_dir constraints
    if {[info exists ::env(CONSTRAINTS_DIR)]} { set constraints_dir $::env(CONSTRAINTS_DIR) }
    read_sdc $constraints_dir/wgs_top_func.sdc
    source $platform/setRC.tcl
    read_spef $build/final_$corner.spef
    write_timing_model -library_name wgs_top_$corner $handoff/wgs_top_$corner.lib
}
