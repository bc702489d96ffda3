# Team simulator for the project's own checks

# Four-state reset simulation of the RTL, and of netlists with the kit's cell
# models and their specify blocks left out
RESET_SIMULATOR = poppy sim --top fde_reset_tb --threads $(CHECK_THREADS) --seed 1
RESET_GATE_SIMULATOR = $(RESET_SIMULATOR) -nospecify

# Scan shift simulation of the stitched netlist
SCAN_SIMULATOR = poppy sim --top fde_scan_tb --threads $(CHECK_THREADS) --seed 1 -nospecify

# Gate-level workload run for the power estimate, with the activity of the
# design under the testbench written as SAIF
POWER_SIMULATOR = poppy sim --top fde_tb --threads $(CHECK_THREADS) --seed 1
POWER_ACTIVITY_OPTIONS = --activity $(1) --activity-scope fde_tb.dut

# Fault-injection bench of the memory self-test
MBIST_SIMULATOR = poppy sim --top fde_mbist_tb --threads $(CHECK_THREADS) --seed 1
