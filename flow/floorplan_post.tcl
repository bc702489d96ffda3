# After the outline

# Pins by edge, or where a build repeats an earlier layout's pins
if {[info exists ::env(FDE_PINS_TCL)]} {
    source $::env(FDE_PINS_TCL)
} else {
    source [file dirname [info script]]/pins.tcl
}
source [file dirname [info script]]/scan_swap.tcl
