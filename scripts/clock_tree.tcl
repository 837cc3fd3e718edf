# Clock skew and insertion delay of the final design at SS, TT and FF, each
# corner in a session of its own
source [file join [file dirname [info script]] .. flow settings.tcl]

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/6_final.spef"}]

# Budget
# Skew is the spread of the registers' latest clock arrivals, and insertion
# the latest arrival, both on the rising edge. The core clock's skew is
# held to 5% of its period, the share that sign-off allows between port
# registers and their mean on this kit. Its insertion is held to 45% of
# the period, which the top's tree must match at the block's clock pin.
set skew_limit_ps [expr {0.05 * $clock_period_ps}]
set insertion_limit_ps [expr {0.45 * $clock_period_ps}]

# Parent: one session for each corner
if {![info exists ::env(CLOCK_CORNER)]} {
    set failures 0
    file mkdir $report_dir
    set report [open $report_dir/clock_tree.txt w]
    foreach corner {slow typical fast} {
        if {[catch {exec env CLOCK_CORNER=$corner CHECK_ODB=$odb CHECK_SPEF=$spef \
                openroad -no_init -no_splash -exit -threads $num_threads [info script] 2>@ stderr} output]} {
            puts "FAIL clock_tree: the $corner session failed: [lindex [split $output \n] end]"
            exit 1
        }
        set measured 0
        foreach line [split $output \n] {
            if {[regexp {^(CLOCK|MACRO) } $line]} {
                puts $line
                puts $report $line
            }
            if {[regexp {^CLOCK core_clk (\S+) skew ([0-9.-]+) ps insertion ([0-9.-]+) ps} $line -> name skew insertion]} {
                incr measured
                if {$skew > $skew_limit_ps} {
                    puts [format "FAIL clock_tree: core_clk at %s, skew %.1f ps (limit %.1f)" $name $skew $skew_limit_ps]
                    incr failures
                }
                if {$insertion > $insertion_limit_ps} {
                    puts [format "FAIL clock_tree: core_clk at %s, insertion %.1f ps (limit %.1f)" \
                        $name $insertion $insertion_limit_ps]
                    incr failures
                }
            }
        }
        if {$measured != 1} {
            puts "FAIL clock_tree: the $corner session gave no clock arrivals of core_clk registers"
            incr failures
        }
    }
    close $report
    if {$failures} {
        exit 1
    }
    puts [format "PASS clock_tree: core_clk skew within %.1f ps and insertion within %.1f ps at SS, TT and FF" \
        $skew_limit_ps $insertion_limit_ps]
    exit 0
}

# Child: the corner named by CLOCK_CORNER
set corner $::env(CLOCK_CORNER)
if {![file exists $spef]} {
    error "no parasitics in $spef"
}
source [file join [file dirname [info script]] corner_session.tcl]
open_corner_session $corner $odb $spef

# Register clock pins by clock, and the SRAMs' clock pins apart
set arrivals [dict create]
set macro_arrivals {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} continue
    if {[$master isBlock]} {
        lappend macro_arrivals [list [$inst getName] $arrival]
        continue
    }
    if {![regexp {^(S?DFF|SDF)} [$master getName]]} continue
    foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] $arrival
    }
}

foreach clock [dict keys $arrivals] {
    set values [dict get $arrivals $clock]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "CLOCK %s %s skew %.1f ps insertion %.1f ps mean %.1f ps registers %d" \
        $clock $corner [expr {$high - $low}] $high $mean [llength $values]]
}
foreach entry $macro_arrivals {
    lassign $entry name arrival
    puts [format "MACRO %s %s clock %.1f ps" $name $corner $arrival]
}
