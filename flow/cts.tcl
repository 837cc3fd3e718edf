# Clock tree of rrm, then timing repair against the built tree
source [file join [file dirname [info script]] settings.tcl]
source $root_dir/flow/back.tcl
file mkdir $report_dir

open_stage 3_place.odb
set ::clock_tree_built 0
read_constraints $root_dir/constraints/func.sdc
free_scan_enable
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked SRAMs
# well ahead of their flops. We take their clock pins off now and hang
# each one on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ne "clk"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 101 "took [llength $macro_clocks] macro clock pins off the clock nets"

# Spare flop clock pins off the tree
# The spare flops stand two to a cluster over the whole core, on the core
# clock's port net. Left to the tree builder, its sink clustering strung
# up to 16 of them along one row band on a leaf net 110 um long, at 148 ps
# of slew at SS. Their clock pins, found by the names that flow/spares.tcl
# gives them, are taken off now and put back once the tree is balanced.
set spare_flop_pattern spare_*_flop_*
set spare_clocks {}
foreach inst [$block getInsts] {
    if {![string match $spare_flop_pattern [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend spare_clocks [list $iterm [$net getName]]
    $iterm disconnect
}
utl::info FLW 106 "took [llength $spare_clocks] spare flop clock pins off the clock nets"

# Gates at their registers
# Each clock gate drives registers spread over up to 245 um, which left a
# deep subtree behind every gate and only the port in common between
# groups. Instead each gate's registers are cut into clusters of nearly
# equal count by halving the longer side, as many as it takes to keep
# every cluster within the size and span below, and each cluster gets its
# own copy of the gate at its centre. The tree then runs ungated down to
# the gates, and every register sits one gate below a common trunk.
set leaf_gate ICGx2_ASAP7_75t_L
set cluster_size 16
set cluster_span 40.0

proc split_sinks {sinks parts} {
    if {$parts <= 1 || [llength $sinks] <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set low_parts [expr {$parts / 2}]
    set cut [expr {round(double([llength $sorted]) * $low_parts / $parts)}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
        [split_sinks [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

proc span_of {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

proc cluster_sinks {sinks} {
    set parts [expr {max(1, int(ceil(double([llength $sinks]) / $::cluster_size)))}]
    while {1} {
        set clusters [split_sinks $sinks $parts]
        set widest [tcl::mathfunc::max {*}[lmap cluster $clusters {span_of $cluster}]]
        if {$widest <= $::cluster_span || $parts >= [llength $sinks]} {
            return $clusters
        }
        incr parts
    }
}

proc cluster_centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
proc copy_gate {gate cluster} {
    set clone [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_clone_$::clone_count"]
    set clone_net [odb::dbNet_create $::block "[$clone getName]_gclk"]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
    }
    lassign [cluster_centre $cluster] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr ::clone_count
    return $clone
}

proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

set gate_master [$db findMaster $leaf_gate]
set clone_count 0
foreach gate $gates {
    set clusters [cluster_sinks [gate_sinks $gate]]
    $gate swapMaster $gate_master
    lassign [cluster_centre [lindex $clusters 0]] x y
    $gate setLocation $x $y
    foreach cluster [lrange $clusters 1 end] {
        copy_gate $gate $cluster
    }
}
utl::info FLW 104 "[llength $gates] clock gates, $clone_count copies added at their registers"
detailed_placement
check_placement

# Trunk
# A tree of 12x buffers in LVT from the port to the gates and to the few
# registers without a gate, with the clock routed on M4 and above and
# estimated with M5's resistance. Only the ports' nets are built, so each
# gate drives its own cluster directly. The builder takes the gates for
# macros, and with its default of 16 to a leaf buffer over 30 um the leaf
# nets alone spread the gates' arrivals by 50 ps, so a leaf takes 8.
set tree_buffer BUFx12f_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
set_routing_layers -clock [join $clock_layers -] -signal [join $signal_layers -]
repair_clock_inverters
clock_tree_synthesis -buf_list $tree_buffer -root_buf $root_buffer \
    -clk_nets {core_clk cfg_clk} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 20 \
    -repair_clock_nets -apply_ndr none

# Nets of the register tree below a clock net: those that drive a clock
# gate or a register, and the tree's buffers' nets that lead to them. A
# spare pair's delay cell, which may be a 2x buffer, is not followed.
proc register_tree_nets {net} {
    set found {}
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(S?DFF|SDF|ICG)} $master]} {
            set drives_register 1
        }
        if {![string match "BUF*" $master] || [string match spare_clock_* [$inst getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[register_tree_nets [$output getNet]]
            }
        }
    }
    if {$drives_register || [llength $found]} {
        lappend found $net
    }
    return $found
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

proc register_mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || ![regexp {^(S?DFF|SDF)} [$master getName]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e20} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Leaf groups balanced
# Registers are grouped by the net that clocks them, and every group is
# brought to within the tolerance of one target, the upper quartile of the
# group means. Groups later than that are left as they are, so the target
# trades a few delay buffers against the late tail. A gate's delay follows its cluster's load, so a gated group is
# first mended by the size of its gate, one step a round for three rounds,
# after which a few gates only toggled between two sizes. A group still
# late then is split in two, each half on its own gate of the starting
# size, and the halves are resized for two more rounds. A group that is
# early after that, or that has no gate, gets a delay element in front of
# its gate or of its registers, and an element that overshoots is resized
# or taken out in the next round. Elements wait for a round without gate
# changes, so that each is chosen on arrivals of the final gates.
proc leaf_groups {} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(S?DFF|SDF)} [$master getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e20} continue
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        dict lappend groups [list $clock [$net getName]] [list $inst $arrival]
    }
    return $groups
}

proc group_mean {members} {
    set sum 0.0
    foreach member $members {
        set sum [expr {$sum + [lindex $member 1]}]
    }
    return [expr {$sum / [llength $members]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
# Delay elements in front of gates and registers are chosen by the delay
# that they add (flow/clock_balance.tcl). On release 2.0's first candidate
# a 2x buffer went in front of every group more than the tolerance early,
# and each added about 28 ps: the group means went from 250.2 to 301.8 ps
# before the buffers to 279.0 to 309.4 ps after four rounds of them,
# against a target of 288.8 ps.
source $root_dir/flow/clock_balance.tcl
set balance_tolerance 6.0
set balance_percentile 0.75
set resize_rounds 3
set split_gates {}
set balance_count 0
set_propagated_clock [all_clocks]
for {set round 0} {$round < 14} {incr round} {
    # New gates and elements stand where they were put, over other cells,
    # until they are legalized, so from the first split on each round is
    # measured on a legal placement.
    if {$round > $resize_rounds} {
        detailed_placement
    }
    estimate_parasitics -placement
    set groups [leaf_groups]
    set means [dict create]
    dict for {key members} $groups {
        dict lappend means [lindex $key 0] [group_mean $members]
    }
    dict for {clock values} $means {
        set sorted [lsort -real $values]
        set median [lindex $sorted [expr {[llength $sorted] / 2}]]
        if {$round == 0} {
            set target($clock) [lindex $sorted [expr {int($balance_percentile * ([llength $sorted] - 1))}]]
        }
        utl::info FLW 105 [format "round %d, %s: %d leaf groups, means %.1f to %.1f ps, median %.1f ps, target %.1f ps" \
            $round $clock [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $median $target($clock)]
    }
    set resizes {}
    set splits {}
    set late_gates {}
    dict for {key members} $groups {
        lassign $key clock net_name
        set offset [expr {[group_mean $members] - $target($clock)}]
        if {abs($offset) <= $balance_tolerance} continue
        set driver [net_driver [$block findNet $net_name]]
        set gated [expr {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]}]
        if {!$gated} continue
        if {$round == $resize_rounds && $offset > 0 && [llength $members] > 1} {
            lappend splits $driver
            continue
        }
        if {$round < $resize_rounds || ($round <= $resize_rounds + 2 && $driver in $split_gates)} {
            set size [lsearch $gate_sizes [[$driver getMaster] getName]]
            set step [expr {$offset > 0 ? 1 : -1}]
            if {$size >= 0 && $size + $step >= 0 && $size + $step < [llength $gate_sizes]} {
                lappend resizes $driver [lindex $gate_sizes [expr {$size + $step}]]
            }
        } elseif {$round > $resize_rounds + 2 && $offset > 0 && [group_element [$block findNet $net_name]] eq ""} {
            # Late once the elements go in: the gate a size up
            set size [lsearch $gate_sizes [[$driver getMaster] getName]]
            if {$size >= 0 && $size + 1 < [llength $gate_sizes]} {
                lappend late_gates $driver [lindex $gate_sizes [expr {$size + 1}]]
            }
        }
    }
    foreach {gate master} $resizes {
        $gate swapMaster [$db findMaster $master]
    }
    foreach gate $splits {
        set halves [split_sinks [gate_sinks $gate] 2]
        $gate swapMaster $gate_master
        lassign [cluster_centre [lindex $halves 0]] x y
        $gate setLocation $x $y
        set clone [copy_gate $gate [lindex $halves 1]]
        lappend split_gates $gate $clone
    }
    set resized [expr {[llength $resizes] / 2}]
    set changes {0 0 0}
    set late_sized 0
    if {!$resized && ![llength $splits] && $round > $resize_rounds} {
        # Delay elements once no gate changes any more, each clock against
        # its own target
        set by_clock [dict create]
        dict for {key members} $groups {
            lassign $key clock net_name
            dict set by_clock $clock [$block findNet $net_name] $members
        }
        dict for {clock clock_groups} $by_clock {
            set counts [balance_elements $block $clock_groups $target($clock) $balance_tolerance \
                clock_balance balance_count]
            set changes [lmap total $changes count $counts {expr {$total + $count}}]
        }
        foreach {gate master} $late_gates {
            $gate swapMaster [$db findMaster $master]
        }
        set late_sized [expr {[llength $late_gates] / 2}]
        global_connect
    }
    lassign $changes swapped removed added
    utl::info FLW 103 "balancing round $round: $resized gates resized, [llength $splits] split, $late_sized late gates sized up, delay elements $added added, $swapped resized, $removed removed"
    if {!$resized && ![llength $splits] && !$late_sized && !$added && !$swapped && !$removed && $round > $resize_rounds} break
}
foreach net [$block getNets] {
    if {[string match clock_balance_* [$net getName]]} {
        $net setSigType CLOCK
    }
}

# Spare flops back on the tree
# Each cluster's spare flops share one delay cell of the kit, named
# spare_clock_<cluster> and counted with the spares, whose input joins a
# net of the register tree that drives a clock gate or a register. They
# stand behind no clock gate. A net in front of gates arrives about a
# gate's delay, some 50 ps at SS, before the gated registers, which one HB2
# delay cell gives a pair of flops; a 6x buffer or a chain of small ones
# would draw several times its power. Of the nets whose drivers lie within
# the reach below of the nearest one, the cell takes the net whose arrival
# plus the cell's delay, about 40 ps, comes closest to the balancing
# target; the nearest net alone left some pairs 27 ps late even behind the
# smallest cell. The cell is then sized among the delay elements in front
# of gates (flow/clock_balance.tcl), the 2x buffer being the shortest, by
# the delay that brings its flops' mean arrival nearest the target; on
# release 2.0's first candidate a step a round within the HB family left
# pairs from 15.5 ps early to 19.5 ps late.
proc hang_spare_flops {spare_clocks target} {
    set block $::block
    set db $::db
    set dbu $::dbu
    set spare_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    set spare_clock_delay 40.0
    set spare_clock_reach 20.0
    set spare_groups [dict create]
    estimate_parasitics -placement
    foreach entry $spare_clocks {
        lassign $entry iterm net_name
        regexp {^spare_([0-9]+)_} [[$iterm getInst] getName] -> cluster
        dict lappend spare_groups $cluster $entry
    }
    set spare_cells {}
    dict for {cluster entries} $spare_groups {
        set net_name [lindex $entries 0 1]
        set xs {}
        set ys {}
        foreach entry $entries {
            lassign [[lindex $entry 0] getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set ranked {}
        foreach net [register_tree_nets [$block findNet $net_name]] {
            set sinks_gate_or_register 0
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && [regexp {^(S?DFF|SDF|ICG)} [[[$sink getInst] getMaster] getName]]} {
                    set sinks_gate_or_register 1
                }
            }
            if {!$sinks_gate_or_register} continue
            lassign [driver_location $net] x y
            lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
        }
        set best ""
        if {[llength $ranked]} {
            set ranked [lsort -integer -index 0 $ranked]
            set reach [expr {[lindex $ranked 0 0] + $spare_clock_reach * $dbu}]
            set spare_reach_nets {}
            foreach item $ranked {
                lassign $item distance net
                if {$distance > $reach} break
                lappend spare_reach_nets $net
                set miss [expr {abs([get_property [driver_pin $net] arrival_max_rise] + $spare_clock_delay - $target)}]
                if {$best eq "" || $miss < $best_miss} {
                    set best $net
                    set best_miss $miss
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 107 "no register tree net below $net_name for spare cluster $cluster"
        }
        set cell [odb::dbInst_create $block [$db findMaster [lindex $spare_delay_cells 1]] "spare_clock_$cluster"]
        $cell setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $cell setPlacementStatus PLACED
        set cell_net [odb::dbNet_create $block "spare_clock_${cluster}_net"]
        $cell_net setSigType CLOCK
        [$cell findITerm Y] connect $cell_net
        [$cell findITerm A] connect $best
        foreach entry $entries {
            [lindex $entry 0] connect $cell_net
        }
        lappend spare_cells $cell
        set spare_reach($cell) $spare_reach_nets
    }
    global_connect

    # Each cell is sized, or moved to another net within the reach of its
    # first choice, a round at a time, and in the end keeps the net and size
    # that measured best. A size is chosen as for the delay elements; a net
    # by its driver's arrival plus the pair's present lag behind its own
    # net's driver, among nets not yet tried. Moves to any net of the tree
    # within 80 um, and a move a round without keeping the best, left pairs
    # from 4 ps early to 35 ps late; a net's distance taken from its
    # nearest pin rather than its driver left some 68 to 120 ps late. A
    # pair that stays late sets the cap for the delay elements after
    # repair and in the ECO (flow/clock_balance.tcl).
    for {set round 0} {$round <= 8} {incr round} {
        estimate_parasitics -placement
        set resized 0
        set moved 0
        set offsets {}
        foreach cell $spare_cells {
            set input [$cell findITerm A]
            set arrivals {}
            foreach sink [[[$cell findITerm Y] getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                lappend arrivals [get_property [sta::find_pin "[[$sink getInst] getName]/CLK"] arrival_max_rise]
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set offset [expr {$mean - $target}]
            lappend offsets $offset
            set state [list [$input getNet] [[$cell getMaster] getName]]
            if {![info exists spare_best($cell)] || abs($offset) < [lindex $spare_best($cell) 2]} {
                set spare_best($cell) [list {*}$state [expr {abs($offset)}]]
            }
            dict set spare_tried($cell) [[$input getNet] getName] 1
            if {$round == 8 || abs($offset) <= $::balance_tolerance} continue
            set change [choose_element_change $cell $offset]
            if {$change ne ""} {
                $cell swapMaster [$db findMaster $change]
                incr resized
                continue
            }
            set input_driver [driver_pin [$input getNet]]
            if {$input_driver eq ""} continue
            set lag [expr {$mean - [get_property $input_driver arrival_max_rise]}]
            set best ""
            set best_miss [expr {[lindex $spare_best($cell) 2] - $::balance_min_gain}]
            foreach net $spare_reach($cell) {
                if {[dict exists $spare_tried($cell) [$net getName]]} continue
                set miss [expr {abs([get_property [driver_pin $net] arrival_max_rise] + $lag - $target)}]
                if {$miss < $best_miss} {
                    set best $net
                    set best_miss $miss
                }
            }
            if {$best ne ""} {
                $input disconnect
                $input connect $best
                incr moved
            }
        }
        utl::info FLW 108 [format "spare clocks, round %d: %d delay cells, offsets %.1f to %.1f ps, %d resized, %d moved" \
            $round [llength $spare_cells] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $resized $moved]
        if {!$resized && !$moved} break
    }
    set restored 0
    foreach cell $spare_cells {
        lassign $spare_best($cell) net master
        set input [$cell findITerm A]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
            incr restored
        } elseif {[[$cell getMaster] getName] ne $master} {
            $cell swapMaster [$db findMaster $master]
            incr restored
        }
    }
    utl::info FLW 109 "spare clocks: $restored delay cells back on their best net and size"
}
hang_spare_flops $spare_clocks $target(core_clk)

# SRAM clock pins back on the register tree
# Each SRAM clock pin loads 25 fF, which would slow the leaf that it joins,
# so it gets a buffer of its own beside the pin. That buffer's input joins
# a net of the register tree below the original clock net, and delay
# buffers in front of it bring the pin to within 10 ps of the mean arrival
# at the registers of its clock. Only the trunk's nets that reach gates or
# registers are tried, and only the tree's own buffers are followed, so a
# pin stays behind the same clock gate as before.
#
# Estimating parasitics takes seconds at this size, so it is not done for
# every candidate. Each buffer starts on its nearest net, the pin's arrival
# is taken as a fixed offset from the arrival at its net's driver, and
# each candidate is judged by its own driver's arrival plus that offset.

proc rise_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Buffers beside the pins, each on its nearest net first. A delay buffer
# in front of one drives a single clock pin, so the smallest buffer serves.
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set gate_delay_buffer BUFx2_ASAP7_75t_L
set buffer_count 0
set placed {}
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    set macro [$iterm getInst]
    set candidates {}
    foreach net [register_tree_nets [$block findNet $net_name]] {
        if {[driver_pin $net] ne ""} {
            lappend candidates $net
        }
    }
    if {![llength $candidates]} {
        utl::error FLW 102 "no register below clock net $net_name"
    }

    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set gap [expr {2 * $dbu}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set buffer_x [expr {[$box xMin] - $gap - [[$db findMaster $sram_clock_buffer] getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $gap}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "sram_clock_buffer_$buffer_count"]
    incr buffer_count
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set buffer_output [odb::dbNet_create $block "[$buffer getName]_net"]
    $buffer_output setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_output
    $iterm connect $buffer_output

    set ranked {}
    foreach net $candidates {
        lassign [driver_location $net] x y
        lappend ranked [list [expr {abs($x - $buffer_x) + abs($y - $pin_y)}] $net]
    }
    set ranked [lsort -integer -index 0 $ranked]
    [$buffer findITerm A] connect [lindex $ranked 0 1]
    lappend placed [list $iterm $buffer $ranked]
}

# Choice of net
# A pin that arrives early can be mended by buffers in front of its own,
# and one that arrives late cannot, so a net that brings it in late is
# kept only if no other brings it in time. Every net tried is measured,
# the next is predicted from the offset on the current one, and the best
# net measured is kept. All pins are measured and judged before any is
# moved, since a move leaves the nets that it touches without parasitics
# until the next estimate.
proc lateness {arrival mean} {
    set late [expr {$arrival - $mean}]
    return [expr {$late > $::sram_tolerance ? 1000.0 + $late : max(0.0, -$late)}]
}

set sram_tolerance 10.0
set_propagated_clock [all_clocks]
set tried [dict create]
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set moves {}
    foreach entry $placed {
        lassign $entry iterm buffer ranked
        set key [$buffer getName]
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        if {![info exists mean_arrival($clock)]} {
            set mean_arrival($clock) [register_mean_arrival $clock]
        }
        set current [[$buffer findITerm A] getNet]
        set arrival [rise_arrival $pin]
        set score [lateness $arrival $mean_arrival($clock)]
        dict set tried $key $current $score
        if {![info exists best_net($key)] || $score < $best_score($key)} {
            set best_net($key) $current
            set best_score($key) $score
        }
        set offset [expr {$arrival - [rise_arrival [driver_pin $current]]}]
        set next ""
        foreach item $ranked {
            set net [lindex $item 1]
            if {[dict exists $tried $key $net]} continue
            set predicted [lateness [expr {[rise_arrival [driver_pin $net]] + $offset}] $mean_arrival($clock)]
            if {$predicted < $best_score($key) && ($next eq "" || $predicted < $next_score)} {
                set next $net
                set next_score $predicted
            }
        }
        lappend moves $buffer [expr {$next ne "" ? $next : $best_net($key)}]
    }
    foreach {buffer net} $moves {
        set input [$buffer findITerm A]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
        }
    }
}
foreach entry $placed {
    lassign $entry iterm buffer ranked
    set input [$buffer findITerm A]
    if {[$input getNet] ne $best_net([$buffer getName])} {
        $input disconnect
        $input connect $best_net([$buffer getName])
    }
}

# Delay for early pins
# Each pin that still arrives early gets one more buffer in front of its
# own per round.
set delay_count 0
for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set inserted 0
    foreach entry $placed {
        lassign $entry iterm buffer ranked
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        if {$mean_arrival($clock) - [rise_arrival $pin] <= $sram_tolerance} continue
        set input [$buffer findITerm A]
        lassign [$buffer getLocation] x y
        insert_buffer -load_pins [list "[$buffer getName]/A"] \
            -buffer_cell $gate_delay_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_clock_delay_$delay_count -net_name sram_clock_delay_${delay_count}_net
        [$input getNet] setSigType CLOCK
        incr delay_count
        incr inserted
    }
    if {!$inserted} break
}

# Arrivals as built
estimate_parasitics -placement
set macro_report [open $report_dir/4_cts_macro_clocks.txt w]
foreach entry $placed {
    lassign $entry iterm buffer ranked
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set arrival [rise_arrival $pin]
    puts $macro_report [format "%s on %s: %.1f ps at the slow corner, %+.1f ps from the registers' mean" \
        [get_full_name $pin] [$best_net([$buffer getName]) getName] $arrival [expr {$arrival - $mean_arrival($clock)}]]
}
puts $macro_report "$delay_count delay buffers in front of the SRAM clock buffers"
close $macro_report

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Repair against the tree
read_built_constraints
report_stage_timing 4_cts_before_repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set buffers_before [llength [$block getInsts]]
repair_hold
set hold_report [open $report_dir/4_cts_hold_buffers.txt w]
puts $hold_report "hold repair added [expr {[llength [$block getInsts]] - $buffers_before}] cells"
close $hold_report
detailed_placement

# Leaf groups after repair
# Repair and legalization moved groups by up to 22 ps at SS on release
# 2.0's second candidate, after the balancing above had left them within
# 17 ps early and 11 ps late. Up to three more rounds of late gates sized
# up and delay elements added, resized or taken out follow, each on a
# legal placement.
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set groups [leaf_groups]
    set by_clock [dict create]
    set late_gates {}
    dict for {key members} $groups {
        lassign $key clock net_name
        set net [$block findNet $net_name]
        dict set by_clock $clock $net $members
        if {[group_mean $members] - $target($clock) <= $balance_tolerance || [group_element $net] ne ""} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set size [lsearch $gate_sizes [[$driver getMaster] getName]]
        if {$size >= 0 && $size + 1 < [llength $gate_sizes]} {
            lappend late_gates $driver [lindex $gate_sizes [expr {$size + 1}]]
        }
    }
    set changes {0 0 0}
    dict for {clock clock_groups} $by_clock {
        set means [lsort -real [lmap {net members} $clock_groups {group_mean $members}]]
        utl::info FLW 110 [format "after repair, round %d, %s: means %.1f to %.1f ps, target %.1f ps" \
            $round $clock [lindex $means 0] [lindex $means end] $target($clock)]
        set counts [balance_elements $block $clock_groups $target($clock) $balance_tolerance \
            clock_balance balance_count]
        set changes [lmap total $changes count $counts {expr {$total + $count}}]
    }
    foreach {gate master} $late_gates {
        $gate swapMaster [$db findMaster $master]
    }
    lassign $changes swapped removed added
    utl::info FLW 111 "after repair, round $round: [expr {[llength $late_gates] / 2}] late gates sized up, delay elements $added added, $swapped resized, $removed removed"
    if {![llength $late_gates] && !$added && !$swapped && !$removed} break
    global_connect
    detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_tree 4_cts
report_design_area

write_db $build_dir/4_cts.odb
