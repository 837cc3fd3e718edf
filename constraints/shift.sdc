# Scan shift mode of rrm, both clocks from the tester at 100 MHz, in ps and fF

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Configuration clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test inputs
# Every flop shifts from SI and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]
# Scan mode holds both synchronized resets inactive during the shift.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have only a typical view, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {fakeram7_*/fakeram7_*}]
# Late side of the same typical-only SRAM view.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {fakeram7_*/fakeram7_*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Ports on the core clock
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {prim_valid prim_data[*] stamp_ready scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {prim_ready stamp_valid stamp_data[*] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Ports on the configuration clock
set outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[0]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[0]}]
set_input_delay {*}$outside -max 4000 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 4000 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Resets
# Both resets are asserted asynchronously at any time and reach only
# their synchronizers' first two stages, and through them the clocked third
# stage, the output masks and the clear of cfg_ack's gate, which we
# bound like any other crossing.
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# Asynchronous reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Register port crossing
# The two clocks stay unrelated in this mode, and the chains never cross
# between them, so the functional crossings keep their bounds.
set_max_delay 900 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins {u_cfg_regs.u_req_sync.meta*/D}]
# A hold miss on the request only moves it by one core cycle.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins {u_cfg_regs.u_req_sync.meta*/D}]
# The acknowledge level returns to the bridge through a two-flop synchronizer.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_cfg_bridge.u_ack_sync.meta*/D}]
# A hold miss on the acknowledge only moves it by one cfg_clk cycle.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_cfg_bridge.u_ack_sync.meta*/D}]
# Write flag, address and data are held by the bridge from before the
# request rises until after the acknowledge, so the core samples them settled.
set_max_delay 900 -ignore_clock_latency -from [get_cells {bridge_write* bridge_addr* bridge_wdata*}] -to [get_clocks core_clk]
# The held request fields never change near a core edge that samples them.
set_false_path -hold -from [get_cells {bridge_write* bridge_addr* bridge_wdata*}] -to [get_clocks core_clk]
# Read data is held by the core from before the acknowledge rises until the
# request falls, so the bridge samples it settled.
set_max_delay 900 -ignore_clock_latency -from [get_cells {bridge_rdata*}] -to [get_clocks cfg_clk]
# The held read data never changes near a cfg_clk edge that samples it.
set_false_path -hold -from [get_cells {bridge_rdata*}] -to [get_clocks cfg_clk]
