# rrm back end: clock tree, routing, Vt recovery, ECO, clock ECO, finish, hand-off views and sign-off

VIEW_DIR := $(BUILD_DIR)/views
REPORT_DIR := $(BUILD_DIR)/reports
BACK_DEPS := flow/back.tcl constraints/func.sdc

.PHONY: cts grt route vt-recover eco clock-eco finish views views-commit check-views check-views-case signoff-scripts signoff picture picture-spares

cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
vt-recover: $(BUILD_DIR)/5_3_vt.odb
eco: $(BUILD_DIR)/5_4_eco.odb
clock-eco: $(BUILD_DIR)/5_5_clock.odb
finish: $(BUILD_DIR)/6_final.gds

# Stages, stamped as in the Makefile
STAGES += 4_cts 5_1_grt 5_2_route 5_3_vt 5_4_eco 5_5_clock 6_final 6_extract

4_cts_outputs := $(BUILD_DIR)/4_cts.odb
4_cts_inputs := $(BUILD_DIR)/3_place.odb flow/cts.tcl flow/clock_balance.tcl $(BACK_DEPS)
$(4_cts_outputs): $(STAMP_DIR)/4_cts
	$(call timed,4_cts,$(OPENROAD) flow/cts.tcl)

5_1_grt_outputs := $(BUILD_DIR)/5_1_grt.odb
5_1_grt_inputs := $(BUILD_DIR)/4_cts.odb flow/route.tcl $(BACK_DEPS)
$(5_1_grt_outputs): $(STAMP_DIR)/5_1_grt
	$(call timed,5_1_grt,ROUTE_STEP=global $(OPENROAD) flow/route.tcl)

5_2_route_outputs := $(BUILD_DIR)/5_2_route.odb
5_2_route_inputs := $(BUILD_DIR)/5_1_grt.odb flow/route.tcl $(BACK_DEPS)
$(5_2_route_outputs): $(STAMP_DIR)/5_2_route
	$(call timed,5_2_route,ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl)

5_3_vt_outputs := $(BUILD_DIR)/5_3_vt.odb
5_3_vt_inputs := $(BUILD_DIR)/5_2_route.odb flow/vt_recover.tcl flow/extract.tcl $(BACK_DEPS)
$(5_3_vt_outputs): $(STAMP_DIR)/5_3_vt
	$(call timed,5_3_vt,$(OPENROAD) flow/vt_recover.tcl)

5_4_eco_outputs := $(BUILD_DIR)/5_4_eco.odb
5_4_eco_inputs := $(BUILD_DIR)/5_3_vt.odb flow/eco.tcl flow/eco_procs.tcl flow/clock_balance.tcl flow/extract.tcl $(BACK_DEPS)
$(5_4_eco_outputs): $(STAMP_DIR)/5_4_eco
	$(call timed,5_4_eco,$(OPENROAD) flow/eco.tcl)

5_5_clock_outputs := $(BUILD_DIR)/5_5_clock.odb
5_5_clock_inputs := $(BUILD_DIR)/5_4_eco.odb flow/clock_eco.tcl flow/eco_procs.tcl flow/clock_balance.tcl flow/extract.tcl $(BACK_DEPS)
$(5_5_clock_outputs): $(STAMP_DIR)/5_5_clock
	$(call timed,5_5_clock,$(OPENROAD) flow/clock_eco.tcl)

6_final_outputs := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.gds
6_final_inputs := $(BUILD_DIR)/5_5_clock.odb flow/finish.tcl flow/stream.py $(BACK_DEPS)
$(6_final_outputs) &: $(STAMP_DIR)/6_final
	$(call timed,6_final,$(OPENROAD) flow/finish.tcl)

