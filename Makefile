# Andkhoy-FDE build

# Every tool run is pinned to four threads
THREADS := 4
export NUM_CORES := $(THREADS)

BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
EQ_DIR := $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equivalence

include tools/tools.mk

# Stock flow with the project's settings
FLOW_WORK := $(abspath $(BUILD))/orfs
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/fde/base
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/fde/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) FDE_ROOT=$(CURDIR) FDE_BUILD=$(abspath $(BUILD))
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
OPENROAD := openroad -exit -no_init -threads $(THREADS)

FLOORPLAN_SCRIPTS := $(addprefix flow/,config.mk floorplan_post.tcl pins.tcl scan_cells.tcl scan_swap.tcl macros.tcl \
    guides.tcl rows.tcl pdn.tcl tracks.tcl fastroute.tcl)
PLACE_SCRIPTS := $(addprefix flow/,place_post.tcl scan_stitch.tcl scan_enable_tree.tcl)

.PHONY: all synth floorplan place timing congestion eqcheck early check-floorplan clean
all: place

# Synthesis, then the outline that follows its area
synth: $(BUILD)/synth/fde.v $(BUILD)/outline.tcl

$(BUILD)/synth/fde.v: $(RTL_FILES) constraints/fde_func.sdc tools/synth.tcl
	@mkdir -p $(BUILD)/synth
	$(SYNTH_TOOL) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@grep -E 'FLOW-040|FLOW-042' $(BUILD)/synth/synth.log || true

$(BUILD)/outline.tcl: $(BUILD)/synth/fde.v flow/outline.tcl flow/scan_cells.tcl
	env NETLIST=$(BUILD)/synth/fde.v DESIGN_NAME=fde TECH_LEF=$(word 1,$(LEFS)) SC_LEF=$(word 2,$(LEFS)) \
	    ADDITIONAL_LEFS="$(wordlist 3,4,$(LEFS))" OUTLINE_MK=$(BUILD)/outline.mk OUTLINE_TCL=$@ \
	    $(OPENROAD) flow/outline.tcl | tee $(BUILD)/outline.txt

# Floorplan: outline, pins, scan flip-flops, macros, guides, rows and grid
floorplan: $(BUILD)/fde_floorplan.def

# SRAM views with a read data capacitance limit in the library's unit
SRAM_VIEWS := $(foreach macro,$(SRAM_MACROS),$(BUILD)/lib/$(macro)_slow_1p08V_125C.lib $(BUILD)/lib/$(macro)_fast_1p32V_m55C.lib)

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

$(RESULTS)/1_synth.odb: $(BUILD)/synth/fde.v $(BUILD)/outline.tcl constraints/fde_func.sdc $(SRAM_VIEWS)
	@mkdir -p $(RESULTS)
	cp $(BUILD)/synth/fde.v $(RESULTS)/1_2_yosys.v
	cp constraints/fde_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(FLOW) do-floorplan

$(BUILD)/fde_floorplan.def: $(RESULTS)/2_floorplan.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_TOOL) $(FLOW_HOME)/scripts/write_def.tcl
	LEFS="$(LEFS)" DEF_FILE=$@ IMAGE=$(BUILD)/fde_floorplan.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/save_image.tcl

# Placement: first global placement, scan chains, repair and legal placement
place: $(BUILD)/fde_place.def $(BUILD)/timing/summary.txt

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(FLOW) do-place

$(BUILD)/fde_place.def: $(RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_TOOL) $(FLOW_HOME)/scripts/write_def.tcl
	LEFS="$(LEFS)" DEF_FILE=$@ IMAGE=$(BUILD)/fde_place.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/save_image.tcl

# Placed timing by mode and corner, and the worst paths by unit and stage
timing: $(BUILD)/timing/summary.txt

$(BUILD)/timing/summary.txt: $(RESULTS)/3_place.odb flow/report_timing.tcl constraints/fde_func.sdc constraints/fde_shift.sdc
	@mkdir -p $(BUILD)/timing
	for mode in func shift; do \
	    env MODE=$$mode ODB_FILE=$< OUT=$(BUILD)/timing FDE_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	        SRAM_VIEWS="$(abspath $(SRAM_VIEWS))" \
	        $(LAYOUT_TOOL) flow/report_timing.tcl > $(BUILD)/timing/$$mode.log 2>&1 || { tail -20 $(BUILD)/timing/$$mode.log; exit 1; }; \
	done
	cat $(BUILD)/timing/func.txt $(BUILD)/timing/shift.txt > $@
	@cat $@

# Congestion of a trial global route on the placed design
congestion: $(BUILD)/timing/congestion.log

$(BUILD)/timing/congestion.log: $(RESULTS)/3_place.odb flow/report_congestion.tcl flow/fastroute.tcl
	@mkdir -p $(BUILD)/timing
	env ODB_FILE=$< OUT=$(abspath $(BUILD))/timing FDE_ROOT=$(CURDIR) $(LAYOUT_TOOL) flow/report_congestion.tcl > $@ 2>&1 \
	    || { tail -20 $@; exit 1; }
	@grep -iE 'overflow|usage' $@ | tail -20

# Equivalence of the placed netlist with the RTL, scan held off
eqcheck: $(RESULTS)/3_place.odb
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	env ODB_FILE=$< NETLIST=$(EQ_DIR)/in/fde.v $(LAYOUT_TOOL) flow/equivalence_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	$(EQ_REFERENCE) > $(EQ_DIR)/reference.log 2>&1
	cp -r $(abspath $(BUILD))/synth/stages $(EQ_DIR)/in/stages
	$(EQ_JOB) > $(EQ_DIR)/job.yaml
	$(EQ_RUN)

# Constraints and taps of the placed design against the limits
early: $(BUILD)/fde_place.def
	signoff run signoff/fde.toml --early $< --out $(BUILD)/early

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/fde_place.def $(BUILD)/outline.tcl
	env LEFS="$(LEFS)" DEF_FILE=$< OUTLINE=$(BUILD)/outline.tcl CONFIG=flow/config.mk LIMITS=signoff/fde.limits.toml \
	    $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)
include scripts/checks.mk
