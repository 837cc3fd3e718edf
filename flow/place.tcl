# Placement of rrm, run once for each step named by PLACE_STEP
source [file join [file dirname [info script]] settings.tcl]
file mkdir $report_dir
set_thread_count $num_threads
set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "global"}]

read_kit
if {$step eq "global"} {
    read_db $build_dir/2_floorplan.odb
} else {
    read_db $build_dir/3_1_global.odb
}
read_constraints $root_dir/constraints/func.sdc

# Scan enable is left free in the flow, unlike in either sign-off mode, so
# that the shift paths into SI get hold repair. It is static in both modes,
# so its paths into the configuration domain need no timing here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]

# Parasitics and layers
source $rc_tcl
foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance $upper_layer_resistance($layer)
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_dont_use $dont_use_cells

proc report_stage {name} {
    set file $::report_dir/$name.txt
    report_worst_slack -max > $file
    report_tns -max >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    foreach corner $::corners {
        set channel [open $file a]
        puts $channel "\n== corner $corner"
        close $channel
        report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} >> $file
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    utl::teeFileAppendBegin $file
    report_design_area
    utl::teeFileEnd
    report_cell_usage -file $::report_dir/${name}_cells.txt
}

if {$step eq "global"} {
    # Spare cells and scan chains
    # A rough first placement without timing gives the flops their places
    # and the logic's density, by which the spare clusters are placed. The
    # chains, spare flops included, are stitched by those places, and the
    # real placement then sees them.
    global_placement -density $place_density -pad_left 1 -pad_right 1 -overflow 0.3
    source $root_dir/flow/spares.tcl
    source $root_dir/flow/scan_stitch.tcl

    # Port buffers, then global placement driven by timing and routability
    buffer_ports -buffer_cell $port_buffer
    global_placement -timing_driven -routability_driven -density $place_density \
        -pad_left 1 -pad_right 1
    estimate_parasitics -placement
    require_constrained
    global_connect
    require_supplies 0

    write_db $build_dir/3_1_global.odb
    report_stage 3_1_global
    save_layout $report_dir/3_1_global.png
    exit
}

estimate_parasitics -placement

# Electrical repair
repair_design -verbose

# Setup at the slow corner, then hold at the fast one
# repair_timing works on every corner loaded, so both are repaired in one
# session; the hold margin covers the flat top's few extra picoseconds.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Detailed placement
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
require_supplies
estimate_parasitics -placement

write_db $build_dir/3_place.odb
report_stage 3_place
save_layout $report_dir/3_place.png

# Congestion estimate
# A global route of the placed cells, kept out of the checkpoint
utl::teeFileBegin $report_dir/3_place_congestion.txt
global_route -allow_congestion -verbose
utl::teeFileEnd
