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
# The block's supply pins are its M9 straps (VSS at x = 4.16 + 19.2k um,
# VDD at x = 7.36 + 19.2k um, k = 0 to 14, from flow/pdn.tcl). The GPU's
# M9 mesh joins them past the north and south edges, so each strap is fed
# only at its two ends, 0.8 um inside the pin. Feeding the whole length of
# every strap would hide the drop along the M9 straps themselves.
[power]
sources.VDD = [
    ["M9", 7.360, 2.951], ["M9", 7.360, 70.489], ["M9", 26.560, 2.951], ["M9", 26.560, 70.489],
    ["M9", 45.760, 2.951], ["M9", 45.760, 70.489], ["M9", 64.960, 2.951], ["M9", 64.960, 70.489],
    ["M9", 84.160, 2.951], ["M9", 84.160, 70.489], ["M9", 103.360, 2.951], ["M9", 103.360, 70.489],
    ["M9", 122.560, 2.951], ["M9", 122.560, 70.489], ["M9", 141.760, 2.951], ["M9", 141.760, 70.489],
    ["M9", 160.960, 2.951], ["M9", 160.960, 70.489], ["M9", 180.160, 2.951], ["M9", 180.160, 70.489],
    ["M9", 199.360, 2.951], ["M9", 199.360, 70.489], ["M9", 218.560, 2.951], ["M9", 218.560, 70.489],
    ["M9", 237.760, 2.951], ["M9", 237.760, 70.489], ["M9", 256.960, 2.951], ["M9", 256.960, 70.489],
    ["M9", 276.160, 2.951], ["M9", 276.160, 70.489]
]
sources.VSS = [
    ["M9", 4.160, 2.951], ["M9", 4.160, 70.489], ["M9", 23.360, 2.951], ["M9", 23.360, 70.489],
    ["M9", 42.560, 2.951], ["M9", 42.560, 70.489], ["M9", 61.760, 2.951], ["M9", 61.760, 70.489],
    ["M9", 80.960, 2.951], ["M9", 80.960, 70.489], ["M9", 100.160, 2.951], ["M9", 100.160, 70.489],
    ["M9", 119.360, 2.951], ["M9", 119.360, 70.489], ["M9", 138.560, 2.951], ["M9", 138.560, 70.489],
    ["M9", 157.760, 2.951], ["M9", 157.760, 70.489], ["M9", 176.960, 2.951], ["M9", 176.960, 70.489],
    ["M9", 196.160, 2.951], ["M9", 196.160, 70.489], ["M9", 215.360, 2.951], ["M9", 215.360, 70.489],
    ["M9", 234.560, 2.951], ["M9", 234.560, 70.489], ["M9", 253.760, 2.951], ["M9", 253.760, 70.489],
    ["M9", 272.960, 2.951], ["M9", 272.960, 70.489]
]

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
