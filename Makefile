# rrm: synthesis, floorplan and placement; later stages come from flow/*.mk

NUM_THREADS ?= 8
BUILD_DIR ?= build/flow
LOG_DIR := $(BUILD_DIR)/logs
export NUM_THREADS BUILD_DIR
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
SETTINGS := flow/settings.tcl

# Each stage logs its output and its run time in seconds
define timed
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/$(1).time; \
	if [ $$status -ne 0 ]; then tail -20 $(LOG_DIR)/$(1).log; exit $$status; fi
endef

.PHONY: synth floorplan global place ci-flow check-floorplan check-floorplan-case early clean-flow ci model-test bench

synth: $(BUILD_DIR)/1_synth.odb
floorplan: $(BUILD_DIR)/2_floorplan.odb
global: $(BUILD_DIR)/3_1_global.odb
place: $(BUILD_DIR)/3_place.odb

# Stage inputs
# A stage reruns when the content of one of its inputs changes, or of a
# settings section that it or an earlier stage reads (flow/stamp.tcl
# assigns the sections), and not for a newer date alone. The stamp under
# $(STAMP_DIR) holds their hashes and is rewritten only when one changes.
STAMP_DIR := $(BUILD_DIR)/stamps
STAMP := tclsh flow/stamp.tcl $(STAMP_DIR) $(SETTINGS)

STAGES := 1_synth 1_synth_odb 2_floorplan 3_1_global 3_place

1_synth_outputs := $(BUILD_DIR)/1_synth.v
1_synth_inputs := design.json $(RTL_FILES) flow/synth.tcl
$(1_synth_outputs): $(STAMP_DIR)/1_synth
	$(call timed,1_synth,yosys -c flow/synth.tcl)

1_synth_odb_outputs := $(BUILD_DIR)/1_synth.odb
1_synth_odb_inputs := $(BUILD_DIR)/1_synth.v flow/synth_odb.tcl
$(1_synth_odb_outputs): $(STAMP_DIR)/1_synth_odb
	$(call timed,1_synth_odb,$(OPENROAD) flow/synth_odb.tcl)

2_floorplan_outputs := $(BUILD_DIR)/2_floorplan.odb
2_floorplan_inputs := $(BUILD_DIR)/1_synth.odb flow/floorplan.tcl flow/pdn.tcl constraints/func.sdc
$(2_floorplan_outputs): $(STAMP_DIR)/2_floorplan
	$(call timed,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

3_1_global_outputs := $(BUILD_DIR)/3_1_global.odb
3_1_global_inputs := $(BUILD_DIR)/2_floorplan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl constraints/func.sdc
$(3_1_global_outputs): $(STAMP_DIR)/3_1_global
	$(call timed,3_1_global,PLACE_STEP=global $(OPENROAD) flow/place.tcl)

3_place_outputs := $(BUILD_DIR)/3_place.odb
3_place_inputs := $(BUILD_DIR)/3_1_global.odb flow/place.tcl constraints/func.sdc
$(3_place_outputs): $(STAMP_DIR)/3_place
	$(call timed,3_place,PLACE_STEP=repair $(OPENROAD) flow/place.tcl)

# Floorplan and scan targets held against the placed design
check-floorplan: $(BUILD_DIR)/3_1_global.odb scripts/check_floorplan.tcl constraints/func.sdc $(SETTINGS)
	$(call timed,check_floorplan,CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl)

# The same check on a placement spoiled by tests/cases/floorplan_spoiled.tcl
# must fail, and must name each fault that the case plants.
check-floorplan-case: $(BUILD_DIR)/3_1_global.odb scripts/check_floorplan.tcl tests/cases/floorplan_spoiled.tcl
	@mkdir -p $(LOG_DIR)
	@if CHECK_ODB=$< CHECK_SPOIL=tests/cases/floorplan_spoiled.tcl $(OPENROAD) scripts/check_floorplan.tcl \
		> $(LOG_DIR)/check_floorplan_case.log 2>&1; then \
		echo "check_floorplan passed a spoiled placement"; exit 1; fi
	@for fault in $$(sed -n 's/^# fault: //p' tests/cases/floorplan_spoiled.tcl); do \
		grep -q "FAIL $$fault" $(LOG_DIR)/check_floorplan_case.log || { echo "check_floorplan missed $$fault"; exit 1; }; \
	done
	@echo "check_floorplan failed the spoiled placement as expected"

early: $(BUILD_DIR)/3_1_global.odb
	signoff run signoff/rrm.toml --early $<

ci-flow: check-floorplan check-floorplan-case early

# Checks that run on every landing
PYTHON ?= /usr/bin/python3

model-test:
	$(PYTHON) -m pytest -q tests

# CI runs the bench of the release that is delivered. A release made as an
# ECO names its own configuration here, with the recipe of its patched copy
# as a prerequisite.
DELIVERED := signoff/rrm.toml
DELIVERED_SOURCES :=

bench: $(DELIVERED_SOURCES)
	signoff run $(DELIVERED) --only lock,design,bench,mutants,coverage

ci: model-test bench ci-flow

clean-flow:
	rm -rf $(BUILD_DIR)

-include flow/*.mk

# Stamps
# Every run of make brings the stamps up to date with the inputs before
# it decides what to rebuild, make -n too, which writes only the stamps.
# Within a run, a stamp is checked again once a checkpoint that it hashes
# has been rebuilt, and make re-reads its date after the check, so a
# checkpoint rebuilt to the same content reruns nothing after it.
STAMP_SPECS := $(foreach stage,$(STAGES),{$(stage) {$($(stage)_outputs)} $($(stage)_inputs)})
export STAMP_SPECS

$(STAMP_DIR)/%:
	@$(STAMP) -only $*

$(foreach stage,$(STAGES),$(eval $(STAMP_DIR)/$(stage): $(filter $(BUILD_DIR)/%,$($(stage)_inputs))))

ifneq ($(filter-out model-test bench clean-flow,$(or $(MAKECMDGOALS),synth)),)
$(shell $(STAMP))
ifneq ($(.SHELLSTATUS),0)
$(error the stage stamps could not be brought up to date)
endif
endif
