# Release 1.1 ECO

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/status_saturation.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(notdir $(RTL_FILES)))

.PHONY: eco-sources eco-synth eco-bench

# Patched copy of the RTL, the testbench, the model and the test cases
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/cases/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# The patched model's tests and the release 1.1 testbench, for CI
eco-bench: $(ECO_SRC)/applied
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model
	signoff run signoff/fde_eco.toml --only lock,design,bench --out $(dir $(ECO_BUILD))signoff-eco-bench

# Synthesis of the patched RTL, as for release 1.0
eco-synth: $(ECO_BUILD)/synth/fde.v

# The rules below stand only where the release build is the main one, since
# the ECO's checks and equivalence run make with BUILD set to the ECO's folder
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/synth/fde.v: BUILD = $(ECO_BUILD)
$(ECO_BUILD)/synth/fde.v: RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
$(ECO_BUILD)/synth/fde.v: $(ECO_SRC)/applied constraints/fde_func.sdc tools/synth.tcl
	@mkdir -p $(ECO_BUILD)/synth
	$(SYNTH_TOOL) > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/synth.log; exit 1)
	@grep -E 'FLOW-040|FLOW-042' $(ECO_BUILD)/synth/synth.log || true

# Registers that the patch adds, and those whose next state it changes
ECO_NEW_REGISTERS := u_weight_unit.saturation_q[0] u_weight_unit.saturation_q[1] \
    u_ahb_regs.u_eq_regs.saturated_q[0] u_ahb_regs.u_eq_regs.saturated_q[1] \
    u_ahb_regs.cross_clear_q[2] u_ahb_regs.cross_clear_q[3]
ECO_CHANGED_REGISTERS := u_ahb_regs.u_eq_regs.cross_read_data_q[2] u_ahb_regs.u_eq_regs.cross_read_data_q[3]

# Fan-in cones of those registers in the patched netlist
$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/synth/fde.v eco/cones.py eco/eco.mk
	python3 eco/cones.py --netlist $< --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --new $(ECO_NEW_REGISTERS) --changed $(ECO_CHANGED_REGISTERS) --output $@ | tee $(ECO_BUILD)/cones.txt

# Stages on a copy of the release 1.0 routed database
ECO_WORK := $(abspath $(ECO_BUILD))/orfs
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/fde/base
ECO_REPORTS := $(ECO_WORK)/reports/ihp-sg13g2/fde/base
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(ECO_WORK) FDE_ROOT=$(CURDIR) FDE_BUILD=$(abspath $(BUILD))

$(ECO_RESULTS)/7_0_start.odb: $(RESULTS)/6_final.odb
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $@
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/7_0_start.sdc

$(ECO_RESULTS)/7_3_grt.odb: $(ECO_RESULTS)/7_0_start.odb $(ECO_BUILD)/cones.tcl eco/insert.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/insert.tcl RUN_LOG_NAME_STEM=7_1_insert ECO_CONES=$(abspath $(ECO_BUILD))/cones.tcl

$(ECO_RESULTS)/7_4_route.odb: $(ECO_RESULTS)/7_3_grt.odb eco/route.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=7_4_route

# Parasitics as the sign-off extracts them
ECO_EXTRACT = env PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(OPENROAD) eco/extract.tcl

$(ECO_RESULTS)/7_4_route.spef: $(ECO_RESULTS)/7_4_route.odb eco/extract.tcl
	DEF_FILE=$(ECO_RESULTS)/7_4_route.def SPEF_FILE=$@ $(ECO_EXTRACT) > $(ECO_WORK)/logs/ihp-sg13g2/fde/base/7_4_extract.log 2>&1 \
	    || { tail -5 $(ECO_WORK)/logs/ihp-sg13g2/fde/base/7_4_extract.log; exit 1; }

$(ECO_RESULTS)/7_5_repair.odb: $(ECO_RESULTS)/7_4_route.odb $(ECO_RESULTS)/7_4_route.spef eco/repair.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=7_5_repair

# Final layout of the ECO and the GDS merge, as for release 1.0
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/7_5_repair.odb
	cp $< $@
	cp $(ECO_RESULTS)/7_5_repair.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/7_5_repair.sdc $(ECO_RESULTS)/5_route.sdc

# The final parasitics are extracted again as the sign-off extracts them,
# for the views and the project's checks
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb eco/extract.tcl
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds
	DEF_FILE=$(ECO_RESULTS)/6_final.def SPEF_FILE=$(ECO_RESULTS)/6_final.spef $(ECO_EXTRACT) \
	    > $(ECO_WORK)/logs/ihp-sg13g2/fde/base/6_extract.log 2>&1 \
	    || { tail -5 $(ECO_WORK)/logs/ihp-sg13g2/fde/base/6_extract.log; exit 1; }

.PHONY: eco
eco: $(ECO_BUILD)/results/final.gds $(ECO_BUILD)/fde_final.png

$(ECO_BUILD)/results/final.gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_BUILD)/results
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/results/final.def
	cp $(ECO_RESULTS)/6_final.spef $(ECO_BUILD)/results/final.spef
	cp $(ECO_BUILD)/synth/fde.v $(ECO_BUILD)/results/synth.v
	cp $(ECO_RESULTS)/7_changes.txt $(ECO_BUILD)/results/changes.txt
	cp $< $@

