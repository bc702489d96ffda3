# Andkhoy-FDE layout settings, release 5.0, the six-macro derivative

# Release 4.0's settings, then the derivative's own
include $(FDE_ROOT)/compact/config.mk

# Memories: the 1024x64 ring and weight memory and the four lane banks
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

# Floorplan
# Three macro rows: the 1024x64 row over the south strip, the lane banks b
# and the lane banks a, with the derivative's own guides and grid offset
export MACRO_PLACEMENT_TCL = $(FDE_ROOT)/six/macros.tcl
export PDN_TCL = $(FDE_ROOT)/six/pdn.tcl

# Clock tree
# The 1024x64 macros give their read data up to 7.44 ns after the clock at
# the slow corner, so stage R reaches about 8.0 ns at placement against the
# bar of 8.000 ns. Their clock pins lead their capture registers by 0.20 to
# 0.35 ns, each from a leaf of its own with a sharp slew. The tree aims at
# 0.22 to 0.28 ns, the way nearest 0.25 ns taken: repair and routing moved
# the leads of the first layouts by -0.03 to +0.08 ns from the tree's
# figure.
export FDE_CLOCK_LEAD_TCL = $(FDE_ROOT)/six/clock_lead.tcl
export FDE_CLOCK_LEAD_MIN = 0.22
export FDE_CLOCK_LEAD_MAX = 0.28
export FDE_CLOCK_LEAD_CELL = sg13g2_buf_8
export FDE_CLOCK_LEAD_DELAYS = sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_2+sg13g2_buf_2 \
    sg13g2_buf_1+sg13g2_buf_1 sg13g2_buf_1+sg13g2_buf_1+sg13g2_buf_1

# Spare-cell islands
# Islands within 150 um of the AHB slave's hclk registers also hold two hclk
# spare flip-flops each, for a later write-1-to-clear bit
export FDE_HCLK_SPARE_FLOPS = 2
export FDE_HCLK_SPARE_REACH = 150

# Placement
# The capture registers of the 1024x64 macros feed both streams of the
# weight unit and both lanes, more loads than the fanout limit of 24. Their
# copies stay with them at the macros' output pins, so that stage R keeps no
# wire, and the loads' wires fall in stage B.
export FDE_PIN_CAPTURE = u_ring_port.read_data_q* u_weight_port.read_data_q*
