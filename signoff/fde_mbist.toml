# Andkhoy-FDE release 6.0 sign-off configuration, the six-macro derivative with memory self-test

include = "signoff/fde_mbist.limits.toml"
design = "mbist/fde_mbist.json"

[vars]
build = "build/mbist"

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
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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

# The weight memory's capture registers, whose fanout copies stand at the
# macro's output pins
[[retimed]]
registers = ["u_weight_port.read_data_q*"]
reason = "the placement copies capture registers of u_weight for the fanout limit of 24, and the RTL comparison's random runs start those copies apart from their originals, which made release 5.0's comparison read stage B registers of the weight trees as different in cycle 0 with every next state proved equal; listed, it passes. In this build the capture registers keep the loads inside their bank port, the collar's compare among them, on the original (FDE_COPY_KEEP_LOADS), and the failing bit loads only with a failing compare, so the collar reads no copy. The equivalence checker proves the final netlist equal to the RTL with every copy folded into its original after a check that the copy has its original's cell, data, clock and reset (make mbist-equivalence), and a copy of the netlist with the data input of u_weight_port.read_data_q[0] or [63], both copied, inverted is found different (make equivalence-probe)"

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
from = ["u_ahb_regs.cross_select_q", "u_ahb_regs.cross_clear_q", "u_ahb_regs.cross_control_q", "u_ahb_regs.cross_start_q",
    "u_ahb_regs.cross_control_data_q", "u_ahb_regs.u_eq_regs.cross_read_data_q"]
reason = "held stable while the request or acknowledge that qualifies them crosses; the MBIST_CTRL write's decode, START and SELECT load with the rising request, as the select code does"

# Ports that the register map does not use
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every transfer completes with OKAY"

[[allow]]
what = "unread_input"
names = ["hwdata[9]", "hwdata[10]", "hwdata[11]",
    "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]",
    "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
    "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
    "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
    "htrans[0]"]
reason = "only STATUS bits 3:0, 6 and 7 and MBIST_CTRL bits 5:0 and 8 are writable, and NONSEQ and SEQ are treated alike"

# SRAM read data pins
[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT"]
reason = "the kit's SRAM views give these pins a capacitance limit of 6.4e-14 pF, which no load meets; the SDC holds them to 0.064 pF, the end of their delay tables"


# Release 5.0's outline, pins and pin order
[frozen]
start = "build/six/results/final.def"
keep = ["outline", "pins", "pin_order"]
reason = "release 6.0 is a new layout of release 5.0's function with the memory self-test in release 5.0's outline; its die, core and pins stay where release 5.0 put them, so that a modem top that took release 5.0 takes it unchanged"
