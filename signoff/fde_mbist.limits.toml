# Andkhoy-FDE limits, six-macro derivative with memory self-test at 115 MHz

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the synthesized size, twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks in functional mode
[[timing.clock]]
name = ["eq_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.5]

# Clocks in scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = ["eq_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# Chip input from the adjacent front-end filter
[[timing.port]]
name = ["chip_in_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# Weight input
[[timing.port]]
name = ["weight_in_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Chip output across the spine to the despreaders
[[timing.port]]
name = ["chip_out_*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# AHB-Lite slave on the fabric clock
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]

# Every other port in functional mode, half the eq_clk period outside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# Every port in scan shift, half the 40 ns shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Loads across the spine
[[timing.port]]
name = ["chip_out_*"]
load_ff = 50.0

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput of a sustained two-carrier workload, in eq_clk cycles per block
[[goal]]
figure = "bench_block_cycles"
max = 2875

# Latency from a block's last new chip to its first equalized chip
[[goal]]
figure = "bench_latency_cycles"
max = 3000

# Release 5.0's outline, 1,825.92 by 1,145.34 um (2,091,299 um2)
[[goal]]
figure = "die_area_um2"
max = 2092000

# Workload power at the typical corner, no more than the low-power build's goal
[[goal]]
figure = "power_mw"
max = 35.9

# Memory self-test of all six macros, March C- with two backgrounds: at
# least 20 operations on each of the 1,024 addresses, one a cycle
[[goal]]
figure = "bench_mbist_cycles"
min = 20480
max = 25000
