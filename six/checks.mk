# Release 5.0 outline and floorplan checks

# These rules name the layout and outline files but do not depend on them,
# so that a check never starts a flow stage in the build's folder.
SIX_OUTLINE_CHECK = $(MAKE) --no-print-directory check-outline OUTLINE_TARGET=$(SIX_UTILIZATION) \
    PLACED_CAP=$(SIX_PLACED_CAP) CHECK_LEFS="$(SIX_CHECK_LEFS) $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
SIX_FLOORPLAN_ENV = env LEFS="$(SIX_CHECK_LEFS) $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" CONFIG=six/config.mk \
    LIMITS=signoff/fde_six.limits.toml PLACED_CAP=$(SIX_PLACED_CAP)
SIX_PROBE_DEF := $(COMPACT_BUILD)/fde_place.def

.PHONY: six-check-outline six-outline-probe six-check-floorplan six-floorplan-probe

# Outline at 70 +-1% from the scan netlist, placed utilization under the cap
six-check-outline:
	$(SIX_OUTLINE_CHECK) PLACED_DEF=$(SIX_BUILD)/fde_place.def OUTLINE_FILE=$(SIX_BUILD)/outline.tcl

# The derivative's netlist in release 4.0's outline, 70% with eight macros,
# stands at about 67%: both checks must fail on its starting utilization,
# and a check that fails for any other reason alone fails the probe
six-outline-probe:
	@echo "outline probe: the derivative's outline check on $(SIX_PROBE_DEF)"
	@status=0; \
	output=$$($(SIX_OUTLINE_CHECK) PLACED_DEF=$(SIX_PROBE_DEF) OUTLINE_FILE=$(SIX_BUILD)/outline.tcl 2>&1) || status=$$?; \
	echo "$$output" | grep -E '^(FAIL|outline check)'; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q '^FAIL starting utilization' \
	    && echo "$$output" | grep -q '^outline check: FAIL'; then \
	    echo "outline probe: PASS, the check fails on release 4.0's outline"; \
	else \
	    echo "outline probe: FAIL, exit $$status without a failed starting utilization"; \
	    exit 1; \
	fi

six-check-floorplan:
	$(SIX_FLOORPLAN_ENV) DEF_FILE=$(SIX_BUILD)/fde_place.def OUTLINE=$(SIX_BUILD)/outline.tcl $(OPENROAD) scripts/check_floorplan.tcl

six-floorplan-probe:
	@echo "floorplan probe: the derivative's floorplan check on $(SIX_PROBE_DEF)"
	@status=0; \
	output=$$($(SIX_FLOORPLAN_ENV) DEF_FILE=$(SIX_PROBE_DEF) OUTLINE=$(SIX_BUILD)/outline.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1) \
	    || status=$$?; \
	echo "$$output" | grep -E '^FAIL|^Floorplan check'; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q '^FAIL starting utilization'; then \
	    echo "floorplan probe: PASS, the check fails on release 4.0's outline"; \
	else \
	    echo "floorplan probe: FAIL, exit $$status without a failed starting utilization"; \
	    exit 1; \
	fi
