source flow/load.tcl

set_routing_layers -signal M2-$top_routing_layer
# Without -allow_congestion the route stops on overflow, and the cause is to be found in the congestion report.
global_route -congestion_report_file $build_dir/reports/groute_congestion.rpt
set overflow 0

# timing on the routes' own wires, and the repairs routed in again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_delay_cells]} { unset_dont_use $hold_delay_cells }
repair_timing -hold -hold_margin $hold_margin
# Hold repair puts its buffers at the driver of a net, where one may be too weak for all the loads (a BUFx2 on
# the write data of all eight record SRAMs reached 440 ps of slew). repair_design mends them, and hold is
# repaired again for what that takes back.
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion.rpt

check_placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -violators

source flow/save.tcl
