# Placed netlist for the equivalence check

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Take off the scan outputs, which the RTL ties low and the chains now drive
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Free the cells and nets that the layout holds dont_touch, such as the
# scan output buffers, since a chain can end on a register copy whose loads
# move to its original below
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Driver instance of a net, or NULL
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Net of an instance pin, or NULL
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

# Net ahead of any chain of buffers, delay cells and inverters, which repair
# puts in, with the number of inversions on the way
proc root_net {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            incr inversions
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            break
        }
        set net [pin_net $driver A]
    }
    list $net [expr {$inversions % 2}]
}

# Two input nets carry the same value: one net behind buffers and an even
# or odd number of inverters on both, or both tied high
proc same_value {copy_net original_net} {
    lassign [root_net $copy_net] copy_root copy_parity
    lassign [root_net $original_net] original_root original_parity
    if {$copy_root eq "NULL" || $original_root eq "NULL"} {
        return 0
    }
    if {$copy_parity != $original_parity} {
        return 0
    }
    if {$copy_root eq $original_root} {
        return 1
    }
    set copy_driver [driver_of $copy_root]
    set original_driver [driver_of $original_root]
    if {$copy_driver eq "NULL" || $original_driver eq "NULL"} {
        return 0
    }
    if {[[$copy_driver getMaster] getName] eq "sg13g2_tiehi" && [[$original_driver getMaster] getName] eq "sg13g2_tiehi"} {
        return 1
    }

    # Two copies of one register, or a copy and its original, which every
    # copy is checked to equal
    expr {[original_of [$copy_driver getName]] eq [original_of [$original_driver getName]] &&
          [regexp {_copy[0-9]+} "[$copy_driver getName] [$original_driver getName]"]}
}

# Name of the register that a copy, or a copy of a copy, was made from
proc original_of {name} {
    regsub -all {_copy[0-9]+} $name ""
}

# Fold register copies back into their originals
# The placement stage copies registers for the fanout limit. A copy that has
# its original's cell type, data, clock and reset holds the original's value in
# every cycle, so its loads move back to the original and the checker
# compares the netlist as synthesized. Any other copy stops the job.
set folded 0
foreach copy [$block getInsts] {
    set name [$copy getName]
    if {![regexp {_copy[0-9]+$} $name]} continue
    set original_name [original_of $name]
    set original [$block findInst $original_name]
    if {$original eq "NULL"} {
        puts "FAIL: $name has no original $original_name"
        exit 1
    }
    # Repair may size a copy or its original differently
    if {[regsub {_[0-9]+$} [[$copy getMaster] getName] ""] ne [regsub {_[0-9]+$} [[$original getMaster] getName] ""]} {
        puts "FAIL: $name is not the cell of $original_name"
        exit 1
    }
    foreach pin {D CLK RESET_B} {
        if {![same_value [pin_net $copy $pin] [pin_net $original $pin]]} {
            puts "FAIL: $name/$pin does not carry $original_name/$pin"
            exit 1
        }
    }
    set original_q [pin_net $original Q]
    set copy_q [pin_net $copy Q]
    foreach iterm [$copy_q getITerms] {
        if {[$iterm getInst] eq $copy} continue
        $iterm disconnect
        $iterm connect $original_q
    }
    odb::dbInst_destroy $copy
    incr folded
}
puts "equivalence netlist: $folded register copies folded into their originals"

# Logic cells only, without supply pins
write_verilog $::env(NETLIST)
