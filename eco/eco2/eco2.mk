# ECO 2, SKIP_EMPTY, on release 2.0's routed database
# Release 2.0's stages stay as they are. The patched copy, its synthesis
# and every later database of the ECO are built under build/eco2.

ECO2_DIR := $(patsubst %/,%,$(dir $(BUILD_DIR)))/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_BUILD := $(ECO2_DIR)/flow
ECO2_REPORTS := $(ECO2_BUILD)/reports
ECO2_VIEWS := $(ECO2_BUILD)/views
# The held-net route repeats exactly only at a fixed thread count, so the
# ECO's stages run at four threads whatever NUM_THREADS says.
ECO2_THREADS := 4
ECO2_ENV := BUILD_DIR=$(ECO2_BUILD) NUM_THREADS=$(ECO2_THREADS)
ECO2_OPENROAD := openroad -no_init -exit -threads $(ECO2_THREADS)
ECO2_VIEW_OPENROAD := openroad -no_init -exit -threads 2

.PHONY: eco2-copy eco2-synth eco2-patch eco2-prove eco2-route eco2 eco2-views eco2-views-commit \
	eco2-checks eco2-signoff eco2-picture eco2-paths

STAGES += eco2_copy eco2_synth eco2_patch eco2_prove eco2_route eco2_final eco2_extract eco2_views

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

# Functional patch on release 2.0's final database, from its spare cells
# The register compare of the two synthesized netlists is written beside
# it and must name the registers that the patch rebuilds.
eco2_patch_outputs := $(ECO2_BUILD)/7_1_patch.odb $(ECO2_BUILD)/7_1_patch.def $(ECO2_BUILD)/7_1_patch.v \
	$(ECO2_BUILD)/eco2_changed_nets.txt $(ECO2_BUILD)/eco2_flops.txt $(ECO2_REPORTS)/eco2_patch.txt \
	$(ECO2_REPORTS)/eco2_compare.txt
eco2_patch_inputs := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/1_synth.v $(ECO2_BUILD)/1_synth.v \
	eco/eco2/patch.tcl eco/eco2/compare.py eco/eco2/netlist.py
$(eco2_patch_outputs) &: $(STAMP_DIR)/eco2_patch
	@mkdir -p $(ECO2_REPORTS)
	$(call timed,eco2_compare,python3 eco/eco2/compare.py $(BUILD_DIR)/1_synth.v $(ECO2_BUILD)/1_synth.v \
		$(ECO2_REPORTS)/eco2_compare.txt)
	$(call timed,eco2_patch,$(ECO2_ENV) ECO_START_DIR=$(BUILD_DIR) $(ECO2_OPENROAD) eco/eco2/patch.tcl)

# Each new cone proved equal to its resynthesized cone before routing:
# every register that the compare found added or changed
eco2_prove_outputs := $(ECO2_REPORTS)/eco2_prove.txt
eco2_prove_inputs := $(ECO2_BUILD)/1_synth.v $(ECO2_BUILD)/7_1_patch.v $(ECO2_BUILD)/eco2_flops.txt \
	$(ECO2_REPORTS)/eco2_compare.txt eco/eco2/prove.py eco/eco2/netlist.py
$(eco2_prove_outputs): $(STAMP_DIR)/eco2_prove
	$(call timed,eco2_prove,python3 eco/eco2/prove.py $(ECO2_BUILD)/1_synth.v $(ECO2_BUILD)/7_1_patch.v \
		$(ECO2_BUILD)/eco2_flops.txt $@ $(ECO2_BUILD)/prove @$(ECO2_REPORTS)/eco2_compare.txt)

