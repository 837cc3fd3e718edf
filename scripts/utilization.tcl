# Starting utilization of the floorplan against the specification's 54%,
# and the final utilization for the record
source [file join [file dirname [info script]] .. flow settings.tcl]

set start_odb [expr {[info exists ::env(CHECK_START_ODB)] ? $::env(CHECK_START_ODB) : "$build_dir/2_floorplan.odb"}]
set final_odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/6_final.odb"}]

# Areas in um2 of logic cells (scan flops included), of taps and of
# macros, and the core's. Filler and decap count as free space.
proc areas {odb} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    odb::dbDatabase_destroy $db
    return [list $cells $taps $macros $core_area]
}

foreach odb [list $start_odb $final_odb] {
    if {![file exists $odb]} {
        puts "FAIL utilization: no database $odb"
        exit 1
    }
}

# Start: the synthesized cells with their scan flops plus the macros
lassign [areas $start_odb] cells taps macros core_area
set start [expr {100.0 * ($cells + $macros) / $core_area}]

# Final: every placed cell, taps and macros included, as sign-off counts it
lassign [areas $final_odb] final_cells final_taps final_macros final_core
set final [expr {100.0 * ($final_cells + $final_taps + $final_macros) / $final_core}]

set planned [expr {100.0 * $core_utilization}]
file mkdir $report_dir
set report [open $report_dir/utilization.txt w]
foreach channel [list stdout $report] {
    puts $channel [format "core %.1f um2, macros %.1f um2" $core_area $macros]
    puts $channel [format "start: cells %.1f um2, utilization %.1f%% (planned %.1f%%)" $cells $start $planned]
    puts $channel [format "final: cells %.1f um2, taps %.1f um2, utilization %.1f%%" $final_cells $final_taps $final]
}
close $report

if {abs($start - $planned) > 1.0} {
    puts [format "FAIL utilization: starting utilization %.1f%% against the planned %.1f%%" $start $planned]
    exit 1
}
puts [format "PASS utilization: starting %.1f%% (planned %.1f%%), final %.1f%%" $start $planned $final]
