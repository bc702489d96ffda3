# Release 6.0 outline, floorplan and spare list checks

# These rules name the layout and outline files but do not depend on them,
# so that a check never starts a flow stage in the build's folder.
MBIST_OUTLINE_CHECK = $(MAKE) --no-print-directory check-outline OUTLINE_TARGET=$(MBIST_UTILIZATION) \
    PLACED_CAP=$(MBIST_PLACED_CAP) CHECK_LEFS="$(SIX_CHECK_LEFS)"
MBIST_FLOORPLAN_ENV = env LEFS="$(SIX_CHECK_LEFS) $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" CONFIG=mbist/config.mk \
    LIMITS=signoff/fde_mbist.limits.toml PLACED_CAP=$(MBIST_PLACED_CAP)

# Release 5.0's placed layout and outline, whose scan netlist starts at
# 69.9%, serve as the bad input
MBIST_PROBE_DEF := $(SIX_BUILD)/fde_place.def
MBIST_PROBE_OUTLINE := $(SIX_BUILD)/outline.tcl

.PHONY: mbist-check-outline mbist-outline-probe mbist-check-floorplan mbist-floorplan-probe

# Outline at the first scan netlist's figure +-1%, placed utilization under the cap
mbist-check-outline:
	$(MBIST_OUTLINE_CHECK) PLACED_DEF=$(MBIST_BUILD)/fde_place.def OUTLINE_FILE=$(MBIST_BUILD)/outline.tcl

# The check must fail on release 5.0's starting utilization, and a check that
# fails for any other reason alone fails the probe
mbist-outline-probe:
	@echo "outline probe: the build's outline check on $(MBIST_PROBE_DEF) and $(MBIST_PROBE_OUTLINE)"
	@test -s $(MBIST_PROBE_DEF) -a -s $(MBIST_PROBE_OUTLINE) || { echo "outline probe: FAIL, no release 5.0 placement"; exit 1; }
	@status=0; \
	output=$$($(MBIST_OUTLINE_CHECK) PLACED_DEF=$(MBIST_PROBE_DEF) OUTLINE_FILE=$(MBIST_PROBE_OUTLINE) 2>&1) || status=$$?; \
	echo "$$output" | grep -E '^(FAIL|outline check)'; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q '^FAIL starting utilization' \
	    && echo "$$output" | grep -q '^outline check: FAIL'; then \
	    echo "outline probe: PASS, the check fails on release 5.0's start"; \
	else \
	    echo "outline probe: FAIL, exit $$status without a failed starting utilization"; \
	    exit 1; \
	fi

mbist-check-floorplan:
	$(MBIST_FLOORPLAN_ENV) DEF_FILE=$(MBIST_BUILD)/fde_place.def OUTLINE=$(MBIST_BUILD)/outline.tcl $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must fail on release 4.0's placement, whose larger core
# does not give this build's starting utilization
mbist-floorplan-probe:
	@echo "floorplan probe: the build's floorplan check on $(COMPACT_BUILD)/fde_place.def"
	@status=0; \
	output=$$($(MBIST_FLOORPLAN_ENV) DEF_FILE=$(COMPACT_BUILD)/fde_place.def OUTLINE=$(MBIST_BUILD)/outline.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1) \
	    || status=$$?; \
	echo "$$output" | grep -E '^FAIL|^Floorplan check'; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q '^FAIL starting utilization'; then \
	    echo "floorplan probe: PASS, the check fails on release 4.0's outline"; \
	else \
	    echo "floorplan probe: FAIL, exit $$status without a failed starting utilization"; \
	    exit 1; \
	fi

# Spare list and its probes, with release 5.0's rules and the hclk spares
# that the build's settings take from release 5.0's
MBIST_SPARES = $(MAKE) --no-print-directory CHECK_LEFS="$(SIX_CHECK_LEFS)" SIX_FLOW_CONFIG=six/config.mk \
    SIX_SPARE_DEF=$(MBIST_BUILD)/results/final.def SIX_SPARE_LIST=$(MBIST_VIEWS)/spare_list.csv \
    SIX_SPARE_PROBE=$(MBIST_BUILD)/checks/spare_probe

.PHONY: mbist-spare-list mbist-spare-list-probe mbist-spare-list-hclk-probe
mbist-spare-list mbist-spare-list-probe mbist-spare-list-hclk-probe:
	$(MBIST_SPARES) $(patsubst mbist-%,six-%,$@)
