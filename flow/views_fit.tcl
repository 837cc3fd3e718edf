# Fit of one corner's setup and hold models to the flat layout
source [file join [file dirname [info script]] settings.tcl]

set step [expr {[info exists ::env(FIT_STEP)] ? $::env(FIT_STEP) : "driver"}]
set corner $::env(VIEW)
array set liberty_tag {slow ss typical tt fast ff}
array set corner_spef {slow slow typical slow fast fast}
set tag $liberty_tag($corner)
set view_dir $build_dir/views
set work_dir $build_dir/views/fit_$corner

# Ports with a budget
# Only ports with an input or output delay are fitted. The resets have a
# maximum delay alone, which the top applies itself, so their arcs stay as
# written.
proc read_budgeted_sdc {sdc} {
    set ::budgeted {}
    foreach command {set_input_delay set_output_delay} {
        rename $command sdc_$command
        proc $command {args} "
            foreach port \[lindex \$args end\] {
                lappend ::budgeted \[get_full_name \$port\]
            }
            sdc_$command {*}\$args
        "
    }
    read_sdc $sdc
}

# Slack of every budgeted port bit by check and edge
# Inputs get setup and hold, outputs their latest and earliest change,
# each for a rising and a falling data edge.
proc write_port_slacks {path} {
    set handle [open $path.new w]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name ni $::budgeted} continue
        set input [expr {[get_property $port direction] eq "input"}]
        foreach check {max min} {
            foreach edge {rise fall} {
                if {$input} {
                    set ends [find_timing_paths -path_delay $check -${edge}_from $port]
                } else {
                    set ends [find_timing_paths -path_delay $check -${edge}_to $port]
                }
                if {[llength $ends] == 0} continue
                puts $handle [list $name [expr {$input ? "input" : "output"}] $check $edge \
                    [get_property [lindex $ends 0] slack]]
            }
        }
    }
    close $handle
    file rename -force $path.new $path
}

# Flat layout at the SDC's drivers and loads, without derates
if {$step eq "flat"} {
    foreach vt $vt_flavours {
        foreach lib [cell_libs $corner_lib_tag($corner) $vt] {
            read_liberty $lib
        }
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_verilog $view_dir/$design_name.v
    link_design $design_name
    read_spef $view_dir/${design_name}_$corner_spef($corner).spef
    read_budgeted_sdc $root_dir/constraints/func.sdc
    set_propagated_clock [all_clocks]
    unset_timing_derate
    write_port_slacks $work_dir/flat.txt
    exit
}

# Unfitted models as an instance of a top with the block's port names
# Exceptions and derates name the block's inside, which the models have
# folded into their arcs.
if {$step eq "model"} {
    read_liberty -max $work_dir/${design_name}_$tag.lib
    read_liberty -min $work_dir/${design_name}_${tag}_min.lib
    foreach vt $vt_flavours {
        foreach lib [cell_libs $corner_lib_tag($corner) $vt] {
            read_liberty $lib
        }
    }
    read_verilog $work_dir/wrapper.v
    link_design ${design_name}_top
    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_timing_derate} {
        rename $command {}
        proc $command {args} {}
    }
    read_budgeted_sdc $root_dir/constraints/func.sdc
    set_propagated_clock [all_clocks]
    write_port_slacks $work_dir/model.txt
    exit
}

# Wrapper from the netlist's port declarations
file mkdir $work_dir
set handle [open $view_dir/$design_name.v]
set header ""
set declarations {}
while {[gets $handle line] >= 0} {
    if {$header eq "" || [string first ");" $header] < 0} {
        if {$header ne "" || [string match "module $design_name *" $line]} {
            append header $line
        }
    } elseif {[regexp {^\s*(input|output)\s} $line]} {
        lappend declarations [string trim $line]
    } elseif {[string trim $line] ne ""} {
        break
    }
}
close $handle
if {![regexp {\(([^)]*)\);} $header -> port_list]} {
    puts stderr "fit: no module $design_name in $view_dir/$design_name.v"
    exit 1
}
set names [lmap name [split $port_list ,] {string trim $name}]
if {[llength $declarations] != [llength $names]} {
    puts stderr "fit: [llength $names] ports but [llength $declarations] declarations in $view_dir/$design_name.v"
    exit 1
}
set handle [open $work_dir/wrapper.v w]
puts $handle "module ${design_name}_top ([join $names {, }]);"
foreach declaration $declarations {
    puts $handle "  $declaration"
}
puts $handle "  $design_name u_$design_name ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $handle "endmodule"
close $handle

