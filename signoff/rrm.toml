include = "signoff/rrm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"


# Supply feeds
# The block's supply pins are its M9 straps (VSS at x = 3.08 + 19.2k um,
# VDD at x = 6.28 + 19.2k um, k = 0 to 14, from flow/pdn.tcl). They run
# from the south edge of the die to the north edge, where the GPU's M9 mesh
# joins them, so each strap is fed only at its two ends, 0.8 um inside the
# edge. Feeding the whole length of every strap would hide the drop along
# the M9 straps themselves.
[power]
# Activity of the bench's sustained stream only, not the table loading before it
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
sources.VDD = [
    ["M9", 6.280, 0.800], ["M9", 6.280, 70.480], ["M9", 25.480, 0.800], ["M9", 25.480, 70.480],
    ["M9", 44.680, 0.800], ["M9", 44.680, 70.480], ["M9", 63.880, 0.800], ["M9", 63.880, 70.480],
    ["M9", 83.080, 0.800], ["M9", 83.080, 70.480], ["M9", 102.280, 0.800], ["M9", 102.280, 70.480],
    ["M9", 121.480, 0.800], ["M9", 121.480, 70.480], ["M9", 140.680, 0.800], ["M9", 140.680, 70.480],
    ["M9", 159.880, 0.800], ["M9", 159.880, 70.480], ["M9", 179.080, 0.800], ["M9", 179.080, 70.480],
    ["M9", 198.280, 0.800], ["M9", 198.280, 70.480], ["M9", 217.480, 0.800], ["M9", 217.480, 70.480],
    ["M9", 236.680, 0.800], ["M9", 236.680, 70.480], ["M9", 255.880, 0.800], ["M9", 255.880, 70.480],
    ["M9", 275.080, 0.800], ["M9", 275.080, 70.480]
]
sources.VSS = [
    ["M9", 3.080, 0.800], ["M9", 3.080, 70.480], ["M9", 22.280, 0.800], ["M9", 22.280, 70.480],
    ["M9", 41.480, 0.800], ["M9", 41.480, 70.480], ["M9", 60.680, 0.800], ["M9", 60.680, 70.480],
    ["M9", 79.880, 0.800], ["M9", 79.880, 70.480], ["M9", 99.080, 0.800], ["M9", 99.080, 70.480],
    ["M9", 118.280, 0.800], ["M9", 118.280, 70.480], ["M9", 137.480, 0.800], ["M9", 137.480, 70.480],
    ["M9", 156.680, 0.800], ["M9", 156.680, 70.480], ["M9", 175.880, 0.800], ["M9", 175.880, 70.480],
    ["M9", 195.080, 0.800], ["M9", 195.080, 70.480], ["M9", 214.280, 0.800], ["M9", 214.280, 70.480],
    ["M9", 233.480, 0.800], ["M9", 233.480, 70.480], ["M9", 252.680, 0.800], ["M9", 252.680, 70.480],
    ["M9", 271.880, 0.800], ["M9", 271.880, 70.480]
]

# Standard-cell power over the busy window: the power less the SRAMs'
# estimate. Release 1.1 aims at 15% below release 1.0's 33.65 mW.
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.6

# Release 2.0's own power bar: release 1.2's 32.6 mW for the logic and
# 0.3 mW for the spare cells. It has a figure name of its own, so that the
# pending row of the 28.6 mW goal above does not cover it.
[[goal]]
figure = "std_cell_power_2_0_mw"
value = "power_mw - macro_power_mw"
max = 32.9

# Worst clock pin slew at TT at most 57 ps against the limit of 60, to
# leave room for later changes on the tree's leaves
[[goal]]
figure = "clock_slew_ps"
max = 57.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and their ports are added by the flow after synthesis"


# register port bits that no register stores
[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "bits 15:14 and 31:18 of a table entry write are ignored, and every other register uses fewer bits"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request", "bridge_ack"]
reason = "request and acknowledge levels of the four-phase handshake"

# The bridge's request is ANDed with the configuration reset's clocked stage,
# so that the core sees it fall at the edge after the reset pin falls. Both
# are cfg_clk flops into the same two-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["u_cfg_reset_sync.u_reset_stage3"]
modes = ["func"]
reason = "the configuration reset withdraws the request to the core through the request's own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bridge_write", "bridge_addr", "bridge_wdata", "bridge_rdata"]
reason = "held stable by the handshake while the synchronized request or acknowledge that qualifies them is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a reset synchronizer in each domain that uses them"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode holds both synchronized resets inactive while shifting"

# Hand-off views
# make views writes them and make views-commit copies them into views/.
[[rebuilt]]
committed = "views/rrm.lef"
built = "build/flow/views/rrm.lef"

[[rebuilt]]
committed = "views/rrm_*.lib"
built = "build/flow/views/rrm_*.lib"

