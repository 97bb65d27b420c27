# Each key is null where the stage has not reached what it judges. A figure that cannot be found is "error",
# which fails the stage once the file is written.
set stage_order {floorplan macros pins taps grid scan global place cts repair groute route route_eco decap fill final}

proc stage_reached {stage} {
    expr {[lsearch $::stage_order $::env(STAGE_OUT)] >= [lsearch $::stage_order $stage]}
}

proc master_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[string match FILLER* $name] || [string match DECAP* $name]} { return fill }
    if {[string match TAPCELL* $name]} { return tap }
    return cell
}

proc count_unconstrained {} {
    with_output_to_variable text {check_setup -unconstrained_endpoints}
    if {[regexp {(\d+) unconstrained endpoints?} $text -> count]} { return $count }
    # notes of the first timing update, and the libraries' notes on arcs, are no part of the answer
    set text [lsearch -all -inline -not [split $text "\n"] {*STA-1122*}]
    set text [join [lsearch -all -inline -not $text {\[INFO *}] "\n"]
    if {[string trim $text] eq ""} { return 0 }
    error "unread check_setup output: $text"
}

proc count_unmatched {} {
    set count 0
    foreach line [split $::sdc_messages "\n"] {
        if {[regexp {not found|does nothing|matches nothing|no objects} $line]} { incr count }
    }
    return $count
}

proc count_illegal_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        set bad [expr {![$inst isPlaced]
            || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
            || $x % $grid || $y % $grid}]
        foreach other $boxes {
            lassign $other x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { set bad 1 }
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr count $bad
    }
    return $count
}

proc count_unconnected_supplies {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr count }
        }
    }
    return $count
}

proc count_unrouted {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr count }
    }
    return $count
}

proc count_router_drc {} {
    if {[info exists ::router_drc]} { return $::router_drc }
    set report $::build_dir/reports/$::env(STAGE_OUT).drc.rpt
    detailed_route -check_only -output_drc $report
    set count 0
    if {[file exists $report]} {
        set handle [open $report]
        foreach line [split [read $handle] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} { incr count }
        }
        close $handle
    }
    return $count
}

proc stage_overflow {} {
    if {[info exists ::overflow]} { return $::overflow }
    # later stages carry the figure of the global route that their wires came from
    set handle [open $::build_dir/reports/groute.checks.json]
    set text [read $handle]
    close $handle
    if {![regexp {"overflow"\s*:\s*(\d+)} $text -> count]} { error "no overflow in groute.checks.json" }
    return $count
}

proc scene_slack {scene side} {
    set found [sta::find_scene $scene]
    if {$found eq "NULL" || $found eq ""} { error "no scene $scene" }
    expr {round(1e13 * [sta::worst_slack_scene $found $side]) / 10.0}
}

proc scene_tns {scene side} {
    expr {round(1e13 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]) / 10.0}
}

proc area_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set occupied 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        switch [master_kind $master] {
            cell { incr cells; set cell_area [expr {$cell_area + $area}]; set occupied [expr {$occupied + $area}] }
            tap - macro { set occupied [expr {$occupied + $area}] }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    if {$core_area <= 0} { error "no core" }
    list $cells [expr {round(10 * $cell_area) / 10.0}] [expr {round(1000 * $occupied / $core_area) / 10.0}]
}

proc write_checks {path} {
    set timed [stage_reached global]
    if {$timed && [stage_reached route]} {
        # routed stages are timed on extracted wires, written after the database
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    } elseif {$timed && [stage_reached groute]} {
        estimate_parasitics -global_routing
    } elseif {$timed} {
        estimate_parasitics -placement
    }
    # the flow leaves scan_en free; the summary times the functional mode
    if {[info exists ::env(MODE)] && $::env(MODE) eq "flow"} {
        set_case_analysis 0 [get_ports scan_en]
    }

    set figures [dict create]
    set rules {
        unconstrained_endpoints 1 {count_unconstrained}
        unmatched_constraints 1 {count_unmatched}
        illegal_macros {[stage_reached macros]} {count_illegal_macros}
        unconnected_supplies {[stage_reached grid]} {count_unconnected_supplies}
        unrouted_nets {[stage_reached route]} {count_unrouted}
        router_drc {[stage_reached route]} {count_router_drc}
        overflow {[stage_reached groute]} {stage_overflow}
        setup_wns_ps {$timed} {scene_slack slow max}
        setup_tns_ps {$timed} {scene_tns slow max}
        hold_wns_ps {$timed} {scene_slack fast min}
    }
    foreach {key condition script} $rules {
        if {![expr $condition]} {
            dict set figures $key null
        } elseif {[catch {eval $script} value]} {
            puts "checks: $key: $value"
            dict set figures $key \"error\"
        } else {
            dict set figures $key $value
        }
    }
    if {[catch area_figures areas]} {
        puts "checks: areas: $areas"
        set areas [lrepeat 3 \"error\"]
    }
    foreach key {cells cell_area_um2 utilization_pct} value $areas { dict set figures $key $value }

    set text "{[join [lmap {key value} $figures { format {"%s": %s} $key $value }] {, }]}"
    set handle [open $path w]
    puts $handle $text
    close $handle
    puts "checks: $text"
    set failed [lmap {key value} $figures { if {$value ne "\"error\""} continue; set key }]
    if {[llength $failed]} {
        error "stage summary could not find: $failed"
    }
}
