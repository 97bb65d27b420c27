lassign $argv level file_list sdc out_dir threads

set_thread_count $threads

# standard cells first, since the first library sets the units (ps, fF)
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }

set_dont_use $::env(SYNTH_DONT_USE)

# sources, one a line, as the simulator's file lists hold them
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq "" || [string index $line 0] eq "-" || $line in $sources} continue
    lappend sources $line
}
close $handle
read_rtl -top $level {*}$sources

# modules whose cells the layout finds by name, for placement regions and later changes
if {$::env(KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$::env(KEEP_MODULES)
}

# registers as written, each holding the value of its source, so the layout pairs with the RTL
set_register_policy keep
set_keep_registers

# every SRAM of the plan stays, also one whose read data nothing uses yet
set_design_rules -same_polarity -keep_macros

# A speed grade's constraints (constraints/GRADE) read the released ones from constraints/.
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

# clock gates instantiated by the RTL stay, also where one is always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

# a level may ask for a longer search (SYNTH_EFFORT: low, medium, high or max)
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} { set effort $::env(SYNTH_EFFORT) }
synthesize -effort $effort -stages $out_dir/stages
report_results
report_results > $out_dir/reports/synth_results.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_estimate > $out_dir/reports/synth_estimate.txt
write_netlist -flat -paths $out_dir/synth.v
