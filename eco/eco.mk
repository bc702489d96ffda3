# Release 1.1 ECO

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/status_saturation.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(notdir $(RTL_FILES)))

.PHONY: eco-sources eco-synth

# Patched copy of the RTL, the testbench, the model and the test cases
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/cases/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# Synthesis of the patched RTL, as for release 1.0
eco-synth: $(ECO_BUILD)/synth/fde.v

$(ECO_BUILD)/synth/fde.v: BUILD = $(ECO_BUILD)
$(ECO_BUILD)/synth/fde.v: RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
$(ECO_BUILD)/synth/fde.v: $(ECO_SRC)/applied constraints/fde_func.sdc tools/synth.tcl
	@mkdir -p $(ECO_BUILD)/synth
	$(SYNTH_TOOL) > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/synth.log; exit 1)
	@grep -E 'FLOW-040|FLOW-042' $(ECO_BUILD)/synth/synth.log || true
