# After the outline

source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/scan_swap.tcl
