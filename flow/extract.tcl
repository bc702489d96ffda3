# Extraction of a routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FDE_STAGE).odb $::env(FDE_STAGE).sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(FDE_STAGE).spef
