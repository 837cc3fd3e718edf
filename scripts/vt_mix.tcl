# Vt mix of the final design by cell count, held to the specification's shares
source [file join [file dirname [info script]] .. flow settings.tcl]

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/6_final.odb"}]
set report_file [expr {[info exists ::env(VT_MIX_REPORT)] ? $::env(VT_MIX_REPORT) : "$report_dir/vt_mix.txt"}]
if {![file exists $odb]} {
    puts "FAIL vt_mix: no database $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]

# Counted cells
# Every standard cell with a Vt flavour counts, ties included. Macros,
# taps, filler and decap are no logic and stay out, as in the sign-off
# count of placed cells.
#
# Each cell falls into the first kind that fits it. The clock tree is
# every clock gate and every other cell on a clock net, the tree's dummy
# loads included. Hold buffers are found by the instance name hold<N>
# that repair_timing -hold gives each buffer it inserts.
set kinds {spares flops clock_tree hold_buffers logic}
array set kind_label {spares "spare cells" flops flops clock_tree "clock tree" hold_buffers "hold buffers" logic logic}
set counts [dict create]
foreach kind $kinds {
    foreach vt {R L SL} {
        dict set counts $kind $vt 0
    }
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {![regexp {^(\w+?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> cell vt]} continue
    if {[string match spare_* [$inst getName]]} {
        set kind spares
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
        set kind flops
    } elseif {[string match ICG* $cell] || [on_clock_net $inst]} {
        set kind clock_tree
    } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set kind hold_buffers
    } else {
        set kind logic
    }
    dict set counts $kind $vt [expr {[dict get $counts $kind $vt] + 1}]
}

set totals [dict create R 0 L 0 SL 0]
foreach kind $kinds {
    foreach vt {R L SL} {
        dict incr totals $vt [dict get $counts $kind $vt]
    }
}
set total [expr {[dict get $totals R] + [dict get $totals L] + [dict get $totals SL]}]
if {$total == 0} {
    puts "FAIL vt_mix: no standard cells found in $odb"
    exit 1
}
set slvt [expr {100.0 * [dict get $totals SL] / $total}]
set lvt [expr {100.0 * [dict get $totals L] / $total}]
set rvt [expr {100.0 * [dict get $totals R] / $total}]

# Report
set lines [list "Vt mix of [file tail $odb] by cell count" ""]
lappend lines [format "%-14s %8s %8s %8s %8s" kind RVT LVT SLVT all]
foreach kind $kinds {
    set row [dict get $counts $kind]
    lappend lines [format "%-14s %8d %8d %8d %8d" $kind_label($kind) \
        [dict get $row R] [dict get $row L] [dict get $row SL] \
        [expr {[dict get $row R] + [dict get $row L] + [dict get $row SL]}]]
}
lappend lines [format "%-14s %8d %8d %8d %8d" all [dict get $totals R] [dict get $totals L] [dict get $totals SL] $total]
lappend lines [format "%-14s %7.1f%% %7.1f%% %7.1f%% %7.1f%%" share $rvt $lvt $slvt 100.0]
# Without the spare cells, all RVT, for comparison with releases before 2.0
set spare_row [dict get $counts spares]
set rest [dict create]
foreach vt {R L SL} {
    dict set rest $vt [expr {[dict get $totals $vt] - [dict get $spare_row $vt]}]
}
set rest_total [expr {[dict get $rest R] + [dict get $rest L] + [dict get $rest SL]}]
if {$rest_total > 0} {
    lappend lines [format "%-14s %7.1f%% %7.1f%% %7.1f%% %8d" "no spares" \
        [expr {100.0 * [dict get $rest R] / $rest_total}] [expr {100.0 * [dict get $rest L] / $rest_total}] \
        [expr {100.0 * [dict get $rest SL] / $rest_total}] $rest_total]
}
lappend lines ""
lappend lines [format "SLVT %.1f%% of cells (at most 28%%), RVT %.1f%% (at least 30%%), spare cells counted" $slvt $rvt]

file mkdir [file dirname $report_file]
set report [open $report_file w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

if {$slvt > 28.0 || $rvt < 30.0} {
    puts [format "FAIL vt_mix: SLVT %.1f%%, RVT %.1f%%" $slvt $rvt]
    exit 1
}
puts [format "PASS vt_mix: SLVT %.1f%%, RVT %.1f%%" $slvt $rvt]
