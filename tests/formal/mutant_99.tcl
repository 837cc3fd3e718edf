# Mutant 99 of the sign-off draw, in cfg_regs
yosys -import
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work_dir build/formal
file mkdir $work_dir

# Mutation
# MUTANT_MODE replaces the survivor's inversion with another change of the
# same wire, so that the proof can be seen to fail on an observable mutant.
set mode inv
if {[info exists ::env(MUTANT_MODE)]} {
    set mode $::env(MUTANT_MODE)
}

# Reset synchronizer flops take their function from Liberty, and the clock
# gate cell, whose latch Liberty leaves without one, from clock_gate_cell.v.
plugin -i slang
read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_verilog tests/formal/clock_gate_cell.v
read_verilog -formal tests/formal/clock_ratio.v
read_slang --top register_path rtl/rrm_clock_gate.sv rtl/rrm_sync.sv rtl/rrm_reset_sync.sv \
    rtl/cfg_bridge.sv rtl/cfg_regs.sv tests/formal/register_path.sv
hierarchy -top register_path
yosys proc
chformal -lower
flatten
opt_clean

# capture inverted
# It drives only the enable of the access gate.
select -set target {register_path/w:u_cfg_regs.capture} %a %co1 {register_path/w:*} %d
select -assert-count 1 @target
select -assert-count 1 @target {%ci1:+[A]} {register_path/w:u_cfg_regs.capture} %a %i
dump @target
yosys rename -enumerate -pattern mutant_% @target
select -clear

copy register_path gate
yosys rename register_path gold
mutate -mode $mode -module gate -cell mutant_0 -port A -portbit 0

# Both clocks as inputs of one global clock
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
clk2fflogic
opt -fast

# Every state from both resets
# The zero state holds both synchronized resets asserted, and the reset pins
# stay free inputs.
delete -port miter/o:*
opt_clean
setundef -undriven -anyseq
setundef -zero -init
techmap
opt -fast
aigmap
set aiger $work_dir/mutant_99.$mode.aig
write_aiger -zinit $aiger

# Unbounded proof by property-directed reachability
# Sat's temporal induction does not close on this miter. States that no reset
# leads to, such as request fields changed under a request the core still
# sees, can last any number of steps before an output differs. pdr takes
# 37 to 43 minutes, so its limit sits just below the runner's hour.
set result [exec yosys-abc -c "read_aiger $aiger; print_stats; fold; pdr -T 3300"]
puts $result
if {![regexp {Property proved} $result]} {
    error "mutant 99 is not proved equivalent"
}
