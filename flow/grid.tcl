source flow/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
# Straps come in VDD and VSS pairs. The highest strap layer holds the block's supply pins, where the top's
# grid lands.
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach layer $strap_layers {
    lassign [dict get $strap_shapes $layer] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_connect -grid core -layers [list $lower $layer]
    set lower $layer
}

# SRAMs
# Their supply pins are M4 bars across the whole macro, which the M5 straps cross.
define_pdn_grid -name macros -macro -default -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

source flow/save.tcl
