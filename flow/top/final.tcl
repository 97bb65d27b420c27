source flow/top/load.tcl
source flow/top/checks.tcl

set clock_tree_built 1
load_checkpoint fill
layout_settings
set_propagated_clock [all_clocks]

set reports $build/reports
# the router's own rules once more, with the fillers in
drt::check_drc -output_file $reports/final_drc.rpt
set handle [open $reports/final_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle

# the database and DEF are written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_R} \
    $build/final.v

# The kit has one set of extraction rules, so both corners get the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} { write_spef $build/final_$corner.spef }
foreach corner {ss ff} { read_spef -corner $corner $build/final_$corner.spef }

report_checks -corner ss -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/final_hold.rpt
report_checks -corner ss -path_delay max -format end -group_path_count 20 > $reports/final_timing.txt
report_worst_slack -max >> $reports/final_timing.txt
report_tns -max >> $reports/final_timing.txt
report_checks -corner ff -path_delay min -format end -group_path_count 10 >> $reports/final_timing.txt
report_worst_slack -min >> $reports/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_timing.txt
report_design_area >> $reports/final_timing.txt
report_clock_skew -setup > $reports/final_skew.txt
report_clock_skew -hold >> $reports/final_skew.txt
report_partition_clocks $reports/final_clock_pins.txt
report_partition_clock_slews $reports/final_clock_pin_slews.txt
report_passthrough $reports/final_passthrough.txt

write_checks final [dict merge [common_figures] [list \
    unrouted_nets count_unrouted \
    router_drc [list value $violations]]]