# Raw models and both sessions
foreach suffix [list $tag ${tag}_min] {
    file copy -force $view_dir/unfitted/${design_name}_$suffix.lib $work_dir/${design_name}_$suffix.lib
}
foreach session {flat model} {
    if {[catch {exec env FIT_STEP=$session VIEW=$corner sta -no_init -exit -threads $num_threads \
            [file normalize [info script]] > $work_dir/$session.log 2>@1} message] \
            || ![file exists $work_dir/$session.txt]} {
        puts stderr "fit: the $session session failed, see $work_dir/$session.log"
        exit 1
    }
}

proc read_slacks {path} {
    set slacks {}
    set handle [open $path]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line name direction check edge slack
        if {![string is double -strict $slack] || [string match -nocase *inf* $slack]} continue
        dict set slacks $name $check $edge $slack
        dict set slacks $name direction $direction
    }
    close $handle
    return $slacks
}
set flat [read_slacks $work_dir/flat.txt]
set model [read_slacks $work_dir/model.txt]

# Moves
# A positive difference is a model kinder than the layout. Setup and hold
# margins grow by it, the latest clock-to-output grows by it and the
# earliest shrinks by it. A move is rounded up to the next 0.01 ps with at
# least 0.005 ps to spare, because the timer's single-precision sums shift a
# slack by up to 0.001 ps, and no model may come out kinder than the layout.
set moves {}
set unmatched {}
dict for {name checks} [dict merge $flat $model] {
    foreach check {max min} {
        foreach edge {rise fall} {
            set in_flat [dict exists $flat $name $check $edge]
            set in_model [dict exists $model $name $check $edge]
            if {!$in_flat && !$in_model} continue
            if {$in_flat != $in_model} {
                lappend unmatched "$name $check $edge"
                continue
            }
            set difference [expr {[dict get $model $name $check $edge] - [dict get $flat $name $check $edge]}]
            dict set moves $name $check $edge [expr {ceil(($difference + 0.005) * 100.0) / 100.0}]
        }
    }
}
if {[llength $unmatched]} {
    puts stderr "fit: timed on one side only: [join [lrange $unmatched 0 9] {; }]"
    exit 1
}

# Liberty edits
# A constraint table is a scalar, a clock-to-output table one line of
# values by load. Clock tree arcs and the arcs of ports without a budget
# stay as written.
proc fit_liberty {source target hold_model} {
    set handle [open $source]
    set lines [split [read $handle] \n]
    close $handle
    set pin ""
    set type ""
    set table ""
    set edited {}
    set moved 0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
            set type ""
            set table ""
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]
                && $table in {rise_constraint fall_constraint cell_rise cell_fall}} {
            switch -- $type {
                setup_rising { set check max; set sign 1 }
                hold_rising { set check min; set sign 1 }
                rising_edge {
                    set check [expr {$hold_model ? "min" : "max"}]
                    set sign [expr {$hold_model ? -1 : 1}]
                }
                default { set check "" }
            }
            if {$check ne "" && [dict exists $::moves $pin]} {
                set edge [lindex [split $table _] [expr {$type eq "rising_edge" ? 1 : 0}]]
                if {![dict exists $::moves $pin $check $edge]} {
                    puts stderr "fit: $pin has a $type $table arc in $source but no timed $check $edge path"
                    exit 1
                }
                set move [expr {$sign * [dict get $::moves $pin $check $edge]}]
                set line $head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $move}]}] ,]$tail
                incr moved
            }
            set table ""
        }
        lappend edited $line
    }
    set handle [open $target.new w]
    puts -nonewline $handle [join $edited \n]
    close $handle
    file rename -force $target.new $target
    return $moved
}

# Report of the moves by port group, largest first
set handle [open $report_dir/6_views_${corner}_fit.txt w]
puts $handle "# Moves of the $tag models' arcs to the flat layout, ps (positive: the unfitted model was kinder)"
puts $handle [format "%-10s %-6s %-5s %6s %8s %8s" group check edge ports largest smallest]
set groups {}
dict for {name checks} $moves {
    set group [lindex [split $name _] 0]_[expr {[dict get $flat $name direction] eq "input" ? "in" : "out"}]
    foreach check {max min} {
        foreach edge {rise fall} {
            if {[dict exists $moves $name $check $edge]} {
                dict lappend groups "$group $check $edge" [dict get $moves $name $check $edge]
            }
        }
    }
}
foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    puts $handle [format "%-10s %-6s %-5s %6d %+8.2f %+8.2f" {*}$key [llength $values] [lindex $values end] [lindex $values 0]]
}
close $handle

set arcs [fit_liberty $work_dir/${design_name}_$tag.lib $view_dir/${design_name}_$tag.lib 0]
incr arcs [fit_liberty $work_dir/${design_name}_${tag}_min.lib $view_dir/${design_name}_${tag}_min.lib 1]
puts "Moved $arcs arcs of the $tag models to the flat layout at [dict size $moves] ports"
