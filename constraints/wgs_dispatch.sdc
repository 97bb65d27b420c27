# times in ps, capacitance in fF
# MODE is func or shift, and SIGNOFF_ROLE the role of the corner: slow, typical or fast. The layout flow reads
# MODE=flow, which is func with scan_en left free, so that scan hops and the registers behind the clock gates
# get their hold repair in the same pass as the functional paths.
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} { set role $::env(SIGNOFF_ROLE) }

# clock
if {$mode eq "shift"} { set period 10000 } else { set period 952 }
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is a mode pin, low in functional operation and high for the whole of a scan shift
if {$mode ne "flow"} { set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en] }

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs come with a typical view only, so they take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells fakeram_256x64]

# port environment
# TIMING_VIEW is set while the block's timing views are written, which must not hold the driver's delay
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The launch, completion and scan ports pass the top without a register. Each gets the top's port budget plus
# the top's wire and repeaters between dispatch and the top's pin, and the lateness of the dispatch registers
# against the top's own, from which the top's budget counts (top_latency, early and late: the top's clock
# latency to the dispatch clock pin plus dispatch's insertion delay, less what the top's tree balances). All
# three are assumed until the top's tree and repeaters are built, and must be checked against its layout. The
# launch and completion pins lie on the south edge right below dispatch (south_route, about 20 um and one
# buffer), the scan pins on the north edge (north_route, about 360 um of repeated M4 and M5). For hold the
# route is taken as nothing, since the top may add it later than it adds its clock.
set south_route [dict get {slow 30 typical 22 fast 15} $role]
set north_route [dict get {slow 120 typical 85 fast 60} $role]
set top_latency [dict get {slow {0 40} typical {0 30} fast {0 25}} $role]
lassign $top_latency latency_early latency_late

proc pass_through_inputs {ports budget route} {
    upvar outside outside latency_early early latency_late late
    set_input_delay {*}$outside -max [expr {$budget + $route - $early}] $ports
    set_input_delay {*}$outside -min [expr {-$late}] $ports
}

proc pass_through_outputs {ports budget route} {
    upvar outside outside latency_early early latency_late late
    set_output_delay {*}$outside -max [expr {$budget + $route + $late}] $ports
    set_output_delay {*}$outside -min $early $ports
}

# links to the top
# These ports are registered on both sides, so the top and dispatch take half the period each.
set link_inputs [get_ports {rst_n descriptor_* update_credit* config_*}]
set link_outputs [get_ports {pick_credit update_valid update_kind update_node* update_count*}]
set half [expr {$period / 2.0}]
set_input_delay {*}$outside -max $half $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $half $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# launch links
if {$mode eq "shift"} { set budget [expr {0.4 * $period}] } else { set budget 475 }
pass_through_inputs [get_ports launch*_credit] $budget $south_route
pass_through_outputs [get_ports {launch*_valid launch*_data*}] $budget $south_route

# completion links
if {$mode eq "shift"} { set budget [expr {0.4 * $period}] } else { set budget 520 }
pass_through_inputs [get_ports {completion*_valid completion*_data*}] $budget $south_route
pass_through_outputs [get_ports completion*_credit] $budget $south_route

# scan ports
if {$mode eq "shift"} { set budget [expr {0.4 * $period}] } else { set budget 430 }
pass_through_inputs [get_ports {scan_en scan_in*}] $budget $north_route
if {$mode eq "shift"} { set budget [expr {0.4 * $period}] } else { set budget 475 }
pass_through_outputs [get_ports scan_out*] $budget $north_route
