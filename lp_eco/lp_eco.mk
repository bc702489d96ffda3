# Release 3.1: inverse saturation flags as an ECO on release 3.0

LP_ECO_BUILD := build/lp_eco
LP_ECO_SRC := $(LP_ECO_BUILD)/src
LP_ECO_PATCH := lp_eco/inverse_saturation.patch
LP_ECO_RTL_FILES = $(addprefix $(LP_ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: lp-eco-sources lp-eco-bench

# Release 3.0's patched copy with the release's own patch on top
lp-eco-sources: $(LP_ECO_SRC)/applied

$(LP_ECO_SRC)/applied: $(LP_SRC)/applied $(LP_ECO_PATCH)
	rm -rf $(LP_ECO_SRC)
	mkdir -p $(LP_ECO_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(LP_ECO_SRC)/
	patch -p1 -s -d $(LP_ECO_SRC) --no-backup-if-mismatch < $(LP_ECO_PATCH)
	touch $@

# The patched model's tests and the release's bench, for CI
lp-eco-bench: $(LP_ECO_SRC)/applied
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(LP_ECO_SRC)/model
	signoff run signoff/fde_lp_eco.toml --only lock,design,bench -j $(THREADS) --out $(dir $(LP_ECO_BUILD))signoff-lp-eco-bench

# Synthesis of the patched RTL with release 3.0's script and constraints
.PHONY: lp-eco-synth
lp-eco-synth: $(LP_ECO_BUILD)/synth/fde.v

# The rules below stand only where the release build is the main one, since
# the release's checks and equivalence run make with BUILD set to its folder
ifneq ($(BUILD),$(LP_ECO_BUILD))
$(LP_ECO_BUILD)/synth/fde.v: BUILD = $(LP_ECO_BUILD)
$(LP_ECO_BUILD)/synth/fde.v: RTL_FILES = $(sort $(wildcard $(LP_ECO_SRC)/rtl/*.sv))
$(LP_ECO_BUILD)/synth/fde.v: $(LP_ECO_SRC)/applied $(wildcard $(LP_ECO_SRC)/rtl/*.sv) constraints/fde_func.sdc tools/synth.tcl
	@mkdir -p $(LP_ECO_BUILD)/synth
	$(SYNTH_TOOL) > $(LP_ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(LP_ECO_BUILD)/synth/synth.log; exit 1)
	@grep -E 'FLOW-040|FLOW-042' $(LP_ECO_BUILD)/synth/synth.log || true

# Registers that the patch adds, and those whose next state it changes
LP_ECO_NEW_REGISTERS := inverse_saturation_q[0] inverse_saturation_q[1] \
    u_ahb_regs.u_eq_regs.inverse_saturated_q[0] u_ahb_regs.u_eq_regs.inverse_saturated_q[1] \
    u_ahb_regs.cross_clear_q[4] u_ahb_regs.cross_clear_q[5]
LP_ECO_CHANGED_REGISTERS := u_ahb_regs.u_eq_regs.cross_read_data_q[6] u_ahb_regs.u_eq_regs.cross_read_data_q[7] \
    u_ahb_regs.hrdata_q[4] u_ahb_regs.hrdata_q[5]

# Fan-in cones of those registers in the patched netlist
$(LP_ECO_BUILD)/cones.tcl: $(LP_ECO_BUILD)/synth/fde.v eco/cones.py lp_eco/lp_eco.mk
	python3 eco/cones.py --netlist $< --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --new $(LP_ECO_NEW_REGISTERS) --changed $(LP_ECO_CHANGED_REGISTERS) --output $@ | tee $(LP_ECO_BUILD)/cones.txt

# Stages on a copy of release 3.0's routed database, with its settings
# The flow's run target hides the script's exit status, so each stage removes
# its database first and fails where the script wrote none.
LP_ECO_WORK := $(abspath $(LP_ECO_BUILD))/orfs
LP_ECO_RESULTS := $(LP_ECO_WORK)/results/ihp-sg13g2/fde/base
LP_ECO_LOGS := $(LP_ECO_WORK)/logs/ihp-sg13g2/fde/base
LP_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/lp/config.mk \
    WORK_HOME=$(LP_ECO_WORK) FDE_ROOT=$(CURDIR) FDE_BUILD=$(abspath $(LP_ECO_BUILD))
LP_ECO_SRAM_VIEWS := $(foreach macro,$(SRAM_MACROS),$(LP_ECO_BUILD)/lib/$(macro)_slow_1p08V_125C.lib \
    $(LP_ECO_BUILD)/lib/$(macro)_fast_1p32V_m55C.lib)

$(LP_ECO_BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

$(LP_ECO_RESULTS)/7_0_start.odb: $(LP_RESULTS)/6_final.odb
	@mkdir -p $(LP_ECO_RESULTS)
	cp $(LP_RESULTS)/6_final.odb $@
	cp $(LP_RESULTS)/6_final.sdc $(LP_ECO_RESULTS)/7_0_start.sdc

$(LP_ECO_RESULTS)/7_3_grt.odb: $(LP_ECO_RESULTS)/7_0_start.odb $(LP_ECO_BUILD)/cones.tcl lp_eco/insert.tcl lp_eco/hold.tcl eco/fill.tcl \
    $(LP_ECO_SRAM_VIEWS)
	rm -f $@
	$(LP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/lp_eco/insert.tcl RUN_LOG_NAME_STEM=7_1_insert \
	    ECO_CONES=$(abspath $(LP_ECO_BUILD))/cones.tcl
	@test -s $@ || { echo "lp-eco: FAIL, the insertion wrote no database, see $(LP_ECO_LOGS)/7_1_insert.log"; exit 1; }

$(LP_ECO_RESULTS)/7_4_route.odb: $(LP_ECO_RESULTS)/7_3_grt.odb eco/route.tcl
	rm -f $@
	$(LP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=7_4_route
	@test -s $@ || { echo "lp-eco: FAIL, the route wrote no database, see $(LP_ECO_LOGS)/7_4_route.log"; exit 1; }

# Parasitics of each routed stage as the sign-off extracts them
$(LP_ECO_RESULTS)/7_4_route.spef $(LP_ECO_RESULTS)/7_5_repair.spef: $(LP_ECO_RESULTS)/%.spef: \
    $(LP_ECO_RESULTS)/%.odb eco/extract.tcl
	DEF_FILE=$(LP_ECO_RESULTS)/$*.def SPEF_FILE=$@ $(ECO_EXTRACT) > $(LP_ECO_LOGS)/$*_extract.log 2>&1 \
	    || { tail -5 $(LP_ECO_LOGS)/$*_extract.log; exit 1; }

# Repair on those parasitics, then a second round on the repaired layout's
# own, which closes what the first round's estimate of the new wires missed
LP_ECO_REPAIR = $(LP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/lp_eco/repair.tcl

$(LP_ECO_RESULTS)/7_5_repair.odb: $(LP_ECO_RESULTS)/7_4_route.odb $(LP_ECO_RESULTS)/7_4_route.spef lp_eco/repair.tcl \
    lp_eco/hold.tcl
	rm -f $@
	$(LP_ECO_REPAIR) RUN_LOG_NAME_STEM=7_5_repair ECO_FROM=7_4_route ECO_TO=7_5_repair ECO_CHANGES=7_changes.txt
	@test -s $@ || { echo "lp-eco: FAIL, the repair wrote no database, see $(LP_ECO_LOGS)/7_5_repair.log"; exit 1; }

$(LP_ECO_RESULTS)/7_6_close.odb: $(LP_ECO_RESULTS)/7_5_repair.odb $(LP_ECO_RESULTS)/7_5_repair.spef
	rm -f $@
	$(LP_ECO_REPAIR) RUN_LOG_NAME_STEM=7_6_close ECO_FROM=7_5_repair ECO_TO=7_6_close \
	    ECO_CHANGES="7_changes.txt 7_5_repair_changes.txt"
	@test -s $@ || { echo "lp-eco: FAIL, the second repair wrote no database, see $(LP_ECO_LOGS)/7_6_close.log"; exit 1; }

# Final layout, the GDS merge and the final parasitics, as for release 1.1
$(LP_ECO_RESULTS)/6_1_fill.odb: $(LP_ECO_RESULTS)/7_6_close.odb
	cp $< $@
	cp $(LP_ECO_RESULTS)/7_6_close.sdc $(LP_ECO_RESULTS)/6_1_fill.sdc
	cp $(LP_ECO_RESULTS)/7_6_close.sdc $(LP_ECO_RESULTS)/5_route.sdc

$(LP_ECO_RESULTS)/6_final.gds: $(LP_ECO_RESULTS)/6_1_fill.odb eco/extract.tcl
	$(LP_ECO_FLOW) do-6_final.sdc do-6_report do-gds
	DEF_FILE=$(LP_ECO_RESULTS)/6_final.def SPEF_FILE=$(LP_ECO_RESULTS)/6_final.spef $(ECO_EXTRACT) \
	    > $(LP_ECO_LOGS)/6_extract.log 2>&1 || { tail -5 $(LP_ECO_LOGS)/6_extract.log; exit 1; }

.PHONY: lp-eco
lp-eco: $(LP_ECO_BUILD)/results/final.gds $(LP_ECO_BUILD)/fde_final.png

$(LP_ECO_BUILD)/results/final.gds: $(LP_ECO_RESULTS)/6_final.gds
	@mkdir -p $(LP_ECO_BUILD)/results
	cp $(LP_ECO_RESULTS)/6_final.def $(LP_ECO_BUILD)/results/final.def
	cp $(LP_ECO_RESULTS)/6_final.spef $(LP_ECO_BUILD)/results/final.spef
	cp $(LP_ECO_BUILD)/synth/fde.v $(LP_ECO_BUILD)/results/synth.v
	cat $(addprefix $(LP_ECO_RESULTS)/,7_changes.txt 7_5_repair_changes.txt 7_6_close_changes.txt) \
	    > $(LP_ECO_BUILD)/results/changes.txt
	cp $(LP_ECO_WORK)/reports/ihp-sg13g2/fde/base/7_scan_chains.txt $(LP_ECO_BUILD)/results/scan_chains.txt
	cp $< $@

$(LP_ECO_BUILD)/fde_final.png: $(LP_ECO_BUILD)/results/final.gds flow/route_image.tcl eco/eco_image.tcl
	LEFS="$(LEFS)" DEF_FILE=$(LP_ECO_BUILD)/results/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/route_image.tcl
	LEFS="$(LEFS)" DEF_FILE=$(LP_ECO_BUILD)/results/final.def CHANGES_FILE=$(LP_ECO_BUILD)/results/changes.txt \
	    IMAGE=$(LP_ECO_BUILD)/fde_eco_cells.png QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/eco_image.tcl

# Views of release 3.1, as make views writes those of release 1.0
LP_ECO_VIEWS := $(LP_ECO_BUILD)/views
LP_ECO_VIEW_RUN = $(LP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl FDE_VIEWS=$(abspath $(LP_ECO_VIEWS)) \
    FDE_MODEL_SDC=$(abspath $(LP_ECO_BUILD))/fde_model.sdc

$(LP_ECO_BUILD)/fde_model.sdc: constraints/fde_func.sdc
	grep -v '^ *set_driving_cell' $< > $@

.PHONY: lp-eco-views lp-eco-checks lp-eco-equivalence lp-eco-signoff
lp-eco-views: $(addprefix $(LP_ECO_VIEWS)/,$(VIEW_FILES))
	@missing=0; for view in $(VIEW_FILES); do \
	    test -s $(LP_ECO_VIEWS)/$$view || { echo "views: FAIL, $(LP_ECO_VIEWS)/$$view is missing or empty"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi; echo "views: all $(words $(VIEW_FILES)) views in $(LP_ECO_VIEWS)"

$(LP_ECO_VIEWS)/fde_slow.lib $(LP_ECO_VIEWS)/fde_slow.spef $(LP_ECO_VIEWS)/fde.lef $(LP_ECO_VIEWS)/fde_func.sdc \
    $(LP_ECO_VIEWS)/fde_shift.sdc &: $(LP_ECO_RESULTS)/6_final.gds $(LP_ECO_BUILD)/fde_model.sdc flow/views.tcl \
    flow/parasitics.tcl $(FDE_SDC)
	@mkdir -p $(LP_ECO_VIEWS)
	$(LP_ECO_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow

$(LP_ECO_VIEWS)/fde_fast.lib $(LP_ECO_VIEWS)/fde_fast.spef &: $(LP_ECO_RESULTS)/6_final.gds $(LP_ECO_BUILD)/fde_model.sdc \
    flow/views.tcl flow/parasitics.tcl
	@mkdir -p $(LP_ECO_VIEWS)
	$(LP_ECO_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast

$(LP_ECO_VIEWS)/fde.gds: $(LP_ECO_RESULTS)/6_final.gds
	@mkdir -p $(LP_ECO_VIEWS)
	cp $< $@

$(LP_ECO_VIEWS)/fde.v: $(LP_ECO_RESULTS)/6_final.gds
	@mkdir -p $(LP_ECO_VIEWS)
	cp $(LP_ECO_RESULTS)/6_final.v $@

$(LP_ECO_VIEWS)/stage_table.csv: $(LP_ECO_BUILD)/results/final.gds scripts/stage_table.tcl scripts/load_layout.tcl $(FDE_SDC)
	@mkdir -p $(LP_ECO_VIEWS)
	$(CHECK_ENV) SPEF_FILE=$(abspath $(LP_ECO_BUILD))/results/final.spef OUT_DIR=$(abspath $(LP_ECO_VIEWS)) \
	    DEF_FILE=$(LP_ECO_BUILD)/results/final.def $(CHECK_OPENROAD) scripts/stage_table.tcl \
	    > $(LP_ECO_VIEWS)/stage_table.log 2>&1 || { rm -f $@; tail -5 $(LP_ECO_VIEWS)/stage_table.log; exit 1; }
	rm -f $(LP_ECO_VIEWS)/stage_table.log

$(LP_ECO_VIEWS)/fanout_report.txt: $(LP_ECO_BUILD)/results/final.gds scripts/fanout_report.tcl flow/register_classes.tcl
	@mkdir -p $(LP_ECO_VIEWS)
	$(CHECK_ENV) OUT_DIR=$(abspath $(LP_ECO_VIEWS)) DEF_FILE=$(LP_ECO_BUILD)/results/final.def $(CHECK_OPENROAD) \
	    scripts/fanout_report.tcl > $(LP_ECO_VIEWS)/fanout_report.log 2>&1 \
	    || { rm -f $@; tail -5 $(LP_ECO_VIEWS)/fanout_report.log; exit 1; }
	rm -f $(LP_ECO_VIEWS)/fanout_report.log

# The project's checks on the release's layout, with its RTL, and its chains
# held to the ECO's own chain report
LP_ECO_SIGNOFF_DIR := $(dir $(LP_ECO_BUILD))signoff/fde_lp_eco
lp-eco-checks: lp-eco-sources
	$(MAKE) --no-print-directory -k checks BUILD=$(LP_ECO_BUILD) CHECKS_DIR=$(LP_ECO_BUILD)/checks \
	    SYNTH_NETLIST=$(LP_ECO_BUILD)/synth/fde.v PLACED_DEF=$(LP_BUILD)/fde_place.def CTS_DEF= \
	    ROUTED_DEF=$(LP_ECO_BUILD)/results/final.def ROUTED_SPEF=$(LP_ECO_BUILD)/results/final.spef \
	    SCAN_REPORT=$(LP_ECO_BUILD)/results/scan_chains.txt CURRENT_DIR=$(LP_ECO_SIGNOFF_DIR)/ir SOURCE_DIR=$(LP_ECO_SRC)

# Equivalence of the final netlist with the release's RTL, and its probes
# The probes are release 1.0's, for the registers that the sign-off's RTL
# comparison cannot pair, and the six new registers of the release.
LP_ECO_PROBE_REGISTERS = $(PROBE_REGISTERS) $(LP_ECO_NEW_REGISTERS)
lp-eco-equivalence: lp-eco-sources
	$(MAKE) --no-print-directory equivalence BUILD=$(LP_ECO_BUILD) RTL_FILES="$(sort $(wildcard $(LP_ECO_SRC)/rtl/*.sv))" \
	    EQ_ODB=$(LP_ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory equivalence-probe BUILD=$(LP_ECO_BUILD) PROBE_REGISTERS="$(LP_ECO_PROBE_REGISTERS)"

# Release 3.0, then the ECO, its views, the whole sign-off run of release
# 3.1, the project's checks on its layout, the equivalence of its final
# netlist with the release's RTL and that of the RTL with release 3.0's. The
# checks run even when the sign-off run fails.
lp-eco-signoff:
	$(MAKE) lp
	$(MAKE) lp-eco lp-eco-views
	status=0; \
	signoff run signoff/fde_lp_eco.toml -j $(THREADS) --out $(LP_ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) -k lp-eco-checks || status=1; \
	$(MAKE) lp-eco-equivalence || status=1; \
	$(MAKE) lp-eco-rtl-equivalence-probe || status=1; \
	exit $$status
endif
