source flow/top/load.tcl
source flow/top/checks.tcl
source flow/top/scan.tcl

read_verilog $build/synth.v
link_design wgs_top
read_constraints

# outline from the partition views
set block [ord::get_db_block]
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size wgs_bank] bank_width bank_height
lassign [master_size wgs_dispatch] dispatch_width dispatch_height

set channel 12.0
set keepout_size 40.0
set keepout_shift 42.0

# three columns: banks two high on each side, dispatch and the top logic between
set site_width 0.054
set row_height 0.270
# Rounded down to whole sites and rows, so that no channel grows past its 12 um.
# The partitions snap further down onto their pin tracks.
set die_width [expr {2 * $bank_width + $dispatch_width + 2 * $channel}]
set die_height [expr {2 * $bank_height + $channel}]
set die_width [expr {floor($die_width / $site_width + 1e-6) * $site_width}]
set die_height [expr {floor($die_height / $row_height + 1e-6) * $row_height}]
puts [format "die %.3f x %.3f um: banks %.2f x %.2f, dispatch %.2f x %.2f, channels %.1f" \
    $die_width $die_height $bank_width $bank_height $dispatch_width $dispatch_height $channel]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Pins of a macro mirrored in y land on tracks only if the macro uses one
# horizontal pin layer. Where place_macro refuses it for that reason, the macro
# is shifted so that the layer holding most of its pins is on track, and the
# pins of the other layer stay off track.
proc place_partition {name x y orientation} {
    if {![catch {place_macro -macro_name $name -location [list $x $y] -orientation $orientation} message]} return
    puts "floorplan: $message"
    set block [ord::get_db_block]
    set master [[$block findInst $name] getMaster]
    set counts {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {[$layer getDirection] ne "HORIZONTAL"} continue
                dict lappend counts [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set layer [lindex [lsort -stride 2 -index 1 -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $counts] 0]
    set centre [lindex [dict get $counts $layer] 0]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternY 0] origin count step
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bottom [expr {round($y * $dbu)}]
    set placed [expr {$orientation in {MX R180} ? $bottom + [$master getHeight] - $centre : $bottom + $centre}]
    set shift [expr {($origin - $placed) % $step}]
    set y [expr {double($bottom + $shift) / $dbu}]
    puts "floorplan: $name placed with its $layer pins on track at y $y"
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# partitions are mirrored, never rotated, so that each bank's port corner faces the die centre
set north [expr {$die_height - $bank_height}]
set east [expr {$die_width - $bank_width}]
place_partition u_bank0 0 $north R0
place_partition u_bank1 [expr {$east - $keepout_shift}] $north MY
place_partition u_bank2 0 0 MX

# The snap to the pin tracks can move a partition either way, so one that
# lands more than a channel from its west neighbour is asked again further west.
proc place_east_of {name west_edge x y orientation} {
    set step 0.024
    for {set try 0} {$try < 10} {incr try} {
        place_partition $name $x $y $orientation
        set left [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getBBox] xMin]]
        if {$left - $west_edge <= $::channel + 1e-6} return
        set x [expr {$x - $step}]
        [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
    }
    error "floorplan: $name stays [expr {$left - $west_edge}] um from its neighbour"
}

# dispatch stands one channel above the south edge, which keeps room for the
# cluster pins and their port buffers
place_east_of u_dispatch $bank_width [expr {$bank_width + $channel}] $channel R0

# u_bank3 follows dispatch as placed
set dispatch_right [ord::dbu_to_microns [[[$block findInst u_dispatch] getBBox] xMax]]
place_east_of u_bank3 $dispatch_right [expr {min($east, $dispatch_right + $channel)}] 0 R180

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# thermal monitor keep-out at the northeast corner
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} { create_obstruction -region $keepout -layer $layer }

# rows stop at the keep-out, so that neither taps nor fill land inside it
lassign $keepout keepout_left keepout_bottom
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($keepout_bottom * $dbu) || [$box xMax] <= round($keepout_left * $dbu)} continue
    set site [$row getSite]
    set x [$box xMin]
    set y [$box yMin]
    set sites [expr {int((round($keepout_left * $dbu) - $x) / [$site getWidth])}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# No rows within four rows of the north and south edges, so that no rail and
# no via down to one meets the port pins there
set edge_band [expr {4 * $row_height}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($edge_band * $dbu) || [$box yMax] > round(($die_height - $edge_band) * $dbu)} {
        odb::dbRow_destroy $row
    }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

swap_scan_flops

# supplies are joined with the grid, and timing waits for placement
write_checks floorplan [dict create unconstrained_endpoints count_unconstrained unmatched_constraints count_unmatched \
    illegal_macros count_illegal_macros cells count_cells cell_area_um2 cell_area]

write_db $build/floorplan.odb
write_def $build/floorplan.def
