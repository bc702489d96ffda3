# Placed netlist for the equivalence check

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Take off the scan outputs, which the RTL ties low and the chains now drive
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Logic cells only, without supply pins
write_verilog $::env(NETLIST)
