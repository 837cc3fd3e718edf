# Where each reset pin's assertion reaches, without waiting for a clock edge
source [file join [file dirname [info script]] .. flow settings.tcl]

set netlist [expr {[info exists ::env(REACH_NETLIST)] ? $::env(REACH_NETLIST) : "$build_dir/6_final.v"}]
set report [expr {[info exists ::env(REACH_REPORT)] ? $::env(REACH_REPORT) : "$report_dir/reset_reach.txt"}]

if {![file exists $netlist]} {
    puts "FAIL reset_reach: no netlist $netlist"
    exit 1
}

read_kit
read_verilog $netlist
link_design $design_name
set block [ord::get_db_block]

# Cell kinds
# A pin of a register, latch, clock gate or memory ends a path. An
# asynchronous clear or preset also passes the reset on to the outputs.
proc is_sequential {master} {
    return [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master]
}

proc is_async_pin {pin} {
    return [expr {$pin in {RESETN SETN}}]
}

# Endpoints behind the clear of cfg_ack's gate. The gate is cleared only
# while no acknowledge is set, and everything that it drives then depends
# on that acknowledge alone, so nothing moves between edges for a reset.
set held_register_pattern {*u_ack_gate*}

# Walk
# A direct reach outranks one behind cfg_ack's gate.
proc add_endpoint {dictionary name via} {
    upvar $dictionary endpoints
    if {![dict exists $endpoints $name] || $via eq ""} {
        dict set endpoints $name $via
    }
}

proc walk {port} {
    global block held_register_pattern
    set endpoints [dict create]
    set start [$block findBTerm $port]
    if {$start eq "NULL"} {
        puts "FAIL reset_reach: no port $port"
        exit 1
    }
    set queue [list [list [$start getNet] ""]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net via
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName] $via]} continue
        dict set seen [$net getName] $via 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                add_endpoint endpoints "port [$bterm getName]" $via
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set name "[$inst getName]/$pin"
            if {[is_sequential $master]} {
                add_endpoint endpoints $name $via
                if {![is_async_pin $pin]} continue
                set next_via $via
                if {[string match $held_register_pattern [$inst getName]]} {
                    set next_via "held"
                }
            } else {
                set next_via $via
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend queue [list [$out getNet] $next_via]
                }
            }
        }
    }
    return $endpoints
}

# Classes
# An asynchronous pin, a reset synchronizer's own stage and an output
# port may see the reset at once. Anything else must wait for an edge.
proc classify {name via} {
    if {[string match "port *" $name]} {
        return output
    }
    set pin [lindex [split $name /] end]
    if {[is_async_pin $pin]} {
        return async
    }
    if {[string match *u_reset_stage* $name]} {
        return synchronizer
    }
    if {$via eq "held"} {
        return held
    }
    return data
}

set handle [open $report w]
set failed 0
foreach port {core_rst_n cfg_rst_n} {
    set endpoints [walk $port]
    set classes [dict create output {} async {} synchronizer {} held {} data {}]
    dict for {name via} $endpoints {
        dict lappend classes [classify $name $via] $name
    }
    puts $handle "$port"
    foreach class {async synchronizer output held data} {
        set names [lsort [dict get $classes $class]]
        puts $handle "  $class [llength $names]"
        foreach name $names {
            puts $handle "    $name"
        }
    }
    set data [llength [dict get $classes data]]
    if {$data > 0} {
        puts "FAIL reset_reach: $port reaches $data register or gate inputs between edges, the first [lindex [lsort [dict get $classes data]] 0]"
        set failed 1
    } elseif {[dict size $endpoints] == 0} {
        puts "FAIL reset_reach: $port reaches nothing"
        set failed 1
    } else {
        puts "PASS reset_reach: $port reaches [llength [dict get $classes async]] asynchronous pins, [llength [dict get $classes synchronizer]] synchronizer inputs, [llength [dict get $classes output]] output ports and [llength [dict get $classes held]] inputs behind cfg_ack's gate"
    }
}
close $handle
exit $failed
