source flow/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# regions
# Each region holds its box to a lower density and, where it names modules, keeps their cells inside the box.
# A box may cover macros, which keep their own area.
foreach entry $regions {
    lassign $entry name prefixes shares density
    lassign $shares x0 y0 x1 y1
    set left [expr {$core_left + $x0 * $core_width}]
    set right [expr {$core_left + $x1 * $core_width}]
    set bottom [expr {$core_bottom + $y0 * $core_height}]
    set top [expr {$core_bottom + $y1 * $core_height}]
    create_blockage -region [list $left $bottom $right $top] -max_density [expr {round(100 * $density)}]
    puts [format "region %s: (%.1f %.1f) (%.1f %.1f) at %.0f%%" $name $left $bottom $right $top [expr {100 * $density}]]
    if {![llength $prefixes]} continue

    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach prefix $prefixes {
            if {[string match "$prefix.*" [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "region $name finds no cells of $prefixes"
    }
    puts "region $name: $members cells of $prefixes"
}

# port buffers, so that every port is driven or loaded by one cell next to its pin
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density

# The legalizer takes a blockage with a density limit for a full one, so the limits go once the cells are
# spread. The regions stay.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

if {[info exists spare_groups]} { source flow/spares.tcl }

# scan chains
# The flops are ordered along a path that sweeps the core in stripes of 20 rows, west to east and back, from
# south to north. The path is cut into chains of equal length, each a compact band. A scan_in port had no load
# until now, so it got no port buffer: it gets one at its pin here.
set stripe_height [expr {20 * [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set stripe [expr {int(([ord::dbu_to_microns $y] - $core_bottom) / $stripe_height)}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend flops [list $stripe $along [$inst getName] $inst]
}
set flops [lsort -integer -index 1 [lsort -index 2 $flops]]
set flops [lsort -integer -index 0 $flops]

set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
proc port_buffer {block master port} {
    set name "[string map {[ _ ] {}} [$port getName]]_buffer"
    set buffer [odb::dbInst_create $block $master $name]
    set box [$port getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A level that sets scan_end_at_port ends each chain on the flop nearest its scan_out pin among those clocked
# without a clock gate and not next to a port, taken out of its place in the sweep: in func the port's budget
# then has a flop near the mean clock arrival and near its pin. The registers next to the ports are clocked
# earliest, from the clock pin beside them, and the port's hold budget would not hold them.
proc next_to_port {inst} {
    foreach pin {D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {[$other getName] eq [$inst getName] || ![string match BUF* [[$other getMaster] getName]]} continue
            foreach side {A Y} {
                set far [[$other findITerm $side] getNet]
                if {$far ne "NULL" && [llength [$far getBTerms]]} { return 1 }
            }
        }
    }
    return 0
}
set chain_ends {}
if {[info exists scan_end_at_port] && $scan_end_at_port} {
    set taken {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach flop $flops {
            set inst [lindex $flop 3]
            if {[lsearch -exact $taken [$inst getName]] >= 0} continue
            set driver ""
            foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} continue
            if {[next_to_port $inst]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $flop
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "no ungated flop for scan_out\[$chain\]" }
        lappend taken [[lindex $best 3] getName]
        lappend chain_ends $best
        puts [format "scan chain %d ends on %s, %.1f um from its pin" $chain [[lindex $best 3] getName] \
            [ord::dbu_to_microns $best_distance]]
    }
    set kept {}
    foreach flop $flops {
        if {[lsearch -exact $taken [[lindex $flop 3] getName]] < 0} { lappend kept $flop }
    }
    set flops $kept
}

set count [llength $flops]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    if {[llength $chain_ends]} { lappend members [lindex $chain_ends $chain] }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set buffer [port_buffer $block $buffer_master $port]
    [$buffer findITerm A] connect [$port getNet]
    set net [odb::dbNet_create $block "[$buffer getName]_out"]
    [$buffer findITerm Y] connect $net
    foreach member $members {
        set inst [lindex $member 3]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # the RTL drives scan_out from a tie, through a port buffer that now takes the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set buffer ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    set loads 0
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
    }
    puts "scan chain $chain: [llength $members] flops"
}

source flow/save.tcl
