# Every signal pin takes its layer and shape from a released layout's DEF (PINS_FROM), so that a speed grade
# keeps the released pins exactly. Supply pins are the grid's.
proc copy_pins_from_def {def_file} {
    set block [ord::get_db_block]
    set handle [open $def_file]
    set text [read $handle]
    close $handle
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units] || ![regexp {PINS \d+ ;(.*)END PINS} $text -> pins]} {
        error "no units or pins in $def_file"
    }
    set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]
    set count 0
    foreach entry [regexp -all -inline {\- \S+ \+ NET [^;]*;} $pins] {
        if {[string match "*+ SPECIAL*" $entry]} continue
        regexp {^\- (\S+) } $entry -> name
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
            || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N } $entry -> status px py]} {
            error "pin $name in $def_file has no shape on one layer placed north"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "$def_file names a pin $name that this design lacks" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            [expr {round(($px + $x0) * $scale)}] [expr {round(($py + $y0) * $scale)}] \
            [expr {round(($px + $x1) * $scale)}] [expr {round(($py + $y1) * $scale)}]
        $bpin setPlacementStatus PLACED
        incr count
    }
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$count != $signals} { error "$def_file places $count pins of $signals" }
    puts "pins: $count placed as in $def_file"
}
