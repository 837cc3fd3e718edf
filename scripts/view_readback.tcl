# Read-back of the hand-off LEF and Liberty views against the RTL, the floorplan and the flat layout
source [file join [file dirname [info script]] .. flow settings.tcl]

set step [expr {[info exists ::env(READBACK_STEP)] ? $::env(READBACK_STEP) : "driver"}]
set view_dir [file normalize [expr {[info exists ::env(READBACK_VIEWS)] ? $::env(READBACK_VIEWS) : "$build_dir/views"}]]
set work_dir [file normalize [expr {[info exists ::env(READBACK_DIR)] ? $::env(READBACK_DIR) : "$build_dir/readback"}]]
set model_dir [expr {[info exists ::env(READBACK_MODELS)] ? $::env(READBACK_MODELS) : $view_dir}]
array set liberty_tag {slow ss typical tt fast ff}

# The kit has one set of extraction rules, so the typical corner reads
# the slow corner's SPEF.
array set corner_spef {slow slow typical slow fast fast}

# A model may never be kinder than the flat layout at a port, and may be
# more pessimistic by at most this much. The views stage fits each arc to
# the layout and leaves it 0.005 to 0.015 ps on the safe side, and the slacks
# are read from Liberty values of five decimals, so anything beyond a
# tenth of a picosecond is a fit that did not hold.
set pessimism_ps 0.1

# Ports of the RTL top, one bit a line: name, direction
proc rtl_bits {} {
    set bits {}
    set handle [open $::work_dir/rtl_ports.txt]
    foreach line [split [string trim [read $handle]] \n] {
        if {![regexp {^(input|output|inout) \[(\d+):(\d+)\] (\w+)$} $line -> direction msb lsb name]} continue
        if {$msb == 0 && $lsb == 0} {
            lappend bits [list $name $direction]
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend bits [list "$name\[$bit\]" $direction]
        }
    }
    close $handle
    return $bits
}

# Liberty of one corner, every Vt flavour and the macros
proc read_corner_liberty {corner} {
    foreach vt $::vt_flavours {
        foreach lib [cell_libs $::corner_lib_tag($corner) $vt] {
            read_liberty $lib
        }
    }
    foreach lib $::macro_libs {
        read_liberty $lib
    }
}

# LEF pins
# Each RTL port needs a pin of its own direction on the edge and layer
# that the floorplan gives its interface, and the LEF has no other signal
# pins. The outline is read from the LEF itself.
if {$step eq "lef"} {
    read_lef $tech_lef
    read_lef $model_dir/$design_name.lef
    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
        puts "FAIL lef_macro: no macro $design_name in $model_dir/$design_name.lef"
        exit 1
    }
    set width [$master getWidth]
    set height [$master getHeight]

    set rtl_names {}
    set pins_ok 0
    set faults 0
    foreach bit [rtl_bits] {
        lassign $bit name direction
        lappend rtl_names $name
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            puts "FAIL lef_pin $name: no pin in the LEF"
            incr faults
            continue
        }
        switch -glob $name {
            prim_* - core_* { set wanted north }
            stamp_* { set wanted south }
            cfg_* { set wanted west }
            scan_* { set wanted east }
            default { set wanted none }
        }
        set wanted_layer [expr {$wanted in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
        set found {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                if {[$box yMax] >= $height} {
                    set side north
                } elseif {[$box yMin] <= 0} {
                    set side south
                } elseif {[$box xMin] <= 0} {
                    set side west
                } elseif {[$box xMax] >= $width} {
                    set side east
                } else {
                    set side inside
                }
                lappend found "$side [$layer getName]"
            }
        }
        set lef_direction [string tolower [$mterm getIoType]]
        if {$lef_direction ne $direction} {
            puts "FAIL lef_pin $name: direction $lef_direction, RTL $direction"
            incr faults
        } elseif {[llength $found] == 0} {
            puts "FAIL lef_pin $name: no shape"
            incr faults
        } elseif {[lsort -unique $found] ne [list "$wanted $wanted_layer"]} {
            puts "FAIL lef_pin $name: [join [lsort -unique $found] {, }], wanted $wanted $wanted_layer"
            incr faults
        } else {
            incr pins_ok
        }
    }

    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getName] ni $rtl_names} {
            puts "FAIL lef_pin [$mterm getName]: not a port of the RTL"
            incr faults
        }
    }
    if {$faults == 0} {
        set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
        puts [format "PASS lef_pins: %d ports, each on its edge and layer of the %.3f by %.3f um outline" \
            $pins_ok [expr {double($width) / $microns}] [expr {double($height) / $microns}]]
    }
    exit [expr {$faults > 0}]
}

