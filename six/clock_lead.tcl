# Clock lead of the 1024x64 macros

# Stage R of a 1024x64 macro needs its clock pin to arrive before its capture
# registers. Each macro's clock pin moves from its leaf to a buffer of its
# own, driven from the ancestor of that leaf whose arrival gives a lead
# within the window, and placed beside the pin. The lead is measured at the
# slow corner against the earliest capture register.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lead_low $::env(FDE_CLOCK_LEAD_MIN)
set lead_high $::env(FDE_CLOCK_LEAD_MAX)
set lead_master [$db findMaster $::env(FDE_CLOCK_LEAD_CELL)]
set scene [lindex [sta::scenes] 0]

proc pin_arrival {inst_name pin_name} {
    get_property [get_pins $inst_name/$pin_name] arrival_max_rise
}

proc capture_arrival {unit} {
    set earliest ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "${unit}_port.read_data_q*" [$inst getName]]} continue
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        set arrival [pin_arrival [$inst getName] CLK]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The macros in the order that the build gives, release 5.0's by default
# A later macro's chain loads the tree on which an earlier macro's lead was
# measured.
set lead_units {u_ring u_weight}
if {[info exists ::env(FDE_CLOCK_LEAD_ORDER)]} {
    set lead_units $::env(FDE_CLOCK_LEAD_ORDER)
}
foreach unit $lead_units {
    set macro ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
            set macro $inst
        }
    }
    if {$macro eq ""} {
        utl::error FLW 941 "No macro under $unit for the clock lead"
    }
    set clock_pin [$macro findITerm A_CLK]
    set leaf [$clock_pin getNet]
    set capture [capture_arrival $unit]
    if {$capture eq ""} {
        utl::error FLW 942 "No capture register ${unit}_port.read_data_q* for the clock lead"
    }
    set before [expr {$capture - [pin_arrival [$macro getName] A_CLK]}]

    # Collect the ancestors of the leaf, nearest first, up to the trunk's tap
    set ancestors {}
    set net $leaf
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        lappend ancestors $net
        if {[$net getName] eq "eq_clk_tap"} break
    }

    # Add the macro's own leaf buffer beside its clock pin, on the channel side
    set name ${unit}_clock_lead
    set buffer [odb::dbInst_create $block $lead_master $name]
    set lead_net [odb::dbNet_create $block ${name}_net]
    $lead_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $lead_net
    [$buffer findITerm X] connect $lead_net
    set pin_box [$clock_pin getBBox]
    set macro_box [$macro getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$lead_master getWidth] / 2}]
    set y [expr {[$pin_box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMax] + round(8.0 * $dbu) \
                 : [$macro_box yMin] - round(8.0 * $dbu) - [$lead_master getHeight]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Try the buffer on each ancestor, with each chain of small buffers ahead
    # of it, and keep the way whose lead lies nearest the window's centre.
    # The chains take back part of an ancestor's lead, and the macro's pin
    # keeps the leaf buffer's sharp slew.
    set ahead {}
    proc connect_way {ancestor pre} {
        upvar ahead ahead buffer buffer block block db db name name x x y y
        [$buffer findITerm A] disconnect
        foreach cell $ahead {
            set output [[$cell findITerm X] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
        }
        set ahead {}

        # Chain the buffers ahead of the leaf buffer, joined by '+'
        set source $ancestor
        foreach master [split $pre +] {
            set cell [odb::dbInst_create $block [$db findMaster $master] ${name}_ahead[llength $ahead]]
            set output [odb::dbNet_create $block ${name}_ahead[llength $ahead]_net]
            $output setSigType CLOCK
            [$cell findITerm A] connect $source
            [$cell findITerm X] connect $output
            $cell setLocation [expr {$x - ([llength $ahead] + 1) * [[$cell getMaster] getWidth]}] $y
            $cell setPlacementStatus PLACED
            lappend ahead $cell
            set source $output
        }
        [$buffer findITerm A] connect $source
    }
    set centre [expr {($lead_low + $lead_high) / 2}]
    set best ""
    foreach ancestor $ancestors {
        foreach pre [concat [list ""] $::env(FDE_CLOCK_LEAD_DELAYS)] {
            connect_way $ancestor $pre
            estimate_parasitics -placement
            set lead [expr {[capture_arrival $unit] - [pin_arrival [$macro getName] A_CLK]}]
            puts [format "Clock lead: %s from %s %s, lead %.3f ns" $unit [$ancestor getName] \
                [expr {$pre eq "" ? "direct" : "through $pre"}] $lead]
            if {$lead >= $lead_low && $lead <= $lead_high &&
                ($best eq "" || abs($lead - $centre) < abs([lindex $best 2] - $centre))} {
                set best [list $ancestor $pre $lead]
            }
        }
    }
    if {$best eq ""} {
        connect_way [lindex $ancestors 0] ""
        utl::error FLW 943 [format "Clock lead of %s: no ancestor gives %.2f to %.2f ns" $unit $lead_low $lead_high]
    }
    lassign $best chosen pre lead
    connect_way $chosen $pre
    estimate_parasitics -placement
    set lead [expr {[capture_arrival $unit] - [pin_arrival [$macro getName] A_CLK]}]
    puts [format "Clock lead: %s takes %s %s" $unit [$chosen getName] [expr {$pre eq "" ? "direct" : "through $pre"}]]
    foreach cell $ahead {
        $cell setDoNotTouch 1
    }
    $buffer setDoNotTouch 1
    puts [format "Clock lead: %s.A_CLK leads its capture registers by %.3f ns (%.3f ns on its leaf)" \
        [$macro getName] $lead $before]
}

# Measure each lead again with every chain in place, where the build orders
# the macros, and stop on a lead outside the window
if {[info exists ::env(FDE_CLOCK_LEAD_ORDER)]} {
    estimate_parasitics -placement
    foreach unit $lead_units {
        set lead [expr {[capture_arrival $unit] - [pin_arrival $unit.u_macro A_CLK]}]
        puts [format "Clock lead: %s leads its capture registers by %.3f ns with every chain in place" $unit $lead]
        if {$lead < $lead_low || $lead > $lead_high} {
            utl::error FLW 944 [format "Clock lead of %s: %.3f ns with every chain in place, outside %.2f to %.2f ns" \
                $unit $lead $lead_low $lead_high]
        }
    }
}
