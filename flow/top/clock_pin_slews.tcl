# CLOCK_PIN_STEP is partition (one partition alone, with its own constraints in
# func at the corner's role, which writes the edge at its clk port), top (the
# routed top with the partitions' timing views) or flat. The last two fail on a
# slower edge at a partition's clk pin, on a pin that carries no clk or reads no
# edge, and on a missing pin, input or figure.

set step $::env(CLOCK_PIN_STEP)
set corner $::env(FLAT_CORNER)
set root $::env(FLAT_ROOT)
set out $::env(CLOCK_PIN_OUT)
if {[info commands set_thread_count] ne ""} { set_thread_count $::env(THREADS) }

set failures 0
proc note {text} {
    puts "clock pin $::corner $::step: $text"
}
proc fail {text} {
    note "FAIL $text"
    incr ::failures
}
proc finish {} {
    note "$::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}
proc need {file} {
    if {![file exists $file]} {
        fail "missing input $file"
        finish
    }
    return $file
}

# latest rising and falling slew over the given pins, in ps; each pin must carry clk with an edge, since an
# unconnected or unclocked pin reads a slew of 0
proc latest_slews {pins} {
    if {![llength $pins]} { error "no pins" }
    set rise 0.0
    set fall 0.0
    foreach pin $pins {
        set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
        if {"clk" ni $clocks} { error "[get_full_name $pin] carries no clk" }
        with_output_to_variable text { report_slews -digits 3 $pin }
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> pin_rise pin_fall]} {
            error "no slew in: [string trim $text]"
        }
        set rise [expr {max($rise, $pin_rise)}]
        set fall [expr {max($fall, $pin_fall)}]
        if {$pin_rise <= 0 || $pin_fall <= 0} { error "[get_full_name $pin] has no edge: $pin_rise ps rise, $pin_fall ps fall" }
    }
    list $rise $fall
}

source [need $::env(FLAT_HOOKS)]
foreach lib $::env(FLAT_LIBS) { read_liberty [need $lib] }
set clock_tree_built 1

# the partition alone: the edge at its clk port, which the loads behind the port see
if {$step eq "partition"} {
    set level $::env(OWN_LEVEL)
    read_verilog [need $root/$level/final.v]
    link_design $level
    read_sdc [need $::env(CLOCK_PIN_CONSTRAINTS)/$level.sdc]
    set_propagated_clock [all_clocks]
    read_spef [need $root/$level/final_$corner.spef]
    delay_model $::env(FLAT_DELAY_MODEL)
    set loads [get_pins -quiet -of_objects [get_nets -quiet clk] -filter "direction == input"]
    if {[catch {latest_slews $loads} slews]} {
        fail "no edge at the clk port of $level: $slews"
        finish
    }
    lassign $slews rise fall
    set handle [open $out/assumed_${level}_$corner.txt w]
    puts $handle [format "%s %s %.3f %.3f" $level $corner $rise $fall]
    close $handle
    note [format "%s assumes %.2f ps rise, %.2f ps fall at its clk port" $level $rise $fall]
    finish
}

set partitions {u_bank0 wgs_bank u_bank1 wgs_bank u_bank2 wgs_bank u_bank3 wgs_bank u_dispatch wgs_dispatch}
if {$step eq "top"} {
    foreach level {wgs_bank wgs_dispatch} { read_liberty [need $root/$level/views/${level}_$corner.lib] }
    read_verilog [need $root/wgs_top/final.v]
} elseif {$step eq "flat"} {
    foreach level {wgs_bank wgs_dispatch wgs_top} { read_verilog [need $root/$level/final.v] }
} else {
    fail "no step $step"
    finish
}
link_design wgs_top
read_sdc [need $::env(CLOCK_PIN_CONSTRAINTS)/wgs_top_func.sdc]
set_propagated_clock [all_clocks]
read_spef [need $root/wgs_top/final_$corner.spef]
if {$step eq "flat"} {
    foreach {instance level} $partitions { read_spef -path $instance [need $root/$level/final_$corner.spef] }
}
delay_model $::env(FLAT_DELAY_MODEL)

set handle [open $out/${step}_$corner.txt w]
foreach {instance level} $partitions {
    set file [need $out/assumed_${level}_$corner.txt]
    set reader [open $file]
    set line [string trim [read $reader]]
    close $reader
    if {![regexp "^$level $corner (\[0-9.\]+) (\[0-9.\]+)$" $line -> assumed_rise assumed_fall]} {
        fail "cannot read the assumed edge in $file: $line"
        continue
    }
    set assumed [expr {max($assumed_rise, $assumed_fall)}]

    # Flat, the partition's pin is hierarchical, and the edge is read at the loads inside behind it, as alone.
    if {$step eq "top"} {
        set pins [get_pins -quiet $instance/clk]
    } else {
        set pins [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"]
        set pins [lmap pin $pins { expr {[get_property $pin is_hierarchical] ? [continue] : $pin} }]
    }
    if {[catch {latest_slews $pins} slews]} {
        fail "no edge at $instance/clk: $slews"
        continue
    }
    lassign $slews rise fall
    set edge [expr {max($rise, $fall)}]
    set text [format "%-10s %.2f ps rise, %.2f ps fall, against %.2f ps assumed by %s, margin %.2f ps" \
        $instance $rise $fall $assumed $level [expr {$assumed - $edge}]]
    puts $handle $text
    note $text
    if {$edge > $assumed} {
        fail [format "%s/clk: %.2f ps, slower than the %.2f ps that %s assumes" $instance $edge $assumed $level]
    }
}
close $handle
finish