# Port delays from the clock pin
# Both sides read the functional SDC as before the clock tree, so each
# port delay counts from the clock pin and the block's own tree is inside
# the paths on both. The models carry no derates, which write_timing_model
# leaves out, so the flat side is timed without them too. Ports held by
# case analysis (scan_en, scan_mode) are not compared, since the timer
# gives a held port a placeholder slack on both sides.
proc record_budgets {} {
    set ::budgeted {}
    set ::held {}
    rename set_case_analysis sdc_set_case_analysis
    proc set_case_analysis {args} {
        foreach port [lindex $args end] {
            lappend ::held [get_full_name $port]
        }
        sdc_set_case_analysis {*}$args
    }
    foreach command {set_input_delay set_output_delay} {
        rename $command sdc_$command
        proc $command {args} "
            foreach port \[lindex \$args end\] {
                lappend ::budgeted \[get_full_name \$port\]
            }
            sdc_$command {*}\$args
        "
    }
}

# Flat timing of one corner: name, direction, budgeted, connected,
# setup slack and hold slack of every RTL port bit
if {$step eq "flat"} {
    set corner $::env(READBACK_CORNER)
    read_corner_liberty $corner
    read_verilog $view_dir/$design_name.v
    link_design $design_name
    read_spef $view_dir/${design_name}_$corner_spef($corner).spef
    record_budgets
    read_sdc $root_dir/constraints/func.sdc
    set_propagated_clock [all_clocks]
    unset_timing_derate

    set handle [open $::env(READBACK_FLAT).new w]
    puts $handle "# $::env(READBACK_KEY)"
    foreach bit [rtl_bits] {
        lassign $bit name direction
        set port [get_ports $name]
        set connected [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
        puts $handle [list $name $direction [expr {$name in $budgeted && $name ni $held}] [expr {$connected > 0}] \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $handle
    file rename -force $::env(READBACK_FLAT).new $::env(READBACK_FLAT)
    exit
}

# Model timing of one corner against the flat layout
# The top reads the setup model with -max and the hold model with -min,
# and so does this step. A model read without either takes both analyses,
# and the one read last wins. Where the hold model lacks a port or an arc
# of the setup model, the timer says so while it reads it, and the late
# arc would stand in for the early one.
if {$step eq "model"} {
    set corner $::env(READBACK_CORNER)
    set tag $liberty_tag($corner)
    set faults 0
    read_liberty -max $model_dir/${design_name}_$tag.lib
    sta::redirect_string_begin
    set status [catch {read_liberty -min $model_dir/${design_name}_${tag}_min.lib} message]
    set pairing [sta::redirect_string_end]
    if {$status} {
        puts "FAIL ${tag}_pair: $message"
        exit 1
    }
    read_corner_liberty $corner
    foreach line [split [string trim $pairing] \n] {
        puts "FAIL ${tag}_pair: $line"
        incr faults
    }
    if {$pairing eq ""} {
        puts "PASS ${tag}_pair: the hold model has each port and arc of the setup model"
    }

    # Model ports
    set bits [rtl_bits]
    foreach library [list ${design_name}_$tag ${design_name}_${tag}_min] {
        set label [string range $library [string length ${design_name}_] end]
        if {[llength [get_lib_cells -quiet $library/$design_name]] != 1} {
            puts "FAIL ${label}_ports: no cell $design_name in library $library"
            exit 1
        }
        set misses 0
        foreach bit $bits {
            lassign $bit name direction
            set pin [get_lib_pins -quiet $library/$design_name/$name]
            if {[llength $pin] != 1} {
                puts "FAIL ${label}_port $name: not in the model"
                incr misses
            } elseif {[get_property $pin direction] ne $direction} {
                puts "FAIL ${label}_port $name: direction [get_property $pin direction], RTL $direction"
                incr misses
            }
        }
        if {$misses == 0} {
            puts "PASS ${label}_ports: [llength $bits] ports with their RTL directions"
        }
        incr faults $misses
    }

    # The model is timed as an instance of a top whose ports carry its own
    # names, so that the SDC applies unchanged. Exceptions and derates name
    # the block's inside, which the model has folded into its arcs.
    read_verilog $work_dir/wrapper.v
    link_design ${design_name}_top
    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_timing_derate} {
        rename $command {}
        proc $command {args} {}
    }
    read_sdc $root_dir/constraints/func.sdc
    set_propagated_clock [all_clocks]

    set flat {}
    set handle [open $::env(READBACK_FLAT)]
    foreach line [split [string trim [read $handle]] \n] {
        if {[string index $line 0] eq "#"} continue
        dict set flat [lindex $line 0] [lrange $line 1 end]
    }
    close $handle

    # Setup and hold at inputs, latest and earliest change at outputs
    # The earliest change comes from the hold model alone, since each model
    # has one clock-to-output arc for each output.
    foreach check {setup hold output_max output_min} property {slack_max slack_min slack_max slack_min} {
        set wanted_direction [expr {$check in {setup hold} ? "input" : "output"}]
        set compared 0
        set untimed 0
        set kindest ""
        set kindest_name ""
        set harshest ""
        set harshest_name ""
        set interfaces {}
        set misses {}
        foreach bit $bits {
            lassign $bit name direction
            lassign [dict get $flat $name] - budgeted connected flat_setup flat_hold
            if {!$budgeted || $direction ne $wanted_direction} continue
            set flat_slack INF
            if {$connected} {
                set flat_slack [expr {$property eq "slack_max" ? $flat_setup : $flat_hold}]
            }
            set model_slack [get_property [get_ports $name] $property]
            set flat_timed [string is double -strict $flat_slack]
            set model_timed [string is double -strict $model_slack]
            if {$flat_timed && [string match -nocase *inf* $flat_slack]} {
                set flat_timed 0
            }
            if {$model_timed && [string match -nocase *inf* $model_slack]} {
                set model_timed 0
            }
            if {!$flat_timed && !$model_timed} {
                incr untimed
                continue
            }
            incr compared
            if {!$flat_timed || !$model_timed} {
                lappend misses [list $name "model $model_slack, flat $flat_slack"]
                continue
            }
            set difference [expr {$model_slack - $flat_slack}]
            dict lappend interfaces [lindex [split $name _] 0] $difference
            if {$kindest eq "" || $difference > $kindest} {
                set kindest $difference
                set kindest_name $name
            }
            if {$harshest eq "" || $difference < $harshest} {
                set harshest $difference
                set harshest_name $name
            }
            if {$difference > 0.0} {
                lappend misses [list $name [format "model %.4f ps, flat %.4f ps, kinder by %.4f ps" \
                    $model_slack $flat_slack $difference]]
            } elseif {$difference < -$pessimism_ps} {
                lappend misses [list $name [format "model %.4f ps, flat %.4f ps, more pessimistic by %.4f ps" \
                    $model_slack $flat_slack [expr {-$difference}]]]
            }
        }
        foreach miss [lrange $misses 0 9] {
            puts "FAIL ${tag}_$check [lindex $miss 0]: [lindex $miss 1]"
        }
        foreach interface [lsort [dict keys $interfaces]] {
            set differences [lsort -real [dict get $interfaces $interface]]
            puts [format "NOTE %s_%s %s_: %d ports, model minus flat from %+.4f to %+.4f ps" $tag $check \
                $interface [llength $differences] [lindex $differences 0] [lindex $differences end]]
        }
        if {$kindest ne ""} {
            set summary [format "%d ports timed, %d untimed on both, model minus flat from %+.4f ps at %s to %+.4f ps at %s" \
                $compared $untimed $harshest $harshest_name $kindest $kindest_name]
        } else {
            set summary "$compared ports timed, $untimed untimed on both"
        }
        if {[llength $misses]} {
            puts "FAIL ${tag}_$check: [llength $misses] ports kinder than the flat layout, more pessimistic by over $pessimism_ps ps, or timed on one side only; $summary"
        } else {
            puts "PASS ${tag}_$check: never kinder than the flat layout and at most $pessimism_ps ps more pessimistic; $summary"
        }
        incr faults [llength $misses]
    }
    exit [expr {$faults > 0}]
}

# Driver
# Each step runs in a session of its own and prints its PASS and FAIL
# lines, and a step that ends in an error fails like one that misses.
file mkdir $work_dir
set failed 0
proc run_step {name tool args} {
    set log $::work_dir/$name.log
    set status [catch {exec env {*}$args READBACK_STEP=[lindex [split $name _] 0] \
        $tool -no_init -exit [file normalize [info script]] > $log 2>@1} message]
    set lines 0
    set misses 0
    set handle [open $log]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(PASS|FAIL) } $line -> verdict]} {
            puts $line
            incr lines
            incr misses [expr {$verdict eq "FAIL"}]
        } elseif {[string match "NOTE *" $line]} {
            puts $line
        }
    }
    close $handle
    if {$misses} {
        set ::failed 1
    } elseif {$status || $lines == 0} {
        puts "FAIL $name: the session ended with an error or printed nothing, see $log"
        set ::failed 1
    }
}

