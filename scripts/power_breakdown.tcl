# Power of a layout by kind of cell and by unit, from a per-instance table

# Kinds of cell
# Each rule is a cell pattern and a name pattern, tried in order, and the
# first that matches gives the kind. The names are those that the flow's
# steps give the cells that they add.
set kind_rules {
    sram        {fakeram*}  {.*}                                   "cell fakeram*"
    clock_gate  {ICG*}      {.*}                                   "cell ICG* (RTL gates and their copies from flow/cts.tcl)"
    flop        {DFF* SDF* DHL* DLL*} {.*}                         "cell DFF*, SDF*, DHL*, DLL*"
    clock_tree  {*}  {^(clkbuf_|clkload|clkinv|delaybuf_|clock_balance_|sram_clock_buffer_|sram_clock_delay_|eco_clock_delay_)} \
        "name clkbuf_*, clkload*, clkinv*, delaybuf_* (clock_tree_synthesis), clock_balance_*, sram_clock_buffer_*, sram_clock_delay_* (flow/cts.tcl), eco_clock_delay_* (flow/eco.tcl)"
    hold        {*}  {^hold[0-9]+$}                                "name holdN (repair_timing -hold)"
    port_buffer {*}  {^(input|output)[0-9]+$}                      "name inputN, outputN (buffer_ports in flow/place.tcl)"
    place_repair {*} {^place[0-9]+$}                               "name placeN (repair in timing-driven global placement)"
    design_repair {*} {^(wire|max_cap|load_slew|fanout)[0-9]+$|^scan_mode_buffer$} \
        "name wireN, max_capN, load_slewN, fanoutN (repair_design), scan_mode_buffer (flow/eco.tcl)"
    timing_repair {*} {^(rebuffer|clone)[0-9]+$|^split[0-9]*$} "name rebufferN, cloneN, split (repair_timing -setup)"
    combinational {*} {.*}                                         "every other cell"
}

set kind_titles {
    sram          "SRAM macros"
    clock_tree    "clock tree buffers and inverters"
    clock_gate    "clock gates"
    flop          "flops"
    hold          "hold buffers"
    port_buffer   "repair/timing buffers: port buffers"
    place_repair  "repair/timing buffers: placement repair"
    design_repair "repair/timing buffers: repair_design"
    timing_repair "repair/timing buffers: repair_timing"
    combinational "other combinational"
}

# Sign-off's split: clock cells (ICG and clock tree), flops, macros, the rest
array set split_of {
    sram macro clock_tree clock clock_gate clock flop sequential hold combinational port_buffer combinational
    place_repair combinational design_repair combinational timing_repair combinational combinational combinational
}

proc kind_of {instance cell} {
    foreach {kind cells names rule} $::kind_rules {
        set cell_matches 0
        foreach pattern $cells {
            if {[string match $pattern $cell]} {
                set cell_matches 1
                break
            }
        }
        if {$cell_matches && [regexp $names $instance]} {
            return $kind
        }
    }
}

# Units
# The top's own units are its u_ instances. The raster pipe is split into
# its units, and each edge's g_edge[k] into its rederive and stamp_eval.
# Registers of the top and of the raster pipe themselves keep those names.
# Most combinational cells carry no unit in their names, so a units table
# from make stage-power (instance, unit, rule), one for each layout, comes
# first where it is given, and the instance name decides the rest.
proc unit_of_name {instance} {
    set instance [string map {\\ {}} $instance]
    set parts [split $instance .]
    set first [lindex $parts 0]
    if {[string match u_* $first] && [llength $parts] > 1} {
        if {$first ne "u_raster_pipe"} {
            return $first
        }
        set second [lindex $parts 1]
        if {[string match g_* $second] && [llength $parts] > 3 && [string match u_* [lindex $parts 2]]} {
            return "$first.$second.[lindex $parts 2]"
        }
        if {[string match u_* $second] && [llength $parts] > 2} {
            return "$first.$second"
        }
        return "$first (own registers)"
    }
    if {[string match {*$_*} $instance] && [llength $parts] == 1} {
        return "rrm (own registers)"
    }
    return ""
}

# Sign-off adds power.macro_mw of the limits to each SRAM's own power
set limits_file [file join [file dirname [info script]] .. signoff rrm.limits.toml]
set macro_mw [dict create]
if {[file readable $limits_file]} {
    set channel [open $limits_file]
    set limits_text [read $channel]
    close $channel
    if {[regexp {\nmacro_mw\s*=\s*\{([^\}]*)\}} $limits_text -> entries]} {
        foreach entry [split $entries ,] {
            if {[regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry -> master milliwatts]} {
                dict set macro_mw $master $milliwatts
            }
        }
    }
}

proc macro_estimate {sums} {
    if {![dict size $::macro_mw]} {
        return ""
    }
    set added 0.0
    dict for {master count} [dict get $sums macro_count] {
        if {![dict exists $::macro_mw $master]} {
            return ""
        }
        set added [expr {$added + $count * [dict get $::macro_mw $master]}]
    }
    return $added
}

