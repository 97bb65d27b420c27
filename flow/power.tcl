source flow/load.tcl

# Power of the routed level at the typical corner, and the share of its hold buffers. Inputs toggle in one cycle
# of ten and the timer carries that activity through the logic, which serves to compare layouts of the level
# but is no workload.
read_spef $build_dir/final_tt.spef
set_power_activity -input -activity 0.1
report_power -digits 6 > $build_dir/reports/power_tt.txt
set hold [get_cells -quiet hold*]
set channel [open $build_dir/reports/power_tt.txt a]
if {[llength $hold]} {
    with_output_to_variable text { report_power -instances $hold -digits 9 }
    set total 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)\s+hold\S*$} $line -> power]} { set total [expr {$total + $power}] }
    }
    puts $channel [format "hold buffers: %d cells, %.1f uW" [llength $hold] [expr {$total * 1e6}]]
} else {
    puts $channel "hold buffers: 0 cells, 0.0 uW"
}
close $channel
