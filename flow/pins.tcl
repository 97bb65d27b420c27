source flow/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# The stretch of an edge that no macro shadows: macros within 5 um of the edge take their span away, and the
# longest free piece is left.
proc free_stretch {block edge low high} {
    set pieces [list [list $low $high]]
    set die [$block getDieArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        switch $edge {
            top { set near [expr {[$die yMax] - [$box yMax]}]; set span [list [$box xMin] [$box xMax]] }
            bottom { set near [expr {[$box yMin] - [$die yMin]}]; set span [list [$box xMin] [$box xMax]] }
            left { set near [expr {[$box xMin] - [$die xMin]}]; set span [list [$box yMin] [$box yMax]] }
            right { set near [expr {[$die xMax] - [$box xMax]}]; set span [list [$box yMin] [$box yMax]] }
        }
        if {[ord::dbu_to_microns $near] > 5.0} continue
        lassign [lmap value $span { ord::dbu_to_microns $value }] from to
        set cut {}
        foreach piece $pieces {
            lassign $piece a b
            if {$to <= $a || $from >= $b} { lappend cut $piece; continue }
            if {$from > $a} { lappend cut [list $a $from] }
            if {$to < $b} { lappend cut [list $to $b] }
        }
        set pieces $cut
    }
    set best {0 0}
    foreach piece $pieces {
        if {[lindex $piece 1] - [lindex $piece 0] > [lindex $best 1] - [lindex $best 0]} { set best $piece }
    }
    return $best
}

set placed {}
set horizontal {}
set vertical {}
foreach entry $pin_edges {
    lassign $entry edge layers stretch groups
    if {$edge in {left right}} {
        set low $die_bottom
        set high $die_top
        lappend horizontal {*}$layers
    } else {
        set low $die_left
        set high $die_right
        lappend vertical {*}$layers
    }
    lassign [free_stretch $block $edge $low $high] low high
    if {$stretch ne "all"} {
        set high [expr {min($high, $low + [lindex $stretch 1])}]
        set low [expr {$low + [lindex $stretch 0]}]
    }

    # each group takes a share of the stretch by its count of pins, in order from the low end
    set members {}
    set total 0
    foreach group $groups {
        set ports {}
        foreach pattern $group {
            foreach port [get_ports $pattern] {
                set name [get_full_name $port]
                if {$name ni $placed} { lappend ports $name; lappend placed $name }
            }
        }
        lappend members $ports
        incr total [llength $ports]
    }
    set at $low
    foreach ports $members {
        set length [expr {($high - $low) * [llength $ports] / double($total)}]
        set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $at [expr {$at + $length}]]
        puts [format "pins: %4d on %s from %.2f to %.2f um" [llength $ports] $edge $at [expr {$at + $length}]]
        set at [expr {$at + $length}]
    }
}

set missing {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} { lappend missing [get_full_name $port] }
}
if {[llength $missing]} {
    error "ports in no group: [lrange $missing 0 9]"
}

if {![llength $horizontal]} { set horizontal M4 }
if {![llength $vertical]} { set vertical M5 }
if {[info exists ::env(PINS_FROM)] && $::env(PINS_FROM) ne ""} {
    source flow/pins_from_def.tcl
    copy_pins_from_def $::env(PINS_FROM)
} else {
    place_pins -hor_layers [lsort -unique $horizontal] -ver_layers [lsort -unique $vertical]
}

source flow/save.tcl
