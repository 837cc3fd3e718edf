# Bad input for scripts/reset_states.tcl: the final netlist with both stages
# of the core reset synchronizer cut off from the reset pin, their
# asynchronous reset and set tied inactive. Writes the netlist that
# CASE_NETLIST names: tclsh tests/cases/reset_sync_open.tcl
source [file join [file dirname [info script]] .. .. flow settings.tcl]

if {![info exists ::env(CASE_NETLIST)]} {
    error "CASE_NETLIST must name the netlist to write"
}
set handle [open $build_dir/6_final.v]
set text [read $handle]
close $handle

# Stage instances, each one statement up to its semicolon
set stages {}
foreach stage {u_reset_stage1 u_reset_stage2} {
    if {![regexp -indices "\\\\u_core_reset_sync\\.$stage\\s+\\(\[^;\]*;" $text range]} {
        error "no $stage of u_core_reset_sync in $build_dir/6_final.v"
    }
    lappend stages $range
}

# The first stage's reset carries the reset pin and its set is tied
# inactive, so every pin on the reset's net gets the set's net instead.
set first [string range $text {*}[lindex $stages 0]]
if {![regexp {\.RESETN\(([^)]+)\)} $first -> reset_net] || ![regexp {\.SETN\(([^)]+)\)} $first -> tie_net]} {
    error "no asynchronous reset and set on the first stage"
}
set cut 0
foreach range [lreverse $stages] {
    set statement [string range $text {*}$range]
    set count [regsub -all "\\(\\s*[string map {\\ \\\\ . \\. [ \\[ ] \\]} $reset_net]\\s*\\)" $statement "($tie_net)" statement]
    incr cut $count
    set text [string replace $text {*}$range $statement]
}
if {$cut != 2} {
    error "expected the reset net on two pins, found it on $cut"
}

set handle [open $::env(CASE_NETLIST) w]
puts -nonewline $handle $text
close $handle
puts "reset net $reset_net replaced by $tie_net on $cut pins"
