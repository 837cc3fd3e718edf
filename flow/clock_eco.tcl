# Clock ECO on the routed design: register clock pin slew at TT and
# register clock skew at SS, judged on extracted parasitics
source [file join [file dirname [info script]] settings.tcl]
source $root_dir/flow/back.tcl
source $root_dir/flow/eco_procs.tcl
source $root_dir/flow/clock_balance.tcl
file mkdir $report_dir

# Sign-off judges clock pin slew at TT, so the typical corner is loaded
# beside the two that the flow repairs.
open_stage 5_4_eco.odb {slow typical fast}
read_built_constraints
read_extracted 5_4_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_stage_timing 5_5_clock_before

# Measures
proc clock_sink_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc typical_slew {pin} {
    set scenes [sta::find_scenes typical]
    set slew 0.0
    foreach vertex [sta::Pin_vertices $pin] {
        if {$vertex eq "NULL"} continue
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
        }
    }
    return $slew
}

# Register clock nets with a pin over the limit: net, then the pins
proc slow_clock_nets {limit} {
    set nets [dict create]
    foreach pin [clock_sink_pins] {
        if {[typical_slew $pin] <= $limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend nets [[$iterm getNet] getName] $iterm
    }
    return $nets
}

# Latest arrivals of the core clock's flops at SS, as the skew check reads
# them
proc flop_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock core_clk] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || ![regexp {^(S?DFF|SDF)} [$master getName]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e20} continue
        lappend arrivals $arrival
    }
    return $arrivals
}

proc clock_summary {label} {
    set slews [lmap pin [clock_sink_pins] {typical_slew $pin}]
    set over [llength [lmap slew $slews {if {$slew <= $::clock_eco_slew_ps} continue; set slew}]]
    set arrivals [flop_arrivals]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set line [format "%s: worst clock pin slew %.1f ps at TT, %d pins over %.1f; flop skew %.1f ps at SS, from %.1f to %.1f ps" \
        $label [tcl::mathfunc::max {*}$slews] $over $::clock_eco_slew_ps $skew \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    utl::info FLW 520 $line
    set report [open $::report_dir/5_5_clock_clock.txt a]
    puts $report $line
    close $report
    return [list $over $skew]
}

# Parasitics with estimates for changed nets
# A net that lost or gained pins would take its old wire from the SPEF,
# with the pins that it no longer has, so the SPEF is read without the
# nets that changed, and those keep their placement estimates.
proc read_extracted_except {checkpoint nets_before} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
            dict set changed [string map {\\ {}} $name] 1
        }
    }
    estimate_parasitics -placement
    set source [open $::build_dir/[file rootname $checkpoint].spef]
    set filtered_path $::build_dir/5_5_clock_partial.spef
    set filtered [open $filtered_path w]
    set index [dict create]
    set skip 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> number name]} {
            dict set index *$number $name
        } elseif {[regexp {^\*D_NET (\S+) } $line -> name]} {
            if {[dict exists $index $name]} {
                set name [dict get $index $name]
            }
            set skip [dict exists $changed [string map {\\ {}} $name]]
        }
        if {!$skip} {
            puts $filtered $line
        }
        if {$skip && $line eq "*END"} {
            set skip 0
        }
    }
    close $source
    close $filtered
    foreach name [sta::scenes] {
        read_spef -corner $name $filtered_path
    }
    file delete $filtered_path
    return [dict size $changed]
}

# Slew
# A gate or buffer that drives pins over the limit is sized up a step. A
# trunk buffer that has no larger size gets a twin on its own input net,
# placed among the pins over the limit, which take it as their driver, so
# that their arrival stays about that of the net's other pins. On release
# 2.1's first layout that net ran 60 um from a BUFx16f to the core reset
# synchronizer. A gate at its largest size gets a twin with its enables,
# which takes the far half of its registers.
set clock_sizes [list \
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L} \
    {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]
set clock_twin_count 0

# The half of a gate's pins further along the longer side of their box
proc far_half {iterms} {
    set places [lmap iterm $iterms {concat [list $iterm] [[$iterm getInst] getLocation]}]
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $places]
    return [lmap place [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $place 0}]
}

