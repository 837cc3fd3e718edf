# Bad input for scripts/reset_reach.tcl: the netlist that CASE_SOURCE names,
# with the link's ready register taking its D straight from the core reset
# synchronizer's second stage, which the pin presets. Writes CASE_NETLIST.
# fault: reset_reach: core_rst_n reaches 1 register or gate inputs between edges
source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach name {CASE_SOURCE CASE_NETLIST} {
    if {![info exists ::env($name)]} {
        error "$name must be set"
    }
}
read_kit
read_verilog $::env(CASE_SOURCE)
link_design $design_name
set block [ord::get_db_block]

set stage [$block findInst u_core_reset_sync.u_reset_stage2]
if {$stage eq "NULL"} {
    error "no second stage of u_core_reset_sync"
}
set early_net [[$stage findITerm QN] getNet]
set victim ""
foreach inst [$block getInsts] {
    if {[string match ready_held* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set victim $inst
        break
    }
}
if {$victim eq ""} {
    error "no ready register of the primitive link"
}
set data [$victim findITerm D]
$data disconnect
$data connect $early_net
puts "case: [$victim getName]/D moved onto [$early_net getName]"
write_verilog $::env(CASE_NETLIST)
