# Setup and hold slack through each gate and flop of change 2, one corner a session
# env: PATHS_CORNER (slow, typical or fast); reads the ECO's final database and SPEF
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $root_dir/scripts/corner_session.tcl
file mkdir $report_dir

set corner $::env(PATHS_CORNER)
set spef $build_dir/6_final.spef
if {![file exists $spef]} {
    utl::error FLW 851 "no parasitics in $spef"
}
open_corner_session $corner $build_dir/6_final.odb $spef

# The new cells, by the patch's record: name, spare
set cells {}
set handle [open $report_dir/eco2_patch.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+\S+\s+(spare_[0-9]+_(gate|flop)_\S+)\s} $line -> name spare]} {
        lappend cells $name $spare
    }
}
close $handle
if {![llength $cells]} {
    utl::error FLW 852 "no new cell in $report_dir/eco2_patch.txt"
}

proc slack_through {pin kind} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set report [open $report_dir/eco2_paths_$corner.txt w]
puts $report "# Worst setup and hold slack (ps) through each new cell's output, $corner corner, func mode, extracted"
puts $report [format "%-20s %-30s %10s %10s" cell spare setup hold]
set worst_setup ""
set worst_hold ""
foreach {name spare} $cells {
    set output [expr {[string match *_flop_* $spare] ? "$spare/QN" : [get_full_name [get_pins -of_objects [get_cells $spare] -filter "direction == output"]]}]
    set setup [slack_through $output max]
    set hold [slack_through $output min]
    if {$setup eq "" || $hold eq ""} {
        utl::error FLW 853 "no timed path through $output"
    }
    puts $report [format "%-20s %-30s %10s %10s" $name $spare $setup $hold]
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
puts $report "worst through new cells: setup $worst_setup ps, hold $worst_hold ps"
puts $report [format "worst in the block: setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack -max] * 1.0}] [expr {[sta::worst_slack -min] * 1.0}]]
close $report

# The worst new path at this corner, in full
set worst_name ""
foreach {name spare} $cells {
    set output [expr {[string match *_flop_* $spare] ? "$spare/QN" : [get_full_name [get_pins -of_objects [get_cells $spare] -filter "direction == output"]]}]
    if {[slack_through $output max] == $worst_setup} {
        report_checks -path_delay max -through [get_pins $output] -fields {slew cap fanout} -digits 1 \
            > $report_dir/eco2_worst_new_path_$corner.txt
        break
    }
}
puts [exec cat $report_dir/eco2_paths_$corner.txt]
