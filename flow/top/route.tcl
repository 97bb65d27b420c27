source flow/top/load.tcl
source flow/top/checks.tcl

set clock_tree_built 1
load_checkpoint groute
layout_settings
set_propagated_clock [all_clocks]

# A speed grade fills the gaps of the rows with decaps ahead of the router, since their M1 shapes would
# otherwise meet the wires.
if {[info exists decap_cells]} {
    filler_placement [concat $decap_cells $top_fill_cells]
    global_connect
}

set reports $build/reports
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [drt::detailed_route_num_drvs]

# A further call goes on from the wires that stand, and can open the knots
# that are left at the dense pins on dispatch's south edge.
for {set call 0} {$violations > 0 && $call < 3} {incr call} {
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set violations [drt::detailed_route_num_drvs]
}
puts "route: $violations violations left"

# the database is written before extraction, which drops the router's patches
write_db $build/route.odb
write_def $build/route.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/route_hold.rpt

write_checks route [dict merge [common_figures] [list \
    unrouted_nets count_unrouted \
    router_drc [list value $violations]]]
