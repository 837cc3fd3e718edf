# Leakage of the final design at the typical corner, against the figure
# that the Vt recovery recorded before its swaps
source [file join [file dirname [info script]] .. flow settings.tcl]

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/6_final.odb"}]
set record_file [expr {[info exists ::env(CHECK_RECORD)] ? $::env(CHECK_RECORD) : "$report_dir/vt_recover.txt"}]

# Recorded figure
set before ""
if {[file exists $record_file]} {
    set handle [open $record_file]
    foreach line [split [read $handle] \n] {
        regexp {^before leakage_tt_uw ([0-9.eE+-]+)} $line -> before
    }
    close $handle
}
if {$before eq ""} {
    puts "FAIL leakage: no leakage before recovery in $record_file"
    exit 1
}

# Typical corner only
source $platform_dir/liberty_suppressions.tcl
define_corners typical
foreach vt $vt_flavours {
    foreach lib [cell_libs TT $vt] {
        read_liberty -corner typical $lib
    }
}
foreach lib $macro_libs {
    read_liberty -corner typical $lib
}
read_db $odb

# Leakage needs no activity. The design's power splits into groups, and
# the SRAMs' share (macro) is left out, as in the recovery's figure.
set power [sta::design_power [sta::find_scene typical]]
set total_uw [expr {1e6 * [lindex $power 2]}]
set macro_uw [expr {1e6 * [lindex $power 18]}]
set cells_uw [expr {$total_uw - $macro_uw}]
set saved [expr {100.0 * ($before - $cells_uw) / $before}]

set report [open $report_dir/leakage_tt.txt w]
foreach channel [list stdout $report] {
    puts $channel [format "standard cells before recovery %10.1f uW" $before]
    puts $channel [format "standard cells final           %10.1f uW  (%.1f%% less)" $cells_uw $saved]
    puts $channel [format "SRAM macros                    %10.1f uW" $macro_uw]
    puts $channel [format "total final                    %10.1f uW" $total_uw]
}
close $report

if {!($cells_uw < $before)} {
    puts [format "FAIL leakage: %.1f uW final against %.1f uW before recovery" $cells_uw $before]
    exit 1
}
puts [format "PASS leakage: %.1f uW at TT, %.1f%% below the %.1f uW before recovery" $cells_uw $saved $before]
