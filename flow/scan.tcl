source flow/load.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

# Every flop becomes the scan flop of the same size and threshold, under the same name. Both have only QN, so
# D, CLK and QN keep their nets. The masters differ in pin count, which odb's swap refuses, so the flop is
# made anew. SI is left open until the chains are stitched by location after global placement.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x\d)(_ASAP7_.*)$} $name -> edge size tail]} {
        if {[regexp {^(DFF|DHL|DLL)} $name]} { lappend plain [$inst getName] }
        continue
    }
    set scan_master [[ord::get_db] findMaster SDF${edge}${size}${tail}]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $name"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped"

global_connect

source flow/save.tcl
