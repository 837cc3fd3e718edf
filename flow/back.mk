# rrm back end: clock tree, routing, Vt recovery, ECO, finish, hand-off views and sign-off

VIEW_DIR := $(BUILD_DIR)/views
BACK_DEPS := flow/back.tcl $(SETTINGS) constraints/func.sdc

.PHONY: cts grt route vt-recover eco finish views signoff-scripts signoff picture

cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
vt-recover: $(BUILD_DIR)/5_3_vt.odb
eco: $(BUILD_DIR)/5_4_eco.odb
finish: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb flow/cts.tcl $(BACK_DEPS)
	$(call timed,4_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb flow/route.tcl $(BACK_DEPS)
	$(call timed,5_1_grt,ROUTE_STEP=global $(OPENROAD) flow/route.tcl)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_grt.odb
	$(call timed,5_2_route,ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl)

$(BUILD_DIR)/5_3_vt.odb: $(BUILD_DIR)/5_2_route.odb flow/vt_recover.tcl flow/extract.tcl
	$(call timed,5_3_vt,$(OPENROAD) flow/vt_recover.tcl)

$(BUILD_DIR)/5_4_eco.odb: $(BUILD_DIR)/5_3_vt.odb flow/eco.tcl
	$(call timed,5_4_eco,$(OPENROAD) flow/eco.tcl)

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.gds &: $(BUILD_DIR)/5_4_eco.odb flow/finish.tcl flow/stream.py
	$(call timed,6_final,$(OPENROAD) flow/finish.tcl)

$(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb flow/extract.tcl
	$(call timed,6_extract,EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

# Hand-off views
# Each Liberty view is written in a session with its own corner alone.
VIEWS := $(VIEW_DIR)/rrm.lef $(VIEW_DIR)/rrm_shift.sdc \
	$(VIEW_DIR)/rrm_ss.lib $(VIEW_DIR)/rrm_tt.lib $(VIEW_DIR)/rrm_ff.lib

views: $(VIEWS)

$(VIEW_DIR)/rrm.lef: $(BUILD_DIR)/6_final.spef flow/views.tcl $(BACK_DEPS)
	$(call timed,6_views_abstract,VIEW=abstract $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/rrm_shift.sdc: $(BUILD_DIR)/6_final.spef flow/views.tcl constraints/shift.sdc
	$(call timed,6_views_shift,VIEW=shift $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/rrm_ss.lib: $(BUILD_DIR)/6_final.spef flow/views.tcl $(BACK_DEPS)
	$(call timed,6_views_slow,VIEW=slow $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/rrm_tt.lib: $(BUILD_DIR)/6_final.spef flow/views.tcl $(BACK_DEPS)
	$(call timed,6_views_typical,VIEW=typical $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/rrm_ff.lib: $(BUILD_DIR)/6_final.spef flow/views.tcl $(BACK_DEPS)
	$(call timed,6_views_fast,VIEW=fast $(OPENROAD) flow/views.tcl)

# Own checks
# Each runs even when an earlier one fails, and the target fails if any
# did. A check that cannot run fails like one that misses. No recipe here
# calls $(MAKE), so that make -n runs none of them.
define run_check
	@mkdir -p $(LOG_DIR)
	@if $(2) > $(LOG_DIR)/check_$(1).log 2>&1; then echo "PASS $(1)"; \
	else echo "FAIL $(1) (see $(LOG_DIR)/check_$(1).log)"; echo $(1) >> $(LOG_DIR)/checks_failed; fi
endef

# The scan check must also fail, and say so, on a netlist whose chain
# skips a flop.
define own_checks
	$(call run_check,scan_shift,tclsh scripts/scan_shift.tcl $(BUILD_DIR)/6_final.v)
	$(call run_check,scan_shift_case,! tclsh scripts/scan_shift.tcl tests/cases/scan_chain_broken.v > $(LOG_DIR)/scan_shift_case.txt 2>&1 && grep "SCAN FAIL" $(LOG_DIR)/scan_shift_case.txt)
	$(call run_check,reset_states,tclsh scripts/reset_states.tcl)
	$(call run_check,utilization,$(OPENROAD) scripts/utilization.tcl)
	$(call run_check,vt_mix,$(OPENROAD) scripts/vt_mix.tcl)
	$(call run_check,leakage,$(OPENROAD) scripts/leakage.tcl)
	$(call run_check,clock_tree,$(OPENROAD) scripts/clock_tree.tcl)
endef

signoff-scripts: $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef
	@mkdir -p $(LOG_DIR)
	@rm -f $(LOG_DIR)/checks_failed
	$(own_checks)
	@test ! -s $(LOG_DIR)/checks_failed

signoff: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.spef $(VIEWS)
	@mkdir -p $(LOG_DIR)
	@rm -f $(LOG_DIR)/checks_failed
	@signoff run signoff/rrm.toml || echo signoff >> $(LOG_DIR)/checks_failed
	$(own_checks)
	@test ! -s $(LOG_DIR)/checks_failed

# Layout picture of the finished block, full size; the README's copy is
# scaled down to 1,000 pixels wide
picture: $(BUILD_DIR)/6_final.odb flow/picture.tcl
	$(call timed,6_picture,$(OPENROAD) flow/picture.tcl)
