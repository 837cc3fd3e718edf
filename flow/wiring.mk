# Wiring of the nets that a metal-only ECO leaves alone

WIRING_DIR ?= build/wiring
WIRING_CASE_DIR := $(WIRING_DIR)/case
WIRING_START ?= $(BUILD_DIR)/6_final.odb
WIRING_ODB ?= $(patsubst %/,%,$(dir $(BUILD_DIR)))/eco2/flow/6_final.odb
WIRING_CHANGED ?= $(patsubst %/,%,$(dir $(BUILD_DIR)))/eco2/flow/eco2_changed_nets.txt

# Neither database is a prerequisite, so that the check never rebuilds the
# design that it judges. A missing one fails the check.
UNCHANGED_WIRING = WIRING_START=$(WIRING_START) WIRING_ODB=$(WIRING_ODB) WIRING_CHANGED=$(WIRING_CHANGED) \
	WIRING_REPORT=$(WIRING_DIR)/unchanged_wiring.txt openroad -python -no_init scripts/unchanged_wiring.py

.PHONY: unchanged-wiring unchanged-wiring-case

# Every net off the changed list, clock nets above all, wired as in the start
unchanged-wiring: scripts/unchanged_wiring.py
	@mkdir -p $(WIRING_DIR)
	@start=$$(date +%s); \
	$(UNCHANGED_WIRING) > $(WIRING_DIR)/unchanged_wiring.log 2>&1; status=$$?; \
	grep '^PASS \|^FAIL ' $(WIRING_DIR)/unchanged_wiring.log || echo "FAIL unchanged_wiring: stopped (see $(WIRING_DIR)/unchanged_wiring.log)"; \
	echo "unchanged_wiring: $$(( $$(date +%s) - start )) s"; exit $$status

# The same check on the start with a clock segment moved and a signal
# segment deleted (tests/cases/wiring_moved.tcl), and nothing listed as
# changed, must fail, and must name the fault that the case states.
unchanged-wiring-case: scripts/unchanged_wiring.py tests/cases/wiring_moved.tcl $(SETTINGS)
	@rm -rf $(WIRING_CASE_DIR)
	@mkdir -p $(WIRING_CASE_DIR)
	@: > $(WIRING_CASE_DIR)/changed_nets.txt
	@CASE_SOURCE=$(WIRING_START) CASE_ODB=$(WIRING_CASE_DIR)/6_final.odb $(OPENROAD) tests/cases/wiring_moved.tcl \
		> $(WIRING_CASE_DIR)/input.log 2>&1 || { echo "wiring_moved made no bad input"; exit 1; }
	@if WIRING_START=$(WIRING_START) WIRING_ODB=$(WIRING_CASE_DIR)/6_final.odb WIRING_CHANGED=$(WIRING_CASE_DIR)/changed_nets.txt \
		WIRING_REPORT=$(WIRING_CASE_DIR)/unchanged_wiring.txt openroad -python -no_init scripts/unchanged_wiring.py \
		> $(WIRING_CASE_DIR)/check.log 2>&1; then \
		echo "unchanged_wiring passed wiring_moved"; exit 1; fi
	@test -n "$$(sed -n 's/^# fault: //p' tests/cases/wiring_moved.tcl)" || { echo "wiring_moved states no fault"; exit 1; }
	@sed -n 's/^# fault: //p' tests/cases/wiring_moved.tcl | while read -r fault; do \
		grep '^FAIL unchanged_wiring:' $(WIRING_CASE_DIR)/check.log | grep -qF "$$fault" || { echo "unchanged_wiring missed $$fault"; exit 1; }; \
	done
	@grep '^FAIL ' $(WIRING_CASE_DIR)/check.log
	@echo "unchanged_wiring failed wiring_moved as expected"
