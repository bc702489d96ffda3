# Team tools: commands and options

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck

# Synthesis: the Tcl script reads its inputs from the environment
SYNTH_TOOL = env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(abspath $(BUILD))/synth NUM_CORES=$(THREADS) \
    RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
    $(GATESYN) --run-record $(BUILD)/synth/run.json tools/synth.tcl

# Layout: the stock flow runs on laypnr, which also reads and writes its databases
export OPENROAD_EXE := $(LAYPNR)
LAYOUT_TOOL = $(LAYPNR) -exit -no_init -threads $(THREADS)

# laypnr's own tree options, by their role in the clock tree hook: the
# skew bound and the slew aim, whose values flow/config.mk sets, and trees of
# buffers alone
export FDE_CTS_OPTIONS := skew -max_skew slew -max_slew buffers_only -no_inverters

# Equivalence: reference from the RTL without the scan outputs, then the job
EQ_REFERENCE = $(GATESYN) ref --top fde --threads $(THREADS) \
    --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),--lib $(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
    --remove-port scan_out --findings $(EQ_DIR)/in/reference.found -o $(EQ_DIR)/in/reference.v $(RTL_FILES)
EQ_JOB = sed -e 's|@PLATFORM_DIR@|$(PLATFORM_DIR)|g' -e 's|@THREADS@|$(THREADS)|g' tools/eqcheck_job.yaml
EQ_RUN = cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# Equivalence job in a folder of its own, such as a probe's
EQ_RUN_IN = cd $(1) && $(EQCHECK) --config job.yaml
