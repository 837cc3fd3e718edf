# Router's checker over a database, with the markers that touch changed nets
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set_thread_count $num_threads
read_db $::env(MARKER_ODB)
set report $::env(MARKER_REPORT)
drt::check_drc -output_file $report

set changed [dict create]
set handle [open $build_dir/eco2_changed_nets.txt]
# The checker writes names without the escapes that odb keeps before brackets
foreach name [split [string trim [read $handle]] \n] {
    dict set changed [string map {\\ ""} $name] 1
}
close $handle

# Each marker on a changed net is written as its rule, changed nets, other
# sources and box, parted by '|'. Rules have spaces, names have none.
set markers 0
set touching {}
set handle [open $report]
set lines [split [read $handle] \n]
close $handle
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {![regexp {^violation type:\s*(.*)$} $line -> rule]} continue
    incr markers
    set sources {}
    set box {}
    foreach next [lrange $lines $index+1 $index+3] {
        regexp {^\s*srcs:\s*(.*)$} $next -> sources
        regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $next -> x1 y1 x2 y2 layer
        if {[info exists layer]} {
            set box [list $layer $x1 $y1 $x2 $y2]
        }
    }
    if {$sources eq "" || $box eq ""} {
        utl::error FLW 831 "marker $markers of $report could not be read"
    }
    unset layer
    set changed_sources {}
    set other_sources {}
    foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $changed $name]} {
            lappend changed_sources $name
        } else {
            lappend other_sources $source
        }
    }
    if {[llength $changed_sources]} {
        lappend touching [list $rule $changed_sources $other_sources $box]
    }
}

set handle [open $build_dir/eco2_markers.txt w]
puts $handle "markers $markers"
foreach marker $touching {
    puts $handle [join [lmap field $marker {join $field " "}] " | "]
}
close $handle
utl::info FLW 832 "router's checker: $markers markers, [llength $touching] on changed nets"
