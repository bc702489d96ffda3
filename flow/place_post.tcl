# After the first global placement

source [file dirname [info script]]/register_copies.tcl
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/scan_enable_tree.tcl

# Connect the supply pins of the cells added above
global_connect
