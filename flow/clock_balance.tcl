# Clock balancing by delay elements, for the tree stage and the ECO

# Delay elements
# Delays are in ps at SS, read from the kit's Liberty for 40 ps of input
# slew into 1 fF. In front of a gate an element drives one clock pin, and
# the HB delay cells give the longer delays at less power than a chain of
# buffers. In front of registers it drives up to 16 clock pins and needs a
# 6x buffer.
set gate_delay_cells {
    BUFx2_ASAP7_75t_L 27.9
    HB1xp67_ASAP7_75t_L 31.1
    BUFx2_ASAP7_75t_R 36.7
    HB1xp67_ASAP7_75t_R 41.3
    HB2xp67_ASAP7_75t_L 43.7
    HB3xp67_ASAP7_75t_L 55.5
    HB2xp67_ASAP7_75t_R 56.5
    HB4xp67_ASAP7_75t_L 67.8
    HB3xp67_ASAP7_75t_R 72.3
    HB4xp67_ASAP7_75t_R 89.1
}
set leaf_delay_cells {
    BUFx6f_ASAP7_75t_L 24.5
    BUFx6f_ASAP7_75t_R 32.7
}
# The cap stops at balance_cap_limit, so that one stray late group cannot
# draw every other group up.
set balance_late_cap 10.0
set balance_cap_limit 25.0
set balance_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set balance_min_gain 2.0
set balance_element_patterns {clock_balance_* eco_clock_delay_*}

