# A routed level timed at another clock's constraints, setup at the slow corner: worst and total negative slack
# and the failing endpoints by class (flow/path_classes.tcl), into BASELINE_OUT. The speed grade's baseline
# times the released layouts so, before any layout of its own. BASELINE_LEVEL is a partition, read by the
# partitions' loader from its final database, or wgs_top, read with its partitions as macros.
set out $::env(BASELINE_OUT)
file mkdir [file dirname $out]
if {$::env(BASELINE_LEVEL) eq "wgs_top"} {
    source flow/top/load.tcl
    set clock_tree_built 1
    load_checkpoint final
    set_propagated_clock [all_clocks]
    read_spef -corner ss $build/final_ss.spef
    read_spef -corner ff $build/final_ff.spef
    set whole_die 1
} else {
    source flow/load.tcl
    read_spef $build_dir/final_ss.spef
    set whole_die 0
}
source flow/path_classes.tcl

set channel [open $out w]
with_output_to_variable text { report_worst_slack -max -digits 1 }
puts -nonewline $channel $text
with_output_to_variable text { report_tns -max -digits 1 }
puts -nonewline $channel $text
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts $channel "failing endpoints: [llength $paths]"
report_path_classes $paths $channel $whole_die
puts $channel ""
with_output_to_variable text { report_checks -path_delay max -group_path_count 3 -fields {fanout slew} -digits 1 }
puts -nonewline $channel $text
close $channel
