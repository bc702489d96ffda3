# Andkhoy-FDE functional mode, 122.88 MHz grade

# Equalizer clock
create_clock -name eq_clk -period 8.138 [get_ports eq_clk]
set_clock_uncertainty -setup 0.25 [get_clocks eq_clk]
set_clock_uncertainty -hold 0.05 [get_clocks eq_clk]

# AHB fabric clock
create_clock -name hclk -period 16.276 [get_ports hclk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls
# Scan and the reset bypass are off in this mode. The flow sets FDE_TEST_FREE
# to leave them free, so that placement and repair also see the shift paths.
if {![info exists ::env(FDE_TEST_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {chip_out_data[*] chip_out_carrier chip_out_valid}]
set_max_fanout 8 [current_design]

# SRAM read data
# The SRAM views give these pins a capacitance limit of 6.4e-14 in
# picofarads, which no load meets. Hold them to 0.064 pF, the end of the
# pins' delay tables.
set_max_capacitance 0.064 [get_pins {*.u_macro/A_DOUT[*]}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set eq_outside [at_mean_arrival eq_clk]
set hclk_outside [at_mean_arrival hclk]

# Chip input, west edge
set chip_in [get_ports {chip_in_data[*] chip_in_carrier chip_in_valid}]
set_input_delay {*}$eq_outside -max 3.5 $chip_in
set_input_delay {*}$eq_outside -min 0.0 $chip_in

# Weight input, south edge
set weight_in [get_ports {weight_in_data[*] weight_in_addr[*] weight_in_valid}]
set_input_delay {*}$eq_outside -max 3.9 $weight_in
set_input_delay {*}$eq_outside -min 0.0 $weight_in
set_output_delay {*}$eq_outside -max 3.9 [get_ports weight_in_ready]
set_output_delay {*}$eq_outside -min 0.0 [get_ports weight_in_ready]

# Chip output, east edge
set chip_out [get_ports {chip_out_data[*] chip_out_carrier chip_out_valid}]
set_output_delay {*}$eq_outside -max 4.35 $chip_out
set_output_delay {*}$eq_outside -min 0.0 $chip_out
set_input_delay {*}$eq_outside -max 4.35 [get_ports chip_out_ready]
set_input_delay {*}$eq_outside -min 0.0 [get_ports chip_out_ready]

# AHB-Lite slave, south edge
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_outside -max 8.1 $ahb_in
set_input_delay {*}$hclk_outside -min 0.0 $ahb_in
set_output_delay {*}$hclk_outside -max 8.1 $ahb_out
set_output_delay {*}$hclk_outside -min 0.0 $ahb_out

# Scan ports, chains 0 to 6 on eq_clk and chain 7 on hclk
set eq_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set eq_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$eq_outside -max 4.35 $eq_scan_in
set_input_delay {*}$eq_outside -min 0.0 $eq_scan_in
set_output_delay {*}$eq_outside -max 4.35 $eq_scan_out
set_output_delay {*}$eq_outside -min 0.0 $eq_scan_out
set_input_delay {*}$hclk_outside -max 4.35 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 4.35 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# Scan enable and test mode reach both domains
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$eq_outside -max 4.35 $test_controls
set_input_delay {*}$eq_outside -min 0.0 $test_controls
set_input_delay {*}$hclk_outside -max 4.35 -add_delay $test_controls
set_input_delay {*}$hclk_outside -min 0.0 -add_delay $test_controls

# Resets
set_input_delay {*}$eq_outside -max 4.35 [get_ports eq_rst_n]
set_input_delay {*}$eq_outside -min 0.0 [get_ports eq_rst_n]
set_input_delay {*}$hclk_outside -max 4.35 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# Both resets are asserted asynchronously and released through a two-stage
# synchronizer in their own domain. Bound each to one eq_clk period, outside
# delay included, and drop hold, which the synchronizer makes meaningless.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {eq_rst_n hresetn}]
set_false_path -hold -from [get_ports {eq_rst_n hresetn}]

# Crossing between hclk and eq_clk
# The register handshake passes its request and acknowledge through two-stage
# synchronizers and holds the data that goes with them until the far side has
# seen the request. Bound both directions to one eq_clk period so that the data
# settles before the synchronized request, and drop hold between the clocks.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks eq_clk]
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks eq_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks eq_clk]
set_false_path -hold -from [get_clocks eq_clk] -to [get_clocks hclk]
