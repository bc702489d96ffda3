# Release 2.0: the 122.88 MHz grade

FAST_BUILD := build/fast
FAST_VIEWS := $(FAST_BUILD)/views
FAST_RESULTS = $(abspath $(FAST_BUILD))/orfs/results/ihp-sg13g2/fde/base
FAST_SIGNOFF_DIR := $(dir $(FAST_BUILD))signoff/fde_fast
FAST_RTL_FILES = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))

# The main makefile's rules, run on the grade's folder with release 1.1's
# patched sources and the grade's constraints, settings and limits
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) RTL_FILES="$(FAST_RTL_FILES)" \
    FUNC_SDC=constraints/fde_fast_func.sdc FLOW_CONFIG=fast/config.mk LIMITS=signoff/fde_fast.limits.toml \
    SIGNOFF_CONFIG=signoff/fde_fast.toml VIEWS=$(FAST_VIEWS) CHECKS_DIR=$(FAST_BUILD)/checks \
    FLOW_EXTRACTION=def

.PHONY: fast-synth fast-place fast-timing fast-cts fast-grt fast-route fast fast-views fast-checks fast-equivalence \
    fast-early fast-design fast-signoff

ifneq ($(BUILD),$(FAST_BUILD))
# Flow stages of the grade
# The grade's pins are copied from release 1.0's placed DEF
fast-synth fast-place fast-timing fast-cts fast-grt fast-route: eco-sources $(BUILD)/fde_place.def
	$(FAST_MAKE) $(patsubst fast-%,%,$@)

# The placed DEF too, which the outline check reads
fast: eco-sources $(BUILD)/fde_place.def
	$(FAST_MAKE) place gds

fast-views: fast
	$(FAST_MAKE) views

# The lock, the grade's design description and its bench at the grade's
# clocks, for CI
fast-design: eco-sources
	signoff run signoff/fde_fast.toml --only lock,design,bench -j $(THREADS) --out $(dir $(FAST_BUILD))signoff-fast-design

# The project's checks on the grade's layout, with the patched RTL and testbench
fast-checks: eco-sources
	$(FAST_MAKE) -k checks CURRENT_DIR=$(FAST_SIGNOFF_DIR)/ir SOURCE_DIR=$(ECO_SRC)

# Equivalence of the grade's final netlist with the patched RTL, and its probes
fast-equivalence: eco-sources
	$(FAST_MAKE) equivalence EQ_ODB=$(FAST_RESULTS)/6_final.odb
	$(FAST_MAKE) equivalence-probe

# The grade to global placement, its equivalence, the early sign-off run and
# the floorplan and scan targets, for CI
fast-early: eco-sources $(BUILD)/fde_place.def
	$(FAST_MAKE) place equivalence early check-floorplan

# The grade's layout and views, release 1.0's layout, which the grade's
# outline and pins are held to, the grade's whole sign-off run, the project's checks
# on its layout and its equivalence with the patched RTL. The checks run even
# when the sign-off run fails.
fast-signoff: fast-views
	$(MAKE) gds
	status=0; \
	signoff run signoff/fde_fast.toml -j $(THREADS) --out $(FAST_SIGNOFF_DIR) || status=1; \
	$(MAKE) -k fast-checks || status=1; \
	$(MAKE) fast-equivalence || status=1; \
	exit $$status
endif
