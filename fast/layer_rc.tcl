# Layer parasitics of the 122.88 MHz grade

# Start from the platform's wire values
source $::env(PLATFORM_DIR)/setRC.tcl

# Set each cut layer back to the technology LEF's resistance
# The platform sets the via layers to a tenth of the LEF's value. The
# sign-off extracts with the LEF's, so the grade's estimates, its repair and
# its extraction use them too.
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
set cut_ohms [dict create]
foreach line [split [read $lef] \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        if {![dict exists $cut_ohms $layer]} {
            dict set cut_ohms $layer $ohms
        }
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
        set cut 0
    }
}
close $lef
if {[dict size $cut_ohms] == 0} {
    error "layer_rc: no cut layer resistance in $::env(TECH_LEF)"
}

# Set them in kilohms, the resistance unit of the timing libraries
dict for {layer ohms} $cut_ohms {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}
puts "layer_rc: cut resistances from the technology LEF, [join [lmap {layer ohms} $cut_ohms {string cat "$layer $ohms"}] {, }] ohms"
