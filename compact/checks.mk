# Release 4.0 outline and floorplan checks

# Starting utilization in percent, and the cap on the placed utilization
# from the trial route
COMPACT_UTILIZATION = 70
COMPACT_PLACED_CAP ?= 76
COMPACT_PROBE_BUILD = $(dir $(COMPACT_BUILD))flow

# These rules name the layout and outline files but do not depend on them,
# so that a check never starts a flow stage in the build's folder.
COMPACT_OUTLINE_CHECK = $(MAKE) --no-print-directory check-outline OUTLINE_TARGET=$(COMPACT_UTILIZATION) \
    PLACED_CAP=$(COMPACT_PLACED_CAP)

.PHONY: compact-check-outline compact-outline-probe compact-check-floorplan

# Outline at 70 +-1% from the scan netlist, placed utilization under the cap
compact-check-outline:
	$(COMPACT_OUTLINE_CHECK) PLACED_DEF=$(COMPACT_BUILD)/fde_place.def OUTLINE_FILE=$(COMPACT_BUILD)/outline.tcl

# The same check on release 1.0's 53% outline must fail on its starting
# utilization, and a check that fails for any other reason fails the probe
compact-outline-probe:
	@echo "outline probe: the build's outline check on $(COMPACT_PROBE_BUILD)/fde_place.def"
	@status=0; \
	output=$$($(COMPACT_OUTLINE_CHECK) PLACED_DEF=$(COMPACT_PROBE_BUILD)/fde_place.def \
	    OUTLINE_FILE=$(COMPACT_PROBE_BUILD)/outline.tcl 2>&1) || status=$$?; \
	echo "$$output" | grep -E '^(FAIL|outline check)'; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q '^FAIL starting utilization' \
	    && echo "$$output" | grep -q '^outline check: FAIL'; then \
	    echo "outline probe: PASS, the check fails on the 53% outline"; \
	else \
	    echo "outline probe: FAIL, exit $$status without a failed starting utilization"; \
	    exit 1; \
	fi

# Floorplan and scan targets of the placed design, with the build's settings and limits
compact-check-floorplan:
	env LEFS="$(LEFS)" DEF_FILE=$(COMPACT_BUILD)/fde_place.def OUTLINE=$(COMPACT_BUILD)/outline.tcl CONFIG=compact/config.mk \
	    LIMITS=signoff/fde_compact.limits.toml PLACED_CAP=$(COMPACT_PLACED_CAP) $(OPENROAD) scripts/check_floorplan.tcl
