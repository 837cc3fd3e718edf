# Power estimate of one stage at the bench's workload, for design exploration
source [file join [file dirname [info script]] settings.tcl]
source $root_dir/flow/back.tcl

set stage $::env(POWER_STAGE)
set power_dir $build_dir/power/$stage
set step $::env(POWER_STEP)

if {![file exists $build_dir/$stage.odb]} {
    utl::error FLW 701 "no stage database $build_dir/$stage.odb"
}

# Netlist without the physical-only cells
if {$step eq "netlist"} {
    read_db $build_dir/$stage.odb
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $power_dir/netlist.v
    exit
}
if {$step ne "power"} {
    utl::error FLW 702 "POWER_STEP must be netlist or power, not $step"
}

# Activity
# The dump runs from the start of the simulation, so its duration is set
# here to the window, and the run must have ended at the window's end.
# Packages of the bench follow the bench in the dump as scopes of their
# own, which the reader does not take, so only the first scope is kept.
set window [open $build_dir/power/window.txt]
lassign [read $window] from_ns to_ns
close $window
set window_ps [expr {round(($to_ns - $from_ns) * 1000)}]
set source [open $power_dir/activity.saif]
set target [open $power_dir/window.saif w]
set duration ""
set timescale ""
set scopes 0
while {[gets $source line] >= 0} {
    regexp {^\(TIMESCALE (.*)\)$} $line -> timescale
    if {[regexp {^\(DURATION ([0-9]+)\)$} $line -> duration]} {
        set line "(DURATION $window_ps)"
    }
    if {[regexp {^ \(INSTANCE (\S+)} $line -> scope]} {
        incr scopes
        if {$scopes == 1 && $scope ne "power_dump"} {
            utl::error FLW 703 "$power_dir/activity.saif begins with $scope, not power_dump"
        }
        if {$scopes > 1} {
            puts $target ")"
            break
        }
    }
    puts $target $line
}
close $source
close $target
if {$duration eq "" || $timescale ne "1ps" || !$scopes} {
    utl::error FLW 704 "$power_dir/activity.saif lacks its DURATION, a TIMESCALE of 1ps or the power_dump scope"
}
if {abs($duration - $to_ns * 1000) > 1000} {
    utl::error FLW 705 "the dump lasts to $duration ps, not to the window's end at $to_ns ns"
}

# SRAM models for activity
# The power engine takes activity only at pins that its propagation
# reaches, and it crosses no clocked arc of a macro, whose model has no
# register. So the copies read here time the read data from the chip
# enable as a combinational arc, which carries no clock, and the dump's
# activity then stands at the SRAM outputs and at what they drive.
set macro_libs [lmap lib $macro_libs {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set count [regsub -all {related_pin : "clk" ;(\s*)timing_type : rising_edge;} $text \
        {related_pin : "ce_in" ;\1timing_type : combinational;} text]
    if {$count != 1} {
        utl::error FLW 711 "$lib has $count clocked output arcs, where one was expected"
    }
    set copy $power_dir/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    set copy
}]

# Stage at the typical corner
open_stage $stage.odb typical
set stage_number [lindex [split $stage _] 0]
if {$stage_number >= 4} {
    set ::clock_tree_built 1
    read_constraints $root_dir/constraints/func.sdc
    set_propagated_clock [all_clocks]
} else {
    set ::clock_tree_built 0
    read_constraints $root_dir/constraints/func.sdc
}

# Parasitics
# Extracted for a stage that has its SPEF beside it, from the global
# routes kept in the database from 5_1_grt on, and placement estimates
# before that.
set spef $build_dir/$stage.spef
if {$stage eq "6_final" && ![file exists $spef]} {
    utl::error FLW 706 "6_final needs its extraction $spef"
}
if {[file exists $spef]} {
    set parasitics "extracted, $spef"
    utl::teeStringBegin
    read_spef $spef
    set messages [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) (ORD|STA|EST)-[0-9]+\]} $messages]} {
        utl::error FLW 707 "$spef does not fit the stage's database"
    }
} elseif {$stage_number >= 5} {
    set parasitics "global routing"
    estimate_parasitics -global_routing
} else {
    set parasitics "placement estimate"
    estimate_parasitics -placement
}

