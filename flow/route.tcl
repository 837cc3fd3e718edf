# Routing of rrm in two steps, global then detailed, each saved, so that
# overflow and timing at global route can be judged before the long part
source [file join [file dirname [info script]] settings.tcl]
source $root_dir/flow/back.tcl
file mkdir $report_dir

set route_step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]

if {$route_step eq "global"} {
    open_stage 4_cts.odb
    read_built_constraints
    set_route_layers

    pin_access
    global_route -congestion_iterations 50 -congestion_report_iter_step 10 \
        -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage_timing 5_1_grt_before_repair

    # Repair on global-route parasitics
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    repair_hold
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt
    check_placement -verbose

    estimate_parasitics -global_routing
    report_stage_timing 5_1_grt
    report_clock_tree 5_1_grt
    report_design_area
    write_db $build_dir/5_1_grt.odb
} elseif {$route_step eq "detailed"} {
    open_stage 5_1_grt.odb
    read_built_constraints
    set_route_layers

    detailed_route -output_drc $report_dir/5_2_route_drc.rpt -output_maze $report_dir/5_2_maze.log \
        -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1

    # The kit's technology LEF has no antenna rules, so this must stay
    # empty. It is kept so that a rule added there cannot pass unseen.
    check_antennas -report_file $report_dir/5_2_antennas.txt

    if {![design_is_routed]} {
        utl::error FLW 201 "some nets are left unrouted"
    }
    write_db $build_dir/5_2_route.odb
} else {
    utl::error FLW 202 "ROUTE_STEP must be global or detailed, not $route_step"
}
