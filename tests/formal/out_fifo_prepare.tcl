# out_fifo cut down for a miter against one of its mutants
yosys -import
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

plugin -i slang
read_liberty -lib $lib_dir/fakeram7_256x32.lib
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_slang --top out_fifo rtl/rrm_pkg.sv rtl/rrm_clock_gate.sv rtl/rrm_sram_256x32.sv rtl/out_fifo.sv
hierarchy -top out_fifo
yosys proc
flatten
opt_clean

# Banks and clock gates as ports
# Their pins are compared like outputs, and their read data and gated clocks
# are inputs that both sides share. Equal pins give equal read data and
# equal gated clocks, so sharing them hides nothing.
expose -evert t:fakeram7_256x32 t:ICGx1_ASAP7_75t_R

# Output and skid registers as ports
# Both are loaded on a gated clock, which sat cannot time. Their inputs are
# compared at every cycle, which is stricter than at the gated edges alone.
select -set data {out_fifo/w:out_data} {out_fifo/w:skid_data} %u %ci1 {t:$dff} %i
select -assert-count 2 @data
expose -evert-dff @data
select -clear

# Control state compared like outputs
expose out_fifo/w:out_valid out_fifo/w:skid_valid out_fifo/w:head_ready out_fifo/w:write_pointer out_fifo/w:read_pointer

# The skid register is full only behind a full output register. The
# induction proves this alongside the miter and uses it in its steps.
add -assert out_valid -if skid_valid out_fifo
