# Functional and shift modes at both corners

# Time each mode as the sign-off does, behind the clock tree
# The flow's own reading leaves scan_en and test_mode free, which times the
# scan enable and the reset bypass at the functional clock. Once the port
# budgets count from the tree's mean arrival, those paths miss by nanoseconds
# though they run only at the 25 MHz shift clock, and repair would chase them.
set ::clock_tree_built 1
unset -nocomplain ::env(FDE_TEST_FREE)
set_mode func
read_sdc $::env(FDE_SDC_FILE)
set_propagated_clock [all_clocks]

# Shift mode with scenes of its own at both corners
set_mode shift
read_sdc $::env(FDE_SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_propagated_clock [all_clocks]

set_mode func
