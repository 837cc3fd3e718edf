# Bad input for scripts/leakage.tcl: the Vt recovery's record with its
# leakage before recovery cut to a tenth, as a figure recorded in the wrong
# unit would be. Reads the build's record and writes the one that
# CASE_RECORD names: tclsh tests/cases/leakage_record_low.tcl
source [file join [file dirname [info script]] .. .. flow settings.tcl]

if {![info exists ::env(CASE_RECORD)]} {
    error "CASE_RECORD must name the record to write"
}
set handle [open $report_dir/vt_recover.txt]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

set lowered 0
set output {}
foreach line $lines {
    if {[regexp {^before leakage_tt_uw ([0-9.eE+-]+)$} $line -> figure]} {
        set line [format "before leakage_tt_uw %.3f" [expr {$figure / 10.0}]]
        incr lowered
    }
    lappend output $line
}
if {$lowered != 1} {
    error "no single leakage figure before recovery in $report_dir/vt_recover.txt"
}
set handle [open $::env(CASE_RECORD) w]
puts $handle [join $output \n]
close $handle
