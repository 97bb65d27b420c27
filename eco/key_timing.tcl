foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design wgs_bank
read_sdc constraints/wgs_bank.sdc

# key builder paths of the synthesized bank, without wires
set keys [get_cells -quiet {u_key_builder.key*}]
if {[llength $keys] != 16} {
    puts "key timing: [llength $keys] key registers in $::env(NETLIST), 16 expected"
    exit 1
}
report_checks -path_delay max -to [get_pins -of_objects $keys -filter "direction == input"] -format full -digits 1

foreach name {u_key_builder.pressure_threshold* u_key_builder.depth_dominant* u_key_builder.pressure_level* u_bank_registers.refresh_request*} {
    set cells [get_cells -quiet $name]
    if {[llength $cells] == 0} {
        puts "key timing: no register $name"
        continue
    }
    report_checks -path_delay max -to [get_pins -of_objects $cells -filter "direction == input"] -format end -digits 1
}
