# A partition timed alone, as the flat timing compares it: its routed netlist and
# parasitics, its own constraints in the given mode and corner role, and the same
# delay model as the flat session. Writes the worst setup or hold slack of the
# paths that start and end at the partition's own registers, one line a check:
#   CHECK SLACK STARTPOINT ENDPOINT
# Exits 1 on a missing input or when no such path is found.

set level $::env(OWN_LEVEL)
set corner $::env(FLAT_CORNER)
set root $::env(FLAT_ROOT)
set constraints $::env(FLAT_OWN_CONSTRAINTS)
set out $::env(OWN_OUT)
if {[info commands set_thread_count] ne ""} { set_thread_count $::env(THREADS) }

proc need {file} {
    if {![file exists $file]} {
        puts "own $::level: missing input $file"
        exit 1
    }
    return $file
}

need $::env(FLAT_HOOKS)
source $::env(FLAT_HOOKS)

foreach lib $::env(FLAT_LIBS) { read_liberty [need $lib] }
read_verilog [need $root/$level/final.v]
link_design $level
set clock_tree_built 1
read_sdc [need $constraints/$level.sdc]
set_propagated_clock [all_clocks]
read_spef [need $root/$level/final_$corner.spef]
delay_model $::env(FLAT_DELAY_MODEL)

set handle [open $out w]
foreach check [dict get {ss {setup hold} tt setup ff hold} $corner] {
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "own $level: no $check path between the level's registers"
        exit 1
    }
    set path [lindex $paths 0]
    set line [format "%s %.3f %s %s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $handle $line
    puts "own $level $::env(MODE) $corner: $line"
}
close $handle
