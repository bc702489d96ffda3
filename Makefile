# Andkhoy-FDE build

# Every tool run is pinned to four threads
THREADS := 4
export NUM_CORES := $(THREADS)

BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
MACRO_COUNT ?= 8
EQ_DIR := $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equivalence

# Constraints, layout settings and limits of the grade being built
FUNC_SDC ?= constraints/fde_func.sdc
FDE_SDC := $(FUNC_SDC) constraints/fde_shift.sdc
FLOW_CONFIG ?= flow/config.mk
LIMITS ?= signoff/fde.limits.toml
SIGNOFF_CONFIG ?= signoff/fde.toml

include tools/tools.mk

# Stock flow with the project's settings
FLOW_WORK := $(abspath $(BUILD))/orfs
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/fde/base
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/fde/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
    WORK_HOME=$(FLOW_WORK) FDE_ROOT=$(CURDIR) FDE_BUILD=$(abspath $(BUILD))
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
OPENROAD := openroad -exit -no_init -threads $(THREADS)

FLOORPLAN_SCRIPTS := $(addprefix flow/,config.mk floorplan_post.tcl pins.tcl scan_cells.tcl scan_swap.tcl macros.tcl \
    guides.tcl rows.tcl pdn.tcl tracks.tcl fastroute.tcl) \
    $(if $(filter-out flow/config.mk,$(FLOW_CONFIG)),$(FLOW_CONFIG) $(wildcard $(dir $(FLOW_CONFIG))*.tcl))
PLACE_SCRIPTS := $(addprefix flow/,place_post.tcl register_copies.tcl register_classes.tcl scan_stitch.tcl scan_enable_tree.tcl \
    port_buffers.tcl spares.tcl)

.PHONY: all synth floorplan place cts grt route route-eco gds views timing congestion equivalence equivalence-probe early check-floorplan clean
all: place

# Synthesis, then the outline that follows its area
synth: $(BUILD)/synth/fde.v $(BUILD)/outline.tcl

$(BUILD)/synth/fde.v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(BUILD)/synth
	$(SYNTH_TOOL) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@grep -E 'FLOW-040|FLOW-042' $(BUILD)/synth/synth.log || true

# Core width and height, frozen with the RTL
include flow/frozen_outline.mk

# A build with an outline of its own names its settings file, and one with
# macro rows of its own its outline script
OUTLINE_SETTINGS ?=
OUTLINE_SCRIPT ?= flow/outline.tcl

$(BUILD)/outline.tcl: $(BUILD)/synth/fde.v $(OUTLINE_SCRIPT) flow/scan_cells.tcl flow/frozen_outline.mk $(OUTLINE_SETTINGS)
	env FROZEN_CORE="$(FROZEN_CORE)" FDE_OUTLINE_SETTINGS="$(OUTLINE_SETTINGS)" NETLIST=$(BUILD)/synth/fde.v DESIGN_NAME=fde TECH_LEF=$(word 1,$(LEFS)) SC_LEF=$(word 2,$(LEFS)) \
	    ADDITIONAL_LEFS="$(wordlist 3,4,$(LEFS))" OUTLINE_MK=$(BUILD)/outline.mk OUTLINE_TCL=$@ \
	    $(OPENROAD) $(OUTLINE_SCRIPT) | tee $(BUILD)/outline.txt

# Floorplan: outline, pins, scan flip-flops, macros, guides, rows and grid
floorplan: $(BUILD)/fde_floorplan.def

# SRAM views with a read data capacitance limit in the library's unit
SRAM_VIEWS := $(foreach macro,$(SRAM_MACROS),$(BUILD)/lib/$(macro)_slow_1p08V_125C.lib $(BUILD)/lib/$(macro)_fast_1p32V_m55C.lib)

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

$(RESULTS)/1_synth.odb: $(BUILD)/synth/fde.v $(BUILD)/outline.tcl $(FUNC_SDC) $(SRAM_VIEWS)
	@mkdir -p $(RESULTS)
	cp $(BUILD)/synth/fde.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(FLOW) do-floorplan

