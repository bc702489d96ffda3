# Parasitics of the routed layout at each corner

# Copy a nominal SPEF file with its capacitance scaled
# The extraction rules are nominal. As in the sign-off timing, capacitance is
# taken 12% higher at the slow corner and 12% lower at the fast one.
proc corner_spef {nominal corner file} {
    set scale [dict get {slow 1.12 fast 0.88} [expr {[string match *fast* $corner] ? "fast" : "slow"}]]
    set in [open $nominal]
    set text [read $in]
    close $in
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "$nominal has no capacitance unit of 1 PF to scale"
    }
    set out [open $file w]
    puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $out
}

# Read the scaled parasitics into every scene of every mode
proc read_corner_parasitics {nominal folder} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set file $folder/[file rootname [file tail $nominal]]_$scene.spef
        corner_spef $nominal $scene $file
        read_spef -corner $scene $file
    }
}
