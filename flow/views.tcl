source flow/load.tcl

set views $build_dir/views
file mkdir $views

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
} else {
    # one corner a session, or the fast view would take the slow clock-to-output
    read_spef $build_dir/final_$::env(VIEW).spef
    write_timing_model -library_name ${level}_$::env(VIEW) $views/${level}_$::env(VIEW).lib
}
