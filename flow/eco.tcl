# ECO round on the routed design for the violations that remain after
# Vt recovery, timed on extracted parasitics
source [file join [file dirname [info script]] settings.tcl]
source $root_dir/flow/back.tcl
source $root_dir/flow/eco_procs.tcl
file mkdir $report_dir

open_stage 5_3_vt.odb
read_built_constraints

read_extracted 5_3_vt.odb
set block [ord::get_db_block]
report_stage_timing 5_4_eco_before

proc violations {} {
    set count 0
    foreach name [sta::scenes] {
        if {[sta::worst_slack -max -scene $name] < $::eco_setup_margin || [sta::worst_slack -min -scene $name] < 0} {
            incr count
        }
    }
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
    incr count [sta::max_fanout_violation_count]
    return $count
}

# Clock gates mended
# The tree's balancing delayed early groups by sizing their gates down, and
# on the first 4:1 pass 583 register clock pins behind ICGx1 and ICGx2
# gates had 61 to 81 ps of slew at TT against sign-off's 60 ps. At SS the
# same pins read 1.48 times as much, so every gate whose registers see more
# than the SS limit below is sized up a step at a time, and so is a clock
# buffer that drives registers itself.
#
# The groups are then balanced again on extracted parasitics, against the
# upper quartile of their means at the first pass, up to four passes. On
# release 2.0's first candidate only early groups were mended, with a 2x
# buffer each, and the groups stood from 274.6 to 321.0 ps against a
# target of 286.6 ps after the ECO: 54.4 ps of register skew at SS against
# 45.5. Now a late group behind a gate without a delay element has its
# gate sized up a step a pass, and delay elements are added, resized or
# taken out by the delay that they give (flow/clock_balance.tcl).
source $root_dir/flow/clock_balance.tcl
set clock_sizes [list \
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L} \
    {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
set eco_clock_delay_count 0

proc clock_driver_slews {} {
    set slews [dict create]
    foreach pin [all_registers -clock_pins -clock core_clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        set slew [get_property $pin slew_max]
        if {![dict exists $slews $driver] || $slew > [dict get $slews $driver]} {
            dict set slews $driver $slew
        }
    }
    return $slews
}

proc mend_clock_gates {} {
    set resized 0
    for {set step 0} {$step < 4} {incr step} {
        set changed 0
        dict for {driver slew} [clock_driver_slews] {
            if {$slew <= $::eco_clock_slew_ps} continue
            set master [[$driver getMaster] getName]
            foreach sizes $::clock_sizes {
                set size [lsearch $sizes $master]
                if {$size < 0 || $size == [llength $sizes] - 1} continue
                $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
                incr changed
            }
        }
        incr resized $changed
        if {!$changed} break
    }
    set worst [tcl::mathfunc::max {*}[dict values [clock_driver_slews]]]
    utl::info FLW 504 [format "%d clock gate and buffer steps up, worst register clock slew %.1f ps at SS" $resized $worst]

    set gate_sizes [lindex $::clock_sizes 0]
    for {set pass 0} {$pass < 5} {incr pass} {
        estimate_parasitics -placement
        read_extracted $::checkpoint
        set groups [leaf_groups]
        set means [lsort -real [lmap {net members} $groups {group_mean $members}]]
        if {$pass == 0} {
            set target [lindex $means [expr {int(0.75 * ([llength $means] - 1))}]]
        }
        set summary [format "pass %d: leaf groups from %.1f to %.1f ps at SS, target %.1f ps" \
            $pass [lindex $means 0] [lindex $means end] $target]
        if {$pass == 4} {
            utl::info FLW 505 "$summary, measured after the last pass"
            break
        }
        # Late groups behind a gate with no delay element: the gate a size up
        set upsized 0
        dict for {net members} $groups {
            if {[group_mean $members] - $target <= $::eco_clock_tolerance_ps} continue
            if {[group_element $net] ne ""} continue
            set driver [balance_net_driver $net]
            if {$driver eq ""} continue
            set size [lsearch $gate_sizes [[$driver getMaster] getName]]
            if {$size < 0 || $size == [llength $gate_sizes] - 1} continue
            $driver swapMaster [[ord::get_db] findMaster [lindex $gate_sizes [expr {$size + 1}]]]
            incr upsized
        }
        lassign [balance_elements $::block $groups $target $::eco_clock_tolerance_ps \
            eco_clock_delay ::eco_clock_delay_count] swapped removed added
        utl::info FLW 505 [format "%s, %d late gates sized up, delay elements %d added, %d resized, %d removed" \
            $summary $upsized $added $swapped $removed]
        if {!$upsized && !$swapped && !$removed && !$added} break
    }
    global_connect
    estimate_parasitics -placement
    read_extracted $::checkpoint
}

if {![violations] && [tcl::mathfunc::max {*}[dict values [clock_driver_slews]]] <= $eco_clock_slew_ps} {
    utl::info FLW 501 "no violations on extracted parasitics, the routed design stands"
    write_db $build_dir/5_4_eco.odb
    exit
}

# Rounds
# Nets that a round changes are timed on placement estimates until they are
# routed, and the first pass read 20 ps better there than after the final
# extraction. So every round is routed and extracted before it is judged,
# and a second round follows when the extracted figures still miss.
set checkpoint 5_3_vt.odb
for {set round 0} {$round < $eco_rounds} {incr round} {
    set cells_before [cell_snapshot]
    set nets_before [net_snapshot]

    # Repair
    # The extracted parasitics stand for every net that the repair leaves
    # alone, and nets that it changes fall back to placement estimates.
    # Incremental global routing follows every change from here on.
    remove_fillers
    set_route_layers
    global_route -start_incremental
    estimate_parasitics -placement
    read_extracted $checkpoint
    if {$round == 0} {
        mend_clock_gates
    }
    repair_design

    # scan_mode
    # A constant in both modes, so port buffering and repair pass its net by,
    # but sign-off holds it to the slew limit like any other net. It gets a
    # buffer beside its pin, and the net is repaired with its case analysis
    # lifted.
    if {[$block findInst scan_mode_buffer] eq "NULL"} {
        set scan_mode_box [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
        set core_box [$block getCoreArea]
        set dbu [$block getDbUnitsPerMicron]
        set scan_mode_x [expr {double(min([$scan_mode_box xMin], [$core_box xMax] - 2 * $dbu)) / $dbu}]
        set scan_mode_y [expr {double([$scan_mode_box yMin]) / $dbu}]
        insert_buffer -net scan_mode -buffer_cell BUFx4f_ASAP7_75t_R -location [list $scan_mode_x $scan_mode_y] \
            -buffer_name scan_mode_buffer -net_name scan_mode_buffered
        unset_case_analysis [get_ports scan_mode]
        repair_design
        set_case_analysis 0 [get_ports scan_mode]
    }

    # Setup is mended in place, by size, Vt and pin order. The resizer's
    # rebuffering builds its trees from the global routes, and those read back
    # from a routed design are incomplete (RSZ-0074), so it stays off, with
    # cloning and buffer removal.
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    repair_hold

    place_changed_cells $cells_before
    reroute_changed_nets $cells_before $nets_before 5_4_eco

    # Each round ends on its own extraction
    write_db $build_dir/5_4_eco.odb
    read_extracted 5_4_eco.odb
    report_stage_timing 5_4_eco_round_$round
    set checkpoint 5_4_eco.odb
    if {![violations]} break
}
report_stage_timing 5_4_eco
