# Andkhoy-FDE scan shift mode

# Both clock ports carry the 25 MHz shift clock
create_clock -name eq_clk -period 40.0 [get_ports eq_clk]
set_clock_uncertainty -setup 0.25 [get_clocks eq_clk]
set_clock_uncertainty -hold 0.05 [get_clocks eq_clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls
# Shift runs with scan enabled and the reset synchronizers bypassed, and both
# resets are held released so that the chains keep their contents.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports eq_rst_n]
set_case_analysis 1 [get_ports hresetn]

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

# Scan chains 0 to 6 on eq_clk
set eq_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set eq_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$eq_outside -max 20.0 $eq_scan_in
set_input_delay {*}$eq_outside -min 0.0 $eq_scan_in
set_output_delay {*}$eq_outside -max 20.0 $eq_scan_out
set_output_delay {*}$eq_outside -min 0.0 $eq_scan_out

# Scan chain 7 on hclk
set_input_delay {*}$hclk_outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# Functional ports of the eq_clk domain
set eq_in [get_ports {chip_in_data[*] chip_in_carrier chip_in_valid weight_in_data[*] weight_in_addr[*] weight_in_valid chip_out_ready}]
set eq_out [get_ports {weight_in_ready chip_out_data[*] chip_out_carrier chip_out_valid}]
set_input_delay {*}$eq_outside -max 20.0 $eq_in
set_input_delay {*}$eq_outside -min 0.0 $eq_in
set_output_delay {*}$eq_outside -max 20.0 $eq_out
set_output_delay {*}$eq_outside -min 0.0 $eq_out

# Functional ports of the hclk domain
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_outside -max 20.0 $ahb_in
set_input_delay {*}$hclk_outside -min 0.0 $ahb_in
set_output_delay {*}$hclk_outside -max 20.0 $ahb_out
set_output_delay {*}$hclk_outside -min 0.0 $ahb_out

# Held inputs keep their budgets, so that the mode reads the same in every tool
set_input_delay {*}$eq_outside -max 20.0 [get_ports {scan_en test_mode eq_rst_n}]
set_input_delay {*}$eq_outside -min 0.0 [get_ports {scan_en test_mode eq_rst_n}]
set_input_delay {*}$hclk_outside -max 20.0 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# Crossing between hclk and eq_clk
# The shift clocks come from separate ports and are not related. No chain
# crosses, so only functional paths that scan does not cut can cross. Bound
# them to one shift period and drop hold between the clocks.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks eq_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks eq_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks eq_clk]
set_false_path -hold -from [get_clocks eq_clk] -to [get_clocks hclk]
