# rrm: the specification's limits for the rasterization-rate-map warper

kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.9

# scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# primitive link, north edge, abutting setup
[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# stamp link, south edge, abutting dispatch
[[timing.port]]
name = "stamp_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# register port, west edge, far from its master
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x34 = 1.5, fakeram7_128x64 = 1.5, fakeram7_256x32 = 1.5 }

# fill rate: 16 samples a cycle at 1.1 GHz
[[goal]]
figure = "bench_gsamples_per_s"
min = 17.6

# setup's ordering scoreboard is sized to 18 core cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 18

# outline fixed at RTL freeze: 54% starting utilization on a 4:1 die
[[goal]]
figure = "die_area_um2"
max = 20600
