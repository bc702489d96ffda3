# Release 3.0: the 115 MHz grade at lower power

LP_BUILD := build/lp
LP_SRC := $(LP_BUILD)/src
LP_PATCH := lp/low_power.patch
LP_VIEWS := $(LP_BUILD)/views
LP_RESULTS = $(abspath $(LP_BUILD))/orfs/results/ihp-sg13g2/fde/base
LP_SIGNOFF_DIR := $(dir $(LP_BUILD))signoff/fde_lp
LP_RTL_FILES = $(addprefix $(LP_SRC)/rtl/,$(notdir $(RTL_FILES)))

# The main makefile's rules, run on the release's folder with its sources,
# settings and limits
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)" \
    FUNC_SDC=constraints/fde_func.sdc FLOW_CONFIG=lp/config.mk LIMITS=signoff/fde_lp.limits.toml \
    SIGNOFF_CONFIG=signoff/fde_lp.toml VIEWS=$(LP_VIEWS) CHECKS_DIR=$(LP_BUILD)/checks \
    FLOW_EXTRACTION=def

.PHONY: lp-sources lp-synth lp-place lp-timing lp-cts lp-grt lp-route lp lp-views lp-checks lp-equivalence \
    lp-early lp-design lp-signoff

# Release 1.1's patched copy with the release's own patch on top
lp-sources: $(LP_SRC)/applied

$(LP_SRC)/applied: $(ECO_SRC)/applied $(LP_PATCH)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(LP_SRC)/
	patch -p1 -s -d $(LP_SRC) --no-backup-if-mismatch < $(LP_PATCH)
	touch $@

ifneq ($(BUILD),$(LP_BUILD))
# Flow stages of the release
# The pins are copied from release 1.0's placed DEF
lp-synth lp-place lp-timing lp-cts lp-grt lp-route: lp-sources $(BUILD)/fde_place.def
	$(LP_MAKE) $(patsubst lp-%,%,$@)

lp: lp-sources $(BUILD)/fde_place.def
	$(LP_MAKE) place gds

lp-views: lp
	$(LP_MAKE) views

# The lock, the design description and the bench on the release's sources, for CI
lp-design: lp-sources
	signoff run signoff/fde_lp.toml --only lock,design,bench -j $(THREADS) --out $(dir $(LP_BUILD))signoff-lp-design

# The project's checks on the release's layout
lp-checks: lp-sources
	$(LP_MAKE) -k checks CURRENT_DIR=$(LP_SIGNOFF_DIR)/ir SOURCE_DIR=$(LP_SRC)

# Equivalence of the final netlist with the release's RTL, and its probes
lp-equivalence: lp-sources
	$(LP_MAKE) equivalence EQ_ODB=$(LP_RESULTS)/6_final.odb
	$(LP_MAKE) equivalence-probe

# The release to global placement, its equivalence, the early sign-off run
# and the floorplan and scan targets, for CI
lp-early: lp-sources $(BUILD)/fde_place.def
	$(LP_MAKE) place equivalence early check-floorplan

# Layout and views, release 1.0's layout for the outline and pins, the whole
# sign-off run, the project's checks, the equivalence proof of the final
# netlist and that of the RTL with release 1.1's. The checks run even when
# the sign-off run fails.
lp-signoff: lp-views
	$(MAKE) gds
	status=0; \
	signoff run signoff/fde_lp.toml -j $(THREADS) --out $(LP_SIGNOFF_DIR) || status=1; \
	$(MAKE) -k lp-checks || status=1; \
	$(MAKE) lp-equivalence || status=1; \
	$(MAKE) lp-rtl-equivalence-probe || status=1; \
	exit $$status
endif

# Equivalence of the release's RTL with release 1.1's RTL
#
# Release 1.1's reference is the golden design, and release 3.0's RTL enters
# as generic gates from synthesis stopped before mapping. A first proof holds
# those gates to release 3.0's own reference, so that the second one, against
# release 1.1, speaks for the RTL as written. Both must end equal (exit 0), and
# a proof that gives no answer fails.
# The folders are named through the build link, which the checker refuses, so
# they are resolved once lp-sources has made the release's folder.
LP_RTL_EQ_DIR = $(realpath $(LP_BUILD))/rtl_equivalence
LP_RTL_PROBE_DIR = $(LP_RTL_EQ_DIR)_probe

.PHONY: lp-rtl-equivalence lp-rtl-equivalence-probe