6_extract_outputs := $(BUILD_DIR)/6_final.spef
6_extract_inputs := $(BUILD_DIR)/6_final.odb flow/extract.tcl
$(6_extract_outputs): $(STAMP_DIR)/6_extract
	$(call timed,6_extract,EXTRACT_ODB=$(BUILD_DIR)/6_final.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

# Hand-off views
# Each corner is written in a session of its own, and so is its hold
# model. Both are written at the input slews that a session of the corner
# measures first. The GDS stays where finish writes it.
STAGES += 6_views_abstract 6_views_shift 6_views_slow_slews 6_views_typical_slews 6_views_fast_slews \
	6_views_slow 6_views_typical 6_views_fast 6_views_slow_min 6_views_typical_min 6_views_fast_min \
	6_views_slow_fit 6_views_typical_fit 6_views_fast_fit 6_views_vt_mix
VIEW_INPUTS := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef flow/views.tcl $(BACK_DEPS)

6_views_abstract_outputs := $(VIEW_DIR)/rrm.lef $(VIEW_DIR)/rrm.v $(VIEW_DIR)/rrm_func.sdc
6_views_abstract_inputs := $(VIEW_INPUTS)
$(6_views_abstract_outputs) &: $(STAMP_DIR)/6_views_abstract
	$(call timed,6_views_abstract,VIEW=abstract $(OPENROAD) flow/views.tcl)

6_views_shift_outputs := $(VIEW_DIR)/rrm_shift.sdc
6_views_shift_inputs := $(VIEW_INPUTS) constraints/shift.sdc
$(6_views_shift_outputs): $(STAMP_DIR)/6_views_shift
	$(call timed,6_views_shift,VIEW=shift $(OPENROAD) flow/views.tcl)

6_views_slow_slews_outputs := $(BUILD_DIR)/6_views_slow_slews.tcl
6_views_slow_slews_inputs := $(VIEW_INPUTS)
$(6_views_slow_slews_outputs): $(STAMP_DIR)/6_views_slow_slews
	$(call timed,6_views_slow_slews,VIEW=slow_slews $(OPENROAD) flow/views.tcl)

6_views_typical_slews_outputs := $(BUILD_DIR)/6_views_typical_slews.tcl
6_views_typical_slews_inputs := $(VIEW_INPUTS)
$(6_views_typical_slews_outputs): $(STAMP_DIR)/6_views_typical_slews
	$(call timed,6_views_typical_slews,VIEW=typical_slews $(OPENROAD) flow/views.tcl)

6_views_fast_slews_outputs := $(BUILD_DIR)/6_views_fast_slews.tcl
6_views_fast_slews_inputs := $(VIEW_INPUTS)
$(6_views_fast_slews_outputs): $(STAMP_DIR)/6_views_fast_slews
	$(call timed,6_views_fast_slews,VIEW=fast_slews $(OPENROAD) flow/views.tcl)

6_views_slow_outputs := $(VIEW_DIR)/unfitted/rrm_ss.lib $(VIEW_DIR)/rrm_slow.spef
6_views_slow_inputs := $(VIEW_INPUTS) $(6_views_slow_slews_outputs)
$(6_views_slow_outputs) &: $(STAMP_DIR)/6_views_slow
	$(call timed,6_views_slow,VIEW=slow $(OPENROAD) flow/views.tcl)

6_views_typical_outputs := $(VIEW_DIR)/unfitted/rrm_tt.lib
6_views_typical_inputs := $(VIEW_INPUTS) $(6_views_typical_slews_outputs)
$(6_views_typical_outputs): $(STAMP_DIR)/6_views_typical
	$(call timed,6_views_typical,VIEW=typical $(OPENROAD) flow/views.tcl)

6_views_fast_outputs := $(VIEW_DIR)/unfitted/rrm_ff.lib $(VIEW_DIR)/rrm_fast.spef
6_views_fast_inputs := $(VIEW_INPUTS) $(6_views_fast_slews_outputs)
$(6_views_fast_outputs) &: $(STAMP_DIR)/6_views_fast
	$(call timed,6_views_fast,VIEW=fast $(OPENROAD) flow/views.tcl)

# Hold models
# Each one takes its clock-to-output arcs from the earliest arrival at the
# outputs, and the top reads it with read_liberty -min after the corner's
# setup model.
6_views_slow_min_outputs := $(VIEW_DIR)/unfitted/rrm_ss_min.lib
6_views_slow_min_inputs := $(VIEW_INPUTS) $(6_views_slow_slews_outputs)
$(6_views_slow_min_outputs): $(STAMP_DIR)/6_views_slow_min
	$(call timed,6_views_slow_min,VIEW=slow_min $(OPENROAD) flow/views.tcl)

6_views_typical_min_outputs := $(VIEW_DIR)/unfitted/rrm_tt_min.lib
6_views_typical_min_inputs := $(VIEW_INPUTS) $(6_views_typical_slews_outputs)
$(6_views_typical_min_outputs): $(STAMP_DIR)/6_views_typical_min
	$(call timed,6_views_typical_min,VIEW=typical_min $(OPENROAD) flow/views.tcl)

6_views_fast_min_outputs := $(VIEW_DIR)/unfitted/rrm_ff_min.lib
6_views_fast_min_inputs := $(VIEW_INPUTS) $(6_views_fast_slews_outputs)
$(6_views_fast_min_outputs): $(STAMP_DIR)/6_views_fast_min
	$(call timed,6_views_fast_min,VIEW=fast_min $(OPENROAD) flow/views.tcl)

# Fitted models
# Each corner's pair is moved to the flat layout's port timing at the
# SDC's drivers and loads, so that neither is kinder than the layout.
FIT_INPUTS := $(VIEW_DIR)/rrm.v constraints/func.sdc flow/views_fit.tcl

6_views_slow_fit_outputs := $(VIEW_DIR)/rrm_ss.lib $(VIEW_DIR)/rrm_ss_min.lib
6_views_slow_fit_inputs := $(FIT_INPUTS) $(6_views_slow_outputs) $(6_views_slow_min_outputs)
$(6_views_slow_fit_outputs) &: $(STAMP_DIR)/6_views_slow_fit
	$(call timed,6_views_slow_fit,VIEW=slow tclsh flow/views_fit.tcl)

6_views_typical_fit_outputs := $(VIEW_DIR)/rrm_tt.lib $(VIEW_DIR)/rrm_tt_min.lib
6_views_typical_fit_inputs := $(FIT_INPUTS) $(6_views_typical_outputs) $(6_views_typical_min_outputs) $(VIEW_DIR)/rrm_slow.spef
$(6_views_typical_fit_outputs) &: $(STAMP_DIR)/6_views_typical_fit
	$(call timed,6_views_typical_fit,VIEW=typical tclsh flow/views_fit.tcl)

6_views_fast_fit_outputs := $(VIEW_DIR)/rrm_ff.lib $(VIEW_DIR)/rrm_ff_min.lib
6_views_fast_fit_inputs := $(FIT_INPUTS) $(6_views_fast_outputs) $(6_views_fast_min_outputs)
$(6_views_fast_fit_outputs) &: $(STAMP_DIR)/6_views_fast_fit
	$(call timed,6_views_fast_fit,VIEW=fast tclsh flow/views_fit.tcl)

# The Vt mix report is written where VT_MIX_REPORT says, and its first
# line says what wrote it.
6_views_vt_mix_outputs := $(VIEW_DIR)/rrm_vt_mix.txt
6_views_vt_mix_inputs := $(BUILD_DIR)/6_final.odb scripts/vt_mix.tcl
$(6_views_vt_mix_outputs): $(STAMP_DIR)/6_views_vt_mix
	$(call timed,6_views_vt_mix,VT_MIX_REPORT=$@.body $(OPENROAD) scripts/vt_mix.tcl)
	@{ echo "# Vt mix of rrm from its final layout, written by make views"; cat $@.body; } > $@
	@rm $@.body

# Spare cells for a chip-level ECO: names, kinds, places and inputs
STAGES += 6_views_spares
6_views_spares_outputs := $(VIEW_DIR)/rrm_spares.txt
6_views_spares_inputs := $(BUILD_DIR)/6_final.odb scripts/spare_list.tcl
$(6_views_spares_outputs): $(STAMP_DIR)/6_views_spares
	$(call timed,6_views_spares,SPARE_LIST=$@ $(OPENROAD) scripts/spare_list.tcl)

VIEWS := $(foreach stage,$(filter 6_views_%,$(STAGES)),$($(stage)_outputs))

views: $(VIEWS)

# Committed views
# The LEF, the Liberty models, the Vt mix report and the spare list are
# kept in views/ as built. The GDS, netlist and SPEF are never committed.
COMMITTED_VIEWS := rrm.lef rrm_ss.lib rrm_tt.lib rrm_ff.lib rrm_ss_min.lib rrm_tt_min.lib rrm_ff_min.lib rrm_vt_mix.txt rrm_spares.txt

views-commit: $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

# View read-back
# Every RTL port must have its LEF pin on the floorplan's edge and layer,
# and each corner's pair of models must time the ports as the flat layout
# does, for setup and for hold.
READBACK_DIR := $(BUILD_DIR)/readback
READBACK := $(VIEW_DIR)/rrm.lef $(VIEW_DIR)/rrm.v $(VIEW_DIR)/rrm_slow.spef $(VIEW_DIR)/rrm_fast.spef \
	$(VIEW_DIR)/rrm_ss.lib $(VIEW_DIR)/rrm_tt.lib $(VIEW_DIR)/rrm_ff.lib \
	$(VIEW_DIR)/rrm_ss_min.lib $(VIEW_DIR)/rrm_tt_min.lib $(VIEW_DIR)/rrm_ff_min.lib

check-views: $(READBACK) scripts/view_readback.tcl
	@mkdir -p $(LOG_DIR)
	@READBACK_VIEWS=$(VIEW_DIR) READBACK_DIR=$(READBACK_DIR) tclsh scripts/view_readback.tcl \
		> $(LOG_DIR)/check_views.log 2>&1; status=$$?; grep '^PASS \|^FAIL ' $(LOG_DIR)/check_views.log; exit $$status

# The read-back must fail on each case in tests/cases/view_*.tcl, a view
# with a fault planted, and name the fault that the case states.
check-views-case: $(READBACK) scripts/view_readback.tcl
	@mkdir -p $(LOG_DIR)
	@for case in tests/cases/view_*.tcl; do \
		name=$$(basename $$case .tcl); \
		if READBACK_VIEWS=$(VIEW_DIR) READBACK_DIR=$(READBACK_DIR) READBACK_SPOIL=$$case \
			tclsh scripts/view_readback.tcl > $(LOG_DIR)/$$name.log 2>&1; then \
			echo "view read-back passed $$name"; exit 1; fi; \
		sed -n 's/^# fault: //p' $$case | while read fault; do \
			grep -qF "FAIL $$fault" $(LOG_DIR)/$$name.log || { echo "view read-back missed $$fault in $$name"; exit 1; }; \
		done || exit 1; \
		echo "view read-back failed $$name as expected"; \
	done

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
	$(call run_check,reset_states_netlist,tclsh scripts/reset_states.tcl $(BUILD_DIR)/6_final.v)
	$(call run_check,reset_reach,REACH_NETLIST=$(BUILD_DIR)/6_final.v $(OPENROAD) scripts/reset_reach.tcl)
	$(call run_check,utilization,$(OPENROAD) scripts/utilization.tcl)
	$(call run_check,vt_mix,$(OPENROAD) scripts/vt_mix.tcl)
	$(call run_check,leakage,$(OPENROAD) scripts/leakage.tcl)
	$(call run_check,clock_tree,$(OPENROAD) scripts/clock_tree.tcl)
	$(call run_check,view_readback,READBACK_VIEWS=$(VIEW_DIR) READBACK_DIR=$(READBACK_DIR) tclsh scripts/view_readback.tcl)
	$(call run_check,spare_power,python3 scripts/spare_power.py build/signoff/rrm)
	$(call run_check,spare_reach,SPARE_ODB=$(BUILD_DIR)/6_final.odb SPARE_REPORT=$(REPORT_DIR)/spare_reach.txt $(OPENROAD) scripts/spare_reach.tcl)
endef

signoff-scripts: $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef $(VIEWS)
	@mkdir -p $(LOG_DIR)
	@rm -f $(LOG_DIR)/checks_failed
	$(own_checks)
	@test ! -s $(LOG_DIR)/checks_failed

# The spare power check reads sign-off's power run, so it runs after it.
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

# The same block with the spare cells highlighted, under the GUI
picture-spares: $(BUILD_DIR)/6_final.odb flow/picture_spares.tcl
	$(call timed,6_picture_spares,openroad -gui -no_init flow/picture_spares.tcl)
