lassign $argv file_list sdc out_dir threads

set_thread_count $threads

# standard cells first, since the first library sets the units (ps, fF); the
# partitions link to their views, read last
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }

# DFFHQx4 has no scan twin and the scan flops are swapped in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq "" || [string index $line 0] eq "-" || $line in $sources} continue
    lappend sources $line
}
close $handle
read_rtl -top wgs_top {*}$sources

# registers as written, each holding the value of its source, so the layout pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A speed grade's constraints (constraints/GRADE) read the released ones from constraints/.
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/reports/synth_results.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_estimate > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
write_netlist $out_dir/synth.v
