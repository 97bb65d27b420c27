source flow/top/load.tcl
source flow/top/checks.tcl

# port budgets count from the mean arrival at the registers once the tree is built
set clock_tree_built 1
load_checkpoint cts
layout_settings
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
# The hold margin leaves room for what extraction takes off the estimate,
# which was up to 12 ps on this layout.
repair_timing -hold -hold_margin 25
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
set reports $build/reports
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/repair_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/repair_hold.rpt
report_partition_clocks $reports/repair_clock_pins.txt

write_checks repair [common_figures]

write_db $build/repair.odb
write_def $build/repair.def