$(BUILD)/fde_floorplan.def: $(RESULTS)/2_floorplan.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_TOOL) $(FLOW_HOME)/scripts/write_def.tcl
	LEFS="$(LEFS)" DEF_FILE=$@ IMAGE=$(BUILD)/fde_floorplan.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/save_image.tcl

# Placement: first global placement, scan chains, repair and legal placement
place: $(BUILD)/fde_place.def $(BUILD)/place_check.txt $(BUILD)/timing/summary.txt

# Stop on an illegal macro, an unconnected supply pin, a constraint that
# matches nothing or an unconstrained endpoint, in each mode
$(BUILD)/place_check.txt: $(BUILD)/fde_place.def flow/check_placed.tcl $(FDE_SDC) $(SRAM_VIEWS)
	for mode in func shift; do \
	    env MODE=$$mode DEF_FILE=$< FDE_ROOT=$(CURDIR) FDE_FUNC_SDC=$(abspath $(FUNC_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(LEFS)" \
	        MACRO_COUNT=$(MACRO_COUNT) \
	        SRAM_VIEWS="$(abspath $(SRAM_VIEWS))" $(OPENROAD) flow/check_placed.tcl || exit 1; \
	done > $@.log 2>&1 || { grep -E 'FAIL|check' $@.log; exit 1; }
	grep -E '^check|PASS' $@.log | tee $@

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(FLOW) do-place

$(BUILD)/fde_place.def: $(RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_TOOL) $(FLOW_HOME)/scripts/write_def.tcl
	LEFS="$(LEFS)" DEF_FILE=$@ IMAGE=$(BUILD)/fde_place.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/save_image.tcl

# DEF beside each database of the flow, for the open tools and sign-off
.PRECIOUS: $(RESULTS)/%.def
$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_TOOL) $(FLOW_HOME)/scripts/write_def.tcl

# Clock tree: trunk, trees, then timing repair against the tree
CTS_SCRIPTS := $(addprefix flow/,cts_pre.tcl cts_post.tcl stage_report.tcl modes.tcl) $(FDE_SDC) tools/tools.mk
cts: $(BUILD)/fde_cts.def

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(FLOW) do-cts

$(BUILD)/fde_cts.def: $(RESULTS)/4_cts.def
	cp $< $@
	LEFS="$(LEFS)" DEF_FILE=$@ IMAGE=$(BUILD)/fde_cts.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/save_image.tcl

# Routing: global route without overflow, then detailed route, antennas and fill
ROUTE_SCRIPTS := $(addprefix flow/,route_pre.tcl route_post.tcl fastroute.tcl modes.tcl stage_report.tcl)
route: $(BUILD)/fde_route.def $(RESULTS)/5_1_grt.def

# Global route alone, to judge a change before detailed routing
grt: $(RESULTS)/5_1_grt.def

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	$(FLOW) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BUILD)/fde_route.def: $(RESULTS)/5_route.def
	cp $< $@

# Nominal parasitics of a routed layout
# FLOW_EXTRACTION = def extracts the routed DEF as the sign-off does, with the
# technology LEF's cut resistances, in place of the router's own extraction
# of its database.
FLOW_EXTRACTION ?= database
ifeq ($(FLOW_EXTRACTION),def)
$(RESULTS)/5_route.spef: $(RESULTS)/5_route.def eco/extract.tcl
	DEF_FILE=$< SPEF_FILE=$@ $(ECO_EXTRACT) > $(FLOW_WORK)/logs/ihp-sg13g2/fde/base/5_route_extract.log 2>&1 \
	    || { tail -5 $(FLOW_WORK)/logs/ihp-sg13g2/fde/base/5_route_extract.log; exit 1; }
else
$(RESULTS)/5_route.spef: $(RESULTS)/5_route.odb flow/extract.tcl
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_route_extract FDE_STAGE=5_route
endif

# ECO: repair of what the routed layout still misses, on extracted parasitics
ECO_SCRIPTS := $(addprefix flow/,eco.tcl parasitics.tcl modes.tcl stage_report.tcl)
route-eco: $(BUILD)/fde_eco.def

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_route.odb $(RESULTS)/5_route.spef $(ECO_SCRIPTS)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(RESULTS)/5_4_eco.def

