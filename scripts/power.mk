# Power estimate on the workload

# Layout, optional parasitics or route guides, patched sources and output
# folder. Give POWER_SPEF with a routed DEF and POWER_GUIDE with a global
# route, else the parasitics are estimated from placement.
POWER_DEF ?= $(BUILD)/fde_place.def
POWER_SPEF ?=
POWER_GUIDE ?=
POWER_SOURCES ?= build/eco/src
POWER_OUT ?= $(dir $(BUILD))power
POWER_PERIOD_NS ?= 8.695
POWER_TIME_LIMIT ?= 1800

# The bench's run whose activity gives the power: the workload unless a
# build names another, such as a memory self-test
POWER_TEST ?= workload
POWER_PLUSARGS ?=

POWER_MODELS := $(POWER_OUT)/models
POWER_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_OPENROAD := openroad -exit -no_init -threads $(or $(THREADS),4)
POWER_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
POWER_INPUTS := $(POWER_DEF) $(POWER_SPEF) $(POWER_GUIDE) $(POWER_SOURCES) $(POWER_PERIOD_NS)$(if $(filter-out workload,$(POWER_TEST)), $(POWER_TEST) $(POWER_PLUSARGS))

.PHONY: power-estimate power-inputs
power-estimate: $(POWER_OUT)/figures.json scripts/power_table.py
	python3 scripts/power_table.py --def $(POWER_DEF) --instances $(POWER_OUT)/instances.tsv \
	    --activity $(POWER_OUT)/activity.tsv --report $(POWER_OUT)/figures.json --period-ns $(POWER_PERIOD_NS) \
	    --json $(POWER_OUT)/tables.json

# Record the inputs, so that a change of layout or sources redoes every step
$(POWER_OUT)/inputs.txt: power-inputs
	@mkdir -p $(POWER_OUT)
	@echo "$(POWER_INPUTS)" | cmp -s - $@ || echo "$(POWER_INPUTS)" > $@

# Write the netlist of the layout
$(POWER_OUT)/fde.v: $(POWER_DEF) $(POWER_OUT)/inputs.txt scripts/def_to_verilog.tcl
	@echo "power: netlist of $(POWER_DEF)"
	@start=$$(date +%s); \
	LEFS="$(POWER_LEFS)" DEF_FILE=$(POWER_DEF) NETLIST=$@ $(POWER_OPENROAD) scripts/def_to_verilog.tcl \
	    > $(POWER_OUT)/netlist.log 2>&1 || { tail -5 $(POWER_OUT)/netlist.log; rm -f $@; exit 1; }; \
	echo "power: netlist written in $$(( $$(date +%s) - start )) s"

# Build the cell models from the typical Liberty, and copy the kit's SRAM
# models without `celldefine, because the simulator leaves cell-defined
# modules out of its activity file
$(POWER_MODELS)/cells.v: $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(POWER_MODELS)
	@TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.part" > $(POWER_MODELS)/yosys.log 2>&1 \
	    || { tail -5 $(POWER_MODELS)/yosys.log; exit 1; }
	@for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
	    RM_IHPSG13_1P_256x64_c2_bm_bist; do \
	    sed '/`celldefine/d; /`endcelldefine/d' $(POWER_SRAM_MODELS)/$$model.v > $(POWER_MODELS)/$$model.v || exit 1; \
	done
	@mv $@.part $@
	@echo "power: $$(grep -c '^module' $@) cell models from the typical Liberty"

# Run the workload on the netlist, from the repository's root where the
# testbench finds its cases
POWER_SOURCE_STAMP := $(if $(filter-out .,$(POWER_SOURCES)),$(POWER_SOURCES)/applied)
$(POWER_OUT)/activity.saif: $(POWER_OUT)/fde.v $(POWER_MODELS)/cells.v scripts/power_cells.v $(POWER_SOURCE_STAMP) \
    $(POWER_OUT)/inputs.txt tools/checks.mk
	@printf '%s\n' -DFUNCTIONAL $(POWER_MODELS)/cells.v scripts/power_cells.v \
	    $(POWER_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(POWER_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	    $(POWER_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(POWER_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(POWER_OUT)/fde.v $(POWER_SOURCES)/tb/fde_tb.sv \
	    > $(POWER_OUT)/sources.f
	@echo "power: $(POWER_TEST) $(POWER_PLUSARGS) on $(POWER_OUT)/fde.v with $(POWER_SOURCES)/tb/fde_tb.sv"
	@rm -f $@ $@.part; start=$$(date +%s); \
	timeout $(POWER_TIME_LIMIT) $(POWER_SIMULATOR) -f $(POWER_OUT)/sources.f +test=$(POWER_TEST) $(POWER_PLUSARGS) +period_ns=$(POWER_PERIOD_NS) \
	    $(call POWER_ACTIVITY_OPTIONS,$@.part) > $(POWER_OUT)/sim.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|BENCH)' $(POWER_OUT)/sim.log; \
	echo "power: workload ran in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "power: FAIL, the simulator exited with $$status, see $(POWER_OUT)/sim.log"; exit 1; fi; \
	grep -q '^BENCH PASS' $(POWER_OUT)/sim.log || { echo "power: FAIL, the workload did not pass, see $(POWER_OUT)/sim.log"; exit 1; }; \
	test -s $@.part || { echo "power: FAIL, the simulator wrote no activity"; exit 1; }
	@mv $@.part $@

# Estimate the power of the layout on that activity
$(POWER_OUT)/figures.json: $(POWER_OUT)/activity.saif scripts/power_estimate.tcl $(FUNC_SDC) $(POWER_SPEF) $(POWER_GUIDE)
	@rm -f $@; start=$$(date +%s); \
	env PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(POWER_LEFS)" DEF_FILE=$(POWER_DEF) SPEF_FILE=$(POWER_SPEF) \
	    GUIDE_FILE=$(POWER_GUIDE) SDC_FILE=$(FUNC_SDC) ACTIVITY_FILE=$< ACTIVITY_SCOPE=fde_tb/dut OUT_DIR=$(POWER_OUT) \
	    $(POWER_OPENROAD) scripts/power_estimate.tcl > $(POWER_OUT)/estimate.log 2>&1; status=$$?; \
	grep -E '^power estimate' $(POWER_OUT)/estimate.log; \
	echo "power: estimate took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then \
	    grep -q '^power estimate: FAIL' $(POWER_OUT)/estimate.log || tail -5 $(POWER_OUT)/estimate.log; \
	    rm -f $@; exit 1; \
	fi; \
	test -s $@ || { echo "power: FAIL, no figures in $@"; exit 1; }
