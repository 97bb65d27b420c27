# the level synthesized with every unit kept as a module, for its area by unit
source tools/synth.tcl
report_cell_usage > $out_dir/reports/synth_units.txt
