# Clock arrival at the registers next to the ports, against their mean at each corner. The port budgets count
# from that mean, so a register far from it takes the difference out of its port's budget.
proc register_latency {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc report_port_skew {path} {
    # scan_en is held in every mode and reaches every register, so it names no port register
    set inputs [lsearch -all -inline -not [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
    set pins {}
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
        set clock [get_pins -quiet [get_full_name [$pin instance]]/CLK]
        if {[llength $clock]} { lappend pins $clock }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]]} { lappend pins $pin }
    }
    set pins [get_pins [lsort -unique [lmap pin $pins { get_full_name $pin }]]]
    set roots {}
    foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
        lappend roots [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {![llength $roots]} {
        error "clk drives no cell"
    }
    set handle [open $path w]
    foreach scene [lmap found [sta::scenes] { $found name }] {
        set times {}
        foreach pin $pins { lappend times [get_full_name $pin] [register_latency $pin $scene] }
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

        # The top balances this level's clock pin by the latency that it takes for the port registers, counted
        # from the pin without the driving cell that the constraints give it.
        set root [expr {[tcl::mathop::+ {*}[lmap pin $roots { register_latency $pin $scene }]] / [llength $roots]}]
        puts $handle [format "%s: port registers %.1f ps behind the clock pin" $scene [expr {$mean - $root}]]

        set worst 0.0
        set worst_pin ""
        dict for {name time} $times {
            if {abs($time - $mean) > $worst} { set worst [expr {abs($time - $mean)}]; set worst_pin $name }
        }
        puts $handle [format "%s: %d port registers, mean latency %.1f ps, spread %.1f to %.1f ps, worst %.1f ps off at %s" \
            $scene [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst $worst_pin]
    }
    close $handle
    puts [exec cat $path]
}
