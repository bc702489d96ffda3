# Project checks beside the sign-off command

CHECK_THREADS ?= $(or $(THREADS),4)
BUILD ?= build/flow
CHECKS_DIR ?= $(dir $(BUILD))checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

include tools/checks.mk

# Netlists and layouts, the latest layout last
SYNTH_NETLIST ?= $(BUILD)/synth/fde.v
PLACED_DEF ?= $(BUILD)/fde_place.def
CTS_DEF ?= $(BUILD)/fde_cts.def
ROUTED_DEF ?= $(BUILD)/results/final.def
ROUTED_SPEF ?= $(BUILD)/results/final.spef
LAYOUT_DEF ?= $(lastword $(wildcard $(PLACED_DEF)) $(wildcard $(CTS_DEF)) $(wildcard $(ROUTED_DEF)))
SCAN_REPORT ?= $(BUILD)/orfs/reports/ihp-sg13g2/fde/base/scan_chains.txt
CURRENT_DIR ?= build/signoff/fde/ir
FUNC_SDC ?= constraints/fde_func.sdc

MACRO_COUNT ?= 8
CLOCK_LEAD ?=
CHECK_ENV = env CHECKS_DIR=$(CHECKS_DIR) LEFS="$(CHECK_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) FDE_ROOT=$(CURDIR) MACRO_COUNT=$(MACRO_COUNT) \
    $(if $(CLOCK_LEAD),CLOCK_LEAD_UNITS="$(wordlist 3,$(words $(CLOCK_LEAD)),$(CLOCK_LEAD))" CLOCK_LEAD_WINDOW="$(wordlist 1,2,$(CLOCK_LEAD))") \
    FDE_FUNC_SDC=$(abspath $(FUNC_SDC)) \
    SPEF_FILE=$(abspath $(ROUTED_SPEF))
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)

.PHONY: checks check-reset check-scan stage-table fanout-report clock-report check-outline check-current
checks: check-reset check-scan stage-table fanout-report clock-report check-outline check-current

# Reset: the RTL, the synthesized netlist and the latest layout, where they exist
check-reset:
	$(CHECK_ENV) SIMULATOR="$(RESET_SIMULATOR)" scripts/check_reset.sh rtl
	$(if $(wildcard $(SYNTH_NETLIST)),$(CHECK_ENV) SIMULATOR="$(RESET_GATE_SIMULATOR)" scripts/check_reset.sh netlist $(SYNTH_NETLIST),@echo "reset check: no synthesized netlist yet")
	$(if $(LAYOUT_DEF),$(CHECK_ENV) SIMULATOR="$(RESET_GATE_SIMULATOR)" scripts/check_reset.sh netlist $(LAYOUT_DEF),@echo "reset check: no layout yet")

# Scan shift through every chain of the stitched layout
check-scan:
	$(CHECK_ENV) SIMULATOR="$(SCAN_SIMULATOR)" scripts/check_scan.py $(or $(LAYOUT_DEF),$(PLACED_DEF)) \
	    $(if $(wildcard $(SCAN_REPORT)),--report $(SCAN_REPORT))

# Layout checks, on the latest layout unless named
stage-table:
	$(CHECK_ENV) DEF_FILE=$(or $(LAYOUT_DEF),$(PLACED_DEF)) $(CHECK_OPENROAD) scripts/stage_table.tcl

fanout-report:
	$(CHECK_ENV) DEF_FILE=$(or $(LAYOUT_DEF),$(PLACED_DEF)) $(CHECK_OPENROAD) scripts/fanout_report.tcl

# Insertion and skew at the slow corner, slew at every corner and mode
clock-report:
	$(CHECK_ENV) DEF_FILE=$(or $(LAYOUT_DEF),$(PLACED_DEF)) $(CHECK_OPENROAD) scripts/clock_report.tcl
	for view in fast:func slow:shift fast:shift; do \
	    $(CHECK_ENV) CORNER=$${view%:*} MODE=$${view#*:} DEF_FILE=$(or $(LAYOUT_DEF),$(PLACED_DEF)) \
	        $(CHECK_OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

# Outline at the first placement
# A build away from the requirements' 53% names its target in percent, its
# outline file, whose scan netlist then gives the starting figure, and a cap
# in percent on the placed utilization. Each is passed only when set.
OUTLINE_TARGET ?=
OUTLINE_FILE ?=
PLACED_CAP ?=
OUTLINE_ENV = $(if $(OUTLINE_TARGET),UTILIZATION_TARGET=$(OUTLINE_TARGET) )$(if $(OUTLINE_FILE),OUTLINE=$(OUTLINE_FILE) )$(if $(PLACED_CAP),PLACED_CAP=$(PLACED_CAP) )
check-outline:
	$(CHECK_ENV) DEF_FILE=$(PLACED_DEF) $(OUTLINE_ENV)$(CHECK_OPENROAD) scripts/check_outline.tcl

# Current density of a sign-off run's grid analysis
check-current:
	scripts/check_current.py --lef $(CHECK_LEFS) \
	    --def $(ROUTED_DEF) $(CURRENT_DIR)
