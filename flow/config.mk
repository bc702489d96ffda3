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