lp-rtl-equivalence: lp-sources
	@test -d "$(realpath $(LP_BUILD))" || { echo "rtl equivalence: FAIL, no folder $(LP_BUILD)"; exit 1; }
	@rm -rf $(LP_RTL_EQ_DIR) && mkdir -p $(LP_RTL_EQ_DIR)/in
	@echo "rtl equivalence: references of releases 1.1 and 3.0, gates of release 3.0"
	$(call EQ_RTL_REFERENCE,$(LP_RTL_EQ_DIR)/in/release_1_1.v,$(addprefix $(ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))) \
	    > $(LP_RTL_EQ_DIR)/release_1_1.log 2>&1 || { tail -20 $(LP_RTL_EQ_DIR)/release_1_1.log; exit 1; }
	$(call EQ_RTL_REFERENCE,$(LP_RTL_EQ_DIR)/in/release_3_0.v,$(LP_RTL_FILES)) \
	    > $(LP_RTL_EQ_DIR)/release_3_0.log 2>&1 || { tail -20 $(LP_RTL_EQ_DIR)/release_3_0.log; exit 1; }
	$(call EQ_RTL_GATES,$(LP_RTL_EQ_DIR)/in/release_3_0.gates.v,$(LP_RTL_FILES)) \
	    > $(LP_RTL_EQ_DIR)/release_3_0_gates.log 2>&1 || { tail -20 $(LP_RTL_EQ_DIR)/release_3_0_gates.log; exit 1; }
	$(call EQ_RTL_JOB,release_3_0,release_3_0.gates,gates) > $(LP_RTL_EQ_DIR)/gates_job.yaml
	$(call EQ_RTL_JOB,release_1_1,release_3_0.gates,release) > $(LP_RTL_EQ_DIR)/release_job.yaml
	@for job in gates release; do \
	    case $$job in gates) what="release 3.0 gates against release 3.0";; *) what="release 3.0 against release 1.1";; esac; \
	    echo "rtl equivalence: proving $$what"; \
	    start=$$(date +%s); status=0; \
	    ( $(call EQ_RTL_RUN,$(LP_RTL_EQ_DIR),$${job}_job.yaml) ) > $(LP_RTL_EQ_DIR)/$${job}_run.log 2>&1 || status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -ne 0 ]; then \
	        echo "rtl equivalence: FAIL, $$what, exit $$status after $$seconds s, see $(LP_RTL_EQ_DIR)/$${job}_run.log"; \
	        exit 1; \
	    fi; \
	    echo "rtl equivalence: $$what equal, exit 0 after $$seconds s"; \
	done
	@echo "rtl equivalence: PASS"

# The proof must find a wrong gate enable: a copy of release 3.0's RTL whose
# bank ports open the capture clock in the cycle of the read, one cycle early,
# must be found different (exit 1).
lp-rtl-equivalence-probe: lp-rtl-equivalence
	@rm -rf $(LP_RTL_PROBE_DIR) && mkdir -p $(LP_RTL_PROBE_DIR)/in $(LP_RTL_PROBE_DIR)/rtl
	cp $(LP_SRC)/rtl/*.sv $(LP_RTL_PROBE_DIR)/rtl/
	sed -i 's/\.enable\( *\)(read_issued_q)/.enable\1(memory_enable)/' $(LP_RTL_PROBE_DIR)/rtl/fde_bank_port.sv
	@! cmp -s $(LP_SRC)/rtl/fde_bank_port.sv $(LP_RTL_PROBE_DIR)/rtl/fde_bank_port.sv \
	    || { echo "rtl equivalence probe: FAIL, the capture gate enable was not found"; exit 1; }
	cp $(LP_RTL_EQ_DIR)/in/release_1_1.v $(LP_RTL_EQ_DIR)/in/release_1_1.v.boxes $(LP_RTL_PROBE_DIR)/in/
	$(call EQ_RTL_GATES,$(LP_RTL_PROBE_DIR)/in/probe.gates.v,$(addprefix $(LP_RTL_PROBE_DIR)/rtl/,$(notdir $(LP_RTL_FILES)))) \
	    > $(LP_RTL_PROBE_DIR)/probe_gates.log 2>&1 || { tail -20 $(LP_RTL_PROBE_DIR)/probe_gates.log; exit 1; }
	$(call EQ_RTL_JOB,release_1_1,probe.gates,probe) > $(LP_RTL_PROBE_DIR)/probe_job.yaml
	@status=0; \
	( $(call EQ_RTL_RUN,$(LP_RTL_PROBE_DIR),probe_job.yaml) ) > $(LP_RTL_PROBE_DIR)/probe_run.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "rtl equivalence probe: PASS, the early capture gate enable was found different"; \
	else echo "rtl equivalence probe: FAIL, exit $$status (1 expected), see $(LP_RTL_PROBE_DIR)/probe_run.log"; exit 1; fi
