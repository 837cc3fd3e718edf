# Leakage at TT against the figure recorded before Vt recovery
source [file join [file dirname [info script]] .. flow settings.tcl]

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/6_final.odb"}]
set record_file [expr {[info exists ::env(CHECK_RECORD)] ? $::env(CHECK_RECORD) : "$report_dir/vt_recover.txt"}]

# Recorded figures
set recorded [dict create]
if {[file exists $record_file]} {
    set handle [open $record_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(before|after) leakage_tt_uw ([0-9.eE+-]+)$} $line -> stage figure]} {
            dict set recorded $stage $figure
        }
    }
    close $handle
}
foreach stage {before after} {
    if {![dict exists $recorded $stage] || ![string is double -strict [dict get $recorded $stage]]} {
        puts "FAIL leakage: no leakage $stage recovery in $record_file"
        exit 1
    }
}
set before [dict get $recorded before]
set after [dict get $recorded after]
if {$before <= 0.0} {
    puts "FAIL leakage: the recorded leakage before recovery is $before uW"
    exit 1
}
if {![file exists $odb]} {
    puts "FAIL leakage: no database $odb"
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
# the SRAMs' share (macro) is taken apart, as in the recovery's figure.
# The kit has a typical view only for the SRAMs, so their figure is an
# estimate.
set power [sta::design_power [sta::find_scene typical]]
set total_uw [expr {1e6 * [lindex $power 2]}]
set macro_uw [expr {1e6 * [lindex $power 18]}]
set cells_uw [expr {$total_uw - $macro_uw}]
set saved [expr {100.0 * ($before - $cells_uw) / $before}]

# Spare cells (release 2.0): their own leakage, by instance, and the
# standard cells without them. Release 2.0's bars are 1 uW for the spares
# and 37.3 uW for the rest, release 1.2's logic.
set spare_limit_uw 1.0
set logic_limit_uw 37.3
set spare_uw 0.0
set spares 0
foreach inst [get_cells -quiet spare_*] {
    set spare_uw [expr {$spare_uw + 1e6 * [lindex [sta::instance_power $inst [sta::find_scene typical]] 2]}]
    incr spares
}
set logic_uw [expr {$cells_uw - $spare_uw}]

set lines [list "Leakage at TT in uW, final design [file tail $odb]" ""]
lappend lines [format "%-26s %16s %16s %10s" "" "before recovery" "after recovery" final]
lappend lines [format "%-26s %16.1f %16.1f %10.1f" "standard cells" $before $after $cells_uw]
lappend lines [format "%-26s %16s %16s %10.3f" "of which $spares spare cells" - - $spare_uw]
lappend lines [format "%-26s %16s %16s %10.1f" "standard cells, no spares" - - $logic_uw]
lappend lines [format "%-26s %16s %16s %10.1f" "SRAM macros (estimate)" - - $macro_uw]
lappend lines [format "%-26s %16s %16s %10.1f" "total (estimate)" - - $total_uw]
lappend lines ""
lappend lines "Before and after recovery are the figures that the Vt recovery recorded."
lappend lines "The SRAM figures come from the kit's typical-only SRAM view."
lappend lines [format "Final standard cells are %.1f%% %s the figure before recovery." \
    [expr {abs($saved)}] [expr {$saved >= 0.0 ? "below" : "above"}]]

file mkdir $report_dir
set report [open $report_dir/leakage_tt.txt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

if {!($cells_uw < $before)} {
    puts [format "FAIL leakage: final not below the recorded figure before recovery, %.1f uW against %.1f uW" \
        $cells_uw $before]
    exit 1
}
if {!$spares || $spare_uw > $spare_limit_uw} {
    puts [format "FAIL leakage: %d spare cells leak %.3f uW (at most %.1f)" $spares $spare_uw $spare_limit_uw]
    exit 1
}
if {$logic_uw > $logic_limit_uw} {
    puts [format "FAIL leakage: %.1f uW without the spares (at most %.1f)" $logic_uw $logic_limit_uw]
    exit 1
}
puts [format "PASS leakage: %.1f uW at TT, %.1f%% below the %.1f uW before recovery; spares %.3f uW, the rest %.1f uW" \
    $cells_uw $saved $before $spare_uw $logic_uw]
