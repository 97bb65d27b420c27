# Flat timing of the whole block: the routed netlists of the top and of every
# partition copy, each level's extracted parasitics, and the top's constraints.
# One session a mode and corner: setup at the slow corner, hold at the fast one.
# Exits 1 on a negative slack, a missing input or a parasitics file that
# annotates too few nets.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set root $::env(FLAT_ROOT)
set_thread_count $::env(THREADS)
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

foreach lib $::env(FLAT_LIBS) { read_liberty [need $lib] }
foreach level {wgs_bank wgs_dispatch wgs_top} { read_verilog [need $root/$level/final.v] }
link_design wgs_top

set clock_tree_built 1
read_sdc [need constraints/wgs_top_$mode.sdc]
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
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set best ""
    dict for {name arrival} $times {
        if {$best eq "" || abs($arrival - $mean) < $gap} {
            set best $name
            set gap [expr {abs($arrival - $mean)}]
        }
    }
    note [format "port delays against %s, %.1f ps, the top's registers averaging %.1f ps" $best [dict get $times $best] $mean]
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

# slack of the check that this corner is for
set check [dict get {ss setup ff hold} $corner]
set delay [dict get {ss max ff min} $corner]
set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
with_output_to_variable tns { report_tns -$delay -digits 2 }
note [format "%s: worst slack %s ps, %s" $check $slack [string trim $tns]]
if {$slack eq "none"} { fail "no $check path" } elseif {$slack < 0} { fail "$check misses by $slack ps" }
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded > $out/${mode}_${corner}_paths.rpt

# worst paths that cross a partition boundary, through any partition pin but
# the clock
set port_pins [get_pins -filter "direction != internal" {u_bank*/* u_dispatch/*}]
set port_pins [lmap pin $port_pins { expr {[get_property $pin is_clock] ? [continue] : $pin} }]
set crossing_count 10
set paths [find_timing_paths -through $port_pins -path_delay $delay -group_path_count $crossing_count \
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

# each level's own worst slack, from the checks of its final stage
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
note "$check, flat worst slack by the level of the endpoint, against each level's own layout (ps):"
set key [dict get {setup setup_wns_ps hold hold_wns_ps} $check]
foreach {name level} {top wgs_top u_bank0 wgs_bank u_bank1 wgs_bank u_bank2 wgs_bank u_bank3 wgs_bank u_dispatch wgs_dispatch} {
    set flat [expr {[dict exists $level_worst $name] ? [format %.1f [dict get $level_worst $name]] : "none"}]
    note [format "  %-10s flat %8s  own %8s" $name $flat [own_figure $level $key]]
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
    if {$arrival ne ""} { dict lappend arrivals [level_of $pin] $arrival }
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

# registers that the mode leaves without a clock
with_output_to_variable unclocked { check_setup -no_clock }
if {[regexp {There (?:are|is) (\d+) unclocked} $unclocked -> count]} {
    note "$count register clock pins have no clock in $mode"
}

finish