utl::teeStringBegin
read_saif -scope power_dump/bench/dut $power_dir/window.saif
set messages [utl::teeStringEnd]
if {![regexp {Annotated ([0-9]+) pin activities} $messages -> annotated] || $annotated == 0} {
    utl::error FLW 708 "read_saif annotated no pins from $power_dir/window.saif"
}

# Power of each instance
set table [open $power_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set origins [dict create]
set unannotated [open $power_dir/unannotated.txt w]
set total {0.0 0.0 0.0 0.0}
set instances 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[string match FILLER* $cell] || [string match DECAP* $cell] || [string match TAPCELL* $cell]} continue
    if {[$inst liberty_cell] eq "NULL"} {
        utl::error FLW 709 "[get_full_name $inst] of $cell has no Liberty at the typical corner"
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
    set total [lmap sum $total part $power {expr {$sum + $part}}]
    incr instances
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin ni {saif user vcd}} {
            puts $unannotated "[get_full_name $pin] $origin"
        }
    }
}
close $table
close $unannotated

# Units of the cells whose names carry none
# Synthesis names most combinational cells by number, and the flow names
# its buffers by step. Such a cell takes the unit of the net that it
# drives where that net keeps an RTL name, or else the unit that most of
# its loads belong to, followed through other such cells.
source $root_dir/scripts/power_breakdown.tcl
set unit_memo [dict create]
proc unit_of_instance {inst} {
    set name [$inst getName]
    if {[dict exists $::unit_memo $name]} {
        return [dict get $::unit_memo $name]
    }
    dict set ::unit_memo $name {"" none}
    set unit [unit_of_name $name]
    if {$unit ne ""} {
        dict set ::unit_memo $name [list $unit name]
        return [list $unit name]
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    foreach net $outputs {
        set unit [unit_of_name [$net getName]]
        if {$unit ne ""} {
            dict set ::unit_memo $name [list $unit net]
            return [list $unit net]
        }
    }
    set votes [dict create]
    foreach net $outputs {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [lindex [unit_of_instance [$iterm getInst]] 0]
            if {$load ne ""} {
                dict incr votes $load
            }
        }
        if {[llength [$net getBTerms]]} {
            dict incr votes "(ports)"
        }
    }
    set result {"" none}
    if {[dict size $votes]} {
        set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
        set result [list [lindex $ranked 0] fanout]
    }
    dict set ::unit_memo $name $result
    return $result
}

interp recursionlimit {} 100000
set units [open $power_dir/units.tsv w]
puts $units "instance\tunit\trule"
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} continue
    lassign [unit_of_instance $inst] unit rule
    if {$rule ne "name"} {
        puts $units [join [list [string map {\\ {}} [$inst getName]] $unit $rule] \t]
    }
}
close $units

# Summary
set pins [tcl::mathop::+ {*}[dict values $origins]]
set annotated_pins 0
foreach origin {saif user vcd} {
    if {[dict exists $origins $origin]} {
        incr annotated_pins [dict get $origins $origin]
    }
}
if {$annotated_pins == 0} {
    utl::error FLW 710 "no instance pin took its activity from the dump"
}
set summary [open $power_dir/summary.txt w]
foreach channel [list stdout $summary] {
    puts $channel "Power estimate of $stage at the typical corner (not sign-off)"
    puts $channel [format "window %.1f to %.1f ns, parasitics from %s" $from_ns $to_ns $parasitics]
    puts $channel [format "%d instances, %.3f mW: internal %.3f, switching %.3f, leakage %.4f" $instances \
        [expr {[lindex $total 3] * 1e3}] [expr {[lindex $total 0] * 1e3}] [expr {[lindex $total 1] * 1e3}] \
        [expr {[lindex $total 2] * 1e3}]]
    puts $channel [format "%d of %d instance pins annotated from the dump, %.2f%% unannotated" \
        $annotated_pins $pins [expr {100.0 * ($pins - $annotated_pins) / $pins}]]
    dict for {origin count} $origins {
        puts $channel [format "  %-12s %7d pins" $origin $count]
    }
}
close $summary