$(BUILD)/fde_eco.def: $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_4_eco.def $@

# Final layout from the ECO's database, then the GDS merge
$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_4_eco.odb $@
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_1_fill.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/6_1_fill.odb
	$(FLOW) do-6_final.sdc do-6_report do-gds
ifeq ($(FLOW_EXTRACTION),def)
	DEF_FILE=$(RESULTS)/6_final.def SPEF_FILE=$(RESULTS)/6_final.spef $(ECO_EXTRACT) \
	    > $(FLOW_WORK)/logs/ihp-sg13g2/fde/base/6_extract.log 2>&1 \
	    || { tail -5 $(FLOW_WORK)/logs/ihp-sg13g2/fde/base/6_extract.log; exit 1; }
endif

# The sign-off configuration and the project's checks read the final layout
# under build/flow/results
gds: $(BUILD)/results/final.gds $(BUILD)/fde_final.png

$(BUILD)/results/final.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(BUILD)/results
	cp $(RESULTS)/6_final.def $(BUILD)/results/final.def
	cp $(RESULTS)/6_final.spef $(BUILD)/results/final.spef
	cp $(BUILD)/synth/fde.v $(BUILD)/results/synth.v
	cp $< $@

$(BUILD)/fde_final.png: $(BUILD)/results/final.gds flow/route_image.tcl
	LEFS="$(LEFS)" DEF_FILE=$(BUILD)/results/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/route_image.tcl

# Hand-off views: GDS, abstract, timing models and SPEF by corner, netlist,
# and the constraints of each mode. Each corner is written in a session of
# its own.
VIEWS ?= build/views
VIEW_FILES := fde.gds fde.lef fde_slow.lib fde_fast.lib fde.v fde_slow.spef fde_fast.spef fde_func.sdc fde_shift.sdc \
    stage_table.csv fanout_report.txt
VIEW_RUN = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl FDE_VIEWS=$(abspath $(VIEWS)) \
    FDE_MODEL_SDC=$(abspath $(BUILD))/fde_model.sdc

