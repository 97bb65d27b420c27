# times in ps, loads in fF

# A speed grade's own constraints (constraints/GRADE/) set ::grade(NAME) for each figure that differs at its clock,
# and then read this file. The released 1.05 GHz design sets none, and takes each figure's default here.
proc grade_figure {name default} {
    if {[info exists ::grade($name)]} { return $::grade($name) }
    return $default
}

create_clock -name clk -period [grade_figure period 952] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is low in functional operation, and the scan muxes are timed on
# their functional input here and on their scan input in shift mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board side of every port
# TIMING_VIEW is set while the top's timing views are written, which must not hold the driver's delay
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# command link
set command_inputs [get_ports {command_valid command_data[*]}]
set_input_delay {*}$outside -max 430 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max 430 [get_ports command_ready]
set_output_delay {*}$outside -min 0 [get_ports command_ready]

# launch links
set launch_outputs [get_ports {launch*_valid launch*_data[*]}]
set_output_delay {*}$outside -max 475 $launch_outputs
set_output_delay {*}$outside -min 0 $launch_outputs
set_input_delay {*}$outside -max 475 [get_ports launch*_credit]
set_input_delay {*}$outside -min 0 [get_ports launch*_credit]

# completion links
set completion_inputs [get_ports {completion*_valid completion*_data[*]}]
set_input_delay {*}$outside -max 520 $completion_inputs
set_input_delay {*}$outside -min 0 $completion_inputs
set_output_delay {*}$outside -max 520 [get_ports completion*_credit]
set_output_delay {*}$outside -min 0 [get_ports completion*_credit]

# memory pressure
set_input_delay {*}$outside -max 380 [get_ports {pressure[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pressure[*]}]

# reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 430 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 475 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
