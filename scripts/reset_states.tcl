# Four-state simulation through reset in Icarus, of the RTL or of a netlist:
# tclsh scripts/reset_states.tcl [NETLIST]
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] cell_models.tcl]
package require json

set netlist [expr {$argc > 0 ? [lindex $argv 0] : ""}]
set work_dir $build_dir/checks/reset_states
file mkdir $work_dir

proc fail {message} {
    puts "RESET FAIL: $message"
    exit 1
}

# RTL as the design lists it, or the netlist alone
if {$netlist ne ""} {
    if {![file exists $netlist]} {
        fail "no netlist $netlist"
    }
    set sources [list $netlist]
    set image $work_dir/reset_states_netlist.vvp
} else {
    set handle [open $root_dir/design.json]
    set design [json::json2dict [read $handle]]
    close $handle
    set sources {}
    foreach file [dict get $design files] {
        lappend sources $root_dir/$file
    }
    set image $work_dir/reset_states.vvp
}

# Models of the cells and SRAMs that the wrappers instantiate
# The project's own model of the 128x64 SRAM takes its sizes as
# parameters, so the other two SRAMs are that model at their sizes.
if {[catch {write_cell_models $work_dir 0} cell_models]} {
    fail "no cell models: $cell_models"
}
set sram_model $root_dir/tb/models/fakeram7_128x64.v
set sizes $work_dir/srams.v
set handle [open $sizes w]
foreach {name bits depth address} {fakeram7_256x34 34 256 8 fakeram7_256x32 32 256 8} {
    puts $handle "module $name (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output \[[expr {$bits - 1}]:0\] rd_out;
  input \[[expr {$address - 1}]:0\] addr_in;
  input we_in;
  input \[[expr {$bits - 1}]:0\] wd_in;
  input clk;
  input ce_in;
  fakeram7_128x64 #(.BITS($bits), .WORD_DEPTH($depth), .ADDR_WIDTH($address)) u_model (
    .rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
endmodule"
}
close $handle

set bench [file join [file dirname [info script]] reset_states_tb.sv]

# Registers that must be known once the core reset is released
# RESET_KNOWN names a file whose lines end in a flop instance of the
# netlist, such as an ECO's list of the spare flops that it uses.
set known_tops {}
set known_count 0
if {[info exists ::env(RESET_KNOWN)]} {
    if {$netlist eq "" || ![file exists $::env(RESET_KNOWN)]} {
        fail "RESET_KNOWN needs a netlist and the file $::env(RESET_KNOWN)"
    }
    set handle [open $::env(RESET_KNOWN)]
    set flops [lmap line [split [string trim [read $handle]] \n] {lindex $line end}]
    close $handle
    set known $work_dir/reset_known.sv
    set handle [open $known w]
    puts $handle "module reset_known;"
    puts $handle "  always @(negedge reset_states_tb.core_clk) begin"
    puts $handle "    if (reset_states_tb.checking && reset_states_tb.core_rst_n === 1'b1) begin"
    foreach flop $flops {
        puts $handle "      if (\$isunknown(reset_states_tb.dut.\\$flop .QN)) reset_states_tb.report(\"$flop unknown after the core reset\");"
    }
    puts $handle "    end"
    puts $handle "  end"
    puts $handle "endmodule"
    close $handle
    set known_tops [list -s reset_known $known]
    set known_count [llength $flops]
}
if {[catch {exec iverilog -g2012 -o $image -s reset_states_tb {*}$known_tops \
        $cell_models $sram_model $sizes {*}$sources $bench 2>@ stderr} message]} {
    fail "iverilog: $message"
}
if {[catch {exec vvp -n $image} output]} {
    puts $output
    fail "vvp: $output"
}
puts $output
if {![regexp {RESET PASS} $output] || [regexp {RESET FAIL} $output]} {
    exit 1
}
if {$known_count} {
    puts "RESET PASS: $known_count listed registers known after the core reset"
}
