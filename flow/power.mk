# Power estimate of a stage at the bench's workload, for design exploration
# (make stage-power STAGE=3_place), which is no sign-off figure

POWER_DIR := $(BUILD_DIR)/power
POWER_MODEL_DIR := $(POWER_DIR)/models
POWER_STAGE_DIR := $(POWER_DIR)/$(STAGE)

json_value = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
BENCH_TOP := $(call json_value,d["bench"]["top"])
BENCH_FILES := $(call json_value," ".join(d["bench"]["files"]))
BENCH_TIMESCALE := $(call json_value,d["bench"]["timescale"])
BENCH_PERIOD_NS := $(call json_value,d["clocks"][0]["period_ns"])
BENCH_MODELS := $(wildcard tb/models/*.v)
WORKLOAD := +test=workload +period_ns=$(BENCH_PERIOD_NS)

# Verilator as the bench runs, two-state with random starting values
VERILATOR := verilator --binary --timing -j $(NUM_THREADS) --timescale $(BENCH_TIMESCALE) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
	--x-initial unique --x-assign unique
SIM_SEED := +verilator+seed+1

KIT_CELL_MODELS := $(filter-out %_SEQ_RVT_TT_220101.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
CELL_MODELS := $(KIT_CELL_MODELS) flow/power_cells.v
KIT_RAM_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x34.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v

.PHONY: stage-power stage-power-input

# Cell models
# The kit gives Verilog for RVT only, so each model is copied for the
# other flavours under their names. Its sequential cells come from
# flow/power_cells.v instead. The kit's fakeram models OR every write
# into the old word, so the copies write the word as given.
$(POWER_MODEL_DIR)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	@rm -f $@.part
	@for vt in R L SL; do \
		for model in $(CELL_MODELS); do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model >> $@.part || exit 1; \
		done; \
	done
	@mv $@.part $@

$(POWER_MODEL_DIR)/rams.v: $(KIT_RAM_MODELS) $(BENCH_MODELS)
	@mkdir -p $(@D)
	@rm -f $@.part
	@for model in $(KIT_RAM_MODELS); do \
		grep -q 'mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);' $$model \
			|| { echo "$$model: the write this step corrects was not found"; exit 1; }; \
		sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $$model >> $@.part; \
	done
	@cat $(BENCH_MODELS) >> $@.part
	@mv $@.part $@

POWER_MODELS := $(POWER_MODEL_DIR)/cells.v $(POWER_MODEL_DIR)/rams.v

# Busy window
# A run of the RTL gives the window that the bench prints for power.
$(POWER_DIR)/window.txt: $(RTL_FILES) $(BENCH_FILES) $(POWER_MODELS) flow/power.mk
	@mkdir -p $(POWER_DIR)/rtl
	$(call timed,power_rtl_build,$(VERILATOR) --top-module $(BENCH_TOP) --Mdir $(POWER_DIR)/rtl/obj -o rtl_bench \
		$(RTL_FILES) $(BENCH_FILES) $(POWER_MODELS))
	$(call timed,power_rtl_run,$(POWER_DIR)/rtl/obj/rtl_bench $(SIM_SEED) $(WORKLOAD))
	@grep -qx 'BENCH PASS' $(LOG_DIR)/power_rtl_run.log && ! grep -q 'BENCH FAIL' $(LOG_DIR)/power_rtl_run.log \
		|| { echo "the workload does not pass on the RTL (see $(LOG_DIR)/power_rtl_run.log)"; exit 1; }
	@from=$$(sed -n 's/^FIGURE busy_from_ns //p' $(LOG_DIR)/power_rtl_run.log); \
	to=$$(sed -n 's/^FIGURE busy_to_ns //p' $(LOG_DIR)/power_rtl_run.log); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then \
		echo "the workload printed no FIGURE busy_from_ns or busy_to_ns (see $(LOG_DIR)/power_rtl_run.log)"; exit 1; fi; \
	echo "$$from $$to" > $@; \
	echo "busy window $$from to $$to ns"

# Stage estimate
# The stage's database is checked here rather than named as a
# prerequisite, so that this target never starts the flow.
stage-power-input:
	@if [ -z "$(STAGE)" ]; then echo "give the stage as STAGE=NAME, for example STAGE=3_place"; exit 1; fi
	@if [ ! -f $(BUILD_DIR)/$(STAGE).odb ]; then echo "no stage database $(BUILD_DIR)/$(STAGE).odb"; exit 1; fi

stage-power: stage-power-input $(POWER_DIR)/window.txt $(POWER_MODELS)
	@rm -rf $(POWER_STAGE_DIR)
	@mkdir -p $(POWER_STAGE_DIR)
	$(call timed,power_$(STAGE)_netlist,POWER_STEP=netlist POWER_STAGE=$(STAGE) $(OPENROAD) flow/power.tcl)
	$(call timed,power_$(STAGE)_sim_build,$(VERILATOR) --trace-saif --trace-underscore --top-module power_dump --Mdir $(POWER_STAGE_DIR)/obj \
		-o stage_bench $(POWER_STAGE_DIR)/netlist.v $(BENCH_FILES) flow/power_dump.sv $(POWER_MODELS))
	@read from to < $(POWER_DIR)/window.txt; \
	start=$$(date +%s); \
	$(POWER_STAGE_DIR)/obj/stage_bench $(SIM_SEED) $(WORKLOAD) +dump_file=$(POWER_STAGE_DIR)/activity.saif \
		+dump_from_ns=$$from +dump_to_ns=$$to > $(LOG_DIR)/power_$(STAGE)_sim_run.log 2>&1; status=$$?; \
	echo "power_$(STAGE)_sim_run: $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/power_$(STAGE)_sim_run.time; \
	if [ $$status -ne 0 ] || ! grep -q '^POWER DUMP ended' $(LOG_DIR)/power_$(STAGE)_sim_run.log \
		|| grep -q 'BENCH FAIL' $(LOG_DIR)/power_$(STAGE)_sim_run.log; then \
		tail -20 $(LOG_DIR)/power_$(STAGE)_sim_run.log; \
		echo "the workload did not run cleanly to the window's end on the $(STAGE) netlist"; exit 1; fi
	$(call timed,power_$(STAGE)_power,POWER_STEP=power POWER_STAGE=$(STAGE) $(OPENROAD) flow/power.tcl)
	@tclsh scripts/power_breakdown.tcl -units $(POWER_STAGE_DIR)/units.tsv $(POWER_STAGE_DIR)/instances.tsv \
		> $(POWER_STAGE_DIR)/breakdown.txt; status=$$?; cat $(POWER_STAGE_DIR)/breakdown.txt; exit $$status
