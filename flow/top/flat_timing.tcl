# Flat timing of the whole block: the routed netlists of the top and of every
# partition copy, each level's extracted parasitics, and the top's constraints.
# One session a mode and corner: setup and hold at the slow corner, setup at the
# typical one and hold at the fast one. Each session also measures the links
# that pass the top without a register against the partitions' budgets, and
# holds each partition copy's paths between its own registers to the same
# partition timed alone (flow/top/own_timing.tcl, run before this session).
# Delays follow the sign-off timer's model; the timer's joint-input term is
# then turned on and the whole block must meet timing with it too.
# Exits 1 on a negative slack, a route or lateness over budget, a copy that
# times more than FLAT_AGREEMENT_PS apart from its partition alone, a missing
# input, a report that it cannot read or a parasitics file that annotates too
# few nets.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set root $::env(FLAT_ROOT)
set constraints $::env(FLAT_CONSTRAINTS)
set own_dir $::env(FLAT_OWN_DIR)
set agreement $::env(FLAT_AGREEMENT_PS)
if {[info commands set_thread_count] ne ""} { set_thread_count $::env(THREADS) }
file mkdir $out
set report [open $out/${mode}_$corner.txt w]

proc note {text} {
    puts $::report $text
    puts "flat $::mode $::corner: $text"
}

set failures {}
proc fail {text} {
    note "FAIL $text"
    lappend ::failures $text
}

proc need {file} {
    if {![file exists $file]} {
        fail "missing input $file"
        finish
    }
    return $file
}

proc finish {} {
    note "[llength $::failures] failed"
    close $::report
    exit [expr {[llength $::failures] ? 1 : 0}]
}

# levels: instance, netlist folder, cell
set copies {
    {} wgs_top wgs_top
    u_bank0 wgs_bank wgs_bank
    u_bank1 wgs_bank wgs_bank
    u_bank2 wgs_bank wgs_bank
    u_bank3 wgs_bank wgs_bank
    u_dispatch wgs_dispatch wgs_dispatch
}
set levels {wgs_top wgs_bank wgs_dispatch}

source [need $::env(FLAT_HOOKS)]
source [need flow/path_classes.tcl]
foreach lib $::env(FLAT_LIBS) { read_liberty [need $lib] }
foreach level {wgs_bank wgs_dispatch wgs_top} { read_verilog [need $root/$level/final.v] }
link_design wgs_top

set clock_tree_built 1
read_sdc [need $constraints/wgs_top_$mode.sdc]
# the SRAMs have a typical view only, which the partitions derate by 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_propagated_clock [all_clocks]