[[rebuilt]]
committed = "views/rrm_vt_mix.txt"
built = "build/flow/views/rrm_vt_mix.txt"

[[rebuilt]]
committed = "views/rrm_spares.txt"
built = "build/flow/views/rrm_spares.txt"

# Faults of the own sign-off scripts
# Each build step damages one built file in the copy, from the good build
# there, and the command is the own check as flow/back.mk runs it. Paths
# are relative, so that nothing is written outside the copy.

[[fault]]
name = "vt_mix_slvt"
build = "env CASE_ODB=build/flow/6_final.odb openroad -no_init -exit -threads 4 tests/cases/vt_mix_slvt.tcl"
command = "openroad -no_init -exit -threads 4 scripts/vt_mix.tcl"
says = "FAIL vt_mix: SLVT"

[[fault]]
name = "leakage_record_low"
build = "env CASE_RECORD=build/flow/reports/vt_recover.txt tclsh tests/cases/leakage_record_low.tcl"
command = "openroad -no_init -exit -threads 4 scripts/leakage.tcl"
says = "FAIL leakage: final not below the recorded figure before recovery"

[[fault]]
name = "utilization_outline"
build = "env CASE_ODB=build/flow/2_floorplan.odb openroad -no_init -exit -threads 4 tests/cases/utilization_outline.tcl"
command = "openroad -no_init -exit -threads 4 scripts/utilization.tcl"
says = "FAIL utilization: starting utilization"
needs = ["build/flow/2_floorplan.odb"]

[[fault]]
name = "reset_ready_unreset"
patch = "tests/cases/reset_ready_unreset.patch"
command = "tclsh scripts/reset_states.tcl"
says = "RESET FAIL: prim_ready unknown"

[[fault]]
name = "reset_sync_open"
build = "env CASE_NETLIST=build/flow/6_final.v tclsh tests/cases/reset_sync_open.tcl"
command = "tclsh scripts/reset_states.tcl build/flow/6_final.v"
says = "RESET FAIL: prim_ready unknown"
needs = ["build/flow/6_final.v"]

# The link's ready register fed from the core reset's preset stage
[[fault]]
name = "reset_reach_direct"
build = "env CASE_SOURCE=build/flow/6_final.v CASE_NETLIST=build/flow/6_final.v openroad -no_init -exit -threads 4 tests/cases/reset_reach_direct.tcl"
command = "env REACH_NETLIST=build/flow/6_final.v REACH_REPORT=build/flow/reports/reset_reach.txt openroad -no_init -exit -threads 4 scripts/reset_reach.tcl"
says = "FAIL reset_reach: core_rst_n reaches 1 register"
needs = ["build/flow/6_final.v"]

[[fault]]
name = "scan_chain_broken"
build = "cp tests/cases/scan_chain_broken.v build/flow/6_final.v"
command = "tclsh scripts/scan_shift.tcl"
says = "SCAN FAIL: chains hold"
needs = ["build/flow/6_final.v"]

# LAST on each primitive's first record instead of its last, in the model
# and in the vectors that it writes: the bench must fail
[[fault]]
name = "last_on_first_record"
patch = "tests/cases/last_first.patch"
build = "python3 model/make_cases.py"
fails = "bench"

# SKIP_EMPTY dropping an empty first record in the model and its vectors:
# the bench must fail
[[fault]]
name = "skip_first_dropped"
patch = "tests/cases/eco2_first_dropped.patch"
build = "python3 model/make_cases.py"
fails = "bench"

# The register port answering an acknowledge whose request the master has
# lowered: the bench must fail
[[fault]]
name = "answer_lowered"
patch = "tests/cases/answer_lowered.patch"
fails = "bench"

# Every spare gate within 40 um of the LAST flag registers' input cones
# removed: the spare reach check must fail
[[fault]]
name = "spare_reach_far"
build = "env CASE_SOURCE=build/flow/6_final.odb CASE_ODB=build/flow/6_final.odb openroad -no_init -exit -threads 4 tests/cases/spare_reach_far.tcl"
command = "env SPARE_REPORT=build/flow/reports/spare_reach.txt openroad -no_init -exit -threads 4 scripts/spare_reach.tcl"
says = "FAIL spare_reach: cone cells out of reach"
needs = ["build/flow/6_final.odb"]

# The clock tree check runs three sessions with parasitics, so its fault
# is planted only at a release.
[[fault]]
name = "clock_tree_weak"
build = "env CASE_ODB=build/flow/6_final.odb openroad -no_init -exit -threads 4 tests/cases/clock_tree_weak.tcl"
command = "openroad -no_init -exit -threads 4 scripts/clock_tree.tcl"
says = "FAIL clock_tree: core_clk at fast, insertion"
needs = ["build/flow/6_final.spef"]
release = true
