# figures that every stage of the top writes to reports/STAGE.checks.json

proc count_unconstrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints
    set text [utl::teeStringEnd]
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} { return $count }
    return 0
}

proc count_unmatched {} { llength $::sdc_warnings }

# a partition must be placed and fixed, inside the die, on the manufacturing
# grid and clear of every other partition
proc count_illegal_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set illegal 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        set bad [expr {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}}]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} { set bad 1 }
        if {$grid > 0 && ($x % $grid || $y % $grid)} { set bad 1 }
        foreach other $boxes {
            lassign $other left bottom right top
            if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} { set bad 1 }
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr illegal $bad
    }
    return $illegal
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

# signal nets with two or more pins and no drawn wire
proc count_unrouted {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} { incr count }
    }
    return $count
}

proc is_counted_cell {master} {
    expr {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]] && ![string match DECAP* [$master getName]]}
}

proc count_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_counted_cell [$inst getMaster]]} { incr count }
    }
    return $count
}

proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[is_counted_cell $master]} { set area [expr {$area + [$master getWidth] * [$master getHeight]}] }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    format %.1f [expr {double($area) / $dbu / $dbu}]
}

proc value {figure} { return $figure }
proc picoseconds {seconds} { format %.2f [expr {$seconds * 1e12}] }
proc setup_wns {} { picoseconds [sta::worst_slack_cmd max] }
proc setup_tns {} { picoseconds [sta::total_negative_slack_cmd max] }
proc hold_wns {} { picoseconds [sta::worst_slack_cmd min] }

# figures: a dict of key and command, or key and a value already known; null
# where the stage has nothing to show. A figure that cannot be worked out is
# written as "error" and fails the stage.
proc write_checks {stage figures} {
    set keys {unconstrained_endpoints unmatched_constraints illegal_macros unconnected_supplies
        unrouted_nets router_drc overflow setup_wns_ps setup_tns_ps hold_wns_ps
        cells cell_area_um2 utilization_pct}
    set fields {}
    set failed {}
    foreach key $keys {
        set value null
        if {[dict exists $figures $key]} {
            set command [dict get $figures $key]
            if {[catch {uplevel #0 $command} value] || ![string is double -strict $value]} {
                puts "checks: $key could not be worked out: $value"
                lappend failed $key
                set value {"error"}
            }
        }
        lappend fields "  \"$key\": $value"
    }
    set channel [open $::build/reports/$stage.checks.json w]
    puts $channel "\{\n[join $fields ",\n"]\n\}"
    close $channel
    if {[llength $failed]} { error "checks of $stage failed: $failed" }
}

# the figures that every stage can give
proc common_figures {} {
    dict create \
        unconstrained_endpoints count_unconstrained \
        unmatched_constraints count_unmatched \
        illegal_macros count_illegal_macros \
        unconnected_supplies count_unconnected_supplies \
        setup_wns_ps setup_wns \
        setup_tns_ps setup_tns \
        hold_wns_ps hold_wns \
        cells count_cells \
        cell_area_um2 cell_area
}

# Clock tree latency inside a partition, as its timing view gives it: the
# earliest and the latest register, at the sharpest clock edge of the table.
proc view_latency {cell corner} {
    set handle [open $::views/${cell}_$corner.lib]
    set text [read $handle]
    close $handle
    set latency {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([-0-9.eE]+)}]
        if {![regexp $pattern $text -> value]} {
            error "no $kind clock tree latency in ${cell}_$corner.lib"
        }
        lappend latency $value
    }
    return $latency
}

# early and late arrival of the rising clock at a pin, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at $pin: $text"
    }
    list $early $late
}

