# Decoupling capacitance in the gaps of the rows, between the routed ECO and the fill (a speed grade's stage).
# Decaps carry M1 shapes beside their supply rails, so the router checks and mends the wires around them. Every
# decap is an even number of sites wide, so the plain fill goes in with them and takes what no decap fits.
source flow/load.tcl

set_routing_layers -signal M2-$top_routing_layer
global_route -start_incremental
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/decap_congestion.rpt
set overflow 0

set out $build_dir/reports
detailed_route -output_drc $out/decap_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
set router_drc [finish_route]
puts "router: $router_drc violations"
check_wiring

set decaps 0
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DECAP* $master]} { incr decaps }
    if {[string match FILLER* $master]} { incr fillers }
}
puts "decap: $decaps decaps, $fillers plain fillers"

source flow/save.tcl
if {$router_drc > 0} {
    error "$router_drc router violations, in $out/decap_drc.rpt"
}