# The step fails on a view that is missing or empty
views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@missing=0; for view in $(VIEW_FILES); do \
	    test -s $(VIEWS)/$$view || { echo "views: FAIL, $(VIEWS)/$$view is missing or empty"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi; echo "views: all $(words $(VIEW_FILES)) views in $(VIEWS)"

$(BUILD)/fde_model.sdc: $(FUNC_SDC)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS)/fde_slow.lib $(VIEWS)/fde_slow.spef $(VIEWS)/fde.lef $(VIEWS)/fde_func.sdc $(VIEWS)/fde_shift.sdc &: \
    $(RESULTS)/6_final.gds $(BUILD)/fde_model.sdc flow/views.tcl flow/parasitics.tcl $(FDE_SDC)
	@mkdir -p $(VIEWS)
	$(VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow

$(VIEWS)/fde_fast.lib $(VIEWS)/fde_fast.spef &: $(RESULTS)/6_final.gds $(BUILD)/fde_model.sdc flow/views.tcl flow/parasitics.tcl
	@mkdir -p $(VIEWS)
	$(VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast

$(VIEWS)/fde.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/fde.v: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.v $@

# The stage table and the fanout report of the final layout, by the
# project's own scripts; a failing table or report stops the step
$(VIEWS)/stage_table.csv: $(BUILD)/results/final.gds scripts/stage_table.tcl scripts/load_layout.tcl $(FDE_SDC)
	@mkdir -p $(VIEWS)
	$(CHECK_ENV) OUT_DIR=$(abspath $(VIEWS)) DEF_FILE=$(BUILD)/results/final.def $(CHECK_OPENROAD) scripts/stage_table.tcl \
	    > $(VIEWS)/stage_table.log 2>&1 || { rm -f $@; tail -5 $(VIEWS)/stage_table.log; exit 1; }
	rm -f $(VIEWS)/stage_table.log

$(VIEWS)/fanout_report.txt: $(BUILD)/results/final.gds scripts/fanout_report.tcl flow/register_classes.tcl
	@mkdir -p $(VIEWS)
	$(CHECK_ENV) OUT_DIR=$(abspath $(VIEWS)) DEF_FILE=$(BUILD)/results/final.def $(CHECK_OPENROAD) scripts/fanout_report.tcl \
	    > $(VIEWS)/fanout_report.log 2>&1 || { rm -f $@; tail -5 $(VIEWS)/fanout_report.log; exit 1; }
	rm -f $(VIEWS)/fanout_report.log

# Placed timing by mode and corner, and the worst paths by unit and stage
timing: $(BUILD)/timing/summary.txt

$(BUILD)/timing/summary.txt: $(RESULTS)/3_place.odb flow/report_timing.tcl $(FDE_SDC)
	@mkdir -p $(BUILD)/timing
	for mode in func shift; do \
	    env MODE=$$mode ODB_FILE=$< OUT=$(BUILD)/timing FDE_ROOT=$(CURDIR) FDE_FUNC_SDC=$(abspath $(FUNC_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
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
# EQ_ODB names another database, such as the final one.
EQ_ODB ?= $(RESULTS)/3_place.odb
equivalence: $(EQ_ODB)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	env ODB_FILE=$< NETLIST=$(EQ_DIR)/in/fde.v $(LAYOUT_TOOL) flow/equivalence_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	$(EQ_REFERENCE) > $(EQ_DIR)/reference.log 2>&1
	cp -r $(abspath $(BUILD))/synth/stages $(EQ_DIR)/in/stages
	$(EQ_JOB) > $(EQ_DIR)/job.yaml
	$(EQ_RUN)

# The final netlist's proof reaches the registers that the sign-off's RTL
# comparison cannot pair: a copy of the netlist with one such register's data
# input inverted must be found different (exit 1). Run after make equivalence.
PROBE_REGISTERS := u_input_writer.queue_first[0][0] u_input_writer.queue_first[0][1] \
    u_input_writer.queue_first[1][0] u_input_writer.queue_first[1][1] \
    u_input_writer.first_pending[0] u_input_writer.first_pending[1] u_sequencer.block_first
PROBE_DIR := $(EQ_DIR)_probe

# A build may try a probe once more with some inputs held, where the search
# gave no answer with them free; a difference found so is one that the free
# proof covers
PROBE_RETRY_CONSTANTS ?=
equivalence-probe:
	@test -s $(EQ_DIR)/in/fde.v -a -s $(EQ_DIR)/job.yaml || { echo "equivalence probe: FAIL, no equivalence run in $(EQ_DIR)"; exit 1; }
	@set -f; status=0; n=0; rm -rf $(PROBE_DIR); \
	for register in $(PROBE_REGISTERS); do \
	    n=$$((n + 1)); dir=$(PROBE_DIR)/$$n; mkdir -p $$dir/in; \
	    cp -r $(EQ_DIR)/in/reference.v $(EQ_DIR)/in/reference.v.boxes $(EQ_DIR)/in/stages $(EQ_DIR)/job.yaml $$dir/in/; \
	    mv $$dir/in/job.yaml $$dir/; \
	    python3 scripts/invert_register.py $(EQ_DIR)/in/fde.v $$dir/in/fde.v "$$register" > $$dir/invert.log 2>&1 \
	        || { cat $$dir/invert.log; status=1; continue; }; \
	    ( $(call EQ_RUN_IN,$$dir) ) > $$dir/run.log 2>&1; rc=$$?; \
	    if [ $$rc -eq 2 -a -n "$(PROBE_RETRY_CONSTANTS)" ]; then \
	        echo "equivalence probe: $$register inverted, no answer (exit 2), again with $(PROBE_RETRY_CONSTANTS) held"; \
	        sed -i 's/^constants: {\(.*\)}$$/constants: {\1, $(PROBE_RETRY_CONSTANTS)}/' $$dir/job.yaml; \
	        grep -q '^constants: {.*$(PROBE_RETRY_CONSTANTS)}$$' $$dir/job.yaml \
	            || { echo "equivalence probe: FAIL, no constants line to extend in $$dir/job.yaml"; status=1; continue; }; \
	        ( $(call EQ_RUN_IN,$$dir) ) > $$dir/retry.log 2>&1; rc=$$?; \
	    fi; \
	    if [ $$rc -eq 1 ]; then echo "equivalence probe: $$register inverted, found different"; \
	    else echo "equivalence probe: FAIL, $$register inverted, exit $$rc (1 expected)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "equivalence probe: PASS, $$n of $$n"; else exit 1; fi

# Constraints and taps of the placed design against the limits
early: $(BUILD)/fde_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/early

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/fde_place.def $(BUILD)/outline.tcl
	env LEFS="$(LEFS)" DEF_FILE=$< OUTLINE=$(BUILD)/outline.tcl CONFIG=$(FLOW_CONFIG) LIMITS=$(LIMITS) \
	    $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)
include scripts/checks.mk
include eco/eco.mk
include fast/fast.mk
include lp/lp.mk
include lp_eco/lp_eco.mk
include lp_eco/rtl_equivalence.mk
include compact/compact.mk
include compact_eco/compact_eco.mk
include six/six.mk
include mbist/mbist.mk
include scripts/power.mk

# Reference model tests
.PHONY: model-test bench ci signoff
model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model

# Testbench, coverage and mutants on the RTL
bench:
	signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(dir $(BUILD))signoff-bench

# Every run of the testbench at both clock pairs of the releases (8.695 and
# 8.138 ns on eq_clk, 16.276 ns on hclk) and at five hclk start times, on
# release 1.0's sources and on the patched sources of releases 1.1 and 2.0,
# and the two probes whose chip input opens one eq_clk edge late or early,
# which the registers run must catch with the test_mode reset check's own
# message. These runs are for the run record, not for the sign-off.
.PHONY: bench-clocks bench-probe
BENCH_CLOCKS := $(dir $(BUILD))bench-clocks
LATE_MESSAGE := the chip at the first edge was not taken
EARLY_MESSAGE := a chip before the first edge was taken
bench-clocks: eco-sources
	python3 scripts/bench_clocks.py --config signoff/fde.toml --out $(BENCH_CLOCKS)/fde --threads $(THREADS)
	python3 scripts/bench_clocks.py --config signoff/fde_fast.toml --out $(BENCH_CLOCKS)/fde_fast --threads $(THREADS)

bench-probe: eco-sources
	for config in fde fde_fast; do \
	    python3 scripts/bench_clocks.py --config signoff/$$config.toml --out $(BENCH_CLOCKS)/late-$$config \
	        --threads $(THREADS) --probe late-chip-port --test registers --expect "$(LATE_MESSAGE)" || exit 1; \
	    python3 scripts/bench_clocks.py --config signoff/$$config.toml --out $(BENCH_CLOCKS)/early-$$config \
	        --threads $(THREADS) --probe early-chip-port --test registers --expect "$(EARLY_MESSAGE)" || exit 1; \
	done

# Continuous integration: model, bench and mutants, the flow to global
# placement with its gate, equivalence of the placed netlist, the early
# sign-off run and the floorplan and scan targets, for release 1.0, then for
# the 122.88 MHz grade, release 3.0 and the compact build, with the compact
# build's outline checks, and the patched model tests and bench of releases
# 3.1 and 4.1, then the six-macro derivative's model tests and bench, its
# flow to placement with its outline and floorplan checks, its early sign-off
# run and the equivalence of its placed netlist, and the same for the memory
# self-test build, with its fault-injection bench. The flows to placement go
# in two chains side by side, each a chain because the later builds' probes
# read the earlier builds' placements; each chain's log follows when both end.
ci: model-test bench eco-bench fast-design lp-design lp-eco-bench compact-design compact-eco-bench six-bench \
    mbist-bench mbist-fault-bench
	@status=0; \
	{ $(MAKE) place equivalence early check-floorplan && $(MAKE) fast-early && $(MAKE) lp-early; } \
	    > $(dir $(BUILD))ci-flows-a.log 2>&1 & first=$$!; \
	{ $(MAKE) compact-early && $(MAKE) six-early && $(MAKE) mbist-early; } \
	    > $(dir $(BUILD))ci-flows-b.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat $(dir $(BUILD))ci-flows-a.log $(dir $(BUILD))ci-flows-b.log; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL, a flow chain failed, see $(dir $(BUILD))ci-flows-a.log and ci-flows-b.log"; fi; \
	exit $$status

# Every level from a clean build to GDS, the whole sign-off run and the
# project's own checks, with the equivalence of the final netlist, which
# stands in for the sign-off's comparison with the RTL, and its probes. The
# checks run even when the sign-off run fails. Release 1.1, the ECO on
# release 1.0, release 2.0, the 122.88 MHz grade, and release 3.0, the
# low-power build, run beside it once releases 1.0 and 3.0 are built.
# Release 3.1, the ECO on release 3.0, follows release 1.1, and release 4.0,
# the compact build, follows the 122.88 MHz grade, and release 4.1, the ECO
# on release 4.0, follows release 3.0, and release 5.0, the six-macro
# derivative, follows release 1.0, and release 6.0, the memory self-test,
# follows release 3.1, so that four whole runs go at once. Their logs are
# build/eco-signoff.log, build/fast-signoff.log, build/lp-signoff.log,
# build/lp-eco-signoff.log, build/compact-signoff.log,
# build/compact-eco-signoff.log, build/six-signoff.log and
# build/mbist-signoff.log. Five whole runs at once need more than the
# machine's 47 GB, and one was killed for memory. Release 4.1's layout, whose
# pin order release 5.0 keeps, and release 5.0's, whose outline and pins
# release 6.0 keeps, are built before the runs start.
.PHONY: signoff-release
signoff:
	$(MAKE) place gds views eco-sources lp-sources lp-eco-sources
	$(MAKE) lp-views
	$(MAKE) lp-eco compact-views
	$(MAKE) compact-eco six-views
	$(MAKE) mbist-views
	status=0; \
	{ eco_status=0; \
	  $(MAKE) eco-signoff > $(dir $(BUILD))eco-signoff.log 2>&1 || eco_status=1; \
	  $(MAKE) lp-eco-signoff > $(dir $(BUILD))lp-eco-signoff.log 2>&1 || eco_status=1; \
	  $(MAKE) mbist-signoff > $(dir $(BUILD))mbist-signoff.log 2>&1 || eco_status=1; \
	  exit $$eco_status; } & eco=$$!; \
	{ fast_status=0; \
	  $(MAKE) fast-signoff > $(dir $(BUILD))fast-signoff.log 2>&1 || fast_status=1; \
	  $(MAKE) compact-signoff > $(dir $(BUILD))compact-signoff.log 2>&1 || fast_status=1; \
	  exit $$fast_status; } & fast=$$!; \
	{ lp_status=0; \
	  $(MAKE) lp-signoff > $(dir $(BUILD))lp-signoff.log 2>&1 || lp_status=1; \
	  $(MAKE) compact-eco-signoff > $(dir $(BUILD))compact-eco-signoff.log 2>&1 || lp_status=1; \
	  exit $$lp_status; } & lp=$$!; \
	$(MAKE) signoff-release || status=1; \
	$(MAKE) six-signoff > $(dir $(BUILD))six-signoff.log 2>&1 || status=1; \
	wait $$eco || status=1; \
	wait $$fast || status=1; \
	wait $$lp || status=1; \
	for log in eco-signoff fast-signoff lp-signoff lp-eco-signoff compact-signoff compact-eco-signoff six-signoff \
	    mbist-signoff; do \
	    echo "$$log:"; \
	    grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF) |check: |probe: |Verdict' $(dir $(BUILD))$$log.log || true; \
	done; \
	exit $$status

signoff-release:
	status=0; \
	signoff run signoff/fde.toml -j $(THREADS) --out $(dir $(BUILD))signoff/fde || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) equivalence EQ_ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) equivalence-probe || status=1; \
	exit $$status
