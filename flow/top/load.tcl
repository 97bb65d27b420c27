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

# Warnings of names that match nothing are kept, since every stage reports
# their count.
set sdc_warnings {}
# a speed grade's constraints are in a folder of their own (constraints/GRADE)
set constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)]} { set constraints_dir $::env(CONSTRAINTS_DIR) }
proc read_constraints {{sdc {}}} {
    if {$sdc eq ""} { set sdc $::constraints_dir/wgs_top_func.sdc }
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set text [utl::teeStringEnd]
    if {$failed} { error $message }
    set ::sdc_warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|does nothing|matches nothing|empty).*$} $text]
    # The layout leaves scan_en free, so that repair sees the shift paths from
    # one scan flop to the next (hold) and buffers the enable's net. Each
    # sign-off mode holds it by case analysis, so that its own paths switch only
    # in shift, at 10 ns: they get ten cycles here, with hold kept at the edge.
    unset_case_analysis [get_ports scan_en]
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
    source $::platform/setRC.tcl
    foreach hooks {PNR_HOOKS TOP_HOOKS} {
        if {[info exists ::env($hooks)] && [file exists $::env($hooks)]} { uplevel #0 [list source $::env($hooks)] }
    }
}

proc load_checkpoint {stage} {
    read_db $::build/$stage.odb
    read_constraints
}

# settings of every stage from placement on
proc layout_settings {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# a speed grade's own settings (flow/levels/GRADE/wgs_top.tcl)
if {[info exists ::env(TOP_GRADE)] && $::env(TOP_GRADE) ne ""} { source $::env(TOP_GRADE) }
