# Vt recovery on the routed design: cells with setup slack to spare move to
# slower, less leaky flavours
source [file join [file dirname [info script]] settings.tcl]
source $root_dir/flow/back.tcl
file mkdir $report_dir

open_stage 5_2_route.odb [concat $corners typical]
read_built_constraints
read_extracted 5_2_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Limits
# The specification allows at most 28% SLVT and asks at least 30% RVT,
# and the shares are checked on the final design. Leakage is the reason for
# them, so recovery goes on past the shares while any cell has slack to
# spare.
#
# A cell is only slowed while the worst setup path through it keeps this
# much slack. A round of swaps stands only if the design's worst setup
# slack stays at its value before recovery (or at zero, if that was met)
# and its total negative slack grows by at most 2% or 10 ps, whichever is
# more. Release 2.0's first pass stopped at 40 rounds with rounds of 100 to
# 200 swaps still standing, and 39.3 uW of leakage against 37.3, so
# recovery may take up to 80.
set slack_floor 40.0
set first_round 2000
set last_round 50
set max_rounds 80

proc flavour {master_name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}

proc is_counted {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        return 0
    }
    return [expr {[flavour [$master getName]] ne ""}]
}

proc vt_mix {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [$::block getInsts] {
        if {[is_counted $inst]} {
            dict incr counts [flavour [[$inst getMaster] getName]]
        }
    }
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    dict set counts total $total
    return $counts
}

proc share {counts vt} {
    return [expr {double([dict get $counts $vt]) / [dict get $counts total]}]
}

# Leakage of the standard cells at the typical corner in uW. The SRAMs'
# leakage is left out, since recovery cannot change it.
proc cell_leakage_uw {} {
    set power [sta::design_power [sta::find_scene typical]]
    return [expr {1e6 * ([lindex $power 2] - [lindex $power 18])}]
}

proc setup_wns {} {
    return [sta::worst_slack -max -scene slow]
}

proc setup_tns {} {
    return [sta::total_negative_slack -max -scene slow]
}

# The next flavour up, or nothing for RVT and for cells that the kit has
# in one footprint only
proc slower_master {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    switch [flavour $name] {
        SL { set next L }
        L { set next R }
        default { return "" }
    }
    set candidate [$::db findMaster [regsub {_(L|SL)$} $name _$next]]
    if {$candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]} {
        return ""
    }
    return $candidate
}

# Cells on the clock network keep their flavour, so that the tree's skew
# stays as built.
proc on_clock_network {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Candidates with their worst setup slack, most slack first
proc candidates {} {
    set found {}
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        if {![is_counted $inst] || [slower_master $inst] eq "" || [on_clock_network $inst]} continue
        set slack 1e30
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        if {$slack >= $::slack_floor && $slack < 1e29} {
            lappend found [list $inst $slack]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}

# Before
set mix_before [vt_mix]
set leakage_before [cell_leakage_uw]
set wns_before [setup_wns]
set wns_limit [expr {min($wns_before, 0.0)}]
set tns_limit [expr {min(1.02 * [setup_tns], [setup_tns] - 10.0)}]
utl::info FLW 401 [format "before: SLVT %.1f%%, RVT %.1f%%, leakage %.1f uW, setup WNS %.1f ps" \
    [expr {100 * [share $mix_before SL]}] [expr {100 * [share $mix_before R]}] $leakage_before $wns_before]

# Rounds
# Each round slows the cells with the most slack by one step. A round that
# costs setup slack is undone and tried again at half the size, one that
# stands lets the next be twice as large, and the cells of a failed round
# at the smallest size keep their flavour.
set round_size $first_round
set kept [dict create]
set swaps 0
set rounds 0
while {$rounds < $max_rounds} {
    set chosen {}
    foreach entry [candidates] {
        if {[llength $chosen] >= $round_size} break
        if {![dict exists $kept [lindex $entry 0]]} {
            lappend chosen $entry
        }
    }
    if {![llength $chosen]} break
    set undo {}
    foreach entry $chosen {
        set inst [lindex $entry 0]
        lappend undo $inst [$inst getMaster]
        $inst swapMaster [slower_master $inst]
    }
    incr rounds
    set wns [setup_wns]
    if {$wns < $wns_limit || [setup_tns] < $tns_limit} {
        foreach {inst master} $undo {
            $inst swapMaster $master
        }
        utl::info FLW 402 [format "round %d: %d swaps cost setup slack (%.1f ps), undone" \
            $rounds [llength $chosen] $wns]
        if {[llength $chosen] > $last_round} {
            set round_size [expr {max($last_round, [llength $chosen] / 2)}]
        } else {
            foreach {inst master} $undo {
                dict set kept $inst 1
            }
        }
        continue
    }
    incr swaps [llength $chosen]
    set round_size [expr {min($first_round, 2 * $round_size)}]
    utl::info FLW 403 [format "round %d: %d swaps, setup WNS %.1f ps" $rounds [llength $chosen] $wns]
}

# After
set mix_after [vt_mix]
set leakage_after [cell_leakage_uw]
set wns_after [setup_wns]
set record [open $report_dir/vt_recover.txt w]
foreach {label mix leakage wns} [list before $mix_before $leakage_before $wns_before \
        after $mix_after $leakage_after $wns_after] {
    puts $record [format "%s cells %d SLVT %d LVT %d RVT %d" $label [dict get $mix total] \
        [dict get $mix SL] [dict get $mix L] [dict get $mix R]]
    puts $record [format "%s slvt_pct %.2f rvt_pct %.2f" $label [expr {100 * [share $mix SL]}] \
        [expr {100 * [share $mix R]}]]
    puts $record [format "%s leakage_tt_uw %.3f" $label $leakage]
    puts $record [format "%s setup_wns_ps %.1f" $label $wns]
}
puts $record "swaps $swaps in $rounds rounds"
close $record
utl::info FLW 404 [format "after: SLVT %.1f%%, RVT %.1f%%, leakage %.1f uW, setup WNS %.1f ps, %d swaps" \
    [expr {100 * [share $mix_after SL]}] [expr {100 * [share $mix_after R]}] $leakage_after $wns_after $swaps]
if {[share $mix_after SL] > 0.28 || [share $mix_after R] < 0.30} {
    utl::warn FLW 405 "the Vt mix misses the specification's shares"
}

report_stage_timing 5_3_vt
write_db $build_dir/5_3_vt.odb
