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

# Tree
# A tree of 12x buffers in LVT, with the clock routed on M4 and above.
# Leaves are clustered so that each buffer drives a local group of flops.
# The tree's nets get no non-default rule, since timing repair after a
# tree built with one stopped on ODB-0445.
set tree_buffer BUFx12f_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
set_routing_layers -clock [join $clock_layers -] -signal [join $signal_layers -]
repair_clock_inverters
clock_tree_synthesis -buf_list $tree_buffer -root_buf $root_buffer \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -apply_ndr none

# Gated branches balanced
# The builder gives each clock gate a subtree of its own and balances them
# only coarsely, which left the mean arrivals of the gated groups 80 to
# 100 ps apart at the slow corner. Each group whose mean arrival lies more
# than 10 ps before the latest group's gets one more buffer after its gate
# per round, and each buffer adds about 17 ps. The ungated registers take
# no buffer and stay where the builder put them.
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

proc branch_means {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(S?DFF|SDF)} [$master getName]]} continue
        set gate [gate_of $inst]
        set key [expr {$gate eq "" ? "" : [$gate getName]}]
        foreach clock [get_property $pin clocks] {
            dict lappend arrivals [list [get_name $clock] $key] [get_property $pin arrival_max_rise]
        }
    }
    set means [dict create]
    dict for {key values} $arrivals {
        dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

set delay_buffer BUFx12f_ASAP7_75t_L
set balance_tolerance 10.0
set balance_count 0
set_propagated_clock [all_clocks]
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set means [branch_means]
    if {$round == 0} {
        dict for {key mean} $means {
            set clock [lindex $key 0]
            if {![info exists latest($clock)] || $mean > $latest($clock)} {
                set latest($clock) $mean
            }
        }
    }
    set inserted 0
    set widest 0.0
    dict for {key mean} $means {
        lassign $key clock gate_name
        set widest [expr {max($widest, $latest($clock) - $mean)}]
        if {$gate_name eq "" || $latest($clock) - $mean <= $balance_tolerance} continue
        set gate [$block findInst $gate_name]
        lassign [$gate getLocation] x y
        insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell $delay_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_balance_$balance_count -net_name clock_balance_${balance_count}_net
        [[$gate findITerm GCLK] getNet] setSigType CLOCK
        incr balance_count
        incr inserted
    }
    utl::info FLW 103 [format "balancing round %d: groups up to %.1f ps before the latest, %d buffers added" \
        $round $widest $inserted]
    if {!$inserted} break
}

# SRAM clock pins back on the register tree
# Each SRAM clock pin loads 25 fF, which would slow the leaf that it joins,
# so it gets a buffer of its own beside the pin. That buffer's input joins
# a net of the register tree below the original clock net, and delay
# buffers in front of it bring the pin to within 10 ps of the mean arrival
# at the registers of its clock. Only nets that lead to registers are
# tried, so the builder's separate tree for clock gates is left out, and
# only the tree's own buffers are followed, so a pin stays behind the same
# clock gate as before.
#
# Estimating parasitics takes seconds at this size, so it is not done for
# every candidate. Each buffer starts on its nearest net, the pin's arrival
# is taken as a fixed offset from the arrival at its net's driver, and
# each candidate is judged by its own driver's arrival plus that offset.
proc register_tree_nets {net} {
    set found {}
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(S?DFF|SDF)} $master]} {
            set drives_register 1
        }
        if {![string match "BUF*" $master]} continue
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

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

proc rise_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Buffers beside the pins, each on its nearest net first
set sram_clock_buffer BUFx6f_ASAP7_75t_L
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
            -buffer_cell $delay_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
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
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_tree 4_cts
report_design_area

write_db $build_dir/4_cts.odb
