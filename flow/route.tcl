source flow/load.tcl

set out $build_dir/reports
# Signal wires start on M2. On M1 the router joined two vias on one horizontal cell pin with a short upright
# piece, which made the pin wider than the contact under it (V0.M1.AUX.3 in the kit's deck).
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
set router_drc [finish_route]
puts "router: $router_drc violations"
check_wiring

source flow/save.tcl
if {$router_drc > 0} {
    error "$router_drc router violations, in $out/route_drc.rpt"
}
