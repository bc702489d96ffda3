# Andkhoy-FDE sign-off configuration

include = "signoff/fde.limits.toml"
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/results/synth.v"
def = "$build/results/final.def"
gds = "$build/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["eq_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

# AHB register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cross_request_q", "u_ahb_regs.u_eq_regs.cross_ack_q", "u_ahb_regs.u_eq_regs.eq_alive_q"]
reason = "four-phase request and acknowledge, and the eq_clk reset state seen from hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cross_select_q", "u_ahb_regs.cross_clear_q", "u_ahb_regs.u_eq_regs.cross_read_data_q"]
reason = "held stable while the request or acknowledge that qualifies them crosses"

# Ports that the register map does not use
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every transfer completes with OKAY"

[[allow]]
what = "unread_input"
names = ["hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]",
    "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]",
    "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]",
    "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
    "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
    "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
    "htrans[0]"]
reason = "only STATUS bits 1:0 are writable, and NONSEQ and SEQ are treated alike"

# SRAM read data pins
[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT"]
reason = "the kit's SRAM views give these pins a capacitance limit of 6.4e-14 pF, which no load meets; the SDC holds them to 0.064 pF, the end of their delay tables"

