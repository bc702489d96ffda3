# Netlist from a DEF

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Leave out cells without function, which no simulation model covers
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "wrote $::env(NETLIST) from $::env(DEF_FILE)"
