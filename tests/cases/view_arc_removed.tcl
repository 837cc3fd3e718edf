# SS model without the setup arc of stamp_ready
# fault: ss_setup stamp_ready

set path $view_dir/rrm_ss.lib
set handle [open $path]
set text [read $handle]
close $handle

# The arc's timing group runs from its opening brace to the matching one.
set pin [string first "pin(\"stamp_ready\")" $text]
set type [string first "timing_type : setup_rising;" $text $pin]
set next_pin [string first "pin(" $text [expr {$pin + 1}]]
if {$pin < 0 || $type < 0 || ($next_pin >= 0 && $type > $next_pin)} {
    error "no setup arc of stamp_ready in $path to remove"
}
set first [string last "timing()" $text $type]
set depth 0
for {set index [string first "\{" $text $first]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
        "\{" { incr depth }
        "\}" { incr depth -1 }
    }
    if {$depth == 0} break
}
set text [string replace $text $first $index ""]

set handle [open $path w]
puts -nonewline $handle $text
close $handle
