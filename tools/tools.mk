# Team tools: commands and options

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck

# Synthesis: the Tcl script reads its inputs from the environment
SYNTH_TOOL = env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(abspath $(BUILD))/synth NUM_CORES=$(THREADS) \
    RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) SRAM_MACROS="$(SRAM_MACROS)" \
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
EQ_SRAM_LIBS = $(subst lib' ,lib',$(foreach macro,$(SRAM_MACROS),, '@PLATFORM_DIR@/lib/$(macro)_slow_1p08V_125C.lib'))
EQ_JOB = sed -e "s|@SRAM_LIBS@|$(EQ_SRAM_LIBS)|" -e 's|@PLATFORM_DIR@|$(PLATFORM_DIR)|g' -e 's|@THREADS@|$(THREADS)|g' \
    tools/eqcheck_job.yaml
EQ_RUN = cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# Equivalence job in a folder of its own, such as a probe's
EQ_RUN_IN = cd $(1) && $(EQCHECK) --config job.yaml

# Equivalence of two RTL releases. The older release is the reference, and
# the newer one enters as generic gates from synthesis stopped before mapping,
# because eqcheck takes word-level cells in the golden design alone.
EQ_RTL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Reference of an RTL release: $(call EQ_RTL_REFERENCE,OUTPUT.v,SOURCES)
EQ_RTL_REFERENCE = $(GATESYN) ref --top fde --threads $(THREADS) $(addprefix --lib ,$(EQ_RTL_LIBS)) \
    --findings $(basename $(1)).found -o $(1) $(2)

# Generic gates of an RTL release: $(call EQ_RTL_GATES,NAME.gates.v,SOURCES)
# The suffix .gates.v selects the generic gates; any other writes Verilog
# with attributes that eqcheck refuses.
EQ_RTL_GATES = $(GATESYN) -e $(foreach lib,$(EQ_RTL_LIBS),"read_liberty $(lib)") "set_thread_count $(THREADS)" \
    "set_register_policy keep" "set_keep_registers" "read_rtl -top fde $(strip $(2))" \
    "synthesize -dump blast=$(1) -stop_after blast"

# The same without some outputs of the top and the logic that only they need:
# $(call EQ_RTL_REFERENCE_WITHOUT,OUTPUT.v,SOURCES,PORTS) and
# $(call EQ_RTL_GATES_WITHOUT,NAME.gates.v,SOURCES,PORTS)
EQ_RTL_REFERENCE_WITHOUT = $(GATESYN) ref --top fde --threads $(THREADS) $(addprefix --lib ,$(EQ_RTL_LIBS)) \
    $(addprefix --remove-port ,$(3)) --findings $(basename $(1)).found -o $(1) $(2)
EQ_RTL_GATES_WITHOUT = $(GATESYN) -e $(foreach lib,$(EQ_RTL_LIBS),"read_liberty $(lib)") "set_thread_count $(THREADS)" \
    "set_register_policy keep" "set_keep_registers" "read_rtl -top fde $(strip $(2))" "remove_ports $(strip $(3))" \
    "synthesize -dump blast=$(1) -stop_after blast"

# Job of a golden and a candidate in the folder in/: $(call EQ_RTL_JOB,GOLDEN,CANDIDATE,STEM)
EQ_RTL_JOB = sed -e 's|@PLATFORM_DIR@|$(PLATFORM_DIR)|g' -e 's|@THREADS@|$(THREADS)|g' \
    -e 's|@GOLDEN@|$(1)|g' -e 's|@CANDIDATE@|$(2)|g' -e 's|@STEM@|$(3)|g' tools/eqcheck_rtl_job.yaml

# Run a named job in its folder: $(call EQ_RTL_RUN,FOLDER,JOB)
EQ_RTL_RUN = cd $(1) && $(EQCHECK) --config $(2)