# Faults planted by a test case go into copies of the LEF and the models.
if {[info exists ::env(READBACK_SPOIL)]} {
    set model_dir $work_dir/spoiled
    file delete -force $model_dir
    file mkdir $model_dir
    foreach view [concat [list $design_name.lef] [lmap tag {ss tt ff ss_min tt_min ff_min} {format %s_%s.lib $design_name $tag}]] {
        file copy $view_dir/$view $model_dir/$view
    }
    set view_dir_kept $view_dir
    set view_dir $model_dir
    source $::env(READBACK_SPOIL)
    set view_dir $view_dir_kept
}

# RTL ports
# The kit's cells and the macros are read as black boxes so that the RTL
# elaborates without being synthesized.
if {![info exists ::env(RTL_FILES)]} {
    puts "FAIL rtl_ports: RTL_FILES is not set, which make exports from design.json"
    exit 1
}
set liberty_args {}
foreach lib [concat [cell_libs $corner_lib_tag(slow) $synth_vt] $macro_libs] {
    lappend liberty_args $lib
}
if {[catch {exec yosys -q -p "read_liberty -lib $liberty_args; plugin -i slang;\
        read_slang -D SYNTHESIS --ignore-assertions --top $design_name $::env(RTL_FILES);\
        tee -q -o $work_dir/rtl_ports.txt portlist $design_name" > $work_dir/rtl.log 2>@1} message]} {
    puts "FAIL rtl_ports: the RTL did not elaborate, see $work_dir/rtl.log"
    exit 1
}
set bits [rtl_bits]
if {[llength $bits] == 0} {
    puts "FAIL rtl_ports: no ports read from the RTL"
    exit 1
}

