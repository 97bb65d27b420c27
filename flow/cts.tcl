source flow/load.tcl

set block [ord::get_db_block]
set out $build_dir/reports

# SRAM clock pins
# They come off the clock net while the tree is built and go onto the nearest leaf of the register tree after.
# Left on, the tree builder puts them on a macro tree of their own that is clocked well ahead of the registers,
# and hold into the SRAMs then takes hundreds of buffers.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_pins $iterm }
}
if {![llength $sram_pins]} {
    error "no SRAM clock pin on [$clock_net getName]"
}
foreach iterm $sram_pins { $iterm disconnect }

clock_tree_synthesis -max_skew $clock_skew -max_slew $clock_slew

# Leaf nets are those whose buffer drives register clock pins, and their parents those that drive the leaf
# buffers. Every SRAM gets a buffer of its own beside its pins, so that it is as deep in the tree as the
# registers. An SRAM clock pin loads 25 fF, as much as 50 register pins, and two of them on a leaf net took its
# registers to 130 ps of slew at the typical corner. The record SRAMs have their clock pins at the far end of
# their pin channels, 80 um and more from any register. That wire gets a driver of its own, a sibling of the
# nearest leaf's parent buffer: hung on the parent net, it doubled the load of a BUFx4 and clocked that branch's
# registers 35 ps late, a port register among them.

# a net fed from the clock port through buffers alone, not from behind a clock gate
proc ungated {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

set leaves {}
set parents {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]] || ![ungated $net]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        dict set leaves [$net getName] [list $net $buffer]
        set parent [[$buffer findITerm A] getNet]
        dict lappend parents [$parent getName] [list $parent $buffer]
    }
}
if {![dict size $leaves] || ![dict size $parents]} {
    error "the tree has no leaf buffers"
}

proc nearest {entries x y} {
    set best ""
    set best_distance 0
    foreach entry $entries {
        lassign $entry net buffer
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    list $best $best_distance
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set groups {}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    # pins of one SRAM, or of a facing pair that shares its channel, share one buffer
    set joined 0
    dict for {key members} $groups {
        lassign [[lindex $members 0] getAvgXY] found gx gy
        if {abs($gx - $x) + abs($gy - $y) < [ord::microns_to_dbu 12.0]} {
            dict lappend groups $key $iterm
            set joined 1
            break
        }
    }
    if {!$joined} { dict set groups [dict size $groups] [list $iterm] }
}
set count 0
dict for {key members} $groups {
    set x 0
    set y 0
    foreach iterm $members {
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set parent_entries {}
    foreach {name entries} $parents { foreach entry $entries { lappend parent_entries $entry } }
    lassign [nearest $parent_entries $x $y] parent distance
    set feed_net $parent
    set driver ""
    foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set feed [odb::dbInst_create $block $buffer_master sram_clock_feed_buffer_$count]
        set feed_net [odb::dbNet_create $block sram_clock_feed_$count]
        $feed_net setSigType CLOCK
        [$feed findITerm A] connect [[$driver findITerm A] getNet]
        [$feed findITerm Y] connect $feed_net
        lassign [$driver getLocation] fx fy
        $feed setLocation $fx $fy
        $feed setPlacementStatus PLACED
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    foreach iterm $members { $iterm connect $net }
    # beside the pins; legalizing finds the site
    $buffer setLocation $x [expr {$y - [ord::microns_to_dbu $sram_clock_drop]}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %d SRAM pins on %s, fed from %s %.1f um away" [llength $members] [$buffer getName] \
        [$feed_net getName] [ord::dbu_to_microns $distance]]
    incr count
}

# port buffers to their pins
# Global placement leaves a port buffer anywhere between its pin and its register, and repair moves it there
# again. An output pin driven over 80 um of wire reached 140 ps of slew and slowed the top's buffer behind it by
# 30 ps, a delay that no budget of this level sees. Each buffer goes to its pin and stays there, fixed, and the
# long wire on the register side is this level's to time and repair.
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set box [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
}
puts "ports: [llength $port_buffers] port buffers moved to their pins"

detailed_placement
foreach buffer $port_buffers { $buffer setPlacementStatus FIRM }
global_connect

estimate_parasitics -placement

# constraints again, with port budgets against the tree's mean arrival
set ::clock_tree_built 1
read_constraints

report_clock_skew > $out/cts_skew.txt
report_clock_skew -hold >> $out/cts_skew.txt
source flow/port_skew.tcl
report_port_skew $out/cts_port_skew.txt

source flow/save.tcl
