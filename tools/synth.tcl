# Andkhoy-FDE synthesis

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(NUM_CORES)

# Slow corner, SRAM views last
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(SRAM_MACROS)] && $::env(SRAM_MACROS) ne ""} {
    set srams $::env(SRAM_MACROS)
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
}

# Wires from the technology, not the library's wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef -library $platform/lef/$sram.lef
}
source $platform/setRC.tcl

# Cells the layout can't use
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_sdf* sg13g2_dl*}

# Keep every register, in its own polarity
# The sign-off check that compares the netlist with the RTL pairs registers
# by name and can't follow registers that synthesis joins or inverts.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Layout estimate with a buffer at every port
set_layout_estimate -port_buffer sg13g2_buf_2

# Keep the units apart so that every cell carries its unit's name, which the
# layout's region guides and the timing reports go by
set_keep_hierarchy -all

# Design
read_rtl -top fde {*}$::env(RTL_FILES)

# Functional constraints with the test controls free
set ::env(FDE_TEST_FREE) 1
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesis margin on eq_clk
# Without it the mapper spends every stage's slack on area, and stage M of
# the lanes and the weight unit then lands above 92% of the period after
# placement. The margin stands for the wires and repair that follow.
set synth_margin [expr {[info exists ::env(SYNTH_MARGIN)] ? $::env(SYNTH_MARGIN) : 1.5}]
set_clock_uncertainty -setup [expr {0.25 + $synth_margin}] [get_clocks eq_clk]

# Build
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/fde.v
