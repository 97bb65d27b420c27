source flow/load.tcl

set out $build_dir/reports
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_routing_layer
set router_drc [finish_route]
puts "router: $router_drc violations"
check_wiring

source flow/save.tcl
if {$router_drc > 0} {
    error "$router_drc router violations, in $out/route_drc.rpt"
}
