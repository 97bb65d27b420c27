source flow/load.tcl

estimate_parasitics -placement

# Setup at the slow corner, then hold at the fast one with a margin for the top's flat timing, which reads
# hold inside a block a few ps worse than the block alone.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

source flow/save.tcl
