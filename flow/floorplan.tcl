source flow/load.tcl

set block [ord::get_db_block]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The side is rounded up to whole rows, which are five sites high, so core and die are exactly square.
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_side [expr {sqrt(($growth * $cell_area + $macro_area) / $utilization)}]

# the row of facing SRAM pairs along the north edge must fit, with its pin channels
set row_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $row_master} {
        incr row_count
        set row_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    }
}
set row_side [expr {$row_count * $row_width + $row_count / 2 * $pin_channel_min}]
if {$row_side > $core_side} {
    puts [format "outline: the SRAM row needs %.2f um, more than the area gives" $row_side]
    set core_side $row_side
}
if {$frozen_outline ne ""} {
    set core_side [expr {$frozen_outline - 2 * $core_margin}]
    puts [format "outline: frozen at %.2f um" $frozen_outline]
}
set core_side [expr {ceil($core_side / $row_height) * $row_height}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "outline: cells %.1f um2 x %.2f, macros %.1f um2, at %.0f%% a core of %.2f um" \
    $cell_area $growth $macro_area [expr {100 * $utilization}] $core_side]

initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set die [$block getDieArea]
puts [format "die %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

source flow/save.tcl