proc read_table {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set channel [open $path]
    set header [gets $channel]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        close $channel
        error "$path does not have the columns instance, cell, internal_w, switching_w, leakage_w, total_w"
    }
    set rows {}
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            close $channel
            error "$path has a row of [llength $fields] fields: $line"
        }
        foreach value [lrange $fields 2 5] {
            if {![string is double -strict $value]} {
                close $channel
                error "$path has a value that is not a number: $line"
            }
        }
        lappend rows $fields
    }
    close $channel
    if {![llength $rows]} {
        error "$path has no instances"
    }
    return $rows
}

proc read_units {paths} {
    set units [dict create]
    foreach path $paths {
        if {![file readable $path]} {
            error "cannot read $path"
        }
        set channel [open $path]
        if {[gets $channel] ne "instance\tunit\trule"} {
            close $channel
            error "$path does not have the columns instance, unit, rule"
        }
        while {[gets $channel line] >= 0} {
            lassign [split $line \t] instance unit rule
            dict set units $instance [list $unit $rule]
        }
        close $channel
    }
    return $units
}

# Sums in mW by kind, by split, by unit and by the rule that gave the unit
proc summarize {rows units} {
    set sums [dict create]
    set macro_count [dict create]
    set unplaced {}
    foreach row $rows {
        lassign $row instance cell internal switching leakage total
        set kind [kind_of $instance $cell]
        set unit [unit_of_name $instance]
        set unit_rule name
        if {$unit eq "" && [dict exists $units $instance]} {
            lassign [dict get $units $instance] unit unit_rule
        }
        if {$unit eq ""} {
            set unit "(no unit)"
            set unit_rule none
            lappend unplaced [list $instance $cell [expr {$total * 1e3}]]
        }
        if {$kind eq "sram"} {
            dict incr macro_count $cell
        }
        set milliwatts [lmap value [list $internal $switching $leakage $total] {expr {$value * 1e3}}]
        foreach key [list [list kind $kind] [list split $::split_of($kind)] [list unit $unit] [list rule $unit_rule] \
                [list all total] [list unit_kind $unit $kind]] {
            if {![dict exists $sums $key]} {
                dict set sums $key {0.0 0.0 0.0 0.0 0}
            }
            dict set sums $key [concat [lmap sum [lrange [dict get $sums $key] 0 3] part $milliwatts {expr {$sum + $part}}] \
                [expr {[lindex [dict get $sums $key] 4] + 1}]]
        }
    }
    dict set sums macro_count $macro_count
    dict set sums unplaced [lsort -real -decreasing -index 2 $unplaced]
    return $sums
}

proc sum_of {sums key} {
    if {[dict exists $sums $key]} {
        return [dict get $sums $key]
    }
    return {0.0 0.0 0.0 0.0 0}
}

proc keys_of {sums type} {
    set found {}
    foreach key [dict keys $sums] {
        if {[lindex $key 0] eq $type} {
            lappend found [lindex $key 1]
        }
    }
    return $found
}

