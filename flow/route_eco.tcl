# Timing ECO on the routed database, between routing and fill (a speed grade's stage). The routed wires are
# extracted, and setup is repaired at the slow corner and hold at the fast one on them. Only new and changed
# cells are legalized, the nets whose pins changed or moved lose their wires, and the router joins them again.
# Hold repair leaves a few ends missed; each gets buffers before it. A second round (of eco_rounds) takes what the first round's routing took
# back. A level's settings give the margins (eco_setup_margin, eco_hold_margin, port_hold_margin, in ps) and the
# buffer (port_hold_buffer); the stage writes reports/route_eco.txt with the slacks and what changed.
source flow/load.tcl
source flow/checks.tcl
source flow/eco_cells.tcl

set block [ord::get_db_block]
set out $build_dir/reports
set report [open $out/route_eco.txt w]
proc note {text} {
    puts $::report $text
    puts "route_eco: $text"
}
proc slacks {when} {
    note [format "%s: setup %.1f ps (total %.1f ps), hold %.1f ps" $when [scene_slack slow max] \
        [scene_tns slow max] [scene_slack fast min]]
}

proc end_hold_slack {end} {
    set paths [find_timing_paths -to $end -path_delay min -corner fast]
    if {![llength $paths]} { return 1e9 }
    get_property [lindex $paths 0] slack
}
proc end_setup_slack {end} {
    set paths [find_timing_paths -to $end -path_delay max -corner slow]
    if {![llength $paths]} { return 1e9 }
    get_property [lindex $paths 0] slack
}


# One round: extract, repair, legalize the changed cells and route their nets again.
proc eco_round {round} {
    set block [ord::get_db_block]
    # the cells as routed: master and place
    set before [cell_places $block]

    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    slacks "round $round, routed"

    global_route -start_incremental
    repair_timing -setup -setup_margin $::eco_setup_margin
    # A level short of room gives setup slack beyond a margin back as smaller cells (eco_recover_area), the
    # ECO's setup margin unless the level sets one of its own (eco_recover_margin). The repair keeps nothing
    # of a pass that ends below that margin.
    if {[info exists ::eco_recover_area] && $::eco_recover_area} {
        set recover_margin [expr {[info exists ::eco_recover_margin] ? $::eco_recover_margin : $::eco_setup_margin}]
        repair_timing -recover_power 100 -setup_margin $recover_margin
    }
    # Hold is repaired only where it misses the margin: otherwise the repair pads every end that meets hold
    # narrowly against coupling, which gave dispatch 164 buffers and took it to 64.3%.
    if {[scene_slack fast min] < $::eco_hold_margin} {
        if {[info exists ::hold_delay_cells]} { unset_dont_use $::hold_delay_cells }
        repair_timing -hold -hold_margin $::eco_hold_margin
        repair_design
        repair_timing -hold -hold_margin $::eco_hold_margin
    } else {
        repair_design
    }

    # Hold repair leaves a few ends missed (RSZ-0064), such as an output port whose register is clocked early
    # and stands beside its pin, or the first flop of a scan chain. Each such end gets buffers before it, one at
    # a time, up to port_hold_margin and while its setup slack stays above the ECO's setup margin; four at most.
    # Before an output port the buffer goes ahead of its port buffer.
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::port_hold_margin]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set port [get_ports -quiet $end]
        if {[llength $port]} {
            set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
            set load [get_pins [$driver getName]/A]
            lassign [$driver getLocation] x y
        } else {
            set load [get_pins $end]
            set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
            lassign [$inst getLocation] x y
        }
        set slack [end_hold_slack $end]
        set added_buffers 0
        while {$slack < $::port_hold_margin && $added_buffers < 4 && [end_setup_slack $end] > 2 * $::eco_setup_margin} {
            insert_buffer -buffer_cell $::port_hold_buffer -load_pins $load \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name end_hold -net_name end_hold
            incr added_buffers
            set slack [end_hold_slack $end]
        }
        note [format "%s: %d buffers before it, hold %.1f ps, setup %.1f ps" $end $added_buffers $slack \
            [end_setup_slack $end]]
    }

    # only new and changed cells move
    legalize_changed $block $before

    # the wires of every net whose pins changed or moved are taken away
    lassign [changed_cells $block $before] added changed touched
    set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
    unroute_nets $block [dict keys $touched]
    note "$added cells added, $removed removed, $changed moved or resized, [dict size $touched] nets rerouted"

    global_route -end_incremental -congestion_report_file $::out/route_eco_congestion.rpt
    set ::overflow 0
    detailed_route -output_drc $::out/route_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $::top_routing_layer
    set ::router_drc [finish_route]
    note "router: $::router_drc violations"
    check_wiring
}

set_routing_layers -signal M2-$top_routing_layer
set router_drc 0
# A second round takes what the first round's routing took back, where setup or hold still misses.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    eco_round $round
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    slacks "after round $round"
    if {$router_drc > 0 || ([scene_slack slow max] >= 0 && [scene_slack fast min] >= 0)} break
}
close $report

source flow/save.tcl
if {$router_drc > 0} {
    error "$router_drc router violations, in $out/route_eco_drc.rpt"
}