proc balance_rise {inst pin} {
    return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

proc balance_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc balance_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc is_balance_element {inst} {
    foreach pattern $::balance_element_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# The element in front of a leaf group, if any: the driver of the gate's
# clock net where a gate drives the group, or the driver of the group's
# own net. Spare flops' delay cells count too, but are never taken out.
proc group_element {net} {
    set driver [balance_net_driver $net]
    if {$driver eq ""} {
        return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
        set clock_net [[$driver findITerm CLK] getNet]
        set element [balance_net_driver $clock_net]
        if {$element ne "" && [is_balance_element $element] && [llength [balance_sinks $clock_net]] == 1} {
            return $element
        }
        return ""
    }
    if {[is_balance_element $driver] || [string match spare_clock_* [$driver getName]]} {
        return $driver
    }
    return ""
}

proc element_cells {inst} {
    if {[llength [balance_sinks [[$inst findITerm Y] getNet]]] > 4} {
        return $::leaf_delay_cells
    }
    return $::gate_delay_cells
}

# Measured over nominal delay of the elements in the design, to scale the
# nominal delays of new ones
proc balance_delay_scale {block} {
    set ratios {}
    foreach inst [$block getInsts] {
        if {![is_balance_element $inst]} continue
        set cells [element_cells $inst]
        set master [[$inst getMaster] getName]
        if {![dict exists $cells $master]} continue
        set delay [expr {[balance_rise $inst Y] - [balance_rise $inst A]}]
        lappend ratios [expr {$delay / [dict get $cells $master]}]
    }
    if {![llength $ratios]} {
        return 1.0
    }
    set ratios [lsort -real $ratios]
    return [lindex $ratios [expr {[llength $ratios] / 2}]]
}

# Whether a group moved from offset to after is better for the spread: it
# must come nearer the target, or, where the cap is set by a late group
# that nothing mends, it may land anywhere from the target up to the cap,
# since the spread that counts runs from that group down to the earliest.
proc balance_useful {offset after cap} {
    if {$after > $cap && $after > $offset} {
        return 0
    }
    if {abs($after) < abs($offset) - $::balance_min_gain} {
        return 1
    }
    return [expr {$cap > $::balance_late_cap && $offset < 0 && $after >= 0 && $after <= $cap}]
}

# The element to add for a group at offset (mean minus target, negative
# when early), or "" where none helps
proc choose_new_element {cells offset scale cap} {
    set best ""
    foreach {master delay} $cells {
        set after [expr {$offset + $scale * $delay}]
        if {![balance_useful $offset $after $cap]} continue
        if {$best eq "" || abs($after) < $best_after} {
            set best $master
            set best_after [expr {abs($after)}]
        }
    }
    return $best
}

# For an element in front of a group at offset: another master, "remove",
# or "" to keep it. Each master's delay is predicted from the element's
# own measured delay in proportion to the nominal ones.
proc choose_element_change {inst offset {cap ""}} {
    if {$cap eq ""} {
        set cap $::balance_late_cap
    }
    set cells [element_cells $inst]
    set master [[$inst getMaster] getName]
    set delay [expr {[balance_rise $inst Y] - [balance_rise $inst A]}]
    set nominal [expr {[dict exists $cells $master] ? [dict get $cells $master] : $delay}]
    set scale [expr {$delay / $nominal}]
    set base [expr {$offset - $delay}]
    set options {}
    foreach {candidate candidate_delay} $cells {
        lappend options $candidate [expr {$base + $scale * $candidate_delay}]
    }
    if {[is_balance_element $inst]} {
        lappend options remove $base
    }
    set best ""
    foreach {option after} $options {
        if {$option eq $master || ![balance_useful $offset $after $cap]} continue
        if {$best eq "" || abs($after) < $best_after} {
            set best $option
            set best_after [expr {abs($after)}]
        }
    }
    return $best
}

# A new element at (x, y) in dbu, between the given clock pins and the net
# that drives them
proc add_balance_element {block master_name name load_iterms x y} {
    set master [[ord::get_db] findMaster $master_name]
    set net [[lindex $load_iterms 0] getNet]
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    foreach iterm $load_iterms {
        $iterm disconnect
        $iterm connect $out
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# An element taken out: its loads go back on its input net
proc remove_balance_element {block inst} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [balance_sinks $out] {
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

# One round of element changes over the leaf groups. groups maps a clock
# net to its members {inst arrival}; target is the goal for their means.
# New elements are named after prefix and the global counter named by
# counter_var. Returns the counts of swaps, removals and new elements.
proc balance_elements {block groups target tolerance prefix counter_var} {
    upvar #0 $counter_var counter
    set scale [balance_delay_scale $block]
    # The cap: the latest group that neither an element nor a larger gate
    # can bring in, where that is later than the set cap
    set cap $::balance_late_cap
    dict for {net members} $groups {
        set offset [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] - $target}]
        if {$offset <= $cap} continue
        set element [group_element $net]
        if {$element ne ""} {
            if {[choose_element_change $element $offset] ne ""} continue
        } else {
            set driver [balance_net_driver $net]
            if {$driver ne ""} {
                set size [lsearch $::balance_gate_sizes [[$driver getMaster] getName]]
                if {$size >= 0 && $size + 1 < [llength $::balance_gate_sizes]} continue
            }
        }
        set cap [expr {min(max($cap, $offset), $::balance_cap_limit)}]
    }
    set swaps {}
    set removals {}
    set additions {}
    dict for {net members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set offset [expr {$mean - $target}]
        if {abs($offset) <= $tolerance} continue
        set element [group_element $net]
        if {$element ne ""} {
            set change [choose_element_change $element $offset $cap]
            if {$change eq "remove"} {
                lappend removals $element
            } elseif {$change ne ""} {
                lappend swaps $element $change
            }
            continue
        }
        if {$offset > 0} continue
        set driver [balance_net_driver $net]
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            set loads [list [$driver findITerm CLK]]
            set cells $::gate_delay_cells
            set anchor $driver
        } else {
            set loads [lmap member $members {[lindex $member 0] findITerm CLK}]
            set cells [expr {[llength $loads] > 4 ? $::leaf_delay_cells : $::gate_delay_cells}]
            set anchor [lindex $members 0 0]
        }
        set master [choose_new_element $cells $offset $scale $cap]
        if {$master ne ""} {
            lappend additions $master $loads $anchor
        }
    }
    foreach {inst master} $swaps {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    foreach inst $removals {
        remove_balance_element $block $inst
    }
    foreach {master loads anchor} $additions {
        lassign [$anchor getLocation] x y
        add_balance_element $block $master ${prefix}_$counter $loads $x $y
        incr counter
    }
    utl::info FLW 120 [format "delay elements against %.1f ps: up to %.1f ps late allowed" $target $cap]
    return [list [expr {[llength $swaps] / 2}] [llength $removals] [expr {[llength $additions] / 3}]]
}