proc print_single {sums} {
    lassign [sum_of $sums {all total}] internal switching leakage total count
    puts [format "Total %.3f mW over %d instances (internal %.3f, switching %.3f, leakage %.4f mW)" \
        $total $count $internal $switching $leakage]
    puts ""
    puts [format "%-42s %7s %9s %9s %9s %9s %6s" "Kind of cell" cells internal switching leakage total share]
    foreach {kind title} $::kind_titles {
        lassign [sum_of $sums [list kind $kind]] internal switching leakage kind_total count
        puts [format "%-42s %7d %9.3f %9.3f %9.4f %9.3f %5.1f%%" $title $count $internal $switching $leakage \
            $kind_total [expr {100.0 * $kind_total / $total}]]
    }
    puts ""
    puts "Rules, first match wins:"
    foreach {kind cells names rule} $::kind_rules {
        puts [format "  %-42s %s" [dict get $::kind_titles $kind] $rule]
    }
    puts ""
    puts [format "%-42s %7s %9s" "Split as sign-off groups it" cells total]
    foreach split {macro clock sequential combinational} {
        lassign [sum_of $sums [list split $split]] internal switching leakage split_total count
        puts [format "%-42s %7d %9.3f" $split $count $split_total]
    }
    lassign [sum_of $sums {split macro}] - - - macro_total
    puts [format "%-42s %7d %9.3f" "standard cells (all but macro)" [expr {$count - [lindex [sum_of $sums {split macro}] 4]}] \
        [expr {$total - $macro_total}]]
    puts "  clock is clock gates and clock tree cells by the rules above, sequential the flops."
    set added [macro_estimate $sums]
    if {$added ne ""} {
        lassign [sum_of $sums {split macro}] - - - macro_total
        puts [format "  macro with the limits' power.macro_mw added: %.3f mW, total %.3f mW" \
            [expr {$macro_total + $added}] [expr {$total + $added}]]
    }
    puts ""
    puts [format "%-42s %7s %9s %9s %9s %9s %9s" "Unit" cells sram clock flops other total]
    foreach unit [lsort [keys_of $sums unit]] {
        lassign [sum_of $sums [list unit $unit]] internal switching leakage unit_total count
        set sram [lindex [sum_of $sums [list unit_kind $unit sram]] 3]
        set clock [expr {[lindex [sum_of $sums [list unit_kind $unit clock_tree]] 3] + [lindex [sum_of $sums [list unit_kind $unit clock_gate]] 3]}]
        set flops [lindex [sum_of $sums [list unit_kind $unit flop]] 3]
        set other [expr {$unit_total - $sram - $clock - $flops}]
        puts [format "%-42s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $unit $count $sram $clock $flops $other $unit_total]
    }
    puts ""
    puts "Units given by:"
    foreach {rule text} {
        name "the instance's own name"
        net "the name of the net that the instance drives (units table)"
        fanout "the units of the cells that the instance drives (units table)"
        none "nothing: no unit in the name and none in the units table"
    } {
        lassign [sum_of $sums [list rule $rule]] internal switching leakage rule_total count
        puts [format "  %-8s %7d cells %9.3f mW  %s" $rule $count $rule_total $text]
    }
    set unplaced [dict get $sums unplaced]
    if {[llength $unplaced]} {
        puts ""
        puts "Cells without a unit, highest power first:"
        foreach entry [lrange $unplaced 0 19] {
            lassign $entry instance cell milliwatts
            puts [format "  %-40s %-26s %9.4f mW" $instance $cell $milliwatts]
        }
        if {[llength $unplaced] > 20} {
            puts "  and [expr {[llength $unplaced] - 20}] more"
        }
    }
}

proc print_compare {before after} {
    lassign [sum_of $before {all total}] - - - before_total before_count
    lassign [sum_of $after {all total}] - - - after_total after_count
    puts [format "Total %.3f mW (%d instances) before, %.3f mW (%d instances) after, %+.3f mW (%+.1f%%)" \
        $before_total $before_count $after_total $after_count [expr {$after_total - $before_total}] \
        [expr {100.0 * ($after_total - $before_total) / $before_total}]]
    puts ""
    puts [format "%-42s %9s %9s %9s %7s" "Kind of cell" before after change cells]
    foreach {kind title} $::kind_titles {
        set old [sum_of $before [list kind $kind]]
        set new [sum_of $after [list kind $kind]]
        puts [format "%-42s %9.3f %9.3f %+9.3f %+7d" $title [lindex $old 3] [lindex $new 3] \
            [expr {[lindex $new 3] - [lindex $old 3]}] [expr {[lindex $new 4] - [lindex $old 4]}]]
    }
    puts ""
    puts [format "%-42s %9s %9s %9s" "Split as sign-off groups it" before after change]
    foreach split {macro clock sequential combinational} {
        set old [lindex [sum_of $before [list split $split]] 3]
        set new [lindex [sum_of $after [list split $split]] 3]
        puts [format "%-42s %9.3f %9.3f %+9.3f" $split $old $new [expr {$new - $old}]]
    }
    set old [expr {$before_total - [lindex [sum_of $before {split macro}] 3]}]
    set new [expr {$after_total - [lindex [sum_of $after {split macro}] 3]}]
    puts [format "%-42s %9.3f %9.3f %+9.3f (%+.1f%%)" "standard cells (all but macro)" $old $new [expr {$new - $old}] \
        [expr {100.0 * ($new - $old) / $old}]]
    puts ""
    puts [format "%-42s %9s %9s %9s %7s" "Unit" before after change cells]
    foreach unit [lsort -unique [concat [keys_of $before unit] [keys_of $after unit]]] {
        set old [sum_of $before [list unit $unit]]
        set new [sum_of $after [list unit $unit]]
        puts [format "%-42s %9.3f %9.3f %+9.3f %+7d" $unit [lindex $old 3] [lindex $new 3] \
            [expr {[lindex $new 3] - [lindex $old 3]}] [expr {[lindex $new 4] - [lindex $old 4]}]]
    }
    puts ""
    puts "Kinds and units follow the rules that a single table prints."
}

# Command line, unless the file is sourced for its procedures
if {[file tail [info script]] ne [file tail $::argv0]} {
    return
}

set usage "usage: tclsh scripts/power_breakdown.tcl ?-units UNITS.tsv? INSTANCES.tsv | ?-units UNITS.tsv ...? -compare BEFORE.tsv AFTER.tsv"
set units_files {}
set compare 0
set tables {}
for {set i 0} {$i < $argc} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -units { lappend units_files [lindex $argv [incr i]] }
        -compare { set compare 1 }
        default { lappend tables $word }
    }
}
if {($compare && [llength $tables] != 2) || (!$compare && [llength $tables] != 1)} {
    puts stderr $usage
    exit 2
}

if {[catch {
    set units [read_units $units_files]
    if {$compare} {
        print_compare [summarize [read_table [lindex $tables 0]] $units] [summarize [read_table [lindex $tables 1]] $units]
    } else {
        print_single [summarize [read_table [lindex $tables 0]] $units]
    }
} message]} {
    puts stderr "power_breakdown: $message"
    exit 1
}
