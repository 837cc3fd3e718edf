# Routing and clock group procedures shared by the ECO stages

# The detailed router can stop with DRT-1231 (a pin without an access
# point), also on a cell that the repair left alone. The wires of every net
# on each cell that it names go, and routing runs again; a cell named a
# second time also moves over by a site, and placement is legalized. Up to
# three retries.
proc access_failures {messages} {
    set block [ord::get_db_block]
    set insts {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 510 "the router names $pin, whose cell is not in the design"
        }
        lappend insts $inst
    }
    return [lsort -unique $insts]
}

proc route_with_access_retry {stage} {
    global report_dir
    set block [ord::get_db_block]
    set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
    set named {}
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1} error]
        set messages [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set insts [access_failures $messages]
        set named_before $named
        if {$insts eq {} || $attempt == 3} {
            utl::error FLW 511 "detailed routing failed after $attempt access retries: $error"
        }
        set places [dict create]
        foreach inst [$block getInsts] {
            dict set places [$inst getName] [$inst getLocation]
        }
        global_route -start_incremental
        set statuses {}
        set nets {}
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            }
            if {[lsearch -exact $named_before $inst] < 0} {
                utl::info FLW 514 "no access point on [$inst getName], its nets are routed again"
                continue
            }
            lassign [$inst getLocation] x y
            set step [expr {($attempt % 2 == 0 ? 1 : -1) * ($attempt / 2 + 1) * $site_width}]
            utl::info FLW 512 "no access point on [$inst getName], moved by [expr {double($step) / [$block getDbUnitsPerMicron]}] um"
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + $step}] $y
            lappend statuses $inst $status
        }
        detailed_placement
        foreach {inst status} $statuses {
            $inst setPlacementStatus $status
        }
        check_placement -verbose
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            }
        }
        set nets [lsort -unique $nets]
        utl::info FLW 513 "rerouting [llength $nets] nets of named and moved cells"
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        set named [lsort -unique [concat $named $insts]]
    }
}

# A net's pins by cell and pin name
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Each cell's master and place, and each net's pins, to find what a round
# touches
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

proc net_snapshot {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    return $nets
}

# Placement of what changed
# Cells that the repair left alone are locked, so that only new and
# resized cells move.
proc place_changed_cells {cells_before} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Wires of every net whose pins changed, moved or were resized go, and
# incremental global routing and the detailed router put them back.
proc reroute_changed_nets {cells_before nets_before stage} {
    set changed_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set inst_name [$inst getName]
                if {![dict exists $cells_before $inst_name] || \
                        [dict get $cells_before $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            lappend changed_nets $net
        }
    }
    utl::info FLW 502 "rerouting [llength $changed_nets] nets"

    foreach net $changed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::report_dir/${stage}_congestion.rpt

    route_with_access_retry $stage
    if {![design_is_routed]} {
        utl::error FLW 503 "some nets are left unrouted after the ECO"
    }
    global_connect
}

# Leaf groups: the registers of each clock net with their arrivals, at
# the slow corner
proc leaf_groups {} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins -clock core_clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e20} continue
        dict lappend groups [[$inst findITerm CLK] getNet] [list $inst $arrival]
    }
    return $groups
}

proc group_mean {members} {
    return [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
}