$(ECO_BUILD)/fde_final.png: $(ECO_BUILD)/results/final.gds flow/route_image.tcl eco/eco_image.tcl
	LEFS="$(LEFS)" DEF_FILE=$(ECO_BUILD)/results/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/route_image.tcl
	LEFS="$(LEFS)" DEF_FILE=$(ECO_BUILD)/results/final.def CHANGES_FILE=$(ECO_BUILD)/results/changes.txt \
	    IMAGE=$(ECO_BUILD)/fde_eco_cells.png QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/eco_image.tcl

# Views of release 1.1, as make views writes those of release 1.0
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_RUN = $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl FDE_VIEWS=$(abspath $(ECO_VIEWS)) \
    FDE_MODEL_SDC=$(abspath $(BUILD))/fde_model.sdc

.PHONY: eco-views eco-checks eco-equivalence eco-signoff
eco-views: $(addprefix $(ECO_VIEWS)/,$(VIEW_FILES))
	@missing=0; for view in $(VIEW_FILES); do \
	    test -s $(ECO_VIEWS)/$$view || { echo "views: FAIL, $(ECO_VIEWS)/$$view is missing or empty"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi; echo "views: all $(words $(VIEW_FILES)) views in $(ECO_VIEWS)"

$(ECO_VIEWS)/fde_slow.lib $(ECO_VIEWS)/fde_slow.spef $(ECO_VIEWS)/fde.lef $(ECO_VIEWS)/fde_func.sdc $(ECO_VIEWS)/fde_shift.sdc &: \
    $(ECO_RESULTS)/6_final.gds $(BUILD)/fde_model.sdc flow/views.tcl flow/parasitics.tcl $(FDE_SDC)
	@mkdir -p $(ECO_VIEWS)
	$(ECO_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow

$(ECO_VIEWS)/fde_fast.lib $(ECO_VIEWS)/fde_fast.spef &: $(ECO_RESULTS)/6_final.gds $(BUILD)/fde_model.sdc flow/views.tcl flow/parasitics.tcl
	@mkdir -p $(ECO_VIEWS)
	$(ECO_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast

$(ECO_VIEWS)/fde.gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/fde.v: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_RESULTS)/6_final.v $@

$(ECO_VIEWS)/stage_table.csv: $(ECO_BUILD)/results/final.gds scripts/stage_table.tcl scripts/load_layout.tcl $(FDE_SDC)
	@mkdir -p $(ECO_VIEWS)
	$(CHECK_ENV) SPEF_FILE=$(abspath $(ECO_BUILD))/results/final.spef OUT_DIR=$(abspath $(ECO_VIEWS)) \
	    DEF_FILE=$(ECO_BUILD)/results/final.def $(CHECK_OPENROAD) scripts/stage_table.tcl \
	    > $(ECO_VIEWS)/stage_table.log 2>&1 || { rm -f $@; tail -5 $(ECO_VIEWS)/stage_table.log; exit 1; }
	rm -f $(ECO_VIEWS)/stage_table.log

$(ECO_VIEWS)/fanout_report.txt: $(ECO_BUILD)/results/final.gds scripts/fanout_report.tcl flow/register_classes.tcl
	@mkdir -p $(ECO_VIEWS)
	$(CHECK_ENV) OUT_DIR=$(abspath $(ECO_VIEWS)) DEF_FILE=$(ECO_BUILD)/results/final.def $(CHECK_OPENROAD) \
	    scripts/fanout_report.tcl > $(ECO_VIEWS)/fanout_report.log 2>&1 \
	    || { rm -f $@; tail -5 $(ECO_VIEWS)/fanout_report.log; exit 1; }
	rm -f $(ECO_VIEWS)/fanout_report.log

# The project's checks on the ECO layout, with the patched RTL and testbench
ECO_SIGNOFF_DIR := $(dir $(ECO_BUILD))signoff/fde_eco
eco-checks:
	$(MAKE) --no-print-directory -k checks BUILD=$(ECO_BUILD) CHECKS_DIR=$(ECO_BUILD)/checks \
	    SYNTH_NETLIST=$(ECO_BUILD)/synth/fde.v PLACED_DEF=$(BUILD)/fde_place.def CTS_DEF= \
	    ROUTED_DEF=$(ECO_BUILD)/results/final.def ROUTED_SPEF=$(ECO_BUILD)/results/final.spef \
	    SCAN_REPORT= CURRENT_DIR=$(ECO_SIGNOFF_DIR)/ir SOURCE_DIR=$(ECO_SRC)

# Equivalence of the ECO's final netlist with the patched RTL
eco-equivalence:
	$(MAKE) --no-print-directory equivalence BUILD=$(ECO_BUILD) RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" \
	    EQ_ODB=$(ECO_RESULTS)/6_final.odb

# Release 1.0, then the ECO, its views, the whole sign-off run of release
# 1.1, the project's checks on its layout and its equivalence with the
# patched RTL. The checks run even when the sign-off run fails.
eco-signoff:
	$(MAKE) place gds views
	$(MAKE) eco eco-views
	status=0; \
	signoff run signoff/fde_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	exit $$status
endif
