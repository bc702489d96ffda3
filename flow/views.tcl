# Hand-off views of the final layout at one corner

# The flow loads this session with one corner alone, so that the timing
# model takes no delay of the other corner. The final layout's SDC names the
# slow library, so the design is read without it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FDE_ROOT)/flow/parasitics.tcl
set corner $::env(CORNERS)
set views $::env(FDE_VIEWS)
set ::clock_tree_built 1
unset -nocomplain ::env(FDE_TEST_FREE)

# Parasitics of the corner
corner_spef $::env(RESULTS_DIR)/6_final.spef $corner $views/fde_$corner.spef

# Timing model from the functional constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, so the model's constraints leave set_driving_cell out.
set_mode model
read_spef $views/fde_$corner.spef
read_sdc $::env(FDE_MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name fde_$corner $views/fde_$corner.lib
puts "Views: wrote fde_$corner.lib and fde_$corner.spef"

# Constraints and abstract, once
# Each mode is read in a scene of its own, so that its port budgets count
# from the tree's mean arrival on these parasitics.
if {$corner eq "slow"} {
    foreach mode {func shift} {
        set_mode $mode
        define_scene ${mode}_$corner -mode $mode -liberty $::env(SLOW_LIB_FILES)
        read_spef -corner ${mode}_$corner $views/fde_$corner.spef
        read_sdc [expr {$mode eq "func" ? $::env(FDE_SDC_FILE) : $::env(FDE_SHIFT_SDC_FILE)}]
        set_propagated_clock [all_clocks]
        write_sdc -mode $mode $views/fde_$mode.sdc
    }
    write_abstract_lef -bloat_occupied_layers $views/fde.lef
    puts "Views: wrote fde.lef and the constraints of each mode"
}
