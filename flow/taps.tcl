source flow/load.tcl

# rows are cut back by the halo around each macro, so no cell sits against an SRAM's pins
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/save.tcl
