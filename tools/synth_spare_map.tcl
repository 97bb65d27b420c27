lassign $argv cone out threads

set_thread_count $threads
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }

# only the spare cells' types, flops, clock gates and ties are left to map onto
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top spare_patch $cone
synthesize -goal area
report_cell_usage -flat
write_netlist -flat $out
