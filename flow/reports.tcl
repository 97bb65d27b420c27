source flow/load.tcl

set out $build_dir/reports
estimate_parasitics -placement

if {$::env(REPORT) eq "shift"} {
    # scan shift at the slow and the fast corner's constraints, with ideal clocks
    report_worst_slack -max > $out/timing_shift.txt
    report_worst_slack -min >> $out/timing_shift.txt
    report_checks -path_delay min_max -group_path_count 2 -digits 1 >> $out/timing_shift.txt
} elseif {$::env(REPORT) eq "setup"} {
    # setup at the slow corner, with ideal clocks and wires estimated from the placement
    report_worst_slack -max > $out/timing_ss.txt
    report_tns -max >> $out/timing_ss.txt
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $out/timing_ss.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing_ss.txt
    report_design_area >> $out/timing_ss.txt

    # scan chains, traced from scan_in through repeaters to scan_out
    set block [ord::get_db_block]
    set handle [open $out/scan_chains.txt w]
    for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
        set nets [list [$port getNet]]
        set length 0
        set end "open"
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set found ""
            foreach term [$net getBTerms] {
                if {[$term getIoType] eq "OUTPUT"} { set end "ends on [$term getName]" }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set found [[$inst findITerm QN] getNet]
                    break
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
            if {$found ne ""} {
                incr length
                set nets [list $found]
            }
        }
        puts $handle "scan_in\[$chain\]: $length flops, $end"
    }
    close $handle

    # congestion, from a global route within the level's layers
    set_routing_layers -signal M2-$top_routing_layer
    global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
} else {
    # hold at the fast corner, with ideal clocks: a figure before the clock tree and hold repair
    report_worst_slack -min > $out/hold_ff.txt
    report_tns -min >> $out/hold_ff.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/hold_ff.txt
}
