source flow/load.tcl

estimate_parasitics -placement

# scan_en is held by case analysis in both modes, but it reaches every flop and still needs its buffer tree
repair_design -case_ports
repair_timing -setup

# Scan hops go straight from QN to SI. Repairs can move an SI behind the repeaters of a QN net, which only
# lengthens the hop; the SI goes back to the source net, and repeaters left without a load are removed. A port
# buffer stays.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set rewired 0
foreach inst $flops {
    set scan_in [$inst findITerm SI]
    set net [$scan_in getNet]
    set inverted 0
    set repeaters {}
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} break
        set source [[$driver findITerm A] getNet]
        if {[llength [$source getBTerms]]} break
        if {$kind eq "INV"} { set inverted [expr {!$inverted}] }
        lappend repeaters $driver
        set net $source
    }
    if {![llength $repeaters] || $inverted} continue
    $scan_in disconnect
    $scan_in connect $net
    incr rewired
    foreach repeater $repeaters {
        set output [[$repeater findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $repeater
            odb::dbNet_destroy $output
        }
    }
}
puts "scan: $rewired hops rewired to their source"

detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

source flow/save.tcl