proc mend_slew {checkpoint nets_before} {
    set resized 0
    set twins 0
    set new_twins {}
    set left {}
    dict for {net_name iterms} [slow_clock_nets $::clock_eco_slew_ps] {
        set net [[ord::get_db_block] findNet $net_name]
        set driver [balance_net_driver $net]
        if {$driver eq ""} {
            lappend left $net_name
            continue
        }
        set master [[$driver getMaster] getName]
        set larger ""
        foreach sizes $::clock_sizes {
            set size [lsearch $sizes $master]
            if {$size >= 0 && $size + 1 < [llength $sizes]} {
                set larger [lindex $sizes [expr {$size + 1}]]
            }
        }
        if {$larger ne ""} {
            $driver swapMaster [[ord::get_db] findMaster $larger]
            incr resized
            continue
        }
        set sinks [balance_sinks $net]
        if {[string match ICG* $master]} {
            set moved [far_half $sinks]
            set inputs {CLK ENA SE}
            set output GCLK
        } elseif {[string match BUF* $master] && [llength $iterms] < [llength $sinks]} {
            set moved $iterms
            set inputs {A}
            set output Y
        } else {
            lappend left $net_name
            continue
        }
        set x 0
        set y 0
        foreach iterm $moved {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set count [llength $moved]
        set name clock_eco_twin_$::clock_twin_count
        incr ::clock_twin_count
        set twin [odb::dbInst_create [ord::get_db_block] [$driver getMaster] $name]
        set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
        $out setSigType CLOCK
        foreach pin $inputs {
            [$twin findITerm $pin] connect [[$driver findITerm $pin] getNet]
        }
        [$twin findITerm $output] connect $out
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $out
        }
        $twin setLocation [expr {$x / $count}] [expr {$y / $count}]
        $twin setPlacementStatus PLACED
        if {$output eq "Y"} {
            lappend new_twins $twin $net
        }
        incr twins
    }
    global_connect
    if {$twins} {
        read_extracted_except $checkpoint $nets_before
    }

    # Each new twin takes the size whose pins arrive nearest the mean of
    # the pins left on the trunk buffer
    foreach {twin trunk_net} $new_twins {
        set twin_net [[$twin findITerm Y] getNet]
        set left_mean [group_mean [lmap iterm [balance_sinks $trunk_net] {list {} [balance_rise [$iterm getInst] [[$iterm getMTerm] getName]]}]]
        set best ""
        set best_gap 0.0
        foreach candidate {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
            $twin swapMaster [[ord::get_db] findMaster $candidate]
            if {![net_slew_ok $twin_net]} continue
            set mean [group_mean [lmap iterm [balance_sinks $twin_net] {list {} [balance_rise [$iterm getInst] [[$iterm getMTerm] getName]]}]]
            if {$best eq "" || abs($mean - $left_mean) < $best_gap} {
                set best $candidate
                set best_gap [expr {abs($mean - $left_mean)}]
            }
        }
        if {$best eq ""} {
            set best BUFx16f_ASAP7_75t_L
        }
        $twin swapMaster [[ord::get_db] findMaster $best]
        utl::info FLW 524 [format "%s is %s, its pins %.1f ps from those left on %s" [$twin getName] $best $best_gap [$trunk_net getName]]
    }
    utl::info FLW 521 "clock slew: $resized drivers sized up, $twins drivers twinned, left as they are: [join $left {, }]"
    return [expr {$resized + $twins}]
}

set clock_eco_delay_count 0

