# Release 6.0: the six-macro derivative with memory self-test

MBIST_BUILD := build/mbist
MBIST_SRC := $(MBIST_BUILD)/src
MBIST_PATCH := mbist/memory_bist.patch
MBIST_VIEWS := $(MBIST_BUILD)/views
MBIST_RESULTS = $(abspath $(MBIST_BUILD))/orfs/results/ihp-sg13g2/fde/base
MBIST_SIGNOFF_DIR := $(dir $(MBIST_BUILD))signoff/fde_mbist
MBIST_RTL_FILES = $(addprefix $(MBIST_SRC)/rtl/,$(sort $(notdir $(SIX_RTL_FILES)) fde_mbist_controller.sv))

# Starting utilization of the first scan netlist in release 5.0's core, and
# the cap on the placed utilization
MBIST_UTILIZATION := 72.0
MBIST_PLACED_CAP := 76
include mbist/checks.mk

# Release 5.0's patched copy with the self-test's patch on top
.PHONY: mbist-sources mbist-bench mbist-fault-bench
mbist-sources: $(MBIST_SRC)/applied

$(MBIST_SRC)/applied: $(SIX_SRC)/applied $(MBIST_PATCH)
	rm -rf $(MBIST_SRC)
	mkdir -p $(MBIST_SRC)
	cp -r $(SIX_SRC)/rtl $(SIX_SRC)/tb $(SIX_SRC)/model $(SIX_SRC)/tests $(MBIST_SRC)/
	patch -p1 -s -d $(MBIST_SRC) --no-backup-if-mismatch < $(MBIST_PATCH)
	touch $@

# The patched model's tests and the build's bench, for CI
mbist-bench: $(MBIST_SRC)/applied
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(MBIST_SRC)/model
	signoff run signoff/fde_mbist.toml --only lock,design,bench -j $(THREADS) --out $(dir $(MBIST_BUILD))signoff-mbist-bench

# The fault-injection bench of the self-test on the RTL, in Verilator and in
# the simulator
MBIST_FAULT_BENCH_IN = env ROOT=$(CURDIR) SOURCES=$(1) WORK=$(2) THREADS=$(or $(THREADS),4) PLATFORM_DIR=$(PLATFORM_DIR) \
    SIMULATOR="$(MBIST_SIMULATOR)" bash $(MBIST_SRC)/tb/run_mbist_tb.sh
MBIST_FAULT_BENCH_RUN = $(call MBIST_FAULT_BENCH_IN,$(MBIST_SRC),$(abspath $(MBIST_BUILD))/fault_bench)
mbist-fault-bench: $(MBIST_SRC)/applied
	$(MBIST_FAULT_BENCH_RUN) verilator
	$(MBIST_FAULT_BENCH_RUN) simulator

