# Session setup shared by the stages from the clock tree on

# Open a checkpoint with the Liberty of the given corners
proc open_stage {odb {stage_corners ""}} {
    if {$stage_corners eq ""} {
        set stage_corners $::corners
    }
    set_thread_count $::num_threads
    source $::platform_dir/liberty_suppressions.tcl
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        foreach vt $::vt_flavours {
            foreach lib [cell_libs $::corner_lib_tag($corner) $vt] {
                read_liberty -corner $corner $lib
            }
        }
        foreach lib $::macro_libs {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::build_dir/$odb
    set_layer_parasitics
    set_dont_use $::dont_use_cells
    set_placement_padding -global -left 1 -right 1
}

# Hold repair
# The kit's delay cells are kept out of mapping and repair with the other
# xp67 cells, but for hold they give the delay of several buffers in one
# cell, at less power. Every hold repair frees them for itself alone.
proc repair_hold {} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    repair_timing -hold -hold_margin $::hold_margin -verbose
    set_dont_use $::dont_use_cells
}

# Wire estimates
# The kit's clock estimate is 51 ohm/um, but the tree is routed mostly on
# M5 at about 19, so the clock takes M5's values. M8 and M9 get the
# extraction rules' resistance, which the kit leaves out.
proc set_layer_parasitics {} {
    source $::rc_tcl
    set_wire_rc -clock -layer M5
    foreach {layer resistance} [array get ::upper_layer_resistance] {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

# Routing layers
# Signals stay on M2 to M7 (M1 only reaches pins) and the clock on M4 to
# M7, so M8 and M9 are left to the grid. The lower layers carry the pins
# and the rails, so global routing keeps more of their tracks in reserve.
proc set_route_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.20
}

# Constraints after the tree
# The SDC measures port budgets from the registers' mean clock arrival
# once the tree is built, so every stage from here reads it afresh.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_constraints $::root_dir/constraints/func.sdc
    set_propagated_clock [all_clocks]
    free_scan_enable
}

# Scan enable is left free in the flow, as in placement, so that the shift
# paths into SI get hold repair. Its own paths are never timed at sign-off,
# where it is a constant in both modes, so they are false here. Left in,
# they held the clock gates' SE pins to the functional port budget, and
# after the tree those were the worst setup misses.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# Worst slack and total negative slack for each corner, printed and
# written to the stage's report
proc report_stage_timing {stage} {
    set report [open $::report_dir/${stage}_timing.txt w]
    foreach name [sta::scenes] {
        set setup [sta::worst_slack -max -scene $name]
        set hold [sta::worst_slack -min -scene $name]
        set tns [sta::total_negative_slack -max -scene $name]
        set line [format "%s %-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" \
            $stage $name $setup $tns $hold]
        puts $line
        puts $report $line
    }
    close $report
    report_checks -path_delay max -group_path_count 5 -format end > $::report_dir/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 5 -format end > $::report_dir/${stage}_hold.txt
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::report_dir/${stage}_setup.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_electrical.txt
}

# Skew and latency for each corner on its own, since a report across
# corners sets the fast corner's earliest arrival against the slow one's
# latest
proc report_clock_tree {stage} {
    set file $::report_dir/${stage}_clock.txt
    file delete $file
    foreach name [sta::scenes] {
        report_clock_skew -setup -scenes $name -include_internal_latency >> $file
        report_clock_latency -scenes $name -include_internal_latency >> $file
    }
}

# Parasitics of a routed checkpoint
# Extraction rewrites the routed wires in the database, so it runs in a
# session of its own that writes only the SPEF, and every corner here
# reads that file. The kit has one set of RC rules for all corners.
proc read_extracted {odb} {
    set spef $::build_dir/[file rootname $odb].spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $::build_dir/$odb]} {
        exec env EXTRACT_ODB=$::build_dir/$odb EXTRACT_SPEF=$spef \
            openroad -no_init -no_splash -exit $::root_dir/flow/extract.tcl >@ stdout 2>@ stderr
    }
    foreach name [sta::scenes] {
        read_spef -corner $name $spef
    }
}