# Skew
# Only the extremes are moved, and by resizing where that serves, since a
# changed net trades its extracted wire for a placement estimate until the
# round is routed. On release 2.1's first layout those estimates read 13
# to 28 ps early for a group of ten flops spread along one leaf. The late
# bound is the latest flop behind no delay element of ours. An element in
# front of a later group is resized to come under it, or taken out. Groups
# whose earliest flop lies more than the stage's skew below the bound are
# then slowed, first by a smaller or RVT gate, and only then by a new
# delay element in front of the gate or of the group's flops. A group
# whose net this round has changed, by a twin or a removed element, gets
# no new element before the round is routed. Such a group on release
# 2.1's first layout read 30 ps early on its estimate.
proc flop_group_extremes {} {
    set extremes [dict create]
    dict for {net members} [leaf_groups] {
        set values {}
        foreach member $members {
            lassign $member inst arrival
            if {[regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} {
                lappend values $arrival
            }
        }
        if {[llength $values]} {
            dict set extremes $net [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    return $extremes
}

proc net_flop_range {net} {
    set values {}
    foreach iterm [balance_sinks $net] {
        set inst [$iterm getInst]
        if {[regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend values [balance_rise $inst [[$iterm getMTerm] getName]]
        }
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc net_slew_ok {net} {
    foreach iterm [balance_sinks $net] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[typical_slew $pin] > $::clock_eco_slew_ps} {
            return 0
        }
    }
    return 1
}

# Slower variants of a driver, nearest first: the same size in RVT, then
# each smaller size in LVT and RVT
proc slower_masters {master} {
    if {![regexp {^(ICGx|BUFx)(\d+)(f?)_ASAP7_75t_([LR])$} $master -> family size suffix vt]} {
        return {}
    }
    set sizes [expr {$family eq "ICGx" ? {1 2 3 4 5} : {2 4 6 12 16}}]
    set variants {}
    if {$vt eq "L"} {
        lappend variants [format "%s%s%s_ASAP7_75t_R" $family $size $suffix]
    }
    foreach smaller [lreverse [lrange $sizes 0 [expr {[lsearch $sizes $size] - 1}]]] {
        set smaller_suffix [expr {$family eq "BUFx" && $smaller > 2 ? "f" : ""}]
        foreach flavour {L R} {
            lappend variants [format "%s%s%s_ASAP7_75t_%s" $family $smaller $smaller_suffix $flavour]
        }
    }
    set known {}
    foreach name $variants {
        if {[[ord::get_db] findMaster $name] ne "NULL"} {
            lappend known $name
        }
    }
    return $known
}

# Faster variants of an element, measured in place: the shorter delay
# cells in front of a gate, and the larger buffers in front of registers
proc faster_masters {element} {
    set master [[$element getMaster] getName]
    set cells [element_cells $element]
    set variants {}
    if {[dict exists $cells $master]} {
        dict for {candidate delay} $cells {
            if {$delay < [dict get $cells $master]} {
                lappend variants $candidate
            }
        }
    }
    if {[string match BUF* $master]} {
        lappend variants BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    }
    return [lsearch -all -inline -not -exact $variants $master]
}

proc group_driver {net} {
    set element [group_element $net]
    if {$element ne "" && ![string match spare_clock_* [$element getName]]} {
        return $element
    }
    set driver [balance_net_driver $net]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        return $driver
    }
    return ""
}

proc mend_skew {checkpoint nets_before} {
    set goal $::clock_eco_skew_ps
    set extremes [flop_group_extremes]

    # Late side
    set late_bound 0.0
    dict for {net range} $extremes {
        set element [group_element $net]
        if {$element eq "" || ![is_balance_element $element]} {
            set late_bound [expr {max($late_bound, [lindex $range 1])}]
        }
    }
    set swapped 0
    set removed 0
    set removed_flops {}
    dict for {net range} $extremes {
        lassign $range early late
        if {$late <= $late_bound} continue
        set element [group_element $net]
        if {$element eq "" || ![is_balance_element $element]} continue
        set original [[$element getMaster] getName]
        set best $original
        set best_late $late
        foreach candidate [faster_masters $element] {
            $element swapMaster [[ord::get_db] findMaster $candidate]
            lassign [net_flop_range $net] candidate_early candidate_late
            if {![net_slew_ok $net]} continue
            set under [expr {$candidate_late <= $late_bound}]
            set best_under [expr {$best_late <= $late_bound}]
            if {($under && (!$best_under || $candidate_late > $best_late)) || (!$under && !$best_under && $candidate_late < $best_late)} {
                set best $candidate
                set best_late $candidate_late
            }
        }
        $element swapMaster [[ord::get_db] findMaster $best]
        if {$best_late <= $late_bound} {
            if {$best ne $original} {
                incr swapped
            }
            continue
        }
        foreach iterm [balance_sinks $net] {
            lappend removed_flops [[$iterm getInst] getName]
        }
        remove_balance_element [ord::get_db_block] $element
        incr removed
    }
    if {$removed} {
        read_extracted_except $checkpoint $nets_before
    }

    # Early side
    set extremes [flop_group_extremes]
    set late_bound [tcl::mathfunc::max {*}[lmap {net range} $extremes {lindex $range 1}]]
    set floor [expr {$late_bound - $goal}]
    set slowed 0
    set still_early {}
    dict for {net range} $extremes {
        lassign $range early late
        if {$early >= $floor} continue
        set freed 0
        foreach iterm [balance_sinks $net] {
            if {[lsearch -exact $removed_flops [[$iterm getInst] getName]] >= 0} {
                set freed 1
            }
        }
        if {$freed} continue
        set driver [group_driver $net]
        if {$driver ne ""} {
            set original [[$driver getMaster] getName]
            set kept $original
            foreach candidate [slower_masters $original] {
                $driver swapMaster [[ord::get_db] findMaster $candidate]
                lassign [net_flop_range $net] early late
                if {$late > $late_bound || ![net_slew_ok $net]} break
                set kept $candidate
                if {$early >= $floor} break
            }
            $driver swapMaster [[ord::get_db] findMaster $kept]
            if {$kept ne $original} {
                incr slowed
            }
            lassign [net_flop_range $net] early late
        }
        if {$early < $floor} {
            lappend still_early $net $early $late
        }
    }

    # New delay elements where sizes could not reach
    set scale [balance_delay_scale [ord::get_db_block]]
    set added 0
    foreach {net early late} $still_early {
        if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net]} continue
        set driver [balance_net_driver $net]
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            set loads [list [$driver findITerm CLK]]
            set cells $::gate_delay_cells
            set anchor $driver
        } else {
            set loads {}
            foreach iterm [balance_sinks $net] {
                if {[regexp {^(S?DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend loads $iterm
                }
            }
            set cells [expr {[llength $loads] > 4 ? $::leaf_delay_cells : $::gate_delay_cells}]
            set anchor [[lindex $loads 0] getInst]
        }
        set best ""
        set best_delay 0.0
        set best_reaches 0
        foreach {master delay} $cells {
            set added_delay [expr {$scale * $delay}]
            if {$late + $added_delay > $late_bound} continue
            set reaches [expr {$early + $added_delay >= $floor}]
            if {$best eq "" || ($reaches && (!$best_reaches || $added_delay < $best_delay)) || \
                    (!$reaches && !$best_reaches && $added_delay > $best_delay)} {
                set best $master
                set best_delay $added_delay
                set best_reaches $reaches
            }
        }
        if {$best eq ""} continue
        lassign [$anchor getLocation] x y
        add_balance_element [ord::get_db_block] $best clock_eco_delay_$::clock_eco_delay_count $loads $x $y
        incr ::clock_eco_delay_count
        incr added
    }
    global_connect
    if {$added} {
        read_extracted_except $checkpoint $nets_before
    }
    utl::info FLW 522 [format "clock skew, late bound %.1f ps: elements %d resized and %d removed, %d drivers slowed, %d elements added" \
        $late_bound $swapped $removed $slowed $added]
    return [expr {$swapped + $removed + $slowed + $added}]
}

# Rounds
# Each round mends on the last extraction, is routed and extracted, and
# is judged there. A second round follows only when that still misses.
file delete $report_dir/5_5_clock_clock.txt
set checkpoint 5_4_eco.odb
lassign [clock_summary "before"] over skew
if {!$over && $skew <= $clock_eco_skew_ps} {
    utl::info FLW 523 "clock slew and skew within the stage's limits, the routed design stands"
    write_db $build_dir/5_5_clock.odb
    exit
}
for {set round 0} {$round < $clock_eco_rounds} {incr round} {
    set cells_before [cell_snapshot]
    set nets_before [net_snapshot]
    remove_fillers
    set_route_layers
    global_route -start_incremental
    estimate_parasitics -placement
    read_extracted $checkpoint

    for {set pass 0} {$pass < 3} {incr pass} {
        set changes [mend_slew $checkpoint $nets_before]
        lassign [clock_summary "round $round pass $pass, slew mended, estimated"] over skew
        if {$skew > $clock_eco_skew_ps} {
            incr changes [mend_skew $checkpoint $nets_before]
        }
        lassign [clock_summary "round $round pass $pass, estimated"] over skew
        if {!$changes || (!$over && $skew <= $clock_eco_skew_ps)} break
    }

    # Timing of the moved clocks
    # Only sizes and pin swaps mend setup, since the resizer's buffering reads
    # incomplete trees from a routed design (RSZ-0074). The parasitics are
    # read again first: after resizing on read parasitics, repair_design
    # stopped with EST-0104.
    read_extracted_except $checkpoint $nets_before
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    repair_hold

    place_changed_cells $cells_before
    reroute_changed_nets $cells_before $nets_before 5_5_clock
    write_db $build_dir/5_5_clock.odb
    read_extracted 5_5_clock.odb
    report_stage_timing 5_5_clock_round_$round
    set checkpoint 5_5_clock.odb
    lassign [clock_summary "round $round, extracted"] over skew
    if {!$over && $skew <= $clock_eco_skew_ps} break
}
report_stage_timing 5_5_clock
