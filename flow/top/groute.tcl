source flow/top/load.tcl
source flow/top/checks.tcl

set clock_tree_built 1
load_checkpoint repair
layout_settings
set_propagated_clock [all_clocks]

# lower layers keep a share of their tracks for the detailed router
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
set reports $build/reports

global_route -congestion_report_file $reports/groute_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 25
detailed_placement
check_placement
global_connect

# routed again in full after the repair, which takes under a second here
utl::teeStringBegin
global_route -verbose -congestion_report_file $reports/groute_congestion.rpt
set route_log [utl::teeStringEnd]

estimate_parasitics -global_routing
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/groute_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 > $reports/groute_hold.rpt

# the router's congestion table ends with a row of totals, overflow in its last column
proc overflow {log} {
    set totals [regexp -all -inline -line {^Total\s.*$} $log]
    if {![llength $totals]} { error "no totals in the router's report" }
    lindex [lindex $totals end] end
}

write_checks groute [dict merge [common_figures] [list overflow [list overflow $route_log]]]

write_db $build/groute.odb
write_def $build/groute.def
