source flow/top/load.tcl
source flow/top/checks.tcl

set clock_tree_built 1
load_checkpoint route
layout_settings
set_propagated_clock [all_clocks]

# plain fillers only, since decaps placed after routing can break spacing to wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# timing waits for the extraction of the final stage
set figures [dict remove [common_figures] setup_wns_ps setup_tns_ps hold_wns_ps]
write_checks fill [dict merge $figures [list unrouted_nets count_unrouted]]

write_db $build/fill.odb
write_def $build/fill.def
