source flow/top/load.tcl
source flow/top/checks.tcl
load_checkpoint pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top cells: rails on M1 and M2, straps on M5 to M7, and the M8 and M9 mesh over the whole die
# M8 and M9 straps are 2.0 um wide, the deck's widest, and repeat every 6.0 um, because a bank's whole
# current spreads over these two layers from its middle to the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# cut pitches for the via spacing rules above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks: M7 straps across their M6 supply pins
define_pdn_grid -name banks -voltage_domains CORE -macro -instances {u_bank[0-3]} -halo 0
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# dispatch ends at M5, whose straps run in the same direction as M7: horizontal
# M6 straps join them
define_pdn_grid -name dispatch -voltage_domains CORE -macro -instances u_dispatch -halo 0
add_pdn_stripe -grid dispatch -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid dispatch -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_connect -grid dispatch -layers {M5 M6}
add_pdn_connect -grid dispatch -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid dispatch -layers {M7 M8}

# The straps keep clear of the port pins on the north and south edges and of
# dispatch's pins, which stand two tracks apart on its north and south edges:
# the grid is built around obstructions there, which go again after it. The
# rails beside dispatch stay, fed by the straps on either side of it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set band [ord::microns_to_dbu 1.0]
set dispatch [[$block findInst u_dispatch] getBBox]
set bands [list \
    [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}] {M1 M2 M3 M4 M5 M6 M7}] \
    [list [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax] {M1 M2 M3 M4 M5 M6 M7}] \
    [list [$dispatch xMin] [expr {[$dispatch yMin] - $band}] [$dispatch xMax] [$dispatch yMin] {M3 M4 M5 M6 M7}] \
    [list [$dispatch xMin] [$dispatch yMax] [$dispatch xMax] [expr {[$dispatch yMax] + $band}] {M3 M4 M5 M6 M7}]]
set pin_obstructions {}
foreach entry $bands {
    lassign $entry left bottom right top layers
    foreach layer $layers {
        lappend pin_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top]
    }
}

pdngen

foreach obstruction $pin_obstructions { odb::dbObstruction_destroy $obstruction }
check_power_grid -net VDD
check_power_grid -net VSS

write_checks pdn [dict create unconstrained_endpoints count_unconstrained unmatched_constraints count_unmatched \
    illegal_macros count_illegal_macros unconnected_supplies count_unconnected_supplies cells count_cells cell_area_um2 cell_area]

write_db $build/pdn.odb
write_def $build/pdn.def
