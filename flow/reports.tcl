source flow/load.tcl

set out $build_dir/reports
set corner $::env(CORNER)
read_spef $build_dir/final_$corner.spef

if {$::env(REPORT) eq "shift"} {
    # scan shift, setup at the slow corner and hold at the fast one
    set report $out/timing_shift_$corner.txt
    report_worst_slack -max > $report
    report_worst_slack -min >> $report
    report_tns -max >> $report
    report_tns -min >> $report
    report_checks -path_delay min_max -group_path_count 2 -digits 1 >> $report
} elseif {$::env(REPORT) eq "setup"} {
    set report $out/timing_ss.txt
    report_worst_slack -max > $report
    report_tns -max >> $report
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_skew >> $report
    report_design_area >> $report
    source flow/port_skew.tcl
    report_port_skew $out/port_skew_ss.txt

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

    # The outline to freeze: routed cells with taps, tree and buffers, at least the synthesized area grown by
    # its allowance, plus the SRAMs, at the target utilization.
    set routed 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set routed [expr {$routed + $area}] }
    }
    set handle [open $build_dir/logs/floorplan.log]
    regexp {outline: cells ([0-9.]+) um2} [read $handle] -> synthesized
    close $handle
    set cells [expr {max($routed, $growth * $synthesized)}]
    set side [expr {sqrt(($cells + $macros) / $utilization)}]
    set die [$block getDieArea]
    set handle [open $out/outline.txt w]
    puts $handle [format "%s: routed cells %.0f um2 (synthesized %.0f um2, x %.2f = %.0f), macros %.0f um2" \
        $level $routed $synthesized $growth [expr {$growth * $synthesized}] $macros]
    puts $handle [format "%s: at %.0f%% the core is %.2f um square, the die %.2f um with its margins (now %.2f um)" \
        $level [expr {100 * $utilization}] $side [expr {$side + 2 * $core_margin}] [ord::dbu_to_microns [$die dx]]]
    close $handle
} else {
    set report $out/hold_ff.txt
    report_worst_slack -min > $report
    report_tns -min >> $report
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
    report_clock_skew -hold >> $report
    source flow/port_skew.tcl
    report_port_skew $out/port_skew_ff.txt
}
