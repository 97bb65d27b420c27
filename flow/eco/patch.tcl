source flow/load.tcl
source flow/eco_cells.tcl
source $build_dir/patch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $build_dir/reports/eco_patch.txt w]
proc note {text} {
    puts $::report $text
    puts "eco: $text"
}

remove_fillers
set_routing_layers -signal M2-$top_routing_layer
global_route -start_incremental

# where every cell stands before the change, to find the cells that the change adds, moves or resizes
set before [cell_places $block]

# nets
set touched [dict create]
set new_insts {}
set lost_loads {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}
proc tie_net {value} {
    set name [expr {$value ? "eco_tie_high" : "eco_tie_low"}]
    set net [$::block findNet $name]
    if {$net ne "NULL"} { return $net }
    set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::new_insts $inst
    set net [odb::dbNet_create $::block $name]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    return $net
}
proc patch_net {ref} {
    lassign $ref kind name
    switch $kind {
        const { return [tie_net $name] }
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { error "no net $name in the layout" }
            return $net
        }
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
            return $net
        }
    }
    error "unknown net reference $ref"
}
proc connect_pin {inst pin ref} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend ::lost_loads [$old getName]
    }
    set net [patch_net $ref]
    $iterm connect $net
    touch $net
}

# added registers, as the scan flops of their size
set scan_enable [$block findNet scan_en]
set added {}
foreach entry $added_registers {
    lassign $entry name master pins siblings
    if {![regexp {^DFF([HL])QN(x\d)(_ASAP7_.*)$} $master -> edge size tail]} {
        error "no scan twin for $master of $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}${size}${tail}] $name]
    lappend new_insts $inst
    lappend added [list $inst $siblings]
    [$inst findITerm SE] connect $scan_enable
}

# copied gates
foreach entry $cells {
    lassign $entry name master pins
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} { error "no cell $master" }
    lappend new_insts [odb::dbInst_create $block $cell_master $name]
}
foreach entry [concat $added_registers $cells] {
    lassign $entry name master pins
    set inst [$block findInst $name]
    foreach {pin ref} $pins { connect_pin $inst $pin $ref }
}

# changed registers and output ports take their new cones
foreach entry $rewire {
    lassign $entry name pin ref
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the layout" }
    connect_pin $inst $pin $ref
}
foreach entry $ports {
    lassign $entry name ref
    set port [$block findBTerm $name]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "output $name has no port buffer to take its new cone"
    }
    connect_pin $driver A $ref
}

# Removed registers leave their chain by joining its two sides, where the next flop's scan input hangs
# directly on the removed one's output.
foreach name $removed_registers {
    set inst [$block findInst $name]
    set scan_in [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            $iterm connect $scan_in
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { touch $net; lappend lost_loads [$net getName] }
    }
    odb::dbInst_destroy $inst
}

# dead gates
# Gates whose outputs no longer reach any load are removed, back through their fan-in, starting from the nets
# that lost a load.
proc is_logic {inst} {
    set name [[$inst getMaster] getName]
    expr {![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $name]}
}
set removed_cells 0
set removed_names $removed_registers
set work $lost_loads
while {[llength $work]} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads} continue
    if {$driver ne "" && ![is_logic $driver]} continue
    if {$driver ne ""} {
        set outputs_used 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set outputs_used 1 }
        }
        if {$outputs_used} continue
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && $other ne $net && [$iterm isInputSignal]} {
                touch $other
                lappend work [$other getName]
            }
        }
        lappend removed_names [$driver getName]
        odb::dbInst_destroy $driver
        incr removed_cells
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}

# The sign-off's frozen check takes the added registers and the swept cells as exceptions from this list,
# written for each start database, with the names as the check prints them.
set handle [open $build_dir/frozen_except.toml w]
puts $handle "# generated by flow/eco/patch.tcl: the registers that the patch adds, which join the clock tree,"
puts $handle "# and the cells of the old cones that it removes"
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach name [concat [lmap entry $added_registers { lindex $entry 0 }] [lsort $removed_names]] {
    puts $handle "    \"[string map {\\ {}} $name]\","
}
puts $handle "\]"
close $handle

