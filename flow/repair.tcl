source flow/load.tcl

estimate_parasitics -placement

# Setup at the slow corner, then hold at the fast one with a margin for the top's flat timing, which reads
# hold inside a block a few ps worse than the block alone.
repair_design
repair_timing -setup -setup_margin $setup_margin
# a level may pad hold with the kit's delay cells (hold_delay_cells)
if {[info exists hold_delay_cells]} { unset_dont_use $hold_delay_cells }
repair_timing -hold -hold_margin $hold_margin
# Hold repair puts its buffers at the driver of a net, where one may be too weak for all the loads (a BUFx2 on
# the write data of all eight record SRAMs reached 440 ps of slew). repair_design mends them, and hold is
# repaired again for what that takes back.
repair_design
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -violators

source flow/save.tcl
