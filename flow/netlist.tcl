source flow/load.tcl

# the placed netlist, for a check before the level is routed
write_verilog $::env(OUT)
