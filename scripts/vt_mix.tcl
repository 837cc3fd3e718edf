# Vt mix of the final design by cell count, held to the specification's shares
source [file join [file dirname [info script]] .. flow settings.tcl]

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/6_final.odb"}]
read_db $odb
set block [ord::get_db_block]

# Counted cells
# Every standard cell with a Vt flavour counts, ties included. Macros,
# taps, filler and decap are no logic and stay out, as in the sign-off
# count of placed cells.
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
    puts "FAIL vt_mix: no standard cells found in $odb"
    exit 1
}

set slvt [expr {100.0 * [dict get $counts SL] / $total}]
set lvt [expr {100.0 * [dict get $counts L] / $total}]
set rvt [expr {100.0 * [dict get $counts R] / $total}]
set report [open $report_dir/vt_mix.txt w]
foreach channel [list stdout $report] {
    puts $channel [format "cells %d" $total]
    puts $channel [format "SLVT %6d %5.1f%%  (at most 28%%)" [dict get $counts SL] $slvt]
    puts $channel [format "LVT  %6d %5.1f%%" [dict get $counts L] $lvt]
    puts $channel [format "RVT  %6d %5.1f%%  (at least 30%%)" [dict get $counts R] $rvt]
}
close $report

if {$slvt > 28.0 || $rvt < 30.0} {
    puts [format "FAIL vt_mix: SLVT %.1f%%, RVT %.1f%%" $slvt $rvt]
    exit 1
}
puts [format "PASS vt_mix: SLVT %.1f%%, RVT %.1f%%" $slvt $rvt]