# Routing of the changed nets alone, every other net held, spliced into
# the patched database; ends with the router's checker over the block
eco2_route_outputs := $(ECO2_BUILD)/7_4_route.odb $(ECO2_REPORTS)/eco2_drc.rpt $(ECO2_BUILD)/eco2_markers.txt
eco2_route_inputs := $(ECO2_BUILD)/7_1_patch.odb $(ECO2_BUILD)/7_1_patch.def $(ECO2_BUILD)/eco2_changed_nets.txt \
	$(ECO2_REPORTS)/eco2_prove.txt eco/eco2/held_route.tcl eco/eco2/scratch.tcl eco/eco2/held_nets.py \
	eco/eco2/route.tcl eco/eco2/markers.tcl $(BACK_DEPS)
$(eco2_route_outputs) &: $(STAMP_DIR)/eco2_route
	$(call timed,eco2_route,$(ECO2_ENV) tclsh eco/eco2/held_route.tcl)

# Final checks, database, netlist and GDS
# The marker count is held against release 2.0's, from the report that its
# final stage wrote beside its database.
# The masks that the changed nets' wiring reaches, before and after, are
# written beside it for the frozen table of the sign-off configuration.
eco2_final_outputs := $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.v $(ECO2_BUILD)/6_final.gds \
	$(ECO2_REPORTS)/eco2_layers.txt
eco2_final_inputs := $(eco2_route_outputs) $(BUILD_DIR)/6_final.odb eco/eco2/final.tcl eco/eco2/layers.py \
	flow/stream.py $(BACK_DEPS)