# Hand-made copies of the RTL, each with one designer's fault, which the
# fault-injection bench must fail
MBIST_COPIES := $(sort $(wildcard tests/cases/mbist_copies/*.patch))
.PHONY: mbist-copies
mbist-copies: $(MBIST_SRC)/applied
	@test -n "$(MBIST_COPIES)" || { echo "copies: FAIL, no copy in tests/cases/mbist_copies"; exit 1; }
	@status=0; caught=0; \
	for copy in $(MBIST_COPIES); do \
	    name=$$(basename $$copy .patch); dir=$(MBIST_BUILD)/copies/$$name; \
	    rm -rf $$dir && mkdir -p $$dir && cp -r $(MBIST_SRC)/rtl $(MBIST_SRC)/tb $$dir/; \
	    patch -p1 -s -d $$dir --no-backup-if-mismatch < $$copy || { echo "copies: FAIL, $$name does not apply"; status=1; continue; }; \
	    if $(call MBIST_FAULT_BENCH_IN,$$dir,$(abspath $(MBIST_BUILD))/copies/$$name/bench) verilator > $$dir.log 2>&1; then \
	        echo "copies: FAIL, the fault bench passed on $$name"; status=1; \
	    elif grep -q '^mbist bench (verilator): FAIL: see ' $$dir.log; then \
	        echo "copies: $$name caught, $$(grep -c 'FAILED' $$dir/bench/verilator/run.log) tests failed"; caught=$$((caught + 1)); \
	    else \
	        echo "copies: FAIL, $$name stopped the bench without a verdict, see $$dir.log"; status=1; \
	    fi; \
	done; \
	echo "copies: $$caught of $(words $(MBIST_COPIES)) caught"; exit $$status

# The main makefile's rules, run on the build's folder with the build's
# sources, memories, outline, settings and limits
MBIST_MAKE = $(MAKE) --no-print-directory BUILD=$(MBIST_BUILD) RTL_FILES="$(MBIST_RTL_FILES)" SRAM_MACROS="$(SIX_SRAM_MACROS)" \
    FUNC_SDC=constraints/fde_func.sdc FLOW_CONFIG=mbist/config.mk LIMITS=signoff/fde_mbist.limits.toml \
    SIGNOFF_CONFIG=signoff/fde_mbist.toml VIEWS=$(MBIST_VIEWS) CHECKS_DIR=$(MBIST_BUILD)/checks CHECK_LEFS="$(SIX_CHECK_LEFS)" \
    FLOW_EXTRACTION=def OUTLINE_SCRIPT=six/outline.tcl OUTLINE_SETTINGS=mbist/outline_settings.tcl \
    FROZEN_CORE="$(SIX_FROZEN_CORE)" MACRO_COUNT=6 CLOCK_LEAD="$(SIX_CLOCK_LEAD)"

.PHONY: mbist-synth mbist-floorplan mbist-place mbist-timing mbist-congestion mbist-cts mbist-grt mbist-route mbist \
    mbist-congestion-map mbist-views mbist-design mbist-early mbist-checks mbist-equivalence mbist-signoff \
    mbist-power-place mbist-power mbist-test-power mbist-timing-study

ifneq ($(BUILD),$(MBIST_BUILD))
# Flow stages of the build, on the patched sources
mbist-synth mbist-floorplan mbist-place mbist-timing mbist-congestion mbist-cts mbist-grt mbist-route: mbist-sources
	$(MBIST_MAKE) $(patsubst mbist-%,%,$@)

mbist: mbist-sources
	$(MBIST_MAKE) place gds

# Congestion map of the placed layout, from the open global router with the
# routing stage's settings
mbist-congestion-map: $(MBIST_BUILD)/fde_congestion.png

$(MBIST_BUILD)/fde_congestion.png: $(MBIST_BUILD)/fde_place.def scripts/congestion_image.tcl flow/fastroute.tcl
	env FDE_ROOT=$(CURDIR) LEFS="$(SIX_CHECK_LEFS)" DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) \
	    scripts/congestion_image.tcl > $(MBIST_BUILD)/fde_congestion.log 2>&1 \
	    || { tail -5 $(MBIST_BUILD)/fde_congestion.log; exit 1; }
	grep -A8 'Final congestion report' $(MBIST_BUILD)/fde_congestion.log

# Timing study at placement: the stage table of the placed layout, stages
# A, K and R with the clock lead window of the final layout
mbist-timing-study: $(MBIST_BUILD)/fde_place.def six/timing_study.py
	@mkdir -p $(MBIST_BUILD)/study
	$(CHECK_ENV) LEFS="$(SIX_CHECK_LEFS)" MACRO_COUNT=6 OUT_DIR=$(abspath $(MBIST_BUILD))/study DEF_FILE=$< SPEF_FILE= \
	    $(CHECK_OPENROAD) scripts/stage_table.tcl > $(MBIST_BUILD)/study/stage_table.log 2>&1 \
	    || grep -q '^stage table:' $(MBIST_BUILD)/study/stage_table.log || { tail -5 $(MBIST_BUILD)/study/stage_table.log; exit 1; }
	grep -E '^  (A|K|R|C) ' $(MBIST_BUILD)/study/stage_table.log
	python3 six/timing_study.py --stage-table $(MBIST_BUILD)/study/stage_table.csv \
	    --lead-min $(word 1,$(SIX_CLOCK_LEAD)) --lead-max $(word 2,$(SIX_CLOCK_LEAD))

# Workload power of the placed layout, and of the final layout with its
# parasitics, on the build's sources
mbist-power-place: mbist-sources
	$(MBIST_MAKE) power-estimate POWER_DEF=$(MBIST_BUILD)/fde_place.def POWER_SOURCES=$(MBIST_SRC) \
	    POWER_OUT=$(MBIST_BUILD)/power-place

mbist-power: mbist-sources
	$(MBIST_MAKE) power-estimate POWER_DEF=$(MBIST_BUILD)/results/final.def POWER_SPEF=$(MBIST_BUILD)/results/final.spef \
	    POWER_SOURCES=$(MBIST_SRC) POWER_OUT=$(MBIST_BUILD)/power

# Power of the self-test on the final layout with its parasitics, from the
# bench's test of each SELECT grouping: all six, u_ring alone, u_weight
# alone and the four lane banks
MBIST_TEST_SELECTS := 3f 01 02 3c
mbist-test-power: mbist-sources
	for select in $(MBIST_TEST_SELECTS); do \
	    $(MBIST_MAKE) power-estimate POWER_DEF=$(MBIST_BUILD)/results/final.def POWER_SPEF=$(MBIST_BUILD)/results/final.spef \
	        POWER_SOURCES=$(MBIST_SRC) POWER_OUT=$(MBIST_BUILD)/power-test-$$select POWER_TEST=mbist_power \
	        POWER_PLUSARGS=+select=$$select || exit 1; \
	done

# Views, with the spare list, and a picture with the spare islands
mbist-views: mbist
	$(MBIST_MAKE) views
	$(MAKE) --no-print-directory mbist-spare-list $(MBIST_BUILD)/fde_spares.png

$(MBIST_BUILD)/fde_spares.png: $(MBIST_VIEWS)/spare_list.csv eco/eco_image.tcl
	awk -F, 'NR > 1 { print "added", $$2, $$3 }' $< > $(MBIST_BUILD)/spares.txt
	LEFS="$(SIX_CHECK_LEFS)" DEF_FILE=$(MBIST_BUILD)/results/final.def CHANGES_FILE=$(MBIST_BUILD)/spares.txt \
	    IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/eco_image.tcl

# The lock and the design description of the build
mbist-design: mbist-sources
	signoff run signoff/fde_mbist.toml --only lock,design -j $(THREADS) --out $(dir $(MBIST_BUILD))signoff-mbist-design

# The build to placement, the equivalence of its placed netlist, the early
# sign-off run, and the outline and floorplan checks with their probes, for CI
mbist-early: mbist-sources
	$(MBIST_MAKE) place equivalence early
	$(MAKE) --no-print-directory mbist-check-outline mbist-outline-probe mbist-check-floorplan mbist-floorplan-probe

# The project's checks on the build's layout, each run even when another fails
mbist-checks: mbist-sources
	status=0; \
	$(MBIST_MAKE) -k checks CURRENT_DIR=$(MBIST_SIGNOFF_DIR)/ir SOURCE_DIR=$(MBIST_SRC) \
	    OUTLINE_TARGET=$(MBIST_UTILIZATION) OUTLINE_FILE=$(MBIST_BUILD)/outline.tcl \
	    PLACED_CAP=$(MBIST_PLACED_CAP) || status=1; \
	$(MAKE) --no-print-directory -k mbist-check-floorplan mbist-spare-list mbist-spare-list-probe \
	    mbist-spare-list-hclk-probe || status=1; \
	exit $$status

# Equivalence of the final netlist with the build's RTL, and the probes:
# release 5.0's, and the self-test's new registers, one of each kind.
# With test_mode free the search gave no answer on release 3.1's clear bits
# (cross_clear_q[4] and [5]), whose flags the self-test's hold can keep in
# reset, so a probe without an answer is tried once more with test_mode held
# at 1, where the pins control the resets.
MBIST_NEW_REGISTERS ?= u_mbist.busy_q u_mbist.record_valid_q u_ring_port.bist_fail_q u_lane1_bank_b_port.bist_valid_q \
    u_ahb_regs.cross_start_q u_ahb_regs.pending_control_q
MBIST_PROBE_REGISTERS ?= $(SIX_PROBE_REGISTERS) $(MBIST_NEW_REGISTERS)
mbist-equivalence: mbist-sources
	$(MBIST_MAKE) equivalence EQ_ODB=$(MBIST_RESULTS)/6_final.odb
	$(MBIST_MAKE) equivalence-probe PROBE_REGISTERS="$(MBIST_PROBE_REGISTERS)" PROBE_RETRY_CONSTANTS="test_mode: 1"

# Layout and views, release 5.0's layout for the outline, pins and pin
# order, the whole sign-off run, the project's checks and the equivalence
# proof of the final netlist. The checks run even when the sign-off run
# fails.
mbist-signoff: mbist-views
	$(MAKE) six
	status=0; \
	signoff run signoff/fde_mbist.toml -j $(THREADS) --out $(MBIST_SIGNOFF_DIR) || status=1; \
	$(MAKE) -k mbist-checks mbist-fault-bench mbist-copies || status=1; \
	$(MAKE) mbist-equivalence || status=1; \
	exit $$status
endif
