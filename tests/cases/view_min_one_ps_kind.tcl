# FF hold model in which prim_ready changes 1 ps later than in the layout
# fault: ff_output_min prim_ready

set path $view_dir/rrm_ff_min.lib
set handle [open $path]
set lines [split [read $handle] \n]
close $handle

# Clock-to-output tables of the pin, every load
set pin ""
set table ""
set moved 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set table ""
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$pin eq "prim_ready" && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
        set line $head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + 1.0}]}] ,]$tail
        incr moved
        set table ""
    }
    lappend edited $line
}
if {$moved != 2} {
    error "found $moved clock-to-output tables of prim_ready in $path, not 2"
}

set handle [open $path w]
puts -nonewline $handle [join $edited \n]
close $handle
