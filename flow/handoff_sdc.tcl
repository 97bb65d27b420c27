set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_def $build_dir/final.def

# The constraints are read as the sign-off reads them for this mode and corner, after the corner's parasitics
# and with the tree built, because the port budgets count from the register nearest the mean clock arrival.
read_spef $build_dir/final_[string tolower $corner].spef
set ::clock_tree_built 1
set constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)]} { set constraints_dir $::env(CONSTRAINTS_DIR) }
read_sdc $constraints_dir/$level.sdc
set_propagated_clock [all_clocks]

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
write_sdc -no_timestamp $handoff/${level}_$::env(MODE)_[string tolower $corner].sdc
