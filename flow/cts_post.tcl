# Timing repair behind the clock tree

# Read the constraints again now that the tree is built, in both modes
# The port delays then count from the mean clock arrival at the registers,
# as the sign-off timing does. The flow has dropped SDC_FILE by this step.
source $::env(FDE_ROOT)/flow/modes.tcl
estimate_parasitics -placement

# Give the SRAM clock pins their lead where the build asks for it
if {[info exists ::env(FDE_CLOCK_LEAD_TCL)]} {
    source $::env(FDE_CLOCK_LEAD_TCL)
}

# Report insertion delay and skew of the built tree
source $::env(FDE_ROOT)/flow/stage_report.tcl
clock_tree_report $::env(REPORTS_DIR)/4_clock_tree.txt

# Give each output port that a register or gate drives a buffer of its own
# The scan chains are stitched after the ports got their buffers, so a chain
# can end on a register whose output also feeds logic.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {![llength $drivers]} continue
    set driver [[lindex $drivers 0] getInst]
    if {[regexp {^sg13g2_(buf|tie)} [[$driver getMaster] getName]]} continue
    # The port keeps its net, and the driver and its other loads move to a
    # new net, so that no inner net carries a port's name
    set name port_buffer_[$bterm getId]
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set inner_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "Port buffer: [$bterm getName] was driven by [$driver getName]"
}

# Give each input port that meets logic a buffer of its own
# The scan inputs are joined to their chains after the flow buffered the
# ports, so they reach the first flip-flop of a chain directly. Setup repair
# removed two of these buffers again, so every port buffer is kept from
# repair.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    if {[$bterm getName] in {eq_clk hclk}} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {![llength $loads]} continue
    set first_master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf} [$first_master getName]]} continue
    # The port keeps its net, and the loads move to the buffer's output
    set name port_buffer_[$bterm getId]
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set load_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "Port buffer: [$bterm getName] met [llength $loads] loads"
}
detailed_placement

# Free the buffers that the tree was built without
if {[info exists ::fde_cts_barred]} {
    unset_dont_use $::fde_cts_barred
}

# Repair setup and hold in both modes at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_tree_report $::env(REPORTS_DIR)/4_clock_tree.txt
slack_report $::env(REPORTS_DIR)/4_slack.txt
report_design_area
