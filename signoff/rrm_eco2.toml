include = "signoff/rrm.limits.toml"
name = "rrm_eco2"
design = "$copy/design.json"

# The patched copy that make builds from eco/eco2/
[vars]
copy = "build/eco2/src"

[files]
synth = "build/eco2/flow/1_synth.v"
odb = "build/eco2/flow/6_final.odb"
gds = "build/eco2/flow/6_final.gds"

# Metal-only ECO on release 2.0's routed database
# Every cell stays where it was, of the same master; the change takes its
# gates and flops from the spare cells and adds only wiring. The two spare
# flops that become registers were clock tree sinks and scan flops from
# the start, so the tree is unchanged too. The masks listed are those that
# no rerouted net reaches (build/eco2/flow/reports/eco2_layers.txt).
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9"]
reason = "release 2.0.1 is a metal-only revision of release 2.0: the base layers, the clock tree and the masks that the rerouted nets do not use are release 2.0's"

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

# Release 2.0's power and clock slew bars
[[goal]]
figure = "std_cell_power_2_0_mw"
value = "power_mw - macro_power_mw"
max = 32.9

[[goal]]
figure = "clock_slew_ps"
max = 57.0

# Only the nets whose connections change may have new wiring
# (build/eco2/flow/eco2_changed_nets.txt)
[[goal]]
figure = "nets_rerouted"
max = 66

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
from = ["bridge_req", "bridge_ack"]
reason = "request and acknowledge levels of the four-phase handshake"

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

# Hand-off views of release 2.0.1
# make eco2-views writes them and make eco2-views-commit copies them into
# eco/eco2/views/. The LEF must stay release 2.0's.
[[rebuilt]]
committed = "views/rrm.lef"
built = "build/eco2/flow/views/rrm.lef"

[[rebuilt]]
committed = "eco/eco2/views/rrm_*.lib"
built = "build/eco2/flow/views/rrm_*.lib"

[[rebuilt]]
committed = "eco/eco2/views/rrm_vt_mix.txt"
built = "build/eco2/flow/views/rrm_vt_mix.txt"

[[rebuilt]]
committed = "eco/eco2/views/rrm_spares.txt"
built = "build/eco2/flow/views/rrm_spares.txt"

# Faults of release 2.0.1's bench and own checks
# Paths are relative, so that nothing is written outside the copy.

[[fault]]
name = "eco2_first_dropped"
patch = "tests/cases/eco2_first_dropped.patch"
build = "python3 model/make_cases.py && python3 eco/eco2/make_copy.py --dest build/eco2/src"
fails = "bench"

[[fault]]
name = "eco2_patch_swapped"
build = "python3 tests/cases/eco2_patch_swapped.py build/eco2/flow/7_1_patch.v build/eco2/flow/reports/eco2_patch.txt"
command = "python3 eco/eco2/prove.py build/eco2/flow/1_synth.v build/eco2/flow/7_1_patch.v build/eco2/flow/eco2_flops.txt build/eco2/flow/reports/eco2_prove.txt build/eco2/flow/prove @build/eco2/flow/reports/eco2_compare.txt"
says = "FAILED skip_empty/D"
needs = ["build/eco2/flow/1_synth.v", "build/eco2/flow/7_1_patch.v", "build/eco2/flow/eco2_flops.txt", "build/eco2/flow/reports/eco2_patch.txt", "build/eco2/flow/reports/eco2_compare.txt"]

[[fault]]
name = "eco2_clear_cut"
build = "python3 tests/cases/eco2_clear_cut.py build/eco2/flow/6_final.v build/eco2/flow/reports/eco2_patch.txt"
command = "env BUILD_DIR=build/eco2/flow RESET_KNOWN=build/eco2/flow/eco2_flops.txt tclsh scripts/reset_states.tcl build/eco2/flow/6_final.v"
says = "unknown after the core reset"
needs = ["build/eco2/flow/6_final.v", "build/eco2/flow/reports/eco2_patch.txt", "build/eco2/flow/eco2_flops.txt"]

[[fault]]
name = "eco2_scan_chain_broken"
build = "cp tests/cases/scan_chain_broken.v build/eco2/flow/6_final.v"
command = "env BUILD_DIR=build/eco2/flow tclsh scripts/scan_shift.tcl build/eco2/flow/6_final.v"
says = "SCAN FAIL: chains hold"
needs = ["build/eco2/flow/6_final.v"]

[[fault]]
name = "eco2_wiring_moved"
build = "env CASE_SOURCE=build/eco2/flow/6_final.odb CASE_ODB=build/eco2/flow/6_final.odb openroad -no_init -exit -threads 4 tests/cases/wiring_moved.tcl"
command = "env WIRING_START=build/flow/6_final.odb WIRING_ODB=build/eco2/flow/6_final.odb WIRING_CHANGED=build/eco2/flow/eco2_changed_nets.txt WIRING_REPORT=build/eco2/flow/reports/unchanged_wiring.txt openroad -python -no_init scripts/unchanged_wiring.py"
says = "FAIL unchanged_wiring"
needs = ["build/flow/6_final.odb", "build/eco2/flow/6_final.odb", "build/eco2/flow/eco2_changed_nets.txt"]
