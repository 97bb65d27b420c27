set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# views of the kit and the SRAMs, at the slow corner and, where given, at the fast one too
if {[info exists ::env(FAST_LIBS)]} {
    define_corners slow fast
    set corner_libs [list slow $::env(CORNER_LIBS) fast $::env(FAST_LIBS)]
} else {
    set corner_libs [list {} $::env(CORNER_LIBS)]
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
dict for {corner libs} $corner_libs {
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
        if {$corner eq ""} { read_liberty $lib } else { read_liberty -corner $corner $lib }
    }
}
set_dont_use $::env(DONT_USE)

source flow/levels/$level.tcl
# A speed grade's own settings (flow/levels/GRADE/LEVEL.tcl) follow the level's, and its constraints are in a
# folder of their own (constraints/GRADE).
if {[info exists ::env(LEVEL_GRADE)] && $::env(LEVEL_GRADE) ne ""} { source $::env(LEVEL_GRADE) }
set constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)]} { set constraints_dir $::env(CONSTRAINTS_DIR) }

if {$::env(STAGE_IN) eq "synth"} {
    read_verilog $build_dir/synth.v
    link_design $level
} else {
    read_db $build_dir/$::env(STAGE_IN).odb
}

source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire is far slower than the M5 that the tree is routed on.
set_wire_rc -clock -layer M5

# Messages of every reading of the constraints are kept, so the stage summary can count those that matched
# nothing. Port budgets follow the tree once it is built.
set ::sdc_messages ""
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
proc read_constraints {} {
    with_output_to_variable text [list read_sdc $::constraints_dir/$::level.sdc]
    puts -nonewline $text
    append ::sdc_messages $text
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
}
read_constraints

if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
