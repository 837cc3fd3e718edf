# Bad inputs for the own sign-off scripts

# A case whose check passes, fails with another message or cannot make its
# input is a miss. Nothing here rebuilds the design, so the build must
# reach extraction first.
CASE_DIR := $(BUILD_DIR)/cases
CASES := vt_mix leakage utilization clock_tree reset_states_rtl reset_states_netlist reset_reach scan_shift spare_power
comma := ,

.PHONY: check-cases $(addprefix check-case-,$(CASES))

# $(1) case, $(2) command that makes the bad input, $(3) check, $(4) message
define run_case
	@rm -rf $(CASE_DIR)/$(1)
	@mkdir -p $(CASE_DIR)/$(1)/reports
	@if ! ( $(strip $(2)) ) > $(CASE_DIR)/$(1)/input.log 2>&1; then \
		echo "MISS $(1): no bad input (see $(CASE_DIR)/$(1)/input.log)"; echo $(1) >> $(CASE_DIR)/missed; \
	elif ( $(strip $(3)) ) > $(CASE_DIR)/$(1)/check.log 2>&1; then \
		echo "MISS $(1): the check passed (see $(CASE_DIR)/$(1)/check.log)"; echo $(1) >> $(CASE_DIR)/missed; \
	elif ! grep -q -F "$(strip $(4))" $(CASE_DIR)/$(1)/check.log; then \
		echo "MISS $(1): the check failed without \"$(strip $(4))\" (see $(CASE_DIR)/$(1)/check.log)"; \
		echo $(1) >> $(CASE_DIR)/missed; \
	else \
		echo "CAUGHT $(1): $$(grep -m 1 -F "$(strip $(4))" $(CASE_DIR)/$(1)/check.log)"; \
	fi
endef

# Every cell off the clock network moved to SLVT
case_vt_mix = $(call run_case,vt_mix,\
	CASE_ODB=$(CASE_DIR)/vt_mix/6_final.odb $(OPENROAD) tests/cases/vt_mix_slvt.tcl,\
	BUILD_DIR=$(CASE_DIR)/vt_mix $(OPENROAD) scripts/vt_mix.tcl,\
	FAIL vt_mix: SLVT)

# Leakage before recovery recorded at a tenth
case_leakage = $(call run_case,leakage,\
	CASE_RECORD=$(CASE_DIR)/leakage/reports/vt_recover.txt tclsh tests/cases/leakage_record_low.tcl,\
	BUILD_DIR=$(CASE_DIR)/leakage CHECK_ODB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/leakage.tcl,\
	FAIL leakage: final not below the recorded figure before recovery)

# Floorplan outline grown to the north
case_utilization = $(call run_case,utilization,\
	CASE_ODB=$(CASE_DIR)/utilization/2_floorplan.odb $(OPENROAD) tests/cases/utilization_outline.tcl,\
	BUILD_DIR=$(CASE_DIR)/utilization CHECK_ODB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/utilization.tcl,\
	FAIL utilization: starting utilization)

# Clock tree built of delay cells
# The core clock's skew misses its limit on the good build too, so the
# case looks for the insertion delay at FF, which the good build meets.
case_clock_tree = $(call run_case,clock_tree,\
	CASE_ODB=$(CASE_DIR)/clock_tree/6_final.odb $(OPENROAD) tests/cases/clock_tree_weak.tcl,\
	BUILD_DIR=$(CASE_DIR)/clock_tree CHECK_SPEF=$(BUILD_DIR)/6_final.spef $(OPENROAD) scripts/clock_tree.tcl,\
	FAIL clock_tree: core_clk at fast$(comma) insertion)

# RTL of a ready flag without its reset, simulated from a patched copy
RESET_TREE := $(CASE_DIR)/reset_states_rtl/tree
case_reset_states_rtl = $(call run_case,reset_states_rtl,\
	mkdir -p $(RESET_TREE)/flow $(RESET_TREE)/tb && cp -r design.json rtl scripts $(RESET_TREE) && \
	cp -r tb/models $(RESET_TREE)/tb && cp flow/settings.tcl $(RESET_TREE)/flow && \
	patch -d $(RESET_TREE) -p1 < tests/cases/reset_ready_unreset.patch,\
	BUILD_DIR=$(CASE_DIR)/reset_states_rtl tclsh $(RESET_TREE)/scripts/reset_states.tcl,\
	RESET FAIL: prim_ready unknown)

# Final netlist with the core reset synchronizer cut off from its pin
case_reset_states_netlist = $(call run_case,reset_states_netlist,\
	CASE_NETLIST=$(CASE_DIR)/reset_states_netlist/6_final.v tclsh tests/cases/reset_sync_open.tcl,\
	BUILD_DIR=$(CASE_DIR)/reset_states_netlist tclsh scripts/reset_states.tcl $(CASE_DIR)/reset_states_netlist/6_final.v,\
	RESET FAIL: prim_ready unknown)

# Final netlist with the link's ready register fed from the reset's
# asynchronous stage
case_reset_reach = $(call run_case,reset_reach,\
	CASE_SOURCE=$(BUILD_DIR)/6_final.v CASE_NETLIST=$(CASE_DIR)/reset_reach/6_final.v \
	$(OPENROAD) tests/cases/reset_reach_direct.tcl,\
	REACH_NETLIST=$(CASE_DIR)/reset_reach/6_final.v \
	REACH_REPORT=$(CASE_DIR)/reset_reach/reports/reset_reach.txt $(OPENROAD) scripts/reset_reach.tcl,\
	FAIL reset_reach: core_rst_n reaches 1 register)

# Small netlist whose chain skips a flop
case_scan_shift = $(call run_case,scan_shift,\
	test -s tests/cases/scan_chain_broken.v,\
	BUILD_DIR=$(CASE_DIR)/scan_shift tclsh scripts/scan_shift.tcl tests/cases/scan_chain_broken.v,\
	SCAN FAIL: chains hold)

# Spare cells at fifty times their power at the workload, from sign-off's
# power run of the good build
case_spare_power = $(call run_case,spare_power,\
	python3 tests/cases/spare_power_high.py build/signoff/rrm $(CASE_DIR)/spare_power/signoff,\
	python3 scripts/spare_power.py $(CASE_DIR)/spare_power/signoff,\
	spare cells draw)

check-cases:
	@mkdir -p $(CASE_DIR)
	@rm -f $(CASE_DIR)/missed
	$(case_vt_mix)
	$(case_leakage)
	$(case_utilization)
	$(case_clock_tree)
	$(case_reset_states_rtl)
	$(case_reset_states_netlist)
	$(case_reset_reach)
	$(case_scan_shift)
	$(case_spare_power)
	@test ! -s $(CASE_DIR)/missed

$(addprefix check-case-,$(CASES)): check-case-%:
	@mkdir -p $(CASE_DIR)
	@rm -f $(CASE_DIR)/missed
	$(case_$*)
	@test ! -s $(CASE_DIR)/missed
