# Leaf groups of core_clk at one corner, to find the registers that set the skew
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {CHECK_ODB CLOCK_CORNER} {
    if {![info exists ::env($name)]} {
        error "clock_groups: $name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] corner_session.tcl]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
open_corner_session $corner $::env(CHECK_ODB) $spef
set block [ord::get_db_block]

proc rise {pin} {
    return [get_property $pin arrival_max_rise]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Cells from the port to a clock pin, each with its master, place and the
# arrival at its output
proc clock_path {iterm} {
    set steps {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            lappend steps "port [$net getName]"
            break
        }
        set inst [$driver getInst]
        set out [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
        lassign [$inst getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lappend steps [format "%-40s %-22s (%7.1f %7.1f) %7.1f ps" [$inst getName] \
            [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [rise $out]]
        set next "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return [lreverse $steps]
}

set groups [dict create]
foreach pin [all_registers -clock_pins -clock core_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(S?DFF|SDF)} [$master getName]]} continue
    set arrival [rise $pin]
    if {$arrival eq "" || $arrival > 1e20} continue
    dict lappend groups [[$inst findITerm CLK] getNet] [list $inst $arrival]
}
if {![dict size $groups]} {
    error "clock_groups: no core_clk registers with an arrival"
}

set rows {}
set all {}
dict for {net members} $groups {
    set values [lmap member $members {lindex $member 1}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set driver [net_driver $net]
    set driver_name [expr {$driver eq "" ? "-" : [[$driver getInst] getName]}]
    set driver_master [expr {$driver eq "" ? "-" : [[[$driver getInst] getMaster] getName]}]
    lappend rows [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [llength $values] [$net getName] $driver_master $driver_name]
    lappend all {*}$members
}
set rows [lsort -real -index 0 $rows]
set all [lsort -real -index 1 $all]
set means [lmap row $rows {lindex $row 0}]
puts [format "GROUPS core_clk %s: %d groups, %d registers, means %.1f to %.1f ps, registers %.1f to %.1f ps (skew %.1f)" \
    $corner [llength $rows] [llength $all] [lindex $means 0] [lindex $means end] \
    [lindex $all 0 1] [lindex $all end 1] [expr {[lindex $all end 1] - [lindex $all 0 1]}]]

# Means by the driver's kind
set kinds [dict create]
foreach row $rows {
    regsub {_ASAP7.*} [lindex $row 5] {} kind
    dict lappend kinds $kind [lindex $row 0]
}
dict for {kind values} $kinds {
    set sorted [lsort -real $values]
    puts [format "KIND %-12s %4d groups, means %.1f to %.1f ps, median %.1f" $kind [llength $values] \
        [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

# Histogram of group means in 5 ps bins
set low [expr {5 * int(floor([lindex $means 0] / 5.0))}]
foreach mean $means {
    set bin [expr {5 * int(floor($mean / 5.0))}]
    dict incr histogram $bin
}
for {set bin $low} {$bin <= [lindex $means end]} {incr bin 5} {
    set count [expr {[dict exists $histogram $bin] ? [dict get $histogram $bin] : 0}]
    puts [format "BIN %5d ps %4d %s" $bin $count [string repeat # [expr {min($count, 100)}]]]
}

set shown [expr {[info exists ::env(CLOCK_GROUPS_SHOWN)] ? $::env(CLOCK_GROUPS_SHOWN) : 15}]
puts "EARLIEST GROUPS"
foreach row [lrange $rows 0 [expr {$shown - 1}]] {
    puts [format "GROUP mean %6.1f min %6.1f max %6.1f n %3d %-36s %-22s %s" {*}$row]
}
puts "LATEST GROUPS"
foreach row [lrange $rows end-[expr {$shown - 1}] end] {
    puts [format "GROUP mean %6.1f min %6.1f max %6.1f n %3d %-36s %-22s %s" {*}$row]
}
foreach {label entry} [list earliest [lindex $all 0] latest [lindex $all end]] {
    lassign $entry inst arrival
    puts [format "PATH %s register %s at %.1f ps" $label [$inst getName] $arrival]
    foreach step [clock_path [$inst findITerm CLK]] {
        puts "  $step"
    }
}