# clock arrival at a register's clock pin, midway between early and late
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# The top's port budgets count from the mean clock arrival at its own
# registers, where the top's sign-off sees the partitions as macros. Flat, the
# constraints would take the mean over the registers of every level, so the
# port delays are read again against the top register nearest the top's mean.
proc top_reference {} {
    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[regexp {^(u_bank\d|u_dispatch)/} $name] || [get_property [$pin instance] is_macro]} continue
        set arrival [clock_arrival $name]
        if {$arrival ne ""} { dict set times $name $arrival }
    }
    if {![dict size $times]} {
        fail "no clock arrival at any register of the top"
        finish
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set best ""
    dict for {name arrival} $times {
        if {$best eq "" || abs($arrival - $mean) < $gap} {
            set best $name
            set gap [expr {abs($arrival - $mean)}]
        }
    }
    note [format "port delays against %s, %.1f ps, the top's registers averaging %.1f ps" $best [dict get $times $best] $mean]
    set ::top_mean $mean
    return $best
}
# Parasitics, one file a level copy. Each must annotate nearly every net of its
# copy but those on its ports, whose driver lies in another level and takes that
# level's file. The wire from a partition's pin to its port register is not
# counted, which every port being registered next to its pin keeps short.
proc unannotated {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {(\d+)\s+unannotated} $text -> count]} { error "no count in: $text" }
    return $count
}
proc spef_nets {file} {
    set handle [open $file]
    set count 0
    while {[gets $handle line] >= 0} {
        if {[string match {\*D_NET *} $line]} { incr count }
    }
    close $handle
    return $count
}
foreach {instance level cell} $copies {
    set file [need $root/$level/final_$corner.spef]
    set before [unannotated]
    if {$instance eq ""} {
        set name wgs_top
        set ports 0
        set failed [catch {read_spef $file} message]
    } else {
        set name $instance
        set ports [llength [get_pins $instance/*]]
        set failed [catch {read_spef -path $instance $file} message]
    }
    if {$failed} {
        fail "parasitics of $name do not fit its netlist: $message"
        continue
    }
    set annotated [expr {$before - [unannotated]}]
    set nets [expr {[spef_nets $file] - $ports}]
    set share [expr {$nets > 0 ? 100.0 * $annotated / $nets : 0.0}]
    note [format "parasitics %s: %d of %d inner nets annotated (%.1f%%)" $name $annotated $nets $share]
    if {$share < 98.0} { fail "parasitics of $name annotate only $annotated of $nets inner nets" }
}

delay_model $::env(FLAT_DELAY_MODEL)
note "delay model: $::env(FLAT_DELAY_MODEL)"

set reference [string map {[ \\[ ] \\]} [top_reference]]
write_sdc $out/${mode}_$corner.sdc
set handle [open $out/${mode}_$corner.sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set delays {}
foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp -indices {\-reference_pin\s+(\[get_pins \{[^\}]*\}\]|\[get_pins [^\]]*\]|\S+)} $line -> span]} continue
    set line [string replace $line {*}$span "\[get_pins {$reference}\]"]
    # without -add_delay each delay takes the place of the one against the old reference
    lappend delays [regsub { -add_delay} $line ""]
}
if {![llength $delays]} {
    fail "no port delay against a reference pin in the constraints"
} else {
    set handle [open $out/${mode}_${corner}_ports.sdc w]
    puts $handle [join $delays "\n"]
    close $handle
    read_sdc $out/${mode}_${corner}_ports.sdc
}

# the level that a pin lies in
proc level_of {pin} {
    if {[regexp {^(u_bank\d|u_dispatch)/} $pin -> instance]} { return $instance }
    return top
}

set port_pins [get_pins -filter "direction != internal" {u_bank*/* u_dispatch/*}]
set port_pins [lmap pin $port_pins { expr {[get_property $pin is_clock] ? [continue] : $pin} }]

# the top's own worst slack, from the checks of its final stage, where it sees
# the partitions as macros
proc own_figure {level key} {
    set file [need $::root/$level/reports/final.checks.json]
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
        fail "no $key in $file"
        return none
    }
    return $value
}

# the partition alone: worst slack between its own registers, from the session
# that timed it with its own constraints, the same parasitics and delay model
proc own_alone {level check} {
    set file [need $::own_dir/own_${level}_${::mode}_$::corner.txt]
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line "^$check (-?\[0-9.\]+) (\\S+) (\\S+)$" $text -> slack start end]} {
        fail "no $check line in $file"
        return ""
    }
    return [list $slack $start $end]
}

# registers of one partition copy: clock pins and data pins
proc copy_registers {copy kind} {
    set pins {}
    foreach pin [all_registers -$kind] {
        if {[string match $copy/* [get_full_name $pin]]} { lappend pins $pin }
    }
    return $pins
}

proc check_slack {check} {
    set delay [dict get {setup max hold min} $check]
    set name "${::mode}_${::corner}_$check"
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    with_output_to_variable tns [list report_tns -$delay -digits 2]
    if {![regexp {tns \S+ (-?[0-9.]+)} $tns -> total]} {
        fail "no total negative slack in: [string trim $tns]"
        set total none
    }
    note [format "%s: worst slack %s ps, total negative slack %s ps" $check $slack $total]
    if {$slack eq "none"} { fail "no $check path" } elseif {$slack < 0} { fail "$check misses by $slack ps" }
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded > $::out/${name}_paths.rpt
    if {$slack ne "none" && $slack < 0} {
        set channel [open $::out/${name}_classes.txt w]
        report_path_classes [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0] $channel 1
        close $channel
        note "$check, failing endpoints by class: ${name}_classes.txt"
    }

    # worst paths that cross a partition boundary, through any partition pin but the clock
    set paths [find_timing_paths -through $::port_pins -path_delay $delay -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack]
    note "$check, worst paths across a partition boundary (slack ps, start, end):"
    foreach path $paths {
        note [format "  %8.1f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {![llength $paths]} { fail "no $check path across a partition boundary" }

    # the worst slack inside each level, by the level of the endpoint
    set paths [find_timing_paths -path_delay $delay -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
    set level_worst {}
    foreach path $paths {
        set to [level_of [get_full_name [get_property $path endpoint]]]
        if {![dict exists $level_worst $to]} { dict set level_worst $to [get_property $path slack] }
    }
    note "$check, flat worst slack by the level of the endpoint (ps):"
    foreach instance {top u_bank0 u_bank1 u_bank2 u_bank3 u_dispatch} {
        if {![dict exists $level_worst $instance]} {
            fail "no $check path ends in $instance"
            continue
        }
        note [format "  %-10s flat %8.1f" $instance [dict get $level_worst $instance]]
    }
    set key [dict get {setup setup_wns_ps hold hold_wns_ps} $check]
    note "$check, the top's own final stage, with the partitions as macros: [own_figure wgs_top $key] ps"

    # each copy's paths between its own registers, against the partition alone
    note "$check, paths between a copy's own registers, flat against the partition alone (ps, limit $::agreement):"
    foreach {instance level} {u_bank0 wgs_bank u_bank1 wgs_bank u_bank2 wgs_bank u_bank3 wgs_bank u_dispatch wgs_dispatch} {
        set own [own_alone $level $check]
        if {$own eq ""} continue
        lassign $own own_slack own_start own_end
        set paths [find_timing_paths -from [copy_registers $instance clock_pins] -to [copy_registers $instance data_pins] \
            -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            fail "no $check path between the registers of $instance"
            continue
        }
        set path [lindex $paths 0]
        set flat [get_property $path slack]
        set end [string range [get_full_name [get_property $path endpoint]] [string length $instance/] end]
        note [format "  %-10s flat %8.1f  alone %8.1f  difference %+6.1f  flat end %s, alone end %s" \
            $instance $flat $own_slack [expr {$flat - $own_slack}] $end $own_end]
        if {abs($flat - $own_slack) > $::agreement} {
            fail [format "%s %s: flat %.1f ps and the partition alone %.1f ps differ by more than %s ps" \
                $instance $check $flat $own_slack $::agreement]
        }
    }
}

foreach check [dict get {ss {setup hold} tt setup ff hold} $corner] { check_slack $check }

# worst slack through each group of partition ports
set groups {
    wgs_bank {links_in {rst_n event_* pressure*} links_out {winner_* release_* descriptor_* refresh_request ready}
        scan_in {scan_in*} scan_out {scan_out*}}
    wgs_dispatch {links_in {rst_n descriptor_* update_credit* config_*} links_out {pick_credit update_*}
        launch_credit {launch*_credit} launch_out {launch*_valid launch*_data*}
        completion_in {completion*_valid completion*_data*} completion_credit {completion*_credit}
        scan_in {scan_in*} scan_out {scan_out*}}
}
# In shift the scan enable turns the functional inputs of the port registers
# off, so the groups are read in func alone.
if {$mode eq "func"} {
    note "worst slack through each group of partition ports (ps):"
    foreach check [dict get {ss {setup hold} tt setup ff hold} $corner] {
        set delay [dict get {setup max hold min} $check]
        dict for {level members} $groups {
            set copies [expr {$level eq "wgs_bank" ? {u_bank0 u_bank1 u_bank2 u_bank3} : {u_dispatch}}]
            dict for {group patterns} $members {
                set pins {}
                foreach copy $copies {
                    foreach pattern $patterns { lappend pins {*}[get_pins -quiet $copy/$pattern] }
                }
                set paths [expr {[llength $pins] ? [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1] : {}}]
                if {![llength $paths]} {
                    fail "no $check path through the $group ports of $level"
                    continue
                }
                note [format "  %-6s %-13s %-18s %8.1f" $check $level $group [get_property [lindex $paths 0] slack]]
            }
        }
    }
}

# clock arrival at the registers on each side of the partition ports, which
# the skew target of 30 ps across levels applies to
set registers {}
set paths [find_timing_paths -through $port_pins -path_delay max -group_path_count 50000 -endpoint_path_count 1]
foreach path $paths {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[catch {get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"} clock]} continue
        if {[llength $clock]} { dict set registers [get_full_name [lindex $clock 0]] 1 }
    }
}
set arrivals {}
foreach pin [dict keys $registers] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
        fail "no clock arrival at port register $pin"
        continue
    }
    dict lappend arrivals [level_of $pin] $arrival
}
set all [concat {*}[dict values $arrivals]]
if {[llength $all]} {
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    note [format "port registers: %d, clock arrival %.1f to %.1f ps, spread %.1f ps (target 30)" \
        [llength $all] $low $high [expr {$high - $low}]]
    dict for {level times} $arrivals {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        note [format "  %-10s %5d registers, mean %.1f, from %.1f to %.1f ps" $level [llength $times] $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
} else {
    fail "no port registers found"
}

# Links that pass the top without a register, against the budgets in the
# partitions' constraints: the top's wire and buffers from pin to pin, latest at
# this corner, and the lateness of the partition's register at the link's end
# against the top's mean. The route is read from the top's pin to the first cell
# inside the partition, or from the last, which the port buffers at the
# partitions' pins keep within a few um of the pin.
proc budget {level name} {
    set role [dict get {ss slow tt typical ff fast} $::corner]
    set file [need $::constraints/$level.sdc]
    set handle [open $file]
    set text [read $handle]
    close $handle
    # a speed grade's constraints read the released ones, which hold the figure
    if {![regexp -line "^set $name " $text] && [regexp -line {^source (\S+)$} $text -> released]} {
        set file [need $released]
        set handle [open $file]
        set text [read $handle]
        close $handle
    }
    if {![regexp -line "^set $name \\\[dict get \\{(.*)\\} \\\$role\\\]$" $text -> table] || ![dict exists $table $role]} {
        fail "no $name for the $role corner in $file"
        return ""
    }
    dict get $table $role
}

set links {}
foreach part {u_bank0 u_bank1 u_bank2 u_bank3} {
    lappend links $part wgs_bank scan_in in {scan_in[*]} "$part/scan_in\[*\]" scan_in_route
    lappend links $part wgs_bank scan_out out "$part/scan_out\[*\]" {scan_out[*]} scan_out_route
}
lappend links u_dispatch wgs_dispatch scan_in in {scan_in[*]} {u_dispatch/scan_in[*]} north_route
lappend links u_dispatch wgs_dispatch scan_out out {u_dispatch/scan_out[*]} {scan_out[*]} north_route
lappend links u_dispatch wgs_dispatch cluster_in in {completion*_valid completion*_data[*] launch*_credit} \
    {u_dispatch/completion*_valid u_dispatch/completion*_data[*] u_dispatch/launch*_credit} south_route
lappend links u_dispatch wgs_dispatch cluster_out out \
    {u_dispatch/launch*_valid u_dispatch/launch*_data[*] u_dispatch/completion*_credit} \
    {launch*_valid launch*_data[*] completion*_credit} south_route

note "links through the top (route ps, lateness of the partition's register against the top ps), measured and budget:"
foreach {part level link direction from to route_name} $links {
    set route_budget [budget $level $route_name]
    set lateness_budget [budget $level top_latency]
    if {$direction eq "in"} {
        set paths [find_timing_paths -from [get_ports $from] -through [get_pins $to] -path_delay max \
            -group_path_count 5000 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -through [get_pins $from] -to [get_ports $to] -path_delay max \
            -group_path_count 5000 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
        fail "no path on the $link links of $part"
        continue
    }
    set routes {}
    set lateness {}
    foreach path $paths {
        set points [get_property $path points]
        set inside [lsearch -all [lmap point $points { string match $part/* [get_full_name [get_property $point pin]] }] 1]
        if {![llength $inside]} {
            fail "a $link path of $part never enters it"
            continue
        }
        if {$direction eq "in"} {
            set at [lindex $inside 0]
            lappend routes [expr {[get_property [lindex $points $at] arrival] - [get_property [lindex $points 0] arrival]}]
            set register [get_property $path endpoint]
        } else {
            set at [lindex $inside end]
            lappend routes [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points $at] arrival]}]
            set register [get_property $path startpoint]
        }
        set clock [get_pins -quiet -of_objects [get_cells -of_objects $register] -filter "is_clock"]
        set arrival [expr {[llength $clock] ? [clock_arrival [get_full_name [lindex $clock 0]]] : ""}]
        if {$arrival eq ""} {
            fail "no clock arrival at the register behind [get_full_name $register]"
            continue
        }
        lappend lateness [expr {$arrival - $::top_mean}]
    }
    if {![llength $routes] || ![llength $lateness]} continue
    set route [tcl::mathfunc::max {*}$routes]
    lassign [list [tcl::mathfunc::min {*}$lateness] [tcl::mathfunc::max {*}$lateness]] early late
    note [format "  %-10s %-11s %4d links, route %6.1f (budget %s), lateness %+6.1f to %+6.1f (budget %s)" \
        $part $link [llength $routes] $route $route_budget $early $late $lateness_budget]
    if {$route_budget ne "" && $route > $route_budget} {
        fail [format "%s %s: route %.1f ps over its budget of %s" $part $link $route $route_budget]
    }
    if {[llength $lateness_budget] == 2} {
        lassign $lateness_budget budget_early budget_late
        if {$early < $budget_early || $late > $budget_late} {
            fail [format "%s %s: registers %+.1f to %+.1f ps against the top, outside %s" $part $link $early $late $lateness_budget]
        }
    }
}

# Dispatch's hold budget takes the top's shortest route from the cluster pins (south_hold_route), so every
# such route must be at least that long. The route runs from the top's pin to the first cell inside dispatch.
set hold_budget [budget wgs_dispatch south_hold_route]
set paths [find_timing_paths -from [get_ports {completion*_valid completion*_data[*] launch*_credit}] \
    -through [get_pins {u_dispatch/completion*_valid u_dispatch/completion*_data[*] u_dispatch/launch*_credit}] \
    -path_delay min -group_path_count 5000 -endpoint_path_count 1]
set routes {}
foreach path $paths {
    set points [get_property $path points]
    set inside [lsearch -all [lmap point $points { string match u_dispatch/* [get_full_name [get_property $point pin]] }] 1]
    if {![llength $inside]} {
        fail "a cluster input path never enters u_dispatch"
        continue
    }
    set at [lindex $inside 0]
    lappend routes [expr {[get_property [lindex $points $at] arrival] - [get_property [lindex $points 0] arrival]}]
}
if {![llength $routes] || $hold_budget eq ""} {
    fail "no shortest route of the cluster inputs to hold to dispatch's hold budget"
} else {
    set route [tcl::mathfunc::min {*}$routes]
    note [format "  u_dispatch cluster_in   %4d links, shortest route %6.1f (hold budget %s)" [llength $routes] $route $hold_budget]
    if {$route < $hold_budget} {
        fail [format "u_dispatch cluster_in: shortest route %.1f ps under the hold budget of %s" $route $hold_budget]
    }
}

# A speed grade's scan ports count part of the top's shortest route for hold (scan_in_hold_route and
# scan_out_hold_route of the bank, north_hold_route of dispatch, in its own constraints), so every such route
# must be at least that long: from the top's pin to the first cell inside, or from the last cell inside.
proc grade_figure_of {level name} {
    set file $::constraints/$level.sdc
    if {![file exists $file]} { return "" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line "^set ::grade\\($name\\) \\{(.*)\\}$" $text -> table]} { return "" }
    set role [dict get {ss slow tt typical ff fast} $::corner]
    if {![dict exists $table $role]} {
        fail "no $name for the $role corner in $file"
        return ""
    }
    dict get $table $role
}
proc shortest_route {part direction pins ports} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $ports -through $pins -path_delay min -group_path_count 5000 \
            -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -through $pins -to $ports -path_delay min -group_path_count 5000 \
            -endpoint_path_count 1]
    }
    set routes {}
    foreach path $paths {
        set points [get_property $path points]
        set inside [lsearch -all [lmap point $points { string match $part/* [get_full_name [get_property $point pin]] }] 1]
        if {![llength $inside]} continue
        if {$direction eq "in"} {
            lappend routes [expr {[get_property [lindex $points [lindex $inside 0]] arrival] \
                - [get_property [lindex $points 0] arrival]}]
        } else {
            lappend routes [expr {[get_property [lindex $points end] arrival] \
                - [get_property [lindex $points [lindex $inside end]] arrival]}]
        }
    }
    if {![llength $routes]} { return "" }
    tcl::mathfunc::min {*}$routes
}
set scan_hold_links {}
foreach part {u_bank0 u_bank1 u_bank2 u_bank3} {
    lappend scan_hold_links $part scan_in [grade_figure_of wgs_bank scan_in_hold_route]
    lappend scan_hold_links $part scan_out [grade_figure_of wgs_bank scan_out_hold_route]
}
set north [grade_figure_of wgs_dispatch north_hold_route]
if {$north ne ""} {
    lappend scan_hold_links u_dispatch scan_in [lindex $north 0] u_dispatch scan_out [lindex $north 1]
}
# judged where hold is timed, at SS and FF
if {$corner eq "tt"} { set scan_hold_links {} }
foreach {part link hold_budget} $scan_hold_links {
    if {$hold_budget eq ""} continue
    set direction [dict get {scan_in in scan_out out} $link]
    set route [shortest_route $part $direction [get_pins "$part/$link\[*\]"] [get_ports "$link\[*\]"]]
    if {$route eq ""} {
        fail "no $link path of $part to hold to its hold budget"
        continue
    }
    note [format "  %-10s %-11s shortest route %6.1f (hold budget %s)" $part $link $route $hold_budget]
    if {$route < $hold_budget} {
        fail [format "%s %s: shortest route %.1f ps under the hold budget of %s" $part $link $route $hold_budget]
    }
}

# the whole block again with the timer's joint-input term
delay_model joint
foreach check [dict get {ss {setup hold} tt setup ff hold} $corner] {
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        fail "no $check path with the joint-input term"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    note [format "%s with the joint-input term: worst slack %.1f ps at %s" $check $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} { fail [format "%s with the joint-input term misses by %.1f ps" $check $slack] }
}
delay_model $::env(FLAT_DELAY_MODEL)

# registers that the mode leaves without a clock
with_output_to_variable unclocked { check_setup -no_clock }
if {[regexp {There (?:are|is) (\d+) unclocked} $unclocked -> count]} {
    note "$count register clock pins have no clock in $mode"
} elseif {[string trim $unclocked] ne ""} {
    fail "check_setup printed what this script cannot read: [string trim $unclocked]"
}

finish
