# Release 3.1's RTL against release 3.0's

# Release 3.0's reference is the golden design, and release 3.1's RTL enters
# as generic gates from synthesis stopped before mapping. Both drop hrdata
# and the logic that only it needs, since the ID and STATUS bits 7:6 change
# what it returns, so the proofs hold every other output: the equalized
# chips, the weight and chip handshakes and the AHB slave's handshake. A
# first proof holds the gates to release 3.1's own reference, so that the
# second one, against release 3.0, speaks for the RTL as written. Both must
# end equal (exit 0), and a proof that gives no answer fails.
LP_ECO_RTL_EQ_DIR = $(realpath $(LP_ECO_BUILD))/rtl_equivalence
LP_ECO_RTL_PROBE_DIR = $(LP_ECO_RTL_EQ_DIR)_probe
LP_ECO_RTL_EQ_CUT := hrdata

# Synthesis keeps a removed output as an undriven port of the generic gates,
# which the checker refuses, so the port is cut from the module's header and
# declarations: $(call LP_ECO_CUT_PORTS,NAME.gates.v)
LP_ECO_CUT_PORTS = for port in $(LP_ECO_RTL_EQ_CUT); do \
        sed -i -E -e "1,/\);/s/([ (])$$port, /\1/" -e "/^ *output (\[[0-9]+:[0-9]+\] )?$$port;$$/d" $(1); \
        if grep -qw "$$port" $(1); then echo "rtl equivalence: FAIL, $$port is still in $(1)"; exit 1; fi; \
    done

.PHONY: lp-eco-rtl-equivalence lp-eco-rtl-equivalence-probe

lp-eco-rtl-equivalence: lp-eco-sources
	@test -d "$(realpath $(LP_ECO_BUILD))" || { echo "rtl equivalence: FAIL, no folder $(LP_ECO_BUILD)"; exit 1; }
	@rm -rf $(LP_ECO_RTL_EQ_DIR) && mkdir -p $(LP_ECO_RTL_EQ_DIR)/in
	@echo "rtl equivalence: references of releases 3.0 and 3.1, gates of release 3.1, without $(LP_ECO_RTL_EQ_CUT)"
	$(call EQ_RTL_REFERENCE_WITHOUT,$(LP_ECO_RTL_EQ_DIR)/in/release_3_0.v,$(LP_RTL_FILES),$(LP_ECO_RTL_EQ_CUT)) \
	    > $(LP_ECO_RTL_EQ_DIR)/release_3_0.log 2>&1 || { tail -20 $(LP_ECO_RTL_EQ_DIR)/release_3_0.log; exit 1; }
	$(call EQ_RTL_REFERENCE_WITHOUT,$(LP_ECO_RTL_EQ_DIR)/in/release_3_1.v,$(LP_ECO_RTL_FILES),$(LP_ECO_RTL_EQ_CUT)) \
	    > $(LP_ECO_RTL_EQ_DIR)/release_3_1.log 2>&1 || { tail -20 $(LP_ECO_RTL_EQ_DIR)/release_3_1.log; exit 1; }
	$(call EQ_RTL_GATES_WITHOUT,$(LP_ECO_RTL_EQ_DIR)/in/release_3_1.gates.v,$(LP_ECO_RTL_FILES),$(LP_ECO_RTL_EQ_CUT)) \
	    > $(LP_ECO_RTL_EQ_DIR)/release_3_1_gates.log 2>&1 || { tail -20 $(LP_ECO_RTL_EQ_DIR)/release_3_1_gates.log; exit 1; }
	@$(call LP_ECO_CUT_PORTS,$(LP_ECO_RTL_EQ_DIR)/in/release_3_1.gates.v)
	$(call EQ_RTL_JOB,release_3_1,release_3_1.gates,gates) > $(LP_ECO_RTL_EQ_DIR)/gates_job.yaml
	$(call EQ_RTL_JOB,release_3_0,release_3_1.gates,release) > $(LP_ECO_RTL_EQ_DIR)/release_job.yaml
	@for job in gates release; do \
	    case $$job in gates) what="release 3.1 gates against release 3.1";; *) what="release 3.1 against release 3.0";; esac; \
	    echo "rtl equivalence: proving $$what"; \
	    start=$$(date +%s); status=0; \
	    ( $(call EQ_RTL_RUN,$(LP_ECO_RTL_EQ_DIR),$${job}_job.yaml) ) > $(LP_ECO_RTL_EQ_DIR)/$${job}_run.log 2>&1 || status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -ne 0 ]; then \
	        echo "rtl equivalence: FAIL, $$what, exit $$status after $$seconds s, see $(LP_ECO_RTL_EQ_DIR)/$${job}_run.log"; \
	        exit 1; \
	    fi; \
	    echo "rtl equivalence: $$what equal, exit 0 after $$seconds s"; \
	done
	@echo "rtl equivalence: PASS"

# The proof must reach the datapath next to the new checks: a copy of
# release 3.1's RTL whose lanes let a difference wrap instead of saturating
# must be found different (exit 1).
lp-eco-rtl-equivalence-probe: lp-eco-rtl-equivalence
	@rm -rf $(LP_ECO_RTL_PROBE_DIR) && mkdir -p $(LP_ECO_RTL_PROBE_DIR)/in $(LP_ECO_RTL_PROBE_DIR)/rtl
	cp $(LP_ECO_SRC)/rtl/*.sv $(LP_ECO_RTL_PROBE_DIR)/rtl/
	sed -i 's/assign diff_sample\[15:0\] = saturate_18(diff_scaled_re);/assign diff_sample[15:0] = diff_scaled_re[15:0];/' \
	    $(LP_ECO_RTL_PROBE_DIR)/rtl/fde_fft_lane.sv
	@! cmp -s $(LP_ECO_SRC)/rtl/fde_fft_lane.sv $(LP_ECO_RTL_PROBE_DIR)/rtl/fde_fft_lane.sv \
	    || { echo "rtl equivalence probe: FAIL, the difference's saturation was not found"; exit 1; }
	cp $(LP_ECO_RTL_EQ_DIR)/in/release_3_0.v $(LP_ECO_RTL_EQ_DIR)/in/release_3_0.v.boxes $(LP_ECO_RTL_PROBE_DIR)/in/
	$(call EQ_RTL_GATES_WITHOUT,$(LP_ECO_RTL_PROBE_DIR)/in/probe.gates.v,$(addprefix $(LP_ECO_RTL_PROBE_DIR)/rtl/,$(notdir $(LP_ECO_RTL_FILES))),$(LP_ECO_RTL_EQ_CUT)) \
	    > $(LP_ECO_RTL_PROBE_DIR)/probe_gates.log 2>&1 || { tail -20 $(LP_ECO_RTL_PROBE_DIR)/probe_gates.log; exit 1; }
	@$(call LP_ECO_CUT_PORTS,$(LP_ECO_RTL_PROBE_DIR)/in/probe.gates.v)
	$(call EQ_RTL_JOB,release_3_0,probe.gates,probe) > $(LP_ECO_RTL_PROBE_DIR)/probe_job.yaml
	@status=0; \
	( $(call EQ_RTL_RUN,$(LP_ECO_RTL_PROBE_DIR),probe_job.yaml) ) > $(LP_ECO_RTL_PROBE_DIR)/probe_run.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "rtl equivalence probe: PASS, the wrapping difference was found different"; \
	else echo "rtl equivalence probe: FAIL, exit $$status (1 expected), see $(LP_ECO_RTL_PROBE_DIR)/probe_run.log"; exit 1; fi
