# stand-in views of the partitions at their planned sizes, until they are hardened

set output [lindex $argv 0]
file mkdir $output

# planned outlines in um
set bank_size 176.0
set dispatch_size 90.0

# partition side of a port registered on both sides is half of the 952 ps period
set half_period 476.0

# ports that the top passes through without a register: a register next to the
# pin behind an internal clock tree of about 200 ps
set pass_output_delay 250.0
set pass_input_setup 150.0

# fast corner delays scaled from the slow ones
set fast_scale 0.6

# ports by name, width and direction
set bank_inputs {
    clk 1 rst_n 1 scan_en 1 scan_in 4
    event_valid 1 event_kind 3 event_node 11 event_field 8 event_data 40
    pressure 16
}
set bank_outputs {
    scan_out 4
    winner_valid 1 winner_key 16 winner_node 11
    release_valid 1 release_node 11
    descriptor_valid 1 descriptor_cancelled 1 descriptor_node 11
    descriptor_head 16 descriptor_count 16 descriptor_base 40
    descriptor_stride 16 descriptor_depth 8
    refresh_request 1 ready 1
}
set dispatch_north_inputs {
    clk 1 rst_n 1 scan_en 1 scan_in 2
    descriptor_valid 1 descriptor_cancelled 1 descriptor_node 13
    descriptor_head 16 descriptor_count 16 descriptor_base 40
    descriptor_stride 16 descriptor_depth 8
    update_credit 4 config_valid 1 config_address 8 config_data 16
}
set dispatch_north_outputs {
    scan_out 2 pick_credit 1
    update_valid 1 update_kind 1 update_node 13 update_count 16
}
set pass_through {scan_en scan_in scan_out launch* completion*}

