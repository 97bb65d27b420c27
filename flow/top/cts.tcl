source flow/top/load.tcl
source flow/top/checks.tcl
load_checkpoint place
layout_settings

# Clock wires are estimated as routed on M5, since the platform's figure is
# for thin layers (51 ohm/um against 19 on M5).
set_wire_rc -clock -layer M5

# The partitions' clock pins are sinks whose insertion delay is the latency
# that their timing views give, here the earliest register of each view, since
# the port registers stand next to the clock pin. The tree reaches them that
# much earlier than the top's own registers.
if {![info exists cts_options]} { set cts_options {} }
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R {*}$cts_options
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
set reports $build/reports
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_clock_latency -include_internal_latency >> $reports/cts_skew.txt
report_partition_clocks $reports/cts_clock_pins.txt

write_checks cts [common_figures]

write_db $build/cts.odb
write_def $build/cts.def
