# Release 4.1: forward saturation flags as a metal-only ECO on release 4.0

COMPACT_ECO_BUILD := build/compact_eco
COMPACT_ECO_SRC := $(COMPACT_ECO_BUILD)/src
COMPACT_ECO_PATCH := compact_eco/forward_saturation.patch
COMPACT_ECO_RTL_FILES = $(addprefix $(COMPACT_ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))
COMPACT_ECO_VIEWS := $(COMPACT_ECO_BUILD)/views
COMPACT_ECO_SIGNOFF_DIR := $(dir $(COMPACT_ECO_BUILD))signoff/fde_compact_eco

# The used spare flip-flops keep their spare names, or take the RTL's register
# names where this is 1
COMPACT_ECO_RENAME ?= 0

.PHONY: compact-eco-sources compact-eco-bench compact-eco-synth compact-eco-rewire compact-eco compact-eco-views \
    compact-eco-checks compact-eco-equivalence compact-eco-signoff

# Release 3.1's patched copy with the release's own patch on top
compact-eco-sources: $(COMPACT_ECO_SRC)/applied

$(COMPACT_ECO_SRC)/applied: $(LP_ECO_SRC)/applied $(COMPACT_ECO_PATCH)
	rm -rf $(COMPACT_ECO_SRC)
	mkdir -p $(COMPACT_ECO_SRC)
	cp -r $(LP_ECO_SRC)/rtl $(LP_ECO_SRC)/tb $(LP_ECO_SRC)/model $(LP_ECO_SRC)/tests $(COMPACT_ECO_SRC)/
	patch -p1 -s -d $(COMPACT_ECO_SRC) --no-backup-if-mismatch < $(COMPACT_ECO_PATCH)
	touch $@

# The patched model's tests and the release's bench, for CI
compact-eco-bench: $(COMPACT_ECO_SRC)/applied
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(COMPACT_ECO_SRC)/model
	signoff run signoff/fde_compact_eco.toml --only lock,design,bench -j $(THREADS) \
	    --out $(dir $(COMPACT_ECO_BUILD))signoff-compact-eco-bench

# The spare list with each spare used or free, and its check
include compact_eco/spares.mk

ifneq ($(BUILD),$(COMPACT_ECO_BUILD))
# Synthesis of the patched RTL with release 3.1's script and constraints, the
# netlist that the sign-off compares the final one with
compact-eco-synth: $(COMPACT_ECO_BUILD)/synth/fde.v