proc bits {name width} {
    if {$width == 1} { return [list $name] }
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

proc expand {ports} {
    set names {}
    foreach {name width} $ports { lappend names {*}[bits $name $width] }
    return $names
}

proc is_pass {name} {
    foreach pattern $::pass_through {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# lef geometry
proc pin_rect {side position layer size} {
    set half [expr {$layer eq "M3" ? 0.009 : ($layer eq "M4" || $layer eq "M5" ? 0.012 : 0.016)}]
    set depth 0.2
    switch $side {
        east  { return [list [expr {$size - $depth}] [expr {$position - $half}] $size [expr {$position + $half}]] }
        north { return [list [expr {$position - $half}] [expr {$size - $depth}] [expr {$position + $half}] $size] }
        south { return [list [expr {$position - $half}] 0.0 [expr {$position + $half}] $depth] }
    }
}

proc lef_pin {channel name direction use layer rects} {
    puts $channel "  PIN $name"
    puts $channel "    DIRECTION $direction ;"
    puts $channel "    USE $use ;"
    puts $channel "    PORT"
    puts $channel "      LAYER $layer ;"
    foreach rect $rects { puts $channel [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$rect] }
    puts $channel "    END"
    puts $channel "  END $name"
}

proc on_track {value offset pitch} {
    expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}

# liberty
proc liberty_header {channel library} {
    puts $channel "library ($library) \{"
    puts $channel "  delay_model : table_lookup;"
    puts $channel "  time_unit : \"1ps\";"
    puts $channel "  voltage_unit : \"1V\";"
    puts $channel "  current_unit : \"1mA\";"
    puts $channel "  capacitive_load_unit (1, ff);"
    puts $channel "  pulling_resistance_unit : \"1kohm\";"
    puts $channel "  leakage_power_unit : \"1nW\";"
    puts $channel "  input_threshold_pct_rise : 50;"
    puts $channel "  input_threshold_pct_fall : 50;"
    puts $channel "  output_threshold_pct_rise : 50;"
    puts $channel "  output_threshold_pct_fall : 50;"
    puts $channel "  slew_lower_threshold_pct_rise : 10;"
    puts $channel "  slew_lower_threshold_pct_fall : 10;"
    puts $channel "  slew_upper_threshold_pct_rise : 90;"
    puts $channel "  slew_upper_threshold_pct_fall : 90;"
    puts $channel "  slew_derate_from_library : 1;"
    puts $channel "  nom_process : 1;"
    puts $channel "  nom_voltage : 0.7;"
    puts $channel "  nom_temperature : 25;"
    puts $channel "  voltage_map (VDD, 0.7);"
    puts $channel "  voltage_map (VSS, 0.0);"
}

proc scalar {channel group value} {
    puts $channel "        $group (scalar) \{ values (\"[format %.1f $value]\"); \}"
}

proc liberty_pin {channel name width direction scale} {
    if {$width == 1} {
        puts $channel "    pin ($name) \{"
    } else {
        puts $channel "    bus ($name) \{"
        puts $channel "      bus_type : bus_$width;"
    }
    puts $channel "      direction : $direction;"
    if {$name eq "clk"} {
        puts $channel "      clock : true;"
        puts $channel "      capacitance : 2.0;"
        puts $channel "    \}"
        return
    }
    if {$direction eq "input"} {
        set setup [expr {[is_pass $name] ? $::pass_input_setup : $::half_period}]
        puts $channel "      capacitance : 1.0;"
        puts $channel "      timing () \{"
        puts $channel "        related_pin : \"clk\";"
        puts $channel "        timing_type : setup_rising;"
        scalar $channel rise_constraint [expr {$setup * $scale}]
        scalar $channel fall_constraint [expr {$setup * $scale}]
        puts $channel "      \}"
        puts $channel "      timing () \{"
        puts $channel "        related_pin : \"clk\";"
        puts $channel "        timing_type : hold_rising;"
        scalar $channel rise_constraint 0.0
        scalar $channel fall_constraint 0.0
        puts $channel "      \}"
    } else {
        set delay [expr {[is_pass $name] ? $::pass_output_delay : $::half_period}]
        puts $channel "      max_capacitance : 60.0;"
        puts $channel "      timing () \{"
        puts $channel "        related_pin : \"clk\";"
        puts $channel "        timing_type : rising_edge;"
        scalar $channel cell_rise [expr {$delay * $scale}]
        scalar $channel cell_fall [expr {$delay * $scale}]
        scalar $channel rise_transition 20.0
        scalar $channel fall_transition 20.0
        puts $channel "      \}"
    }
    puts $channel "    \}"
}

proc write_liberty {file cell corner size inputs outputs scale} {
    set channel [open $file w]
    liberty_header $channel "${cell}_$corner"
    set widths {}
    foreach {name width} [concat $inputs $outputs] {
        if {$width > 1 && $width ni $widths} { lappend widths $width }
    }
    foreach width [lsort -integer $widths] {
        puts $channel "  type (bus_$width) \{"
        puts $channel "    base_type : array;"
        puts $channel "    data_type : bit;"
        puts $channel "    bit_width : $width;"
        set top_bit [expr {$width - 1}]
        puts $channel "    bit_from : $top_bit;"
        puts $channel "    bit_to : 0;"
        puts $channel "    downto : true;"
        puts $channel "  \}"
    }
    puts $channel "  cell ($cell) \{"
    set area [format %.1f [expr {$size * $size}]]
    puts $channel "    area : $area;"
    puts $channel "    is_macro_cell : true;"
    puts $channel "    dont_use : true;"
    puts $channel "    dont_touch : true;"
    puts $channel "    pg_pin (VDD) \{ pg_type : primary_power; voltage_name : VDD; \}"
    puts $channel "    pg_pin (VSS) \{ pg_type : primary_ground; voltage_name : VSS; \}"
    foreach {name width} $inputs { liberty_pin $channel $name $width input $scale }
    foreach {name width} $outputs { liberty_pin $channel $name $width output $scale }
    puts $channel "  \}"
    puts $channel "\}"
    close $channel
}

proc lef_header {channel cell size} {
    puts $channel "VERSION 5.8 ;"
    puts $channel "BUSBITCHARS \"\[\]\" ;"
    puts $channel "DIVIDERCHAR \"/\" ;"
    puts $channel "MACRO $cell"
    puts $channel "  CLASS BLOCK ;"
    puts $channel "  ORIGIN 0 0 ;"
    puts $channel "  FOREIGN $cell 0 0 ;"
    puts $channel [format "  SIZE %.3f BY %.3f ;" $size $size]
    puts $channel "  SYMMETRY X Y ;"
}

# bank: signal pins on M4 along the east edge from its south end, supply straps on M6
set bank_pins [concat [expand $bank_inputs] [expand $bank_outputs]]
set channel [open $output/wgs_bank.lef w]
lef_header $channel wgs_bank $bank_size
set y [on_track 2.0 0.012 0.048]
foreach name $bank_pins {
    set direction [expr {$name in [expand $bank_inputs] ? "INPUT" : "OUTPUT"}]
    set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
    lef_pin $channel $name $direction $use M4 [list [pin_rect east $y M4 $bank_size]]
    set y [expr {$y + 0.144}]
}
set strap_width 0.544
set strap_pitch 10.8
foreach net {VDD VSS} offset {5.0 10.4} use {POWER GROUND} {
    set rects {}
    for {set y $offset} {$y + $strap_width < $bank_size} {set y [expr {$y + $strap_pitch}]} {
        lappend rects [list 0.0 $y $bank_size [expr {$y + $strap_width}]]
    }
    lef_pin $channel $net INOUT $use M6 $rects
}
puts $channel "  OBS"
foreach layer {M1 M2 M3 M5} {
    puts $channel "    LAYER $layer ;"
    puts $channel [format "      RECT 0.000 0.000 %.3f %.3f ;" $bank_size $bank_size]
}
puts $channel "    LAYER M4 ;"
puts $channel [format "      RECT 0.000 0.000 %.3f %.3f ;" [expr {$bank_size - 0.4}] $bank_size]
puts $channel "    LAYER M6 ;"
set bottom 0.0
for {set y 5.0} {$y + $strap_width < $bank_size} {set y [expr {$y + $strap_pitch / 2}]} {
    if {$y - 0.1 > $bottom} { puts $channel [format "      RECT 0.000 %.3f %.3f %.3f ;" $bottom $bank_size [expr {$y - 0.1}]] }
    set bottom [expr {$y + $strap_width + 0.1}]
}
puts $channel [format "      RECT 0.000 %.3f %.3f %.3f ;" $bottom $bank_size $bank_size]
puts $channel "  END"
puts $channel "END wgs_bank"
puts $channel "END LIBRARY"
close $channel

# dispatch: partition links on the north edge, cluster links on the south edge
# in four groups west to east, supply straps on M5
set north_pins [concat [expand $dispatch_north_inputs] [expand $dispatch_north_outputs]]
set dispatch_inputs [expand $dispatch_north_inputs]
set dispatch_input_ports $dispatch_north_inputs
set dispatch_output_ports $dispatch_north_outputs
set channel [open $output/wgs_dispatch.lef w]
lef_header $channel wgs_dispatch $dispatch_size
set x [on_track [expr {$dispatch_size / 2 - [llength $north_pins] * 0.192 / 2}] 0.012 0.048]
foreach name $north_pins {
    set direction [expr {$name in $dispatch_inputs ? "INPUT" : "OUTPUT"}]
    set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
    lef_pin $channel $name $direction $use M5 [list [pin_rect north $x M5 $dispatch_size]]
    set x [expr {$x + 0.192}]
}
set quarter [expr {$dispatch_size / 4}]
for {set cluster 0} {$cluster < 4} {incr cluster} {
    set cluster_inputs [concat [list launch${cluster}_credit completion${cluster}_valid] [bits completion${cluster}_data 64]]
    set cluster_outputs [concat [list launch${cluster}_valid] [bits launch${cluster}_data 128] [list completion${cluster}_credit]]
    lappend dispatch_input_ports launch${cluster}_credit 1 completion${cluster}_valid 1 completion${cluster}_data 64
    lappend dispatch_output_ports launch${cluster}_valid 1 launch${cluster}_data 128 completion${cluster}_credit 1
    set names [concat $cluster_inputs $cluster_outputs]
    set half [expr {[llength $names] / 2}]
    set m3_x [on_track [expr {$cluster * $quarter + 1.0}] 0.009 0.036]
    set m5_x [on_track [expr {$cluster * $quarter + 1.0}] 0.012 0.048]
    set index 0
    foreach name $names {
        set direction [expr {$name in $cluster_inputs ? "INPUT" : "OUTPUT"}]
        if {$index < $half} {
            lef_pin $channel $name $direction SIGNAL M3 [list [pin_rect south $m3_x M3 $dispatch_size]]
            set m3_x [expr {$m3_x + 0.144}]
        } else {
            lef_pin $channel $name $direction SIGNAL M5 [list [pin_rect south $m5_x M5 $dispatch_size]]
            set m5_x [expr {$m5_x + 0.192}]
        }
        incr index
    }
}
set strap_width 0.504
foreach net {VDD VSS} offset {5.0 10.4} use {POWER GROUND} {
    set rects {}
    for {set x $offset} {$x + $strap_width < $dispatch_size} {set x [expr {$x + $strap_pitch}]} {
        lappend rects [list $x 1.0 [expr {$x + $strap_width}] [expr {$dispatch_size - 1.0}]]
    }
    lef_pin $channel $net INOUT $use M5 $rects
}
puts $channel "  OBS"
foreach layer {M1 M2 M4} {
    puts $channel "    LAYER $layer ;"
    puts $channel [format "      RECT 0.000 0.000 %.3f %.3f ;" $dispatch_size $dispatch_size]
}
puts $channel "    LAYER M3 ;"
puts $channel [format "      RECT 0.000 0.400 %.3f %.3f ;" $dispatch_size [expr {$dispatch_size - 0.4}]]
puts $channel "    LAYER M5 ;"
set left 0.0
for {set x 5.0} {$x + $strap_width < $dispatch_size} {set x [expr {$x + $strap_pitch / 2}]} {
    if {$x - 0.1 > $left} { puts $channel [format "      RECT %.3f 0.400 %.3f %.3f ;" $left [expr {$x - 0.1}] [expr {$dispatch_size - 0.4}]] }
    set left [expr {$x + $strap_width + 0.1}]
}
puts $channel [format "      RECT %.3f 0.400 %.3f %.3f ;" $left $dispatch_size [expr {$dispatch_size - 0.4}]]
puts $channel "  END"
puts $channel "END wgs_dispatch"
puts $channel "END LIBRARY"
close $channel

foreach corner {ss ff} scale [list 1.0 $fast_scale] {
    write_liberty $output/wgs_bank_$corner.lib wgs_bank $corner $bank_size $bank_inputs $bank_outputs $scale
    write_liberty $output/wgs_dispatch_$corner.lib wgs_dispatch $corner $dispatch_size $dispatch_input_ports $dispatch_output_ports $scale
}
