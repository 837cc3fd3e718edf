# Scan shift simulation of a netlist in Icarus: tclsh scripts/scan_shift.tcl [NETLIST]
source [file join [file dirname [info script]] .. flow settings.tcl]

set netlist [expr {$argc > 0 ? [lindex $argv 0] : "$build_dir/6_final.v"}]
set work_dir $build_dir/checks/scan_shift
file mkdir $work_dir

proc fail {message} {
    puts "SCAN FAIL: $message"
    exit 1
}

if {![file exists $netlist]} {
    fail "no netlist $netlist"
}

# Cell models
source [file join [file dirname [info script]] cell_models.tcl]
if {[catch {write_cell_models $work_dir} models]} {
    fail "no cell models: $models"
}

# Scan flops in the netlist
set flops 0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s} $line]} {
        incr flops
    }
}
close $handle
if {$flops == 0} {
    fail "no scan flops in $netlist"
}

# Simulation
set bench [file join [file dirname [info script]] scan_shift_tb.sv]
if {[catch {exec iverilog -g2012 -o $work_dir/scan_shift.vvp -s scan_shift_tb \
        $models $netlist $bench 2>@ stderr} message]} {
    fail "iverilog: $message"
}
if {[catch {exec vvp -n $work_dir/scan_shift.vvp +flops=$flops} output]} {
    puts $output
    fail "vvp: $output"
}
puts $output
if {![regexp {SCAN PASS} $output] || [regexp {SCAN FAIL} $output]} {
    exit 1
}
