# Hand-off views of the final design, one kind or corner a session
source [file join [file dirname [info script]] settings.tcl]
source $root_dir/flow/back.tcl
set view_dir $build_dir/views
file mkdir $view_dir $view_dir/unfitted $report_dir

set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "abstract"}]
array set liberty_tag {slow ss typical tt fast ff}

# Committed views open with the line that says what wrote them
proc mark_generated {path line} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set handle [open $path w]
    puts $handle $line
    puts -nonewline $handle $text
    close $handle
}

# Abstract, netlist and constraints
# The SDCs are written as the timer read them on the final layout, so
# each port delay names its reference register pin outright.
if {$view in {abstract shift}} {
    open_stage 6_final.odb slow
    read_extracted 6_final.odb
    set ::clock_tree_built 1
    if {$view eq "abstract"} {
        read_constraints $root_dir/constraints/func.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $view_dir/${design_name}_func.sdc
        write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
        mark_generated $view_dir/$design_name.lef "# Abstract of $design_name from its final layout, written by make views"
        write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_dir/$design_name.v
    } else {
        read_constraints $root_dir/constraints/shift.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $view_dir/${design_name}_shift.sdc
    }
    exit
}

# A corner's name alone gives its model for setup, with _min its model
# for hold, and with _slews the input slews that both models are written at.
set corner [regsub {_(min|slews)$} $view ""]
if {![info exists liberty_tag($corner)]} {
    utl::error FLW 601 "VIEW must be abstract, shift, or slow, typical or fast with or without _min or _slews, not $view"
}
set slews $build_dir/6_views_${corner}_slews.tcl

# Parasitics
# The kit has one set of extraction rules, so the slow and the fast RC
# corner hand over the same extraction under their own names. The copy
# takes the date of the moment, since one that kept the extraction's date
# would be older than its stamp, and make would write it again each time.
open_stage 6_final.odb $corner
read_extracted 6_final.odb
if {$view in {slow fast}} {
    set spef $view_dir/${design_name}_$view.spef
    file copy -force $build_dir/6_final.spef $spef
    file mtime $spef [clock seconds]
}

# Constraints of the models
# Only this corner's Liberty is loaded, since with several the fast model
# took the slow corner's clock-to-output. No port load is set, because
# write_timing_model sets the loads aside but the timer kept them in the
# port nets' parasitics, so each clock-to-output table counted its load
# twice. The models are written without driving cells too, since an
# input's driving cell would be counted into every arc that starts at it,
# the clock's into all of them, and the top applies its own drivers.
# write_timing_model leaves out the derates and port delays.
set ignored {set_load}
if {$view ne "${corner}_slews"} {
    lappend ignored set_driving_cell
}
foreach command $ignored {
    rename $command sdc_$command
    proc $command {args} {}
}
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
foreach command $ignored {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]

# Input slews
# The internal clock tree and the first gates behind each input are timed
# at the slew that the SDC's driving cell gives that input. Without it the
# clock-to-output arcs are up to 14 ps early at SS. A session with
# the driving cells measures the slews, and the model sessions set them as
# input transitions alone.
if {$view eq "${corner}_slews"} {
    set handle [open $slews.new w]
    puts $handle "# Input slews of $design_name at [string toupper $liberty_tag($corner)] from its driving cells, written by make views"
    foreach port [all_inputs] {
        foreach edge {rise fall} {
            foreach delay {min max} {
                puts $handle [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" \
                    $edge $delay [get_property $port slew_${delay}_$edge] [get_full_name $port]]
            }
        }
    }
    close $handle
    file rename -force $slews.new $slews
    exit
}
source $slews

if {$view eq $corner} {
    report_stage_timing 6_views_$view
    set liberty $view_dir/unfitted/${design_name}_$liberty_tag($view).lib
    write_timing_model -library_name ${design_name}_$liberty_tag($view) -cell_name $design_name $liberty
    mark_generated $liberty "/* Timing model of $design_name at [string toupper $liberty_tag($view)], written by make views */"
    exit
}

# Timing model for hold
# write_timing_model takes each clock-to-output arc from the output's
# latest arrival in the late analysis. Where a synchronized reset gates an
# output, that path starts at the synchronizer, and even a single path is
# late there, since the late analysis loads every pin at the top of its
# capacitance range. So the hold model is written the same way and then
# each of its clock-to-output arcs is moved, rise and fall apart, by the
# output's latest minus its earliest arrival. Its other arcs are kept,
# since the hold checks at the inputs already come from the early analysis.
set tag $liberty_tag($corner)_min
set liberty $view_dir/unfitted/${design_name}_$tag.lib
write_timing_model -library_name ${design_name}_$tag -cell_name $design_name $liberty

# Arrivals at the outputs without the derates, as write_timing_model
# takes them
unset_timing_derate
set moves {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set arrival {}
        foreach delay {max min} {
            set ends [find_timing_paths -path_delay $delay -${edge}_to $port]
            if {[llength $ends] == 0} continue
            if {[llength $ends] > 1} {
                utl::error FLW 602 "$name is reached from more than one clock"
            }
            if {[get_property [get_property $ends startpoint] is_port]} {
                utl::error FLW 603 "$name is reached from an input port, which gives no clock-to-output arc"
            }
            lappend arrival [get_property [lindex [get_property $ends points] end] arrival]
        }
        if {[llength $arrival] == 2} {
            dict set moves $name $edge [expr {[lindex $arrival 0] - [lindex $arrival 1]}]
        }
    }
}

# Clock-to-output tables
# The tables of an arc are single lines of values, one for each load.
set handle [open $liberty]
set lines [split [read $handle] \n]
close $handle
set pin ""
set clocked 0
set table ""
set moved {}
set edited {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set clocked 0
        set table ""
    } elseif {[regexp {^\s*timing_type : (rising|falling)_edge;} $line]} {
        set clocked 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> group]} {
        set table $group
    } elseif {$clocked && $table in {cell_rise cell_fall} && [regexp {^\s*values\(} $line]} {
        set edge [string range $table 5 end]
        if {![regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
            utl::error FLW 604 "Unexpected table of $pin in $liberty: $line"
        }
        if {![dict exists $moves $pin $edge] || [dict exists $moved $pin $edge]} {
            utl::error FLW 605 "$pin has a clock-to-output $edge arc without one earliest arrival"
        }
        set move [dict get $moves $pin $edge]
        set line $head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $move}]}] ,]$tail
        dict set moved $pin $edge $move
        set table ""
    }
    lappend edited $line
}
dict for {name edges} $moves {
    foreach edge [dict keys $edges] {
        if {![dict exists $moved $name $edge]} {
            utl::error FLW 606 "$name has an earliest $edge arrival but no clock-to-output arc in $liberty"
        }
    }
}
set handle [open $liberty w]
puts -nonewline $handle [join $edited \n]
close $handle
mark_generated $liberty "/* Hold timing model of $design_name at [string toupper $liberty_tag($corner)], written by make views */"
puts "Moved the clock-to-output arcs of [dict size $moved] outputs to their earliest arrival"
