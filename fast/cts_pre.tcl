# Clock trunk and tree roots, 122.88 MHz grade

source $::env(FDE_ROOT)/flow/cts_pre.tcl

# Keep the scan enable tree's buffers at their placed sizes
# scan_en is left free in the flow, so its paths have slack to spare, and the
# repair behind the tree sized 646 of the tree's 648 buffers down to buf_1.
# One of them then drove 0.43 pF at 2.78 ns, over the Liberty's default
# limit of 2.507 ns, which the sign-off applies and the flow's timer does not.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
if {$kept == 0} {
    error "cts_pre: no scan enable tree buffers found"
}
puts "cts_pre: $kept scan enable tree buffers kept at their sizes"
