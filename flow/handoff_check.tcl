set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# the sign-off's order: its variables as Tcl and environment variables, the tree built, each file sourced from
# the project's root, then every real clock propagated
foreach {name value} $::env(CHECK_VARS) {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
foreach file $::env(CHECK_SDC) { source $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }

write_sdc -no_timestamp $::env(CHECK_OUT)
