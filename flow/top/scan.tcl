# the top's own chains 18 and 19

proc port_net {name} {
    [[ord::get_db_block] findBTerm $name] getNet
}

# DFFHQN to SDFH of the same size and threshold, SI left open until stitching
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $scan_enable
        incr count
    }
    puts "scan: $count flops swapped"
}

# chains split at the median x, each ordered in rows of 10 um that run
# alternately east and west
proc stitch_scan_chains {first_chain} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [$box xMin] [$box yMin]]
    }
    set flops [lsort -integer -index 1 $flops]
    set half [expr {([llength $flops] + 1) / 2}]
    set band [expr {10 * $dbu}]
    foreach chain [list $first_chain [expr {$first_chain + 1}]] part [list [lrange $flops 0 $half-1] [lrange $flops $half end]] {
        set keyed {}
        foreach flop $part {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
        }
        set ordered [lsort -integer -index 1 -decreasing [lsort -integer -index 2 $keyed]]
        set net [port_net "scan_in\[$chain\]"]
        foreach entry $ordered {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        connect_scan_out $chain $net
        puts "scan: chain $chain has [llength $ordered] flops"
    }
}

# the RTL ties the output low until the chain is stitched: the tie cell goes
# and the last flop drives the port or its buffer
proc connect_scan_out {chain net} {
    set block [ord::get_db_block]
    set port_net [port_net "scan_out\[$chain\]"]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $port_net
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        $bterm disconnect
        $bterm connect $net
    }
    foreach iterm [$tie_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} { odb::dbNet_destroy $tie_net }
}
