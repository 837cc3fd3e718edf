# SS hold model whose stamp_data arcs keep the latest path, which runs
# from the reset synchronizer, as in the setup model
# fault: ss_output_min stamp_data

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# A pin group runs from its name to the brace that closes it.
proc pin_group {text name} {
    set first [string first "pin(\"$name\")" $text]
    if {$first < 0} {
        return {}
    }
    set depth 0
    for {set index [string first "\{" $text $first]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
        }
        if {$depth == 0} break
    }
    return [list $first $index]
}

set setup_text [read_text $view_dir/rrm_ss.lib]
set path $view_dir/rrm_ss_min.lib
set text [read_text $path]

for {set bit 0} {$bit < 64} {incr bit} {
    set kept [pin_group $setup_text "stamp_data\[$bit\]"]
    set spoiled [pin_group $text "stamp_data\[$bit\]"]
    if {$kept eq {} || $spoiled eq {}} {
        error "no pin stamp_data\[$bit\] in both SS models"
    }
    set text [string replace $text {*}$spoiled [string range $setup_text {*}$kept]]
}

set handle [open $path w]
puts -nonewline $handle $text
close $handle