$(eco2_final_outputs) &: $(STAMP_DIR)/eco2_final
	$(call timed,eco2_final,$(ECO2_ENV) ECO_START_DIR=$(BUILD_DIR) $(ECO2_OPENROAD) eco/eco2/final.tcl)
	$(call timed,eco2_layers,openroad -python -no_init eco/eco2/layers.py $(BUILD_DIR)/6_final.odb \
		$(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/eco2_changed_nets.txt $(ECO2_REPORTS)/eco2_layers.txt)

eco2_extract_outputs := $(ECO2_BUILD)/6_final.spef
eco2_extract_inputs := $(ECO2_BUILD)/6_final.odb flow/extract.tcl
$(eco2_extract_outputs): $(STAMP_DIR)/eco2_extract
	$(call timed,eco2_extract,EXTRACT_ODB=$(ECO2_BUILD)/6_final.odb EXTRACT_SPEF=$@ $(ECO2_OPENROAD) flow/extract.tcl)

# Hand-off views of release 2.0.1
# Written by release 2.0's view scripts, each corner and each hold model
# in a session of its own, in the order that their inputs need.
ECO2_VIEW_FILES := rrm.lef rrm.v rrm_func.sdc rrm_shift.sdc rrm_slow.spef rrm_fast.spef \
	rrm_ss.lib rrm_tt.lib rrm_ff.lib rrm_ss_min.lib rrm_tt_min.lib rrm_ff_min.lib rrm_vt_mix.txt rrm_spares.txt
eco2_views_outputs := $(addprefix $(ECO2_VIEWS)/,$(ECO2_VIEW_FILES))
eco2_views_inputs := $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.spef flow/views.tcl flow/views_fit.tcl \
	scripts/vt_mix.tcl scripts/spare_list.tcl constraints/shift.sdc $(BACK_DEPS)
$(eco2_views_outputs) &: $(STAMP_DIR)/eco2_views
	@mkdir -p $(ECO2_BUILD)/logs
	@start=$$(date +%s); \
	for view in abstract shift slow_slews typical_slews fast_slews; do \
		$(ECO2_ENV) VIEW=$$view $(ECO2_VIEW_OPENROAD) flow/views.tcl > $(ECO2_BUILD)/logs/eco2_views_$$view.log 2>&1 & \
	done; wait; \
	for view in slow typical fast slow_min typical_min fast_min; do \
		$(ECO2_ENV) VIEW=$$view $(ECO2_VIEW_OPENROAD) flow/views.tcl > $(ECO2_BUILD)/logs/eco2_views_$$view.log 2>&1 & \
	done; wait; \
	for view in slow typical fast; do \
		$(ECO2_ENV) VIEW=$$view tclsh flow/views_fit.tcl > $(ECO2_BUILD)/logs/eco2_views_$${view}_fit.log 2>&1 || exit 1; \
	done; \
	$(ECO2_ENV) VT_MIX_REPORT=$(ECO2_VIEWS)/rrm_vt_mix.txt.body $(OPENROAD) scripts/vt_mix.tcl \
		> $(ECO2_BUILD)/logs/eco2_views_vt_mix.log 2>&1 || exit 1; \
	{ echo "# Vt mix of rrm from its final layout, written by make views"; cat $(ECO2_VIEWS)/rrm_vt_mix.txt.body; } \
		> $(ECO2_VIEWS)/rrm_vt_mix.txt; \
	rm $(ECO2_VIEWS)/rrm_vt_mix.txt.body; \
	$(ECO2_ENV) SPARE_LIST=$(ECO2_VIEWS)/rrm_spares.txt $(OPENROAD) scripts/spare_list.tcl \
		> $(ECO2_BUILD)/logs/eco2_views_spares.log 2>&1 || exit 1; \
	for file in $(ECO2_VIEW_FILES); do \
		test -s $(ECO2_VIEWS)/$$file || { echo "eco2 views: $$file missing"; exit 1; }; \
	done; \
	echo "eco2_views: $$(( $$(date +%s) - start )) s" | tee $(ECO2_BUILD)/logs/eco2_views.time

ECO2_STAGES := eco2_copy eco2_synth eco2_patch eco2_prove eco2_route eco2_final eco2_extract eco2_views
$(foreach stage,$(ECO2_STAGES),$(eval $(STAMP_DIR)/$(stage): $(filter $(ECO2_DIR)/%,$($(stage)_inputs))))

eco2-copy: $(ECO2_SRC)/design.json
eco2-synth: $(ECO2_BUILD)/1_synth.v
eco2-patch: $(ECO2_BUILD)/7_1_patch.odb
eco2-prove: $(ECO2_REPORTS)/eco2_prove.txt
eco2-route: $(ECO2_BUILD)/7_4_route.odb
eco2: $(ECO2_BUILD)/6_final.gds $(ECO2_BUILD)/6_final.spef
eco2-views: $(eco2_views_outputs)

# Release 2.0.1's committed views; views/ stays release 2.0's, whose LEF
# the ECO must leave as it is
ECO2_COMMITTED_VIEWS := rrm_ss.lib rrm_tt.lib rrm_ff.lib rrm_ss_min.lib rrm_tt_min.lib rrm_ff_min.lib \
	rrm_vt_mix.txt rrm_spares.txt

eco2-views-commit: $(addprefix $(ECO2_VIEWS)/,$(ECO2_COMMITTED_VIEWS))
	@mkdir -p eco/eco2/views
	cp $^ eco/eco2/views/

# Own checks of release 2.0.1
# The start figures of utilization and leakage are release 2.0's, since
# the ECO has no floorplan or recovery of its own. The wiring check reads
# release 2.0's final database against the ECO's, and the spare power
# check reads sign-off's power run of rrm_eco2, in which the spares that
# the change used are still counted as spares.
ECO2_WIRING := WIRING_START=$(BUILD_DIR)/6_final.odb WIRING_ODB=$(ECO2_BUILD)/6_final.odb \
	WIRING_CHANGED=$(ECO2_BUILD)/eco2_changed_nets.txt WIRING_REPORT=$(ECO2_REPORTS)/unchanged_wiring.txt

define eco2_own_checks
	$(call run_check,eco2_scan_shift,$(ECO2_ENV) tclsh scripts/scan_shift.tcl $(ECO2_BUILD)/6_final.v)
	$(call run_check,eco2_reset_states_netlist,$(ECO2_ENV) RESET_KNOWN=$(ECO2_BUILD)/eco2_flops.txt \
		tclsh scripts/reset_states.tcl $(ECO2_BUILD)/6_final.v)
	$(call run_check,eco2_utilization,$(ECO2_ENV) CHECK_START_ODB=$(BUILD_DIR)/2_floorplan.odb $(OPENROAD) scripts/utilization.tcl)
	$(call run_check,eco2_vt_mix,$(ECO2_ENV) $(OPENROAD) scripts/vt_mix.tcl)
	$(call run_check,eco2_leakage,$(ECO2_ENV) CHECK_RECORD=$(BUILD_DIR)/reports/vt_recover.txt $(OPENROAD) scripts/leakage.tcl)
	$(call run_check,eco2_clock_tree,$(ECO2_ENV) $(OPENROAD) scripts/clock_tree.tcl)
	$(call run_check,eco2_unchanged_wiring,$(ECO2_WIRING) openroad -python -no_init scripts/unchanged_wiring.py)
	$(call run_check,eco2_spare_power,python3 scripts/spare_power.py build/signoff/rrm_eco2)
	$(call run_check,eco2_lef_unchanged,cmp $(ECO2_VIEWS)/rrm.lef views/rrm.lef)
	$(call run_check,eco2_view_readback,READBACK_VIEWS=$(ECO2_VIEWS) READBACK_DIR=$(ECO2_BUILD)/readback $(ECO2_ENV) \
		RTL_FILES="$(addprefix $(ECO2_SRC)/,$(RTL_FILES))" tclsh scripts/view_readback.tcl)
endef

eco2-checks: $(ECO2_BUILD)/6_final.gds $(ECO2_BUILD)/6_final.spef $(eco2_views_outputs)
	@mkdir -p $(LOG_DIR)
	@rm -f $(LOG_DIR)/checks_failed
	$(eco2_own_checks)
	@test ! -s $(LOG_DIR)/checks_failed

define eco2_signoff
	@signoff run signoff/rrm_eco2.toml || echo signoff_eco2 >> $(LOG_DIR)/checks_failed
	$(eco2_own_checks)
endef

eco2-signoff: $(ECO2_BUILD)/6_final.gds $(ECO2_BUILD)/6_final.spef $(eco2_views_outputs)
	@mkdir -p $(LOG_DIR)
	@rm -f $(LOG_DIR)/checks_failed
	$(eco2_signoff)
	@test ! -s $(LOG_DIR)/checks_failed

# make signoff runs release 2.0.1's sign-off and checks after release 2.0's
signoff: $(ECO2_BUILD)/6_final.gds $(ECO2_BUILD)/6_final.spef $(eco2_views_outputs)
eco_signoff = $(eco2_signoff)

# Setup and hold slack through each new cell, one corner a session
# (reports/eco2_paths_CORNER.txt and the worst new path at each corner)
eco2-paths: $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.spef eco/eco2/new_paths.tcl
	@mkdir -p $(ECO2_BUILD)/logs
	@for corner in slow typical fast; do \
		$(ECO2_ENV) PATHS_CORNER=$$corner $(OPENROAD) eco/eco2/new_paths.tcl \
			> $(ECO2_BUILD)/logs/eco2_paths_$$corner.log 2>&1 || { tail -5 $(ECO2_BUILD)/logs/eco2_paths_$$corner.log; exit 1; }; \
		tail -2 $(ECO2_REPORTS)/eco2_paths_$$corner.txt; \
	done

# Layout picture with the spares that the ECO used and the nets that it
# rerouted highlighted
eco2-picture: $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/eco2_changed_nets.txt $(ECO2_BUILD)/eco2_flops.txt \
		$(ECO2_REPORTS)/eco2_patch.txt eco/eco2/picture.tcl
	@mkdir -p $(ECO2_BUILD)/logs
	$(ECO2_ENV) openroad -gui -no_init eco/eco2/picture.tcl > $(ECO2_BUILD)/logs/eco2_picture.log 2>&1
