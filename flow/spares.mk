# Spare cells: reach of the LAST flag cones and a timed metal-only trial

SPARE_DIR ?= build/spare
SPARE_CASE_DIR := $(SPARE_DIR)/case
TRIAL_DIR := $(SPARE_DIR)/trial

.PHONY: spare-reach spare-reach-case spare-trial

# Free spare gates within reach of every cell of the flag registers' input cones
spare-reach: $(BUILD_DIR)/6_final.odb scripts/spare_reach.tcl $(SETTINGS)
	@mkdir -p $(LOG_DIR) $(SPARE_DIR)
	@SPARE_ODB=$< SPARE_REPORT=$(SPARE_DIR)/spare_reach.txt $(OPENROAD) scripts/spare_reach.tcl \
		> $(LOG_DIR)/spare_reach.log 2>&1; status=$$?; grep '^PASS \|^FAIL ' $(LOG_DIR)/spare_reach.log; exit $$status

# The same check on the final design without spares near the cones
# (tests/cases/spare_reach_far.tcl) must fail, and must name the fault that
# the case states.
spare-reach-case: $(BUILD_DIR)/6_final.odb scripts/spare_reach.tcl tests/cases/spare_reach_far.tcl $(SETTINGS)
	@mkdir -p $(LOG_DIR) $(SPARE_CASE_DIR)
	@CASE_SOURCE=$< CASE_ODB=$(SPARE_CASE_DIR)/6_final.odb $(OPENROAD) tests/cases/spare_reach_far.tcl \
		> $(LOG_DIR)/spare_reach_case_input.log 2>&1 || { echo "spare_reach_far made no bad input"; exit 1; }
	@if SPARE_ODB=$(SPARE_CASE_DIR)/6_final.odb SPARE_REPORT=$(SPARE_CASE_DIR)/spare_reach.txt \
		$(OPENROAD) scripts/spare_reach.tcl > $(LOG_DIR)/spare_reach_case.log 2>&1; then \
		echo "spare_reach passed spare_reach_far"; exit 1; fi
	@test -n "$$(sed -n 's/^# fault: //p' tests/cases/spare_reach_far.tcl)" || { echo "spare_reach_far states no fault"; exit 1; }
	@sed -n 's/^# fault: //p' tests/cases/spare_reach_far.tcl | while read -r fault; do \
		grep '^FAIL spare_reach:' $(LOG_DIR)/spare_reach_case.log | grep -qF "$$fault" || { echo "spare_reach missed $$fault"; exit 1; }; \
	done
	@grep '^FAIL ' $(LOG_DIR)/spare_reach_case.log
	@echo "spare_reach failed spare_reach_far as expected"

# Metal-only trial
# A copy of the final database and its extraction goes under $(TRIAL_DIR),
# which the trial takes as its build folder, so the build itself is never
# written. The extraction is copied second, so that it stays the newer file
# and is read as it is.
spare-trial: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef eco/spare_trial/trial.tcl flow/extract.tcl $(BACK_DEPS)
	@rm -rf $(TRIAL_DIR)
	@mkdir -p $(TRIAL_DIR)
	@cp $(BUILD_DIR)/6_final.odb $(TRIAL_DIR)/6_final.odb
	@cp $(BUILD_DIR)/6_final.spef $(TRIAL_DIR)/6_final.spef
	@start=$$(date +%s); \
	BUILD_DIR=$(TRIAL_DIR) $(OPENROAD) eco/spare_trial/trial.tcl > $(TRIAL_DIR)/trial.log 2>&1; status=$$?; \
	echo "spare_trial: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -20 $(TRIAL_DIR)/trial.log; exit $$status; fi
	@cat $(TRIAL_DIR)/trial.txt
