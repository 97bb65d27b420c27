# Cell bookkeeping shared by the two ECO stages, the key change on the signed-off bank (flow/eco/patch.tcl) and the
# routed timing ECO of a speed grade (flow/route_eco.tcl): where the cells stand, legalizing only what an ECO added
# or changed, and the nets that must be routed again.

# Each cell's master and place, by name.
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Repair can nudge cells that it did not change, which an ECO must not move: every cell whose master is as before
# goes back to where it stood, in its orientation, and stays locked while the new and resized cells are legalized.
# A cell that repair resized and then put back can come out in R0, which a flipped row does not take.
proc legalize_changed {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [dict get $before $name] master x y orient
        if {$master ne [[$inst getMaster] getName]} continue
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    global_connect
}

# The cells added since `before`, the cells moved or resized, and the signal nets on their pins, in the order first
# met: {added changed nets}, with nets a dict whose keys are the net names.
proc changed_cells {block before} {
    set nets [dict create]
    set added 0
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
            incr changed
        } else {
            incr added
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [list $added $changed $nets]
}

# The wires of the named nets are taken away, for the router to join them again.
proc unroute_nets {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
