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
# three are the top's routed figures with a margin. The launch and completion pins lie on the south edge 12 um
# below dispatch, each behind one port buffer of the top (south_route: 56, 37 and 27 ps at SS, TT and FF). The
# scan pins are on the north edge, about 360 um of repeated M4 and M5 away (north_route: 157, 120 and 98 ps),
# and that route moved by up to 40 ps from one build of the top to the next. Dispatch's registers lay 14 ps
# before to 9 ps after the top's at SS and 8 ps either way at FF.
# For hold, the launch credit and completion inputs take the shortest of those routes (south_hold_route): 20.1,
# 15.0 and 11.2 ps at SS, TT and FF in the flat timing of release 1.1 (run dispatch-area), taken at 70% and
# rounded down, so that dispatch does not pad each of these bits for delay that the top's route already gives.
# The flat timing holds every such route of the top to at least this figure. The scan inputs keep no route for
# hold, since their route moved by 40 ps from one build of the top to the next.
set south_route [dict get {slow 62 typical 44 fast 32} $role]
set south_hold_route [dict get {slow 14 typical 10 fast 7} $role]
set north_route [dict get {slow 190 typical 145 fast 115} $role]
set top_latency [dict get {slow {-20 15} typical {-18 15} fast {-15 15}} $role]
lassign $top_latency latency_early latency_late

proc pass_through_inputs {ports budget route {hold_route 0}} {
    upvar outside outside latency_early early latency_late late
    set_input_delay {*}$outside -max [expr {$budget + $route - $early}] $ports
    set_input_delay {*}$outside -min [expr {$hold_route - $late}] $ports
}

proc pass_through_outputs {ports budget route} {
    upvar outside outside latency_early early latency_late late
    set_output_delay {*}$outside -max [expr {$budget + $route + $late}] $ports
    set_output_delay {*}$outside -min $early $ports
}

# links to the top
# These ports are registered on both sides, so the top and dispatch take half the period each, unless a speed
# grade shares it otherwise (link_input and link_output: the top's part, in ps).
set link_inputs [get_ports {rst_n descriptor_* update_credit* config_*}]
set link_outputs [get_ports {pick_credit update_valid update_kind update_node* update_count*}]
set half [expr {$period / 2.0}]
set_input_delay {*}$outside -max [grade_figure link_input $half] $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max [grade_figure link_output $half] $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# launch links
if {$mode eq "shift"} { set budget [expr {0.4 * $period}] } else { set budget 475 }
pass_through_inputs [get_ports launch*_credit] $budget $south_route $south_hold_route
pass_through_outputs [get_ports {launch*_valid launch*_data*}] $budget $south_route

# completion links
if {$mode eq "shift"} { set budget [expr {0.4 * $period}] } else { set budget 520 }
pass_through_inputs [get_ports {completion*_valid completion*_data*}] $budget $south_route $south_hold_route
pass_through_outputs [get_ports completion*_credit] $budget $south_route

# scan ports
if {$mode eq "shift"} { set budget [expr {0.4 * $period}] } else { set budget 430 }
pass_through_inputs [get_ports {scan_en scan_in*}] $budget $north_route
if {$mode eq "shift"} { set budget [expr {0.4 * $period}] } else { set budget 475 }
pass_through_outputs [get_ports scan_out*] $budget $north_route
# A speed grade may count part of the top's shortest route to the scan_in pins and from the scan_out pins for
# hold (north_hold_route, in and out); the released design counts none.
lassign [dict get [grade_figure north_hold_route {slow {0 0} typical {0 0} fast {0 0}}] $role] \
    north_in_hold_route north_out_hold_route
set_input_delay {*}$outside -min [expr {$north_in_hold_route - $latency_late}] [get_ports scan_in*]
set_output_delay {*}$outside -min [expr {$latency_early + $north_out_hold_route}] [get_ports scan_out*]

# The layout leaves scan_en free, so that its fan-out gets a buffer tree and hold repair. It switches only
# while the clock runs at the 10 ns shift period, and both sign-off modes hold it by case analysis, so in the
# layout its paths get ten cycles, with hold kept at the edge, as at the top.
if {$mode eq "flow"} {
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}
