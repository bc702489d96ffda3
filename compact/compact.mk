# Release 4.0: release 3.1's function in the compact outline

COMPACT_BUILD := build/compact
COMPACT_VIEWS := $(COMPACT_BUILD)/views
COMPACT_RESULTS = $(abspath $(COMPACT_BUILD))/orfs/results/ihp-sg13g2/fde/base
COMPACT_SIGNOFF_DIR := $(dir $(COMPACT_BUILD))signoff/fde_compact
COMPACT_RTL_FILES = $(addprefix $(LP_ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))

# Core frozen with release 3.1's RTL
include compact/frozen_outline.mk

# Cap on the placed utilization, from the trial route, and the outline and
# floorplan checks
COMPACT_PLACED_CAP := 72
include compact/checks.mk

# Spare-cell islands: their list and its check
include compact/spares.mk

# The main makefile's rules, run on the build's folder with release 3.1's
# sources and the build's own outline, settings and limits
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) RTL_FILES="$(COMPACT_RTL_FILES)" \
    FUNC_SDC=constraints/fde_func.sdc FLOW_CONFIG=compact/config.mk LIMITS=signoff/fde_compact.limits.toml \
    SIGNOFF_CONFIG=signoff/fde_compact.toml VIEWS=$(COMPACT_VIEWS) CHECKS_DIR=$(COMPACT_BUILD)/checks \
    FLOW_EXTRACTION=def OUTLINE_SETTINGS=compact/outline_settings.tcl FROZEN_CORE="$(COMPACT_FROZEN_CORE)"

.PHONY: compact-synth compact-floorplan compact-place compact-timing compact-congestion compact-cts compact-grt \
    compact-route compact compact-congestion-map compact-views compact-design compact-early compact-checks compact-equivalence compact-signoff

ifneq ($(BUILD),$(COMPACT_BUILD))
# Flow stages of the build, on release 3.1's patched sources
compact-synth compact-floorplan compact-place compact-timing compact-congestion compact-cts compact-grt compact-route: \
    lp-eco-sources
	$(COMPACT_MAKE) $(patsubst compact-%,%,$@)

compact: lp-eco-sources
	$(COMPACT_MAKE) place gds

# Views, with the spare list, and a picture with the spare islands
compact-views: compact
	$(COMPACT_MAKE) views
	$(MAKE) --no-print-directory compact-spare-list $(COMPACT_BUILD)/fde_spares.png

$(COMPACT_BUILD)/fde_spares.png: $(COMPACT_VIEWS)/spare_list.csv eco/eco_image.tcl
	awk -F, 'NR > 1 { print "added", $$2, $$3 }' $< > $(COMPACT_BUILD)/spares.txt
	LEFS="$(LEFS)" DEF_FILE=$(COMPACT_BUILD)/results/final.def CHANGES_FILE=$(COMPACT_BUILD)/spares.txt \
	    IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/eco_image.tcl

# Congestion map of the placed layout, from the open global router with the
# routing stage's settings
compact-congestion-map: $(COMPACT_BUILD)/fde_congestion.png

$(COMPACT_BUILD)/fde_congestion.png: $(COMPACT_BUILD)/fde_place.def scripts/congestion_image.tcl flow/fastroute.tcl
	env FDE_ROOT=$(CURDIR) LEFS="$(LEFS)" DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) \
	    scripts/congestion_image.tcl > $(COMPACT_BUILD)/fde_congestion.log 2>&1 \
	    || { tail -5 $(COMPACT_BUILD)/fde_congestion.log; exit 1; }
	grep -A8 'Final congestion report' $(COMPACT_BUILD)/fde_congestion.log

# The lock and the design description of the build, for CI
compact-design: lp-eco-sources
	signoff run signoff/fde_compact.toml --only lock,design -j $(THREADS) --out $(dir $(COMPACT_BUILD))signoff-compact-design

# The build to placement, the equivalence of its placed netlist, the early
# sign-off run, and the outline and floorplan checks, for CI
compact-early: lp-eco-sources
	$(COMPACT_MAKE) place equivalence early
	$(MAKE) --no-print-directory compact-check-outline compact-outline-probe compact-check-floorplan

# The project's checks on the build's layout, each run even when another fails
compact-checks: lp-eco-sources
	status=0; \
	$(COMPACT_MAKE) -k checks CURRENT_DIR=$(COMPACT_SIGNOFF_DIR)/ir SOURCE_DIR=$(LP_ECO_SRC) \
	    OUTLINE_TARGET=$(COMPACT_UTILIZATION) OUTLINE_FILE=$(COMPACT_BUILD)/outline.tcl \
	    PLACED_CAP=$(COMPACT_PLACED_CAP) || status=1; \
	$(MAKE) --no-print-directory -k compact-check-floorplan compact-spare-list compact-spare-list-probe || status=1; \
	exit $$status

# Equivalence of the final netlist with release 3.1's RTL, and the probes of
# release 3.1
compact-equivalence: lp-eco-sources
	$(COMPACT_MAKE) equivalence EQ_ODB=$(COMPACT_RESULTS)/6_final.odb
	$(COMPACT_MAKE) equivalence-probe PROBE_REGISTERS="$(LP_ECO_PROBE_REGISTERS)"

# Layout and views, release 3.1's layout for the pin order, the whole
# sign-off run, the project's checks and the equivalence proof of the final
# netlist. The checks run even when the sign-off run fails.
compact-signoff: compact-views
	$(MAKE) lp-eco
	status=0; \
	signoff run signoff/fde_compact.toml -j $(THREADS) --out $(COMPACT_SIGNOFF_DIR) || status=1; \
	$(MAKE) -k compact-checks || status=1; \
	$(MAKE) compact-equivalence || status=1; \
	exit $$status
endif
