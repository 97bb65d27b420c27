source flow/top/load.tcl
source flow/top/checks.tcl
source flow/top/scan.tcl
load_checkpoint pdn

layout_settings

global_placement -timing_driven -density 0.6

if {[info exists spare_groups]} { source flow/spares.tcl }
stitch_scan_chains 18

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
repair_timing -setup

# Timing-driven placement had already put a buffer on command_valid, so buffer_ports passed over it, and
# repair_timing then removed that buffer, which left the port on logic. Inputs are buffered again here, and
# buffer_ports passes over those that have a buffer; on outputs it would add a second one.
buffer_ports -inputs
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
set reports $build/reports
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 > $reports/place_hold.rpt
report_checks -corner ss -path_delay max -format end -group_path_count 20 > $reports/place_timing.txt
report_worst_slack -max >> $reports/place_timing.txt
report_tns -max >> $reports/place_timing.txt
report_checks -corner ff -path_delay min -format end -group_path_count 5 >> $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
report_design_area >> $reports/place_timing.txt

# links that pass the top without a register: the top's wire and buffer delay
# that the partitions' budgets have to allow for
set passing {
    {completion*_valid completion*_data[*] launch*_credit} u_dispatch/*
    {scan_in[*]} {u_bank*/scan_in[*] u_dispatch/scan_in[*]}
    u_dispatch/* {launch*_valid launch*_data[*] completion*_credit}
    {u_bank*/scan_out[*] u_dispatch/scan_out[*]} {scan_out[*]}
}
file delete $reports/place_passthrough.rpt
foreach {from to} $passing {
    set start [expr {[string match u_* $from] ? [get_pins $from] : [get_ports $from]}]
    set end [expr {[string match u_* [lindex $to 0]] ? [get_pins $to] : [get_ports $to]}]
    report_checks -corner ss -path_delay max -from $start -to $end -fields {cap slew} >> $reports/place_passthrough.rpt
}

write_checks place [common_figures]

write_db $build/place.odb
write_def $build/place.def
