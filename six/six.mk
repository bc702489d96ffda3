# Release 5.0: the six-macro derivative

SIX_BUILD := build/six
SIX_SRC := $(SIX_BUILD)/src
SIX_PATCH := six/six_macro.patch
SIX_VIEWS := $(SIX_BUILD)/views
SIX_RESULTS = $(abspath $(SIX_BUILD))/orfs/results/ihp-sg13g2/fde/base
SIX_SIGNOFF_DIR := $(dir $(SIX_BUILD))signoff/fde_six
SIX_SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
SIX_RTL_FILES = $(addprefix $(SIX_SRC)/rtl/,$(sort $(filter-out fde_sram_512x64.sv,$(notdir $(RTL_FILES))) fde_sram_1024x64.sv))
SIX_CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(SIX_SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Lead of the 1024x64 clock pins over their capture registers on the final
# layout, in ns, and the macros that take it
SIX_CLOCK_LEAD := 0.20 0.35 u_ring u_weight

# Core frozen with the derivative's RTL
include six/frozen_outline.mk

# Outline and floorplan checks, the cap on the placed utilization from the
# trial route
SIX_UTILIZATION := 70
SIX_PLACED_CAP := 76
include six/checks.mk

# Spare-cell islands: their list and its checks
include six/spares.mk

# Release 4.1's patched copy with the derivative's patch on top
.PHONY: six-sources six-bench
six-sources: $(SIX_SRC)/applied

$(SIX_SRC)/applied: $(COMPACT_ECO_SRC)/applied $(SIX_PATCH)
	rm -rf $(SIX_SRC)
	mkdir -p $(SIX_SRC)
	cp -r $(COMPACT_ECO_SRC)/rtl $(COMPACT_ECO_SRC)/tb $(COMPACT_ECO_SRC)/model $(COMPACT_ECO_SRC)/tests $(SIX_SRC)/
	patch -p1 -s -d $(SIX_SRC) --no-backup-if-mismatch < $(SIX_PATCH)
	touch $@

# The patched model's tests and the derivative's bench, for CI
six-bench: $(SIX_SRC)/applied
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(SIX_SRC)/model
	signoff run signoff/fde_six.toml --only lock,design,bench -j $(THREADS) --out $(dir $(SIX_BUILD))signoff-six-bench

# The main makefile's rules, run on the build's folder with the derivative's
# sources, memories, outline, settings and limits
SIX_MAKE = $(MAKE) --no-print-directory BUILD=$(SIX_BUILD) RTL_FILES="$(SIX_RTL_FILES)" SRAM_MACROS="$(SIX_SRAM_MACROS)" \
    FUNC_SDC=constraints/fde_func.sdc FLOW_CONFIG=six/config.mk LIMITS=signoff/fde_six.limits.toml \
    SIGNOFF_CONFIG=signoff/fde_six.toml VIEWS=$(SIX_VIEWS) CHECKS_DIR=$(SIX_BUILD)/checks CHECK_LEFS="$(SIX_CHECK_LEFS)" \
    FLOW_EXTRACTION=def OUTLINE_SCRIPT=six/outline.tcl OUTLINE_SETTINGS=six/outline_settings.tcl \
    FROZEN_CORE="$(SIX_FROZEN_CORE)" MACRO_COUNT=6 CLOCK_LEAD="$(SIX_CLOCK_LEAD)"

.PHONY: six-synth six-floorplan six-place six-timing six-congestion six-cts six-grt six-route six six-congestion-map \
    six-views six-design six-early six-checks six-equivalence six-signoff six-power-place six-power

ifneq ($(BUILD),$(SIX_BUILD))
# Flow stages of the build, on the derivative's patched sources
six-synth six-floorplan six-place six-timing six-congestion six-cts six-grt six-route: six-sources
	$(SIX_MAKE) $(patsubst six-%,%,$@)

six: six-sources
	$(SIX_MAKE) place gds

# Congestion map of the placed layout, from the open global router with the
# routing stage's settings
six-congestion-map: $(SIX_BUILD)/fde_congestion.png

$(SIX_BUILD)/fde_congestion.png: $(SIX_BUILD)/fde_place.def scripts/congestion_image.tcl flow/fastroute.tcl
	env FDE_ROOT=$(CURDIR) LEFS="$(SIX_CHECK_LEFS)" DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) \
	    scripts/congestion_image.tcl > $(SIX_BUILD)/fde_congestion.log 2>&1 \
	    || { tail -5 $(SIX_BUILD)/fde_congestion.log; exit 1; }
	grep -A8 'Final congestion report' $(SIX_BUILD)/fde_congestion.log

