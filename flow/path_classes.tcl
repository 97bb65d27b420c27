# Classes of failing timing paths, by their start and end points, for the speed grade's baseline and the flat
# timing. A level is the partition alone, the top with its partitions as macros, or the flat design.
#   SRAM read    starts at an SRAM's clock pin
#   clock        ends at a clock gate's enable
#   boundary     starts or ends at a port of the level
#   top wire     starts and ends in different levels, or in the top's own logic (the top and flat timing)
#   winner tree  ends in the group compare, the group winners or the winner tree
#   key update   ends in the node update, the key builder or the key store
#   other        anything else, with the unit that it ends in

proc path_cell_master {pin_name} {
    set pins [get_pins -quiet $pin_name]
    if {![llength $pins]} { return "" }
    return [get_property [get_cells -of_objects $pins] ref_name]
}

# the unit of a point: the first level of the flat name below a partition copy, without the escape
proc path_unit {name} {
    set name [string trimleft $name \\]
    regsub {^(u_bank[0-3]|u_dispatch)/\\?} $name {} name
    regexp {^([A-Za-z0-9_]+)} $name -> unit
    return $unit
}

# the level instance of a point in the top or flat timing: a partition copy or top
proc path_level {name} {
    if {[regexp {^(u_bank[0-3]|u_dispatch)/} $name -> level]} { return $level }
    return top
}

proc path_class {start end {whole_die 0}} {
    if {[string match ICG* [path_cell_master $end]]} { return "clock" }
    if {[regexp {^(fakeram|fakeregfile)} [path_cell_master $start]]} { return "SRAM read" }
    if {[string first / $start] < 0 || [string first / $end] < 0} { return "boundary" }
    if {$whole_die} {
        if {[path_level $start] ne [path_level $end] || [path_level $end] eq "top"} { return "top wire" }
    }
    set unit [path_unit $end]
    if {$unit in {u_group_compare u_group_winners u_winner_tree}} { return "winner tree" }
    if {$unit in {u_node_update u_key_builder u_key_store}} { return "key update" }
    return "other ($unit)"
}

# Writes the failing endpoints of the paths from find_timing_paths by class: count, worst slack and total
# negative slack, in ps, and the worst endpoint of each class.
proc report_path_classes {paths channel {whole_die 0}} {
    set classes {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack >= 0} continue
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set class [path_class $start $end $whole_die]
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 $slack 0.0 "$start -> $end"]
        }
        lassign [dict get $classes $class] count worst total worst_path
        incr count
        set total [expr {$total + $slack}]
        if {$slack < $worst} { set worst $slack; set worst_path "$start -> $end" }
        dict set classes $class [list $count $worst $total $worst_path]
    }
    puts $channel [format "%-22s %9s %11s %13s  %s" class endpoints "worst (ps)" "total (ps)" "worst path"]
    foreach class [lsort [dict keys $classes]] {
        lassign [dict get $classes $class] count worst total worst_path
        puts $channel [format "%-22s %9d %11.1f %13.1f  %s" $class $count $worst $total $worst_path]
    }
    if {![dict size $classes]} { puts $channel "no failing endpoint" }
}
