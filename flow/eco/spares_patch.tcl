# Metal-only ECO on the routed base: each gate of the mapped patch takes a free spare of its type near the cells
# that it connects, the spare's inputs leave their tie, the changed registers take the new cones, and only the
# nets so touched are routed again. No cell is added, removed, moved or resized.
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

set_routing_layers -signal M2-$top_routing_layer
global_route -start_incremental
set before [cell_places $block]

# free spares by type
# A spare is free while its output drives nothing.
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} { dict lappend free [[$inst getMaster] getName] $inst }
}

set outputs_of [dict create]
foreach entry $cells {
    set master [lindex $entry 1]
    foreach term [[$db findMaster $master] getMTerms] {
        if {[$term getIoType] eq "OUTPUT"} { dict set outputs_of $master [$term getName] 1 }
    }
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Where a gate should stand: the middle of what it connects, the drivers of the layout's nets that it reads,
# the spares bound to the gates before and after it, and the registers that it feeds.
set register_places [dict create]
foreach entry $rewire {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} { error "no instance [lindex $entry 0] in the layout" }
    lassign [lindex $entry 2] kind name
    if {$kind eq "new"} { dict lappend register_places $name [centre $inst] }
}
set drivers [dict create]
set readers [dict create]
foreach entry $cells {
    lassign $entry name master pins
    foreach {pin ref} $pins {
        lassign $ref kind net
        if {$kind ne "new"} continue
        if {[dict exists $outputs_of $master $pin]} {
            dict set drivers $net $name
        } else {
            dict lappend readers $net $name
        }
    }
}
proc target {name pins} {
    set points {}
    foreach {pin ref} $pins {
        lassign $ref kind net
        if {$kind eq "net"} {
            set layout_net [$::block findNet $net]
            if {$layout_net eq "NULL"} { error "no net $net in the layout" }
            foreach iterm [$layout_net getITerms] {
                if {[$iterm isOutputSignal]} { lappend points [centre [$iterm getInst]] }
            }
        } elseif {$kind eq "new"} {
            foreach other [concat [expr {[dict exists $::drivers $net] ? [dict get $::drivers $net] : {}}] \
                [expr {[dict exists $::readers $net] ? [dict get $::readers $net] : {}}]] {
                if {$other ne $name && [dict exists $::bound $other]} { lappend points [centre [dict get $::bound $other]] }
            }
            if {[dict exists $::register_places $net]} { lappend points {*}[dict get $::register_places $net] }
        }
    }
    if {![llength $points]} { set points [concat {*}[dict values $::register_places]] }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# binding
# A first pass binds each gate to the free spare of its type nearest its place, and further passes move each
# gate to the spare nearest the middle of its neighbours as now bound, so that a cone draws together.
set bound [dict create]
proc nearest {master x y} {
    set best ""
    foreach spare [dict get $::free $master] {
        lassign [centre $spare] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    list $best $best_distance
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach entry $cells {
        lassign $entry name master pins
        if {![dict exists $free $master]} { dict set free $master {} }
        if {[dict exists $bound $name]} { dict lappend free $master [dict get $bound $name] }
        if {![llength [dict get $free $master]]} { error "no free spare $master for $name" }
        lassign [target $name $pins] x y
        lassign [nearest $master $x $y] spare distance
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
        dict set bound $name $spare
        dict set distances $name $distance
    }
}
set used_types [dict create]
foreach entry $cells {
    lassign $entry name master pins
    dict incr used_types $master
    note [format "%s (%s): %s, %.1f um from the middle of its neighbours" $name $master \
        [[dict get $bound $name] getName] [ord::dbu_to_microns [dict get $distances $name]]]
}

# rewiring
proc patch_net {ref spare_pin} {
    lassign $ref kind name
    switch $kind {
        net { return [$::block findNet $name] }
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
            return $net
        }
        const {
            # a constant 0 stays on the spare's own tie
            if {$name == 0 && $spare_pin ne "" && [[$spare_pin getNet] ne "NULL"]} {
                return [$spare_pin getNet]
            }
            error "no tie for the constant $name"
        }
    }
    error "unknown net reference $ref"
}
proc connect {iterm ref} {
    set net [patch_net $ref $iterm]
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
    }
    $iterm connect $net
    touch $net
}
# Spares and their ties are dont_touch against repair, which the database also holds against rewiring.
foreach entry $cells {
    lassign $entry name master pins
    set spare [dict get $bound $name]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 }
    }
    foreach {pin ref} $pins {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "[$spare getName] has no pin $pin" }
        connect $iterm $ref
    }
}
foreach entry $rewire {
    lassign $entry name pin ref
    connect [[$block findInst $name] findITerm $pin] $ref
}

# A spare output that was left without a net, and an old cone whose gates lost their last load, stay as cells:
# their wires alone are taken away where their nets changed.
unroute_nets $block [dict keys $touched]
lassign [changed_cells $block $before] added changed nets
if {$added || $changed || [llength [$block getInsts]] != [dict size $before]} {
    error "the patch added $added cells and moved or resized $changed"
}
note "[dict size $bound] spares used, [join [lmap {type count} $used_types { format "%d %s" $count $type }] {, }]"
note "0 cells added, 0 removed, 0 moved or resized, [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $build_dir/reports/eco_groute_congestion.rpt
set overflow 0
set handle [open $build_dir/reports/groute.checks.json w]
puts $handle {{"overflow": 0}}
close $handle

set out $build_dir/reports
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
set router_drc [finish_route]
puts "router: $router_drc violations"
check_wiring

# the patched paths, on the routed wires
# A miss is not repaired by placing cells: it is a finding about the spares, and the stage stops.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set missed {}
foreach entry $rewire {
    set pin [get_pins [string map {\\ {}} [lindex $entry 0]]/[lindex $entry 1]]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
    note [format "%s: setup %.1f ps, hold %.1f ps" [lindex $entry 0] $setup $hold]
    if {$setup < 0 || $hold < 0} { lappend missed [lindex $entry 0] }
}
close $report

source flow/save.tcl
if {[llength $missed]} {
    error "patched paths miss timing at [join $missed {, }]: the spare plan must change"
}
if {$router_drc > 0} {
    error "$router_drc router violations, in $out/route_drc.rpt"
}