# Top that holds the model as its one instance
set names {}
set declarations {}
set connections {}
set handle [open $work_dir/rtl_ports.txt]
foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(input|output|inout) \[(\d+):(\d+)\] (\w+)$} $line -> direction msb lsb name]} continue
    lappend names $name
    lappend declarations [expr {$msb == 0 && $lsb == 0 ? "$direction $name;" : "$direction \[$msb:$lsb\] $name;"}]
    lappend connections ".$name\($name\)"
}
close $handle
set handle [open $work_dir/wrapper.v w]
puts $handle "module ${design_name}_top ([join $names {, }]);"
foreach declaration $declarations {
    puts $handle "  $declaration"
}
puts $handle "  $design_name u_$design_name ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

run_step lef openroad READBACK_VIEWS=$view_dir READBACK_DIR=$work_dir READBACK_MODELS=$model_dir

# Flat timing is kept while its inputs are unchanged, since it takes a
# minute or two a corner and the test cases change only the models.
foreach corner {slow typical fast} {
    set flat $work_dir/flat_$corner.txt
    set inputs [list $view_dir/$design_name.v $view_dir/${design_name}_$corner_spef($corner).spef \
        $root_dir/constraints/func.sdc $root_dir/flow/settings.tcl [file normalize [info script]]]
    if {[catch {exec sha256sum {*}$inputs} hashes]} {
        puts "FAIL flat_$corner: $hashes"
        set failed 1
        continue
    }
    set key [lindex [exec sha256sum << "$corner\n[regsub -all -line {\s+\S+$} $hashes {}]"] 0]
    set kept ""
    if {[file exists $flat]} {
        set handle [open $flat]
        gets $handle kept
        close $handle
    }
    if {$kept ne "# $key"} {
        set status [catch {exec env READBACK_STEP=flat READBACK_CORNER=$corner READBACK_VIEWS=$view_dir \
            READBACK_DIR=$work_dir READBACK_FLAT=$flat READBACK_KEY=$key \
            sta -no_init -exit -threads $num_threads [file normalize [info script]] > $work_dir/flat_$corner.log 2>@1} message]
        if {$status || ![file exists $flat]} {
            puts "FAIL flat_$corner: the flat session ended with an error, see $work_dir/flat_$corner.log"
            set failed 1
            continue
        }
    }
    run_step model_$liberty_tag($corner) sta READBACK_CORNER=$corner READBACK_VIEWS=$view_dir \
        READBACK_DIR=$work_dir READBACK_MODELS=$model_dir READBACK_FLAT=$flat
}

exit $failed
