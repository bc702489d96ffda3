# Parasitics of an ECO layout, as the sign-off extracts them

# Read the layout from its DEF
# The routed database carries the cut resistances that the platform's RC
# script sets, a tenth of the technology LEF's. The sign-off sets each cut
# layer back to the LEF's value before it extracts, and so does this step.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)

# Set the cut resistances of the technology LEF, in ohms per cut
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract at nominal, the corners being scaled when read
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