$(COMPACT_ECO_BUILD)/synth/fde.v: BUILD = $(COMPACT_ECO_BUILD)
$(COMPACT_ECO_BUILD)/synth/fde.v: RTL_FILES = $(sort $(wildcard $(COMPACT_ECO_SRC)/rtl/*.sv))
$(COMPACT_ECO_BUILD)/synth/fde.v: $(COMPACT_ECO_SRC)/applied $(wildcard $(COMPACT_ECO_SRC)/rtl/*.sv) constraints/fde_func.sdc \
    tools/synth.tcl
	@mkdir -p $(COMPACT_ECO_BUILD)/synth
	$(SYNTH_TOOL) > $(COMPACT_ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(COMPACT_ECO_BUILD)/synth/synth.log; exit 1)

# Stages on a copy of release 4.0's routed database, with its settings
# The flow's run target hides the script's exit status, so each stage removes
# its database first and fails where the script wrote none.
COMPACT_ECO_WORK := $(abspath $(COMPACT_ECO_BUILD))/orfs
COMPACT_ECO_RESULTS := $(COMPACT_ECO_WORK)/results/ihp-sg13g2/fde/base
COMPACT_ECO_LOGS := $(COMPACT_ECO_WORK)/logs/ihp-sg13g2/fde/base
COMPACT_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/compact/config.mk \
    WORK_HOME=$(COMPACT_ECO_WORK) FDE_ROOT=$(CURDIR) FDE_BUILD=$(abspath $(COMPACT_ECO_BUILD))
COMPACT_ECO_SRAM_VIEWS := $(foreach macro,$(SRAM_MACROS),$(COMPACT_ECO_BUILD)/lib/$(macro)_slow_1p08V_125C.lib \
    $(COMPACT_ECO_BUILD)/lib/$(macro)_fast_1p32V_m55C.lib)

$(COMPACT_ECO_BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

$(COMPACT_ECO_RESULTS)/7_0_start.odb: $(COMPACT_RESULTS)/6_final.odb
	@mkdir -p $(COMPACT_ECO_RESULTS)
	cp $(COMPACT_RESULTS)/6_final.odb $@
	cp $(COMPACT_RESULTS)/6_final.sdc $(COMPACT_ECO_RESULTS)/7_0_start.sdc

# Rewire the spares and route their nets globally
compact-eco-rewire: $(COMPACT_ECO_RESULTS)/7_3_grt.odb

$(COMPACT_ECO_RESULTS)/7_3_grt.odb: $(COMPACT_ECO_RESULTS)/7_0_start.odb compact_eco/rewire.tcl compact_eco/spare_map.tcl \
    $(COMPACT_ECO_SRAM_VIEWS) $(COMPACT_ECO_BUILD)/synth/fde.v
	rm -f $@
	$(COMPACT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/compact_eco/rewire.tcl RUN_LOG_NAME_STEM=7_1_rewire \
	    FDE_ECO_RENAME=$(COMPACT_ECO_RENAME)
	@test -s $@ || { echo "compact-eco: FAIL, the rewiring wrote no database, see $(COMPACT_ECO_LOGS)/7_1_rewire.log"; exit 1; }

$(COMPACT_ECO_RESULTS)/7_4_route.odb: $(COMPACT_ECO_RESULTS)/7_3_grt.odb compact_eco/route.tcl
	rm -f $@
	$(COMPACT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/compact_eco/route.tcl RUN_LOG_NAME_STEM=7_4_route
	@test -s $@ || { echo "compact-eco: FAIL, the route wrote no database, see $(COMPACT_ECO_LOGS)/7_4_route.log"; exit 1; }

# Final layout, the GDS merge and the final parasitics, as for release 4.0
$(COMPACT_ECO_RESULTS)/6_1_fill.odb: $(COMPACT_ECO_RESULTS)/7_4_route.odb
	cp $< $@
	cp $(COMPACT_ECO_RESULTS)/7_4_route.sdc $(COMPACT_ECO_RESULTS)/6_1_fill.sdc
	cp $(COMPACT_ECO_RESULTS)/7_4_route.sdc $(COMPACT_ECO_RESULTS)/5_route.sdc

$(COMPACT_ECO_RESULTS)/6_final.gds: $(COMPACT_ECO_RESULTS)/6_1_fill.odb eco/extract.tcl
	$(COMPACT_ECO_FLOW) do-6_final.sdc do-6_report do-gds
	DEF_FILE=$(COMPACT_ECO_RESULTS)/6_final.def SPEF_FILE=$(COMPACT_ECO_RESULTS)/6_final.spef $(ECO_EXTRACT) \
	    > $(COMPACT_ECO_LOGS)/6_extract.log 2>&1 || { tail -5 $(COMPACT_ECO_LOGS)/6_extract.log; exit 1; }

compact-eco: $(COMPACT_ECO_BUILD)/results/final.gds $(COMPACT_ECO_BUILD)/fde_final.png

$(COMPACT_ECO_BUILD)/results/final.gds: $(COMPACT_ECO_RESULTS)/6_final.gds
	@mkdir -p $(COMPACT_ECO_BUILD)/results
	cp $(COMPACT_ECO_RESULTS)/6_final.def $(COMPACT_ECO_BUILD)/results/final.def
	cp $(COMPACT_ECO_RESULTS)/6_final.spef $(COMPACT_ECO_BUILD)/results/final.spef
	cp $(COMPACT_ECO_BUILD)/synth/fde.v $(COMPACT_ECO_BUILD)/results/synth.v
	cp $(COMPACT_ECO_RESULTS)/eco_spares.csv $(COMPACT_ECO_RESULTS)/eco_nets.txt $(COMPACT_ECO_BUILD)/results/
	cp $< $@

$(COMPACT_ECO_BUILD)/fde_final.png: $(COMPACT_ECO_BUILD)/results/final.gds flow/route_image.tcl
	LEFS="$(LEFS)" DEF_FILE=$(COMPACT_ECO_BUILD)/results/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/route_image.tcl

# Views of release 4.1, as release 4.0's, with the spare list and the ECO's
# change list: spares used, nets changed and masks changed
COMPACT_ECO_VIEW_FILES := $(VIEW_FILES) spare_list.csv eco_changes.txt
COMPACT_ECO_VIEW_RUN = $(COMPACT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl FDE_VIEWS=$(abspath $(COMPACT_ECO_VIEWS)) \
    FDE_MODEL_SDC=$(abspath $(COMPACT_ECO_BUILD))/fde_model.sdc
COMPACT_ECO_BASE_MASKS := Activ=1/0,GatPoly=5/0,Cont=6/0,pSD=14/0,NWell=31/0
COMPACT_ECO_METAL_MASKS := Metal1=8/0,Via1=19/0,Metal2=10/0,Via2=29/0,Metal3=30/0,Via3=49/0,Metal4=50/0,Via4=66/0,Metal5=67/0
COMPACT_ECO_TOP_MASKS := TopVia1=125/0,TopMetal1=126/0
COMPACT_ECO_MASK_LAYERS := $(COMPACT_ECO_BASE_MASKS),$(COMPACT_ECO_METAL_MASKS),$(COMPACT_ECO_TOP_MASKS)

$(COMPACT_ECO_BUILD)/fde_model.sdc: constraints/fde_func.sdc
	grep -v '^ *set_driving_cell' $< > $@

compact-eco-views: $(addprefix $(COMPACT_ECO_VIEWS)/,$(COMPACT_ECO_VIEW_FILES)) $(COMPACT_ECO_BUILD)/fde_eco.png
	@missing=0; for view in $(COMPACT_ECO_VIEW_FILES); do \
	    test -s $(COMPACT_ECO_VIEWS)/$$view || { echo "views: FAIL, $(COMPACT_ECO_VIEWS)/$$view is missing or empty"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi; echo "views: all $(words $(COMPACT_ECO_VIEW_FILES)) views in $(COMPACT_ECO_VIEWS)"

$(COMPACT_ECO_VIEWS)/fde_slow.lib $(COMPACT_ECO_VIEWS)/fde_slow.spef $(COMPACT_ECO_VIEWS)/fde.lef \
    $(COMPACT_ECO_VIEWS)/fde_func.sdc $(COMPACT_ECO_VIEWS)/fde_shift.sdc &: $(COMPACT_ECO_RESULTS)/6_final.gds \
    $(COMPACT_ECO_BUILD)/fde_model.sdc flow/views.tcl flow/parasitics.tcl $(FDE_SDC)
	@mkdir -p $(COMPACT_ECO_VIEWS)
	$(COMPACT_ECO_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow

$(COMPACT_ECO_VIEWS)/fde_fast.lib $(COMPACT_ECO_VIEWS)/fde_fast.spef &: $(COMPACT_ECO_RESULTS)/6_final.gds \
    $(COMPACT_ECO_BUILD)/fde_model.sdc flow/views.tcl flow/parasitics.tcl
	@mkdir -p $(COMPACT_ECO_VIEWS)
	$(COMPACT_ECO_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast

$(COMPACT_ECO_VIEWS)/fde.gds: $(COMPACT_ECO_RESULTS)/6_final.gds
	@mkdir -p $(COMPACT_ECO_VIEWS)
	cp $< $@

$(COMPACT_ECO_VIEWS)/fde.v: $(COMPACT_ECO_RESULTS)/6_final.gds
	@mkdir -p $(COMPACT_ECO_VIEWS)
	cp $(COMPACT_ECO_RESULTS)/6_final.v $@

$(COMPACT_ECO_VIEWS)/spare_list.csv: $(COMPACT_ECO_BUILD)/results/final.gds scripts/spare_list.tcl
	@mkdir -p $(COMPACT_ECO_VIEWS)
	$(MAKE) --no-print-directory compact-eco-spare-list

# The stage table takes the pulse registers and the flags from the spare list
$(COMPACT_ECO_VIEWS)/stage_table.csv: $(COMPACT_ECO_BUILD)/results/final.gds $(COMPACT_ECO_VIEWS)/spare_list.csv \
    scripts/stage_table.tcl scripts/load_layout.tcl $(FDE_SDC)
	@mkdir -p $(COMPACT_ECO_VIEWS)
	$(CHECK_ENV) SPEF_FILE=$(abspath $(COMPACT_ECO_BUILD))/results/final.spef OUT_DIR=$(abspath $(COMPACT_ECO_VIEWS)) \
	    SPARE_LIST=$(abspath $(COMPACT_ECO_VIEWS))/spare_list.csv DEF_FILE=$(COMPACT_ECO_BUILD)/results/final.def \
	    $(CHECK_OPENROAD) scripts/stage_table.tcl > $(COMPACT_ECO_VIEWS)/stage_table.log 2>&1 \
	    || { rm -f $@; tail -5 $(COMPACT_ECO_VIEWS)/stage_table.log; exit 1; }
	rm -f $(COMPACT_ECO_VIEWS)/stage_table.log

$(COMPACT_ECO_VIEWS)/fanout_report.txt: $(COMPACT_ECO_BUILD)/results/final.gds scripts/fanout_report.tcl \
    flow/register_classes.tcl
	@mkdir -p $(COMPACT_ECO_VIEWS)
	$(CHECK_ENV) OUT_DIR=$(abspath $(COMPACT_ECO_VIEWS)) DEF_FILE=$(COMPACT_ECO_BUILD)/results/final.def $(CHECK_OPENROAD) \
	    scripts/fanout_report.tcl > $(COMPACT_ECO_VIEWS)/fanout_report.log 2>&1 \
	    || { rm -f $@; tail -5 $(COMPACT_ECO_VIEWS)/fanout_report.log; exit 1; }
	rm -f $(COMPACT_ECO_VIEWS)/fanout_report.log

# Masks that differ from release 4.0's GDS, by drawing layer
$(COMPACT_ECO_BUILD)/masks.csv: $(COMPACT_ECO_BUILD)/results/final.gds scripts/mask_diff.py
	python3 scripts/mask_diff.py --before $(COMPACT_BUILD)/results/final.gds --after $< \
	    --layers $(COMPACT_ECO_MASK_LAYERS) --output $@

# The Metal1 comparison must find a change in a copy of release 4.0's GDS
# with one Metal1 rectangle added, in a free spot of the south strip
COMPACT_ECO_MASK_PROBE := $(COMPACT_ECO_BUILD)/checks/mask_probe
.PHONY: compact-eco-mask-probe
compact-eco-mask-probe: $(COMPACT_BUILD)/results/final.gds scripts/mask_diff.py scripts/add_shape.py
	@rm -rf $(COMPACT_ECO_MASK_PROBE) && mkdir -p $(COMPACT_ECO_MASK_PROBE)
	python3 scripts/add_shape.py --input $< --output $(COMPACT_ECO_MASK_PROBE)/metal1_added.gds --layer 8/0 \
	    --box 300.00,2.00,300.50,2.50
	python3 scripts/mask_diff.py --before $< --after $(COMPACT_ECO_MASK_PROBE)/metal1_added.gds --layers Metal1=8/0 \
	    --output $(COMPACT_ECO_MASK_PROBE)/masks.csv
	@if grep -q '^Metal1,8/0,1,0.250,yes$$' $(COMPACT_ECO_MASK_PROBE)/masks.csv; then \
	    echo "mask probe: PASS, the comparison finds the added Metal1 rectangle"; \
	else \
	    echo "mask probe: FAIL, the comparison misses the added Metal1 rectangle:"; cat $(COMPACT_ECO_MASK_PROBE)/masks.csv; exit 1; \
	fi

$(COMPACT_ECO_VIEWS)/eco_changes.txt: $(COMPACT_ECO_BUILD)/results/final.gds $(COMPACT_ECO_BUILD)/masks.csv \
    scripts/eco_changes.py
	@mkdir -p $(COMPACT_ECO_VIEWS)
	python3 scripts/eco_changes.py --def $(COMPACT_ECO_BUILD)/results/final.def \
	    --spares $(COMPACT_ECO_BUILD)/results/eco_spares.csv --nets $(COMPACT_ECO_BUILD)/results/eco_nets.txt \
	    --masks $(COMPACT_ECO_BUILD)/masks.csv --output $@

# Picture of the changed nets and the used spares
$(COMPACT_ECO_BUILD)/fde_eco.png: $(COMPACT_ECO_BUILD)/results/final.gds compact_eco/eco_image.tcl
	LEFS="$(LEFS)" DEF_FILE=$(COMPACT_ECO_BUILD)/results/final.def SPARES_FILE=$(COMPACT_ECO_BUILD)/results/eco_spares.csv \
	    NETS_FILE=$(COMPACT_ECO_BUILD)/results/eco_nets.txt IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) compact_eco/eco_image.tcl

# The project's checks on the release's layout with its RTL; the chains are
# release 4.0's, the outline check reads release 4.0's placement, and the
# stage table takes the forward pulses and flags from the spare list. The
# slack of every path that the ECO changed is reported at both corners.
compact-eco-checks: compact-eco-sources
	status=0; \
	$(MAKE) --no-print-directory -k compact-eco-spare-list compact-eco-spare-list-probe compact-eco-mask-probe || status=1; \
	SPARE_LIST=$(abspath $(COMPACT_ECO_SPARE_LIST)) \
	$(MAKE) --no-print-directory -k checks BUILD=$(COMPACT_ECO_BUILD) CHECKS_DIR=$(COMPACT_ECO_BUILD)/checks \
	    SYNTH_NETLIST=$(COMPACT_ECO_BUILD)/synth/fde.v PLACED_DEF=$(COMPACT_BUILD)/fde_place.def CTS_DEF= \
	    ROUTED_DEF=$(COMPACT_ECO_BUILD)/results/final.def ROUTED_SPEF=$(COMPACT_ECO_BUILD)/results/final.spef \
	    SCAN_REPORT=$(COMPACT_BUILD)/orfs/reports/ihp-sg13g2/fde/base/scan_chains.txt \
	    CURRENT_DIR=$(COMPACT_ECO_SIGNOFF_DIR)/ir SOURCE_DIR=$(COMPACT_ECO_SRC) \
	    OUTLINE_TARGET=$(COMPACT_UTILIZATION) OUTLINE_FILE=$(COMPACT_BUILD)/outline.tcl \
	    PLACED_CAP=$(COMPACT_PLACED_CAP) || status=1; \
	for corner in slow fast; do \
	    $(CHECK_ENV) CHECKS_DIR=$(COMPACT_ECO_BUILD)/checks SPEF_FILE=$(abspath $(COMPACT_ECO_BUILD))/results/final.spef \
	        DEF_FILE=$(COMPACT_ECO_BUILD)/results/final.def SPARES_FILE=$(COMPACT_ECO_BUILD)/results/eco_spares.csv \
	        CORNER=$$corner $(CHECK_OPENROAD) compact_eco/eco_timing.tcl > $(COMPACT_ECO_BUILD)/checks/eco_timing_$$corner.log 2>&1 \
	        || status=1; \
	    grep -E '^eco timing|^  ' $(COMPACT_ECO_BUILD)/checks/eco_timing_$$corner.log; \
	done; \
	exit $$status

# Equivalence of the final netlist with the release's RTL, and its probes:
# release 3.1's, and one on each of the six used spare flip-flops
COMPACT_ECO_NEW_REGISTERS := spare_i26_flop_0 spare_i26_flop_1 spare_i28_flop_0 spare_i28_flop_1 spare_i03_flop_0 \
    spare_i00_flop_0
compact-eco-equivalence: compact-eco-sources
	$(MAKE) --no-print-directory equivalence BUILD=$(COMPACT_ECO_BUILD) \
	    RTL_FILES="$(sort $(wildcard $(COMPACT_ECO_SRC)/rtl/*.sv))" EQ_ODB=$(COMPACT_ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory equivalence-probe BUILD=$(COMPACT_ECO_BUILD) \
	    PROBE_REGISTERS="$(LP_ECO_PROBE_REGISTERS) $(COMPACT_ECO_NEW_REGISTERS)"

# Release 4.0, then the ECO, its views, the whole sign-off run of release
# 4.1, the project's checks on its layout and the equivalence proof of its
# final netlist. The checks run even when the sign-off run fails.
compact-eco-signoff:
	$(MAKE) compact-views
	$(MAKE) compact-eco compact-eco-views
	status=0; \
	signoff run signoff/fde_compact_eco.toml -j $(THREADS) --out $(COMPACT_ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) -k compact-eco-checks || status=1; \
	$(MAKE) compact-eco-equivalence || status=1; \
	exit $$status
endif