# placement region
# The new cells go into the key builder's region, found from the group that holds its cells, or else the box
# around them.
set region_box ""
set builder_insts {}
foreach inst [$block getInsts] {
    if {[string match u_key_builder.* [$inst getName]] && [$inst isPlaced]} { lappend builder_insts $inst }
}
if {![llength $builder_insts]} { error "no placed cell of the key builder" }
set group [[lindex $builder_insts 0] getGroup]
if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
} else {
    set xs [lmap inst $builder_insts { [$inst getBBox] xMin }]
    set ys [lmap inst $builder_insts { [$inst getBBox] yMin }]
    set region_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
lassign $region_box left bottom right top
note [format "region (%.2f %.2f) (%.2f %.2f)" [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] \
    [ord::dbu_to_microns $right] [ord::dbu_to_microns $top]]

# Each new cell starts at the middle of the placed cells that it connects to, held inside the region, and
# joins the region's group so that legalizing keeps it there.
proc clamp {value low high} { expr {min(max($value, $low), $high)} }
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[dict exists $new_names [$neighbour getName]] || ![$neighbour isPlaced]} continue
            set box [$neighbour getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set x [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : ($left + $right) / 2}]
    set y [expr {[llength $ys] ? [tcl::mathop::+ {*}$ys] / [llength $ys] : ($bottom + $top) / 2}]
    $inst setLocation [clamp $x $left [expr {$right - [[$inst getMaster] getWidth]}]] \
        [clamp $y $bottom [expr {$top - [[$inst getMaster] getHeight]}]]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $inst }
}

# Unchanged cells are locked while the new ones are legalized, so that only new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# clock and scan of the added registers
# Each takes the clock net of the nearest register that shares its clock in the new netlist, and enters the
# scan chain just ahead of the nearest scan flop of the layout.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
        lappend scan_flops $inst
    }
}
foreach entry $added {
    lassign $entry inst siblings
    set best ""
    foreach name $siblings {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL"} continue
        if {$best eq "" || [distance $inst $sibling] < [distance $inst $best]} { set best $sibling }
    }
    if {$best eq ""} { error "no register in the layout to take the clock from for [$inst getName]" }
    set clock [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    touch $clock

    set next ""
    foreach flop $scan_flops {
        if {$next eq "" || [distance $inst $flop] < [distance $inst $next]} { set next $flop }
    }
    set next_scan_in [$next findITerm SI]
    set chain_net [$next_scan_in getNet]
    $next_scan_in disconnect
    [$inst findITerm SI] connect $chain_net
    $next_scan_in connect [[$inst findITerm QN] getNet]
    touch $chain_net
    touch [[$inst findITerm QN] getNet]
    note "[$inst getName]: clock from [$best getName], scan ahead of [$next getName]"
}

# timing
# Repair works on the new cells alone, which it may size, buffer and rebuild, while every cell of the signed-off
# layout is held by dont_touch. Cells that are neither new nor resized stay locked while they are legalized.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
# The placement estimate read 7 ps better than the routed layout, so setup is repaired with more in hand.
set eco_setup_margin [expr {$setup_margin + 25}]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
repair_timing -hold -hold_margin $hold_margin
foreach inst $held { $inst setDoNotTouch 0 }

# Repair can also nudge held cells off the rows' weak supply spots, which the frozen placement forbids: those go
# back to where they stood.
legalize_changed $block $before

lassign [changed_cells $block $before] added_count changed_count nets
foreach name [dict keys $nets] { dict set touched $name 1 }
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# rerouting
# The wires of every net whose pins changed are taken away, and the router joins them again.
unroute_nets $block [dict keys $touched]
note "$added_count cells added, $removed_cells removed, $changed_count moved or resized, [dict size $touched] nets rerouted"
close $report

global_route -end_incremental -congestion_report_file $build_dir/reports/eco_groute_congestion.rpt
# The route stops on overflow, so reaching here means none. Later stages read the figure from the global
# route's summary.
set overflow 0
set handle [open $build_dir/reports/groute.checks.json w]
puts $handle {{"overflow": 0}}
close $handle

set out $build_dir/reports
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
set router_drc [finish_route]
puts "router: $router_drc violations"
check_wiring

source flow/save.tcl
if {$router_drc > 0} {
    error "$router_drc router violations, in $out/route_drc.rpt"
}
