source flow/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc snap {value step} { expr {round($value / $step) * $step} }

# Pins of these SRAMs lie on the west edge of R0. A pair is MY on the left and R0 on the right, so the two pin
# edges face each other across a channel that both share. A soft blockage keeps the placer out of the channel
# and leaves it to the router, while taps and the odd legalized cell may still stand there.
proc place_pair {left right x y width height channel} {
    place_macro -macro_name $left -location [list $x $y] -orientation MY
    place_macro -macro_name $right -location [list [expr {$x + $width + $channel}] $y] -orientation R0
    create_blockage -region [list [expr {$x + $width}] $y [expr {$x + $width + $channel}] [expr {$y + $height}]] -soft
}

# north row
# The pairs are spread over the whole width, backs together, so the spare width goes into the pin channels and
# no strip of rows too narrow for a tap is left beside them.
set row [macros_of $block $row_master]
set master [[$block findInst [lindex $row 0]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set pairs [expr {[llength $row] / 2}]
set channel [expr {($core_right - $core_left - 2 * $pairs * $width) / $pairs}]
if {$channel < $pin_channel_min} {
    error [format "the %d %s need pin channels of %.2f um and have %.2f" [llength $row] $row_master $pin_channel_min $channel]
}
if {$pairs == 1} {
    set channel $pin_channel_min
}
set channel [expr {floor($channel / $site_width) * $site_width}]
set y [expr {floor(($core_top - $height) / $row_height) * $row_height}]
set x $core_left
foreach {left right} $row {
    place_pair $left $right $x $y $width $height $channel
    set x [expr {$x + 2 * $width + $channel}]
}
set row_bottom $y
puts [format "north row: %d pairs of %s, pin channels %.2f um, bottom at %.2f um" $pairs $row_master $channel $row_bottom]

# middle block
# The key SRAMs stand in facing pairs at the centre of the core, below the record row's halo.
if {$middle_master ne ""} {
    set middle [macros_of $block $middle_master]
    set master [[$block findInst [lindex $middle 0]] getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set pairs [expr {[llength $middle] / 2}]
    set block_width [expr {$pairs * (2 * $width + $pin_channel_min)}]
    set x [snap [expr {($core_left + $core_right - $block_width) / 2}] $site_width]
    set y [expr {($core_bottom + $core_top - $height) / 2}]
    set y [snap [expr {min($y, $row_bottom - 4 * $macro_halo - $height)}] $row_height]
    foreach {left right} $middle {
        place_pair $left $right $x $y $width $height $pin_channel_min
        set x [expr {$x + 2 * $width + $pin_channel_min}]
    }
    puts [format "middle block: %d pairs of %s at %.2f um" $pairs $middle_master $y]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

source flow/save.tcl
