source flow/load.tcl

# Cell area of the routed level by class. Registers are counted by the unit that their names start with; the
# other cells of the logic keep no unit name in the flat netlist, so the synthesis of the level with its units
# kept (reports/synth_units.txt) gives the logic by unit.
set block [ord::get_db_block]
set classes {}
set units {}
proc count {table key area} {
    upvar $table counts
    if {![dict exists $counts $key]} { dict set counts $key {0 0.0} }
    lassign [dict get $counts $key] number sum
    dict set counts $key [list [expr {$number + 1}] [expr {$sum + $area}]]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set class "SRAM macros"
    } elseif {[string match FILLER* $cell] || [string match DECAP* $cell]} {
        continue
    } elseif {[string match spare_* $name]} {
        set class "spares"
    } elseif {[string match TAPCELL* $cell]} {
        set class "taps"
    } elseif {[string match ICG* $cell]} {
        set class "clock gates"
    } elseif {[regexp {^(clkbuf|clkload|sram_clock)} $name]} {
        set class "clock tree"
    } elseif {[string match hold* $name]} {
        set class "hold buffers"
    } elseif {[regexp {^(rebuffer|split|remap|gate_clone|wire|max_length|load_slew|max_cap|fanout)} $name]} {
        set class "repair and buffering"
    } elseif {[regexp {^(input|output)\d} $name]} {
        set class "port buffers"
    } elseif {[regexp {^scan_} $name]} {
        set class "scan buffers"
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $cell]} {
        set class "registers"
        set unit [expr {[regexp {^(u_[a-z_]+?)\d*\.} $name -> prefix] ? $prefix : "level"}]
        count units $unit $area
    } else {
        set class "logic"
    }
    count classes $class $area
}

set total 0.0
dict for {class figures} $classes {
    if {$class ne "SRAM macros"} { set total [expr {$total + [lindex $figures 1]}] }
}
set macros [lindex [dict get $classes "SRAM macros"] 1]
set channel [open $build_dir/reports/area_$::env(STAGE_IN).txt w]
if {$::env(STAGE_IN) eq "synth"} {
    puts $channel [format "%s at synth: cells %.1f um2, macros %.1f um2" $level $total $macros]
} else {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    puts $channel [format "%s at %s: core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
        $level $::env(STAGE_IN) $core_area $total $macros [expr {100.0 * ($total + $macros) / $core_area}]]
}
puts $channel [format "%-22s %7s %10s %7s" class cells um2 share]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] number sum
    if {$class eq "SRAM macros"} continue
    puts $channel [format "%-22s %7d %10.1f %6.1f%%" $class $number $sum [expr {100.0 * $sum / $total}]]
}
puts $channel "registers by unit"
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] number sum
    puts $channel [format "  %-20s %7d %10.1f" $unit $number $sum]
}
close $channel
