# After the first global placement

source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/scan_enable_tree.tcl