# Each partition's registers are clocked at the arrival at its pin plus the
# latency of its view. Both are set against the mean arrival at the top's own
# registers, which the port budgets count from.
proc report_partition_clocks {file} {
    set channel [open $file w]
    foreach corner {ss ff} {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            lassign [clock_arrival [get_full_name $pin] $corner] early late
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
        set mean [expr {$sum / $count}]
        puts $channel [format "%s: top registers %d, mean clock arrival %.1f ps" $corner $count $mean]
        foreach inst {u_bank0 u_bank1 u_bank2 u_bank3 u_dispatch} {
            set cell [get_property [get_cells $inst] ref_name]
            lassign [clock_arrival $inst/clk $corner] early late
            lassign [view_latency $cell $corner] first last
            set pin [expr {($early + $late) / 2}]
            puts $channel [format "%s: %-10s pin %.1f ps, view %.1f to %.1f ps, registers %.1f to %.1f ps, against the top %+.1f to %+.1f ps" \
                $corner $inst $pin $first $last [expr {$pin + $first}] [expr {$pin + $last}] \
                [expr {$pin + $first - $mean}] [expr {$pin + $last - $mean}]]
        }
    }
    close $channel
}

# Wire and buffer delay of the links that pass the top without a register,
# from pin to pin: the latest at the slow corner and the earliest at the fast
# one. The partitions' budgets on these ports allow for it.
proc report_passthrough {file} {
    set links {
        scan_in {scan_in[*]} {u_bank*/scan_in[*] u_dispatch/scan_in[*]}
        scan_en scan_en {u_bank*/scan_en u_dispatch/scan_en}
        scan_out {u_bank*/scan_out[*] u_dispatch/scan_out[*]} {scan_out[*]}
        cluster_in {completion*_valid completion*_data[*] launch*_credit} {u_dispatch/completion*_valid u_dispatch/completion*_data[*] u_dispatch/launch*_credit}
        cluster_out {u_dispatch/launch*_valid u_dispatch/launch*_data[*] u_dispatch/completion*_credit} {launch*_valid launch*_data[*] completion*_credit}
    }
    set channel [open $file w]
    foreach {name from to} $links {
        set starts [expr {[string match u_* [lindex $from 0]] ? [get_pins $from] : [get_ports $from]}]
        set ends [expr {[string match u_* [lindex $to 0]] ? [get_pins $to] : [get_ports $to]}]
        foreach {corner delay} {ss max ff min} {
            set paths [find_timing_paths -from $starts -to $ends -path_delay $delay -scenes $corner \
                -group_path_count 2000 -endpoint_path_count 1]
            set values {}
            foreach path $paths {
                set points [get_property $path points]
                lappend values [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            }
            if {![llength $values]} {
                puts $channel [format "%-11s %s: no path" $name $corner]
                continue
            }
            puts $channel [format "%-11s %s: %4d links, wire and buffers %.1f to %.1f ps" $name $corner \
                [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    close $channel
}

# latest rising and falling slew at a pin, in ps
proc pin_slews {pin corner} {
    with_output_to_variable text { report_slews -scenes $corner -digits 3 [get_pins $pin] }
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "no slew at $pin: $text"
    }
    list $rise $fall
}

# The edge at each partition's clock pin, with the buffer that drives it and
# its distance from the pin. The partitions' constraints assume a BUFx2 at the
# pin, and make clock-pin-slews holds these edges to that.
proc report_partition_clock_slews {file} {
    set block [ord::get_db_block]
    set channel [open $file w]
    foreach corner {ss ff} {
        foreach inst {u_bank0 u_bank1 u_bank2 u_bank3 u_dispatch} {
            set pin [[$block findInst $inst] findITerm clk]
            set drivers [lmap iterm [[$pin getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
            if {[llength $drivers] != 1} { error "$inst/clk has [llength $drivers] drivers" }
            set driver [lindex $drivers 0]
            lassign [$pin getAvgXY] found pin_x pin_y
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [ord::dbu_to_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
            lassign [pin_slews $inst/clk $corner] rise fall
            puts $channel [format "%s: %-10s clk slew %.2f ps rise, %.2f ps fall, from %s (%s) %.1f um away" \
                $corner $inst $rise $fall [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $distance]
        }
    }
    close $channel
}
