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

# Pins lie on M4 tracks only if the macro's height on the die suits them, and a pin off its track left the
# router hundreds of spacing violations. Each macro moves down by whole rows until its pins are on track.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
proc onto_tracks {inst row_height} {
    global m4_origin m4_pitch
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set pin $iterm; break }
    }
    for {set tries 0} {$tries < 16} {incr tries} {
        set box [$pin getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($centre - $m4_origin) % $m4_pitch == 0} { return }
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y - [ord::microns_to_dbu $row_height]}]
    }
    error "[$inst getName]: no row puts its pins on the M4 tracks"
}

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
# The key SRAMs stand in the middle of the core, below the record row's halo, in pairs back to back, so that
# every pin edge faces the logic, and the pairs lie side by side with rows of logic between them. Their pins
# are three tracks apart, twice as dense as the record SRAMs', and two such edges facing each other across a
# pin channel left the router 600 violations there.
if {$middle_master ne ""} {
    set middle [macros_of $block $middle_master]
    set master [[$block findInst [lindex $middle 0]] getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set pairs [expr {[llength $middle] / 2}]
    set block_width [expr {$pairs * 2 * $width + ($pairs - 1) * $middle_gap}]
    set x [snap [expr {($core_left + $core_right - $block_width) / 2}] $site_width]
    set y [expr {($core_bottom + $core_top - $height) / 2}]
    set y [snap [expr {min($y, $row_bottom - 4 * $macro_halo - $height)}] $row_height]
    foreach {left right} $middle {
        place_macro -macro_name $left -location [list $x $y] -orientation R0
        place_macro -macro_name $right -location [list [expr {$x + $width}] $y] -orientation MY
        set x [snap [expr {$x + 2 * $width + $middle_gap}] $site_width]
    }
    puts [format "middle block: %d pairs of %s back to back at %.2f um" $pairs $middle_master $y]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    onto_tracks $inst $row_height
    $inst setPlacementStatus FIRM
}

source flow/save.tcl
