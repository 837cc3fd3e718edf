# ECO 2, SKIP_EMPTY, on release 2.0's routed database
# Release 2.0's stages stay as they are. The patched copy, its synthesis
# and every later database of the ECO are built under build/eco2.

ECO2_DIR := $(patsubst %/,%,$(dir $(BUILD_DIR)))/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_BUILD := $(ECO2_DIR)/flow
ECO2_ENV := BUILD_DIR=$(ECO2_BUILD)

.PHONY: eco2-copy eco2-synth

STAGES += eco2_copy eco2_synth

# Patched copy
# The bench patch and its runs are inputs once they exist.
eco2_copy_outputs := $(ECO2_SRC)/design.json $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
eco2_copy_inputs := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v model/*.py) \
	$(sort $(shell find tests/cases -type f ! -name '*.pyc')) \
	eco/eco2/make_copy.py eco/eco2/rtl.patch $(wildcard eco/eco2/tb.patch eco/eco2/bench_runs.txt)
$(eco2_copy_outputs) &: $(STAMP_DIR)/eco2_copy
	$(call timed,eco2_copy,python3 eco/eco2/make_copy.py --dest $(ECO2_SRC))

# Resynthesis with the frozen script
eco2_synth_outputs := $(ECO2_BUILD)/1_synth.v
eco2_synth_inputs := $(eco2_copy_outputs) flow/synth.tcl
$(eco2_synth_outputs): $(STAMP_DIR)/eco2_synth
	$(call timed,eco2_synth,$(ECO2_ENV) RTL_FILES="$(addprefix $(ECO2_SRC)/,$(RTL_FILES))" yosys -c flow/synth.tcl)

ECO2_STAGES := eco2_copy eco2_synth
$(foreach stage,$(ECO2_STAGES),$(eval $(STAMP_DIR)/$(stage): $(filter $(ECO2_DIR)/%,$($(stage)_inputs))))

eco2-copy: $(ECO2_SRC)/design.json
eco2-synth: $(ECO2_BUILD)/1_synth.v
