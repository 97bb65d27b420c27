set platform $::env(PLATFORM_DIR)
set views $::env(TOP_VIEWS)
set build $::env(TOP_BUILD)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $views/wgs_bank.lef
read_lef $views/wgs_dispatch.lef
foreach lib $::env(TOP_SS_LIBS) { read_liberty $lib }
foreach cell {wgs_bank wgs_dispatch} { read_liberty $views/${cell}_ss.lib }
read_db $build/final.odb

# the mode's constraints as the sign-off reads them, with the tree's propagated clocks
set constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)]} { set constraints_dir $::env(CONSTRAINTS_DIR) }
read_sdc $constraints_dir/wgs_top_$mode.sdc
set_propagated_clock [all_clocks]
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
write_sdc -no_timestamp $handoff/wgs_top_$mode.sdc
