# Spare cells for a later metal-only change, sourced after global placement and before the scan chains are
# stitched. A level sets spare_groups, spare_group (master and count, without the threshold suffix), spare_flop,
# spare_suffix and spare_tie_fanout.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}$::spare_suffix]
    if {$master eq "NULL"} { error "no spare master ${name}$::spare_suffix" }
    return $master
}

# group places
# One group stands at the centroid of each unit's registers, largest units first, since a change lands in a
# unit's logic near its registers. Groups beyond the units go on a grid over the core, and each place that
# falls in a macro's halo moves to the nearest free place.
set centroids [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} continue
    lassign [$inst getLocation] x y
    dict update centroids $unit entry {
        if {![info exists entry]} { set entry {0 0 0} }
        lassign $entry count sum_x sum_y
        set entry [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
}
set units {}
dict for {unit entry} $centroids {
    lassign $entry count sum_x sum_y
    lappend units [list $unit $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set units [lsort -integer -decreasing -index 1 [lsort -index 0 $units]]

set macro_boxes {}
set halo [ord::microns_to_dbu 2.0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc in_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
proc free_place {x y} {
    set step [ord::microns_to_dbu 1.0]
    set core [[ord::get_db_block] getCoreArea]
    for {set ring 0} {$ring < 400} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            foreach dy [list -$ring $ring [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {$px < [$core xMin] || $px > [$core xMax] - 4 * $step} continue
                if {$py < [$core yMin] || $py > [$core yMax] - 2 * $step} continue
                if {![in_macro $px $py]} { return [list $px $py] }
            }
        }
    }
    error "no free place for a spare group near $x $y"
}

set places {}
foreach unit [lrange $units 0 [expr {$spare_groups - 1}]] {
    lassign $unit name count x y
    lappend places [list $name {*}[free_place $x $y]]
}
set remaining [expr {$spare_groups - [llength $places]}]
if {$remaining > 0} {
    set columns [expr {int(ceil(sqrt($remaining)))}]
    set rows [expr {int(ceil(double($remaining) / $columns))}]
    for {set index 0} {$index < $remaining} {incr index} {
        set column [expr {$index % $columns}]
        set row [expr {$index / $columns}]
        set x [expr {[$core xMin] + int(([$core dx]) * ($column + 0.5) / $columns)}]
        set y [expr {[$core yMin] + int(([$core dy]) * ($row + 0.5) / $rows)}]
        lappend places [list grid {*}[free_place $x $y]]
    }
}

# the clock and scan enable that the spare flops share with the ungated flops
set clock_net ""
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
    }
    if {!$gated} {
        set clock_net $net
        break
    }
}
if {$clock_net eq ""} { error "spares: no ungated flop to take the clock from" }
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "spares: no net scan_en" }

# cells
# Each group has its own tie cells, one for every spare_tie_fanout inputs. Gates and ties are dont_touch, so
# that repair neither sizes nor buffers them. The flop stays free because the tree builder must take it as a
# sink, and it joins a scan chain like any other flop, which needs a net on its output.
set tie_master [spare_master TIELOx1]
foreach term [$tie_master getMTerms] {
    if {[$term getIoType] eq "OUTPUT"} { set tie_output [$term getName] }
}
set made 0
set group 0
foreach place $places {
    lassign $place unit x y
    set inputs {}
    set cells {}
    foreach {name count} $spare_group {
        set master [spare_master $name]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master spare_${group}_${name}_$copy]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                set term [$iterm getMTerm]
                if {[$term getSigType] in {POWER GROUND}} continue
                if {[$term getIoType] eq "INPUT"} { lappend inputs $iterm }
            }
        }
    }
    set flop [odb::dbInst_create $block [spare_master $spare_flop] spare_${group}_flop]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm QN] connect [odb::dbNet_create $block spare_${group}_flop_out]
    lappend inputs [$flop findITerm D]
    lappend cells $flop

    set tie_count [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master spare_${group}_tie_$tie]
        set net [odb::dbNet_create $block spare_${group}_tie_net_$tie]
        [$inst findITerm $tie_output] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend cells $inst
    }

    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$inst ne $flop} { set_dont_touch [get_cells [$inst getName]] }
        incr made
    }
    for {set tie 0} {$tie < $tie_count} {incr tie} { set_dont_touch [get_nets spare_${group}_tie_net_$tie] }
    puts [format "spares: group %d near %s at (%.1f %.1f), %d cells, %d ties" $group $unit \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $cells] $tie_count]
    incr group
}
puts "spares: $made cells in $group groups"
