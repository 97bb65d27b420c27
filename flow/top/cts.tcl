source flow/top/load.tcl
source flow/top/checks.tcl
load_checkpoint place
layout_settings

# Clock wires are estimated as routed on M5, since the platform's figure is
# for thin layers (51 ohm/um against 19 on M5).
set_wire_rc -clock -layer M5

# The partitions' clock pins are sinks whose insertion delay is the latency
# that their timing views give, here that of each partition's port registers,
# so that they meet the top's registers. The tree reaches the pins that much
# earlier than the top's own registers.
# Buffers stand up to 150 um apart: at the default spacing the tree reached
# the top's registers 24 ps later, and every register of the die waits for that.
if {![info exists cts_options]} { set cts_options {} }
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -distance_between_buffers 150 {*}$cts_options
set_propagated_clock [all_clocks]

# The cluster links keep the one port buffer that stands next to dispatch's
# pin. Hold repair with its 25 ps margin put more buffers behind it on
# estimated wires: on the launch outputs, where the routed layout shows 60 ps
# of hold slack at FF, and on the cluster inputs, whose hold dispatch closes
# itself against the top's shortest route. Those buffers counted against
# dispatch's budget for these links.
set held 0
foreach port [get_ports {launch*_valid launch*_data[*] completion*_credit}] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set buffer [$iterm getInst]
        foreach held_net [list $net [[$buffer findITerm A] getNet]] {
            $held_net setDoNotTouch 1
            incr held
        }
    }
}
foreach port [get_ports {completion*_valid completion*_data[*] launch*_credit}] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![$iterm isInputSignal] || [[$buffer getMaster] isBlock]} continue
        foreach held_net [list $net [[$buffer findITerm Y] getNet]] {
            $held_net setDoNotTouch 1
            incr held
        }
    }
}
puts "cts: $held nets of the cluster links held from repair"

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
