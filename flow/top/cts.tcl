source flow/top/load.tcl
source flow/top/checks.tcl
load_checkpoint place
layout_settings

# Clock wires are estimated as routed on M5, since the platform's figure is
# for thin layers (51 ohm/um against 19 on M5).
set_wire_rc -clock -layer M5

# Each partition's clk pin gets a buffer of its own, placed against the pin
# before the tree is built, so that the tree builder counts its delay in the
# balance. The partitions are closed with clk driven from a BUFx2 at the pin,
# and leaves of the tree 16 to 62 um from the pins gave the banks a slower edge
# than that at every corner. The tree reaches the pin buffers a stage ahead of
# where it reached the pins, so the top's registers are clocked later too.
set pin_buffer BUFx12f_ASAP7_75t_R
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_width [[[ord::get_db] findMaster $pin_buffer] getWidth]
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_dispatch}
foreach partition $partitions {
    set inst [$block findInst $partition]
    set outline [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $buffer_width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $row_height / 2}]
    if {[$pin xMax] >= [$outline xMax]} {
        set x [$outline xMax]
    } elseif {[$pin xMin] <= [$outline xMin]} {
        set x [expr {[$outline xMin] - $buffer_width}]
    } elseif {[$pin yMax] >= [$outline yMax]} {
        set y [$outline yMax]
    } else {
        set y [expr {[$outline yMin] - $row_height}]
    }
    insert_buffer -buffer_cell $pin_buffer -load_pins [get_pins $partition/clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_pin_$partition -net_name clknet_pin_$partition
}
detailed_placement
foreach partition $partitions {
    set net [[[$block findInst $partition] findITerm clk] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set buffer [$iterm getInst]
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
        lassign [$buffer getLocation] x y
        puts [format "cts: %s drives %s/clk from %.2f %.2f um" [$buffer getName] $partition \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

# The partitions' pin buffers are sinks whose insertion delay is their own
# delay and the latency that the partition's timing view gives, here that of
# its port registers, so that they meet the top's registers. The tree reaches
# the pins that much earlier than the top's own registers.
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
report_partition_clock_slews $reports/cts_clock_pin_slews.txt

write_checks cts [common_figures]

write_db $build/cts.odb
write_def $build/cts.def
