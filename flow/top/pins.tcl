source flow/top/load.tcl
source flow/top/checks.tcl
load_checkpoint floorplan

proc edges {inst} {
    set box [[[ord::get_db_block] findInst $inst] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
lassign [edges u_bank0] - bank0_bottom bank0_right
lassign [edges u_bank1] bank1_left
lassign [edges u_bank2] - - - bank2_top
lassign [edges u_dispatch] dispatch_left - dispatch_right

# command, clock, reset and scan above the middle column, between the north banks
set channel 12.0
set north_left [expr {$bank0_right + $channel}]
set north_right [expr {$bank1_left - $channel}]
set_io_pin_constraint -region top:$north_left-$north_right \
    -pin_names [get_ports {clk rst_n scan_en scan_in[*] scan_out[*] command_*}]

# cluster links below dispatch, one quarter of its width for each cluster, west to east
set quarter [expr {($dispatch_right - $dispatch_left) / 4}]
for {set cluster 0} {$cluster < 4} {incr cluster} {
    set left [expr {$dispatch_left + $cluster * $quarter}]
    set right [expr {$left + $quarter}]
    set_io_pin_constraint -region bottom:$left-$right \
        -pin_names [get_ports "launch${cluster}_* completion${cluster}_*"]
}

# memory pressure at the west end of the channel between u_bank0 and u_bank2
set_io_pin_constraint -region left:$bank2_top-$bank0_bottom -pin_names [get_ports pressure*]

if {[info exists ::env(PINS_FROM)] && $::env(PINS_FROM) ne ""} {
    source flow/pins_from_def.tcl
    copy_pins_from_def $::env(PINS_FROM)
} else {
    place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
}

write_checks pins [dict create unconstrained_endpoints count_unconstrained unmatched_constraints count_unmatched \
    illegal_macros count_illegal_macros cells count_cells cell_area_um2 cell_area]

write_db $build/pins.odb
write_def $build/pins.def
