# After the outline, 122.88 MHz grade

source $::env(FDE_ROOT)/flow/floorplan_post.tcl

# Put every signal pin where release 1.0 has it
# The pin placer spreads each edge's pins by the netlist, which differs from
# release 1.0's, and moved 155 pins by up to 13.4 um. The modem top takes
# either grade, so the grade's pins are copied from release 1.0's placed DEF.
set def_file $::env(FDE_PIN_DEF)
if {![file exists $def_file]} {
    error "pins: no release 1.0 layout $def_file to copy the pins from"
}
set def [open $def_file]
set text [read $def]
close $def
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins
set block [ord::get_db_block]
set moved 0
foreach entry [regexp -all -inline {\n    - [^;]*;} $pins] {
    if {![regexp {^\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE (SIGNAL|CLOCK)} $entry -> name]} {
        continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
        || ![regexp {\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) N} $entry -> x y]} {
        error "pins: cannot read the place of $name in $def_file"
    }
    set name [string map {\\ ""} $name]
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: release 1.0 has pin $name, which the grade lacks"
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x + ($x0 + $x1) / 2.0) / $def_units}] [expr {($y + ($y0 + $y1) / 2.0) / $def_units}]] \
        -pin_size [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    incr moved
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
puts "pins: $moved signal pins placed as in $def_file"