# Timing study at placement: stage R of both 1024x64 rows and stage A from
# the placed layout's stage table, against the lead window of the final layout
.PHONY: six-timing-study
six-timing-study: $(SIX_BUILD)/fde_place.def six/timing_study.py
	@mkdir -p $(SIX_BUILD)/study
	$(CHECK_ENV) LEFS="$(SIX_CHECK_LEFS)" MACRO_COUNT=6 OUT_DIR=$(abspath $(SIX_BUILD))/study DEF_FILE=$< SPEF_FILE= \
	    $(CHECK_OPENROAD) scripts/stage_table.tcl > $(SIX_BUILD)/study/stage_table.log 2>&1 \
	    || grep -q '^stage table:' $(SIX_BUILD)/study/stage_table.log || { tail -5 $(SIX_BUILD)/study/stage_table.log; exit 1; }
	python3 six/timing_study.py --stage-table $(SIX_BUILD)/study/stage_table.csv \
	    --lead-min $(word 1,$(SIX_CLOCK_LEAD)) --lead-max $(word 2,$(SIX_CLOCK_LEAD))

# Workload power of the placed layout, and of the final layout with its
# parasitics, on the derivative's sources
six-power-place: six-sources
	$(SIX_MAKE) power-estimate POWER_DEF=$(SIX_BUILD)/fde_place.def POWER_SOURCES=$(SIX_SRC) \
	    POWER_OUT=$(SIX_BUILD)/power-place

six-power: six-sources
	$(SIX_MAKE) power-estimate POWER_DEF=$(SIX_BUILD)/results/final.def POWER_SPEF=$(SIX_BUILD)/results/final.spef \
	    POWER_SOURCES=$(SIX_SRC) POWER_OUT=$(SIX_BUILD)/power

# Views, with the spare list, and a picture with the spare islands
six-views: six
	$(SIX_MAKE) views
	$(MAKE) --no-print-directory six-spare-list $(SIX_BUILD)/fde_spares.png

$(SIX_BUILD)/fde_spares.png: $(SIX_VIEWS)/spare_list.csv eco/eco_image.tcl
	awk -F, 'NR > 1 { print "added", $$2, $$3 }' $< > $(SIX_BUILD)/spares.txt
	LEFS="$(SIX_CHECK_LEFS)" DEF_FILE=$(SIX_BUILD)/results/final.def CHANGES_FILE=$(SIX_BUILD)/spares.txt \
	    IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/eco_image.tcl

# The lock, the design description and the bench of the build, for CI
six-design: six-sources
	signoff run signoff/fde_six.toml --only lock,design -j $(THREADS) --out $(dir $(SIX_BUILD))signoff-six-design

# The build to placement, the equivalence of its placed netlist, the early
# sign-off run, and the outline and floorplan checks, for CI
six-early: six-sources
	$(SIX_MAKE) place equivalence early
	$(MAKE) --no-print-directory six-check-outline six-outline-probe six-check-floorplan six-floorplan-probe

# The project's checks on the build's layout, each run even when another fails
six-checks: six-sources
	status=0; \
	$(SIX_MAKE) -k checks CURRENT_DIR=$(SIX_SIGNOFF_DIR)/ir SOURCE_DIR=$(SIX_SRC) \
	    OUTLINE_TARGET=$(SIX_UTILIZATION) OUTLINE_FILE=$(SIX_BUILD)/outline.tcl \
	    PLACED_CAP=$(SIX_PLACED_CAP) || status=1; \
	$(MAKE) --no-print-directory -k six-check-floorplan six-spare-list six-spare-list-probe six-spare-list-hclk-probe || status=1; \
	exit $$status

# Equivalence of the final netlist with the derivative's RTL, and the probes:
# release 3.1's, release 4.1's forward saturation registers, which the
# derivative builds as ordinary registers, and the derivative's new
# registers, the capture registers by their first and last bits
SIX_FORWARD_REGISTERS := forward_pulse0_q[0] forward_pulse0_q[1] forward_pulse1_q[0] forward_pulse1_q[1] \
    u_ahb_regs.u_eq_regs.forward_saturated_q[0] u_ahb_regs.u_eq_regs.forward_saturated_q[1]
SIX_NEW_REGISTERS := u_weight_unit.held_row_q u_input_writer.ring_write_address[9] u_ring_port.read_issued_q \
    u_weight_port.read_issued_q u_ring_port.read_data_q[0] u_ring_port.read_data_q[47] u_weight_port.read_data_q[0] \
    u_weight_port.read_data_q[63]
SIX_PROBE_REGISTERS ?= $(LP_ECO_PROBE_REGISTERS) $(SIX_FORWARD_REGISTERS) $(SIX_NEW_REGISTERS)
six-equivalence: six-sources
	$(SIX_MAKE) equivalence EQ_ODB=$(SIX_RESULTS)/6_final.odb
	$(SIX_MAKE) equivalence-probe PROBE_REGISTERS="$(SIX_PROBE_REGISTERS)"

# Layout and views, release 4.1's layout for the pin order, the whole
# sign-off run, the project's checks and the equivalence proof of the final
# netlist. The checks run even when the sign-off run fails.
six-signoff: six-views
	$(MAKE) compact-eco
	status=0; \
	signoff run signoff/fde_six.toml -j $(THREADS) --out $(SIX_SIGNOFF_DIR) || status=1; \
	$(MAKE) -k six-checks || status=1; \
	$(MAKE) six-equivalence || status=1; \
	exit $$status
endif
