set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# views of the kit and the SRAMs
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
set_dont_use $::env(DONT_USE)

source flow/levels/$level.tcl

if {$::env(STAGE_IN) eq "synth"} {
    read_verilog $build_dir/synth.v
    link_design $level
} else {
    read_db $build_dir/$::env(STAGE_IN).odb
}

read_sdc constraints/$level.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
