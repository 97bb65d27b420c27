# times in ps, capacitance in fF
# MODE is func or shift, and SIGNOFF_ROLE the role of the corner: slow, typical or fast. The layout flow reads
# MODE=flow, which is func with scan_en left free, so that scan hops and the registers behind the clock gates
# get their hold repair in the same pass as the functional paths.
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} { set role $::env(SIGNOFF_ROLE) }

# A speed grade's own constraints (constraints/GRADE/) set ::grade(NAME) for each figure that differs at its clock,
# and then read this file. The released 1.05 GHz design sets none, and takes each figure's default here.
proc grade_figure {name default} {
    if {[info exists ::grade($name)]} { return $::grade($name) }
    return $default
}

# clock
if {$mode eq "shift"} { set period 10000 } else { set period [grade_figure period 952] }
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is a mode pin, low in functional operation and high for the whole of a scan shift
if {$mode ne "flow"} { set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en] }

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs come with a typical view only, so they take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {fakeram_256x128 fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {fakeram_256x128 fakeregfile_128x64}]

# port environment
# TIMING_VIEW is set while the block's timing views are written, which must not hold the driver's delay
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# links to the top
# These ports are registered on both sides, so the top and the bank take half the period each, unless a speed
# grade shares it otherwise (link_input and link_output: the top's part, in ps).
set link_inputs [get_ports {rst_n event_* pressure*}]
set link_outputs [get_ports {winner_* release_* descriptor_* refresh_request ready}]
set half [expr {$period / 2.0}]
set_input_delay {*}$outside -max [grade_figure link_input $half] $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max [grade_figure link_output $half] $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# scan ports
# The scan ports run from the north pins to the bank's port corner without a register at the top. They get the
# top's port budget (430 ps in, 475 ps out, or 40% of the shift period) plus the top's wire and repeaters on the
# way (scan_in_route, scan_out_route) and the lateness of the registers at the chain's ends against the top's,
# from which the top's budget counts (top_latency, early and late). All are the top's routed figures with a
# margin of about 20%, since the routes moved by up to 60 ps from one build of the top to the next. The routes
# reached 139 ps in and 194 ps out at SS, 82 and 139 ps at TT and 69 and 108 ps at FF, and the registers lay 9
# ps before to 11 ps after the top's. For hold the route is taken as nothing, since the top may add it later
# than it adds its clock.
set scan_in_route [dict get {slow 170 typical 125 fast 100} $role]
set scan_out_route [dict get {slow 230 typical 170 fast 135} $role]
set top_latency [dict get {slow {-15 20} typical {-15 20} fast {-15 20}} $role]
lassign $top_latency latency_early latency_late
if {$mode eq "shift"} {
    set scan_in_budget [expr {0.4 * $period}]
    set scan_out_budget [expr {0.4 * $period}]
} else {
    set scan_in_budget 430
    set scan_out_budget 475
}
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max [expr {$scan_in_budget + $scan_in_route - $latency_early}] $scan_inputs
set_input_delay {*}$outside -min [expr {-$latency_late}] $scan_inputs
# A speed grade may count part of the top's shortest route to the scan_in pins and from the scan_out pins for
# hold (scan_in_hold_route, scan_out_hold_route), as dispatch does on its cluster inputs; the released design
# counts none.
set scan_in_hold_route [dict get [grade_figure scan_in_hold_route {slow 0 typical 0 fast 0}] $role]
set_input_delay {*}$outside -min [expr {$scan_in_hold_route - $latency_late}] [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$scan_out_budget + $scan_out_route + $latency_late}] $scan_outputs
set scan_out_hold_route [dict get [grade_figure scan_out_hold_route {slow 0 typical 0 fast 0}] $role]
set_output_delay {*}$outside -min [expr {$latency_early + $scan_out_hold_route}] $scan_outputs

# The layout leaves scan_en free, so that its fan-out gets a buffer tree and hold repair. It switches only
# while the clock runs at the 10 ns shift period, and both sign-off modes hold it by case analysis, so in the
# layout its paths get ten cycles, with hold kept at the edge, as at the top.
if {$mode eq "flow"} {
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}
