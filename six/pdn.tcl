# Power grid of the six-macro derivative

source $::env(FDE_OUTLINE)

# Supply nets of the cells and the SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The TopMetal1 straps run north-south over the whole die and are the
# block's supply pins, so the top can drop onto them anywhere. TopMetal2 is
# left to the top. The outline sets their offset so that each side column
# holds a VSS and a VDD strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -spacing 22.0 -offset $::outline(pdn_offset) \
    -extend_to_boundary

# Keep the via stacks to the rails two cuts wide
# A stack as wide as the 3.2 um strap took about a quarter of the vertical
# tracks on Metal2 and Metal4 in every gcell column under a strap, and
# global routes overflowed there in lane 1's twiddle ROM. The rails carry
# little current, and the static drop stays under 0.1%.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grid
# Metal5 straps run east-west across the SRAM supply pins on Metal4 and
# join the TopMetal1 straps above. They are kept sparse because Metal5 is the
# only signal layer over the macros.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 18.9 -spacing 7.85 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
