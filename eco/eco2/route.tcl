# Routing of the changed nets alone, every other net held as special wiring
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $root_dir/flow/back.tcl
file mkdir $report_dir

set_thread_count $num_threads
read_db $build_dir/7_2_held.odb
set block [ord::get_db_block]

set changed {}
set handle [open $build_dir/eco2_changed_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        utl::error FLW 811 "changed net $name is missing or held"
    }
    lappend changed $net
}
close $handle

# Global routing sees the held wiring as used tracks
set_route_layers
global_route -congestion_report_file $report_dir/eco2_congestion.rpt -verbose

utl::teeStringBegin
detailed_route -output_drc $report_dir/eco2_route_drc.rpt -droute_end_iter 24 -verbose 1
set route_log [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
    utl::error FLW 812 "the router reported no violation count"
}
utl::info FLW 813 "router: [lindex $counts end] violations after its last iteration"

set unrouted {}
foreach net $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    utl::error FLW 814 "changed nets left unrouted: [join $unrouted {, }]"
}
write_db $build_dir/7_3_scratch_routed.odb
