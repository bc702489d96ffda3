# Slack of the paths that the metal-only ECO changed

source $::env(FDE_ROOT)/scripts/load_layout.tcl

# Endpoints: the used spare flip-flops, and the registers whose data input moved
set endpoints {}
set handle [open $::env(SPARES_FILE)]
gets $handle
while {[gets $handle line] >= 0} {
    set fields [split $line ","]
    if {[lindex $fields 2] eq "sg13g2_sdfrbpq_1"} {
        lappend endpoints [lindex $fields 1]
    }
}
close $handle
lappend endpoints {u_ahb_regs.u_eq_regs.cross_read_data_q[8]$_SDFF_PP0_} {u_ahb_regs.u_eq_regs.cross_read_data_q[9]$_SDFF_PP0_} \
    {u_ahb_regs.cross_select_q[0]$_DFFE_PP_} {u_ahb_regs.hrdata_q[4]$_DFFE_PN0P_} {u_ahb_regs.hrdata_q[5]$_DFFE_PN0P_} \
    {u_ahb_regs.hrdata_q[6]$_DFFE_PN0P_}

# Report the worst path into each, and from each used flip-flop
set check [expr {$corner eq "fast" ? "min" : "max"}]
set worst 1e9
puts [format "eco timing (%s corner, %s mode, %s):" $corner $mode [expr {$check eq "min" ? "hold" : "setup"}]]
foreach name $endpoints {
    set cell [get_cells -quiet $name]
    if {[llength $cell] == 0} {
        puts "eco timing: FAIL, no cell $name"
        exit 1
    }
    set data [get_pins -quiet [get_full_name $cell]/D]
    set paths [find_timing_paths -path_delay $check -to $data -group_path_count 4]
    if {[llength $paths] == 0} {
        puts "eco timing: FAIL, no timed path to $name/D"
        exit 1
    }
    set slack 1e9
    foreach path $paths {
        if {[get_property $path slack] < $slack} {
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
        }
    }
    set worst [expr {min($worst, $slack)}]
    puts [format "  %-62s %7.3f ns from %s" $name/D $slack $start]
}
if {$worst < 0} {
    puts [format "eco timing: FAIL, worst slack %.3f ns" $worst]
    exit 1
}
puts [format "eco timing: PASS, worst slack %.3f ns" $worst]
