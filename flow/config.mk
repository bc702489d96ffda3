# Andkhoy-FDE layout settings

export DESIGN_NAME = fde
export DESIGN_NICKNAME = fde
export PLATFORM = ihp-sg13g2

FDE_FLOW = $(FDE_ROOT)/flow
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Synthesis
# The netlist comes from the project's own synthesis step. The flow times it
# with the functional constraints and the test controls free.
export SYNTH_NETLIST_FILES = $(FDE_BUILD)/synth/fde.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FDE_ROOT)/constraints/fde_func.sdc
export FDE_TEST_FREE = 1

# Corners, SRAM views in both
# The SRAM views give the read data pins a capacitance limit of 6.4e-14 in
# picofarads, which no load meets. The flow reads copies in which the limit
# is 0.064 pF, the end of the pins' delay tables.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(FDE_BUILD)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(SRAM_MACROS),$(FDE_BUILD)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

# Floorplan
# The outline follows the synthesized area until it is frozen.
-include $(FDE_BUILD)/outline.mk
export FDE_OUTLINE = $(FDE_BUILD)/outline.tcl
export MACRO_PLACEMENT_TCL = $(FDE_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL = $(FDE_FLOW)/floorplan_post.tcl
export TAPCELL_TCL = $(FDE_FLOW)/rows.tcl
export PDN_TCL = $(FDE_FLOW)/pdn.tcl
export MAKE_TRACKS = $(FDE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(FDE_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement
export MACRO_PLACE_HALO = 0 0
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FDE_FLOW)/place_post.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The eq_clk trunk is laid by script from the southwest pin along the south
# strip and up the spine, and the tree builder builds on its tap, on each
# gated clock and on hclk. Skew is bounded so that the builder does not spend
# it on data paths, and the slew aim keeps clock pins near 120 ps at the
# typical corner. Clusters stay within the kit's fanout limit of 8. The
# builder's own options are in tools/tools.mk.
export PRE_CTS_TCL = $(FDE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(FDE_FLOW)/cts_post.tcl
export FDE_CLOCK_TRUNK_CELL = sg13g2_buf_16
export FDE_CLOCK_TRUNK_STEP = 300
export CTS_CLUSTER_SIZE = 8
export FDE_CTS_MAX_SKEW = 0.2
export FDE_CTS_MAX_SLEW = 0.2

# Timing repair behind the tree, in both modes at both corners
# The post-tree hook reads the constraints again, so that the port delays
# follow the tree, and repairs there. Hold into the SRAMs needs the margin.
export SKIP_CTS_REPAIR_TIMING = 1
export FDE_SDC_FILE = $(FDE_ROOT)/constraints/fde_func.sdc
export FDE_SHIFT_SDC_FILE = $(FDE_ROOT)/constraints/fde_shift.sdc
export HOLD_SLACK_MARGIN = 0.1
# Repair clones no gates. A clone's inputs add loads to the registers that
# the placement stage has just split into copies of at most 24 loads, and
# after route the sequencer's pass_source_bank drove 30 of them.
export SKIP_GATE_CLONING = 1

# Global routing
# Signals and clocks on Metal2 to Metal5 (fastroute.tcl). The router lets
# edges pass their adjusted capacity where real tracks are free, so the
# post-route hook stops the flow on any overflow before detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(FDE_FLOW)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FDE_FLOW)/route_post.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Detailed routing, antennas and fill
# Fill cells only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
