source flow/load.tcl

# every gap in the rows is filled, so the wells and implants run unbroken
filler_placement $fill_cells
global_connect
check_placement

source flow/save.tcl
