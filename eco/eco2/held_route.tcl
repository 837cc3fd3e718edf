# Held-net routing of change 2 and its marker repair
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set eco_dir [file dirname [file normalize [info script]]]
set openroad [list openroad -no_init -exit -threads $num_threads]
set python [list openroad -python -no_init -threads $num_threads $eco_dir/held_nets.py]
set rounds 4

proc run {log args} {
    if {[catch {exec {*}$args >& $::build_dir/logs/$log.log} message]} {
        puts [exec tail -20 $::build_dir/logs/$log.log]
        error "$log failed: $message"
    }
    catch {puts [exec grep -h {FLW-08\|held_nets:} $::build_dir/logs/$log.log]}
}

file mkdir $build_dir/logs $report_dir
run eco2_scratch {*}$openroad $eco_dir/scratch.tcl
run eco2_hold {*}$python hold $build_dir/7_2_scratch.odb $build_dir/7_1_patch.def $build_dir/eco2_changed_nets.txt $build_dir/7_2_held.odb

# Each round routes every changed net anew, splices the wiring into the
# patched database and checks the whole block. A marker on a changed net
# widens the held wiring beside it in the scratch design for the next round.
for {set round 1} {$round <= $rounds} {incr round} {
    run eco2_route_$round {*}$openroad $eco_dir/route.tcl
    file copy -force $report_dir/eco2_route_drc.rpt $report_dir/eco2_route_drc_$round.rpt
    run eco2_splice_$round {*}$python splice $build_dir/7_1_patch.odb $build_dir/7_3_scratch_routed.odb \
        $build_dir/eco2_changed_nets.txt $build_dir/7_4_route.odb
    run eco2_markers_$round env MARKER_ODB=$build_dir/7_4_route.odb MARKER_REPORT=$report_dir/eco2_drc.rpt \
        {*}$openroad $eco_dir/markers.tcl
    file copy -force $build_dir/eco2_markers.txt $report_dir/eco2_markers_$round.txt
    set handle [open $build_dir/eco2_markers.txt]
    set touching [expr {[llength [split [string trim [read $handle]] \n]] - 1}]
    close $handle
    puts "round $round: $touching markers on changed nets"
    if {!$touching} break
    if {$round < $rounds} {
        run eco2_widen_$round {*}$python widen $build_dir/7_2_held.odb $build_dir/eco2_markers.txt $build_dir/7_2_held.odb
    }
}
if {$touching} {
    error "$touching markers on changed nets after $rounds rounds"
}
