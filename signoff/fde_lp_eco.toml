# Andkhoy-FDE release 3.1 sign-off configuration

include = "signoff/fde_lp.limits.toml"
design = "lp_eco/fde_lp_eco.json"

[vars]
build = "build/lp_eco"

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

# The input writer's queue flags, as the RTL comparison names them, and the
# three registers that it cannot prove while the flags stay unpaired
[[retimed]]
registers = ["u_input_writer.queue_first[0]", "u_input_writer.queue_first[2]", "head_first0", "head_first1",
    "u_input_writer.first_pending", "u_sequencer.block_first"]
reason = "the RTL comparison reads the input writer's two-dimensional flag array queue_first under flat-index names (queue_first[0], queue_first[2]) and the nets head_first0 and head_first1, which the netlist does not use (it keeps queue_first[0][0] to queue_first[1][1]), so it cannot pair the flags; with the flags alone listed it still read the next states of first_pending[0], first_pending[1] and u_sequencer.block_first as different. The equivalence checker proves the final netlist equal to the RTL (make equivalence), and a copy of the netlist with the data input of any one of these seven registers inverted is found different (make equivalence-probe)"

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
names = ["hwdata[4]", "hwdata[5]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]",
    "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]",
    "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
    "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
    "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
    "htrans[0]"]
reason = "only STATUS bits 3:0, 6 and 7 are writable, and NONSEQ and SEQ are treated alike"

# SRAM read data pins
[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT"]
reason = "the kit's SRAM views give these pins a capacitance limit of 6.4e-14 pF, which no load meets; the SDC holds them to 0.064 pF, the end of their delay tables"


# Release 3.0's layout, which the ECO changes
[frozen]
start = "build/lp/results/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_ahb_regs._285_", "u_ahb_regs._286_", "u_ahb_regs._287_", "u_ahb_regs._288_",
    "u_ahb_regs.u_eq_regs._307_", "u_ahb_regs.u_eq_regs._308_", "u_ahb_regs.u_eq_regs._312_",
    "u_ahb_regs.u_eq_regs._313_",
    "inverse_saturation_q[0]$_DFF_PN0_", "inverse_saturation_q[1]$_DFF_PN0_",
    "u_ahb_regs.u_eq_regs.inverse_saturated_q[0]$_DFF_PN0_", "u_ahb_regs.u_eq_regs.inverse_saturated_q[1]$_DFF_PN0_",
    "u_ahb_regs.cross_clear_q[4]$_DFFE_PP_", "u_ahb_regs.cross_clear_q[5]$_DFFE_PP_",
    "u_lane0.halve_q$_DFF_PN0__copy2", "u_lane1.halve_q$_DFF_PN0__copy2"]
reason = "release 3.1 is a functional ECO on the routed database of release 3.0. The eight gates of the old read paths of ID bits 5:4 and STATUS bits 7:6 are removed. The six new registers and two new copies of the lanes' halve_q, whose every instance drives 24 loads, are new clock tree sinks"

# Goals of the ECO. The patched synthesis gives 1,248 gates in the copied
# cones (1,188 in the two lanes' saturation checks, 58 in the AHB registers
# and the two ORs of the pulse register) and 6 registers. The layout adds 2
# copies of halve_q, a tie cell for each of the two clear registers and an
# input buffer for each of hwdata[7:6], as the flow does, 3 buffers where
# the new loads took a net past 8, 11 buffers on new wires over 250 um, and
# at most 2 delay cells for hold on the new hwdata paths. Every cell of
# release 3.0 keeps its size and place.
[[goal]]
figure = "cells_added"
max = 1276

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
