set platform $::env(PLATFORM_DIR)
set views $::env(TOP_VIEWS)
set build $::env(TOP_BUILD)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $views/wgs_bank.lef
read_lef $views/wgs_dispatch.lef

# slow corner for setup, fast corner for hold
define_corners ss ff
foreach corner {ss ff} {
    foreach lib $::env(TOP_[string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $views/wgs_bank_$corner.lib
    read_liberty -corner $corner $views/wgs_dispatch_$corner.lib
}

proc read_constraints {} {
    read_sdc constraints/wgs_top_func.sdc
    source $::platform/setRC.tcl
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
}

proc load_checkpoint {stage} {
    read_db $::build/$stage.odb
    read_constraints
}
