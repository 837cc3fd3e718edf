# Scan chains stitched by location after global placement
# SDFH has only QN, so every chain inverts at each flop, and the shift test
# allows for it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_flops_of {clock_name} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Serpentine order: bands of about ten rows from north to south, west to
# east in one band and back in the next
proc serpentine {flops} {
    set band_height [expr {int(2.7 * $::dbu)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {-($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# The single flop that a register feeds, or nothing
proc next_stage {cell} {
    set loads {}
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set load [sta::sta_to_db_inst [$pin instance]]
        if {$load ni $loads} {
            lappend loads $load
        }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

# First synchronizer stages
# Every register that captures a path from the other clock is found by
# query. A chain never ends on one, and one that feeds a single flop is
# followed by that flop in its chain, so that it drives nothing else.
set first_stages {}
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![string match */D [get_full_name [$path pin]]]} continue
        set cell [[$path pin] instance]
        set inst [sta::sta_to_db_inst $cell]
        if {[lsearch -exact $first_stages $inst] < 0} {
            lappend first_stages $inst [next_stage $cell]
        }
    }
}

# Chains
set chains [list [serpentine [scan_flops_of cfg_clk]]]
set core_flops {}
foreach inst [scan_flops_of core_clk] {
    lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
}
set core_order {}
foreach item [lsort -integer -index 0 $core_flops] {
    lappend core_order [lindex $item 1]
}

# Each follower goes into its first stage's strip before the strips are cut,
# so that keeping the pair together later moves no flop between chains.
foreach {stage follower} $first_stages {
    if {$follower eq "" || [lsearch -exact $core_order $follower] < 0 || [lsearch -exact $core_order $stage] < 0} continue
    set core_order [lsearch -all -inline -not -exact $core_order $follower]
    set core_order [linsert $core_order [expr {[lsearch -exact $core_order $stage] + 1}] $follower]
}
set pair_starts {}
foreach {stage follower} $first_stages {
    if {$follower ne ""} {
        lappend pair_starts $stage
    }
}

set core_count [llength $core_order]
set core_chains [expr {$scan_chains - 1}]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
    if {$chain < $core_chains - 1 && [lindex $core_order $last] in $pair_starts} {
        incr last
    }
    lappend chains [serpentine [lrange $core_order $first $last]]
    set first [expr {$last + 1}]
}

foreach {stage follower} $first_stages {
    set stitched [join $chains]
    if {$follower ne "" && [lsearch -exact $stitched $follower] < 0} {
        set follower ""
    }
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set order [lindex $chains $chain]
        if {$follower ne ""} {
            set order [lsearch -all -inline -not -exact $order $follower]
        }
        set index [lsearch -exact $order $stage]
        if {$index >= 0 && $follower ne ""} {
            set order [linsert $order [expr {$index + 1}] $follower]
        } elseif {$index >= 0 && $index == [llength $order] - 1} {
            set order [linsert [lrange $order 0 end-1] end-1 $stage]
        }
        lset chains $chain $order
    }
}

# Scan output
# The RTL ties each scan_out low. The tie is taken off at the cell that it
# drives on the way to the port, and that input joins the chain's last QN.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc connect_scan_out {port_name net} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set load $bterm
    set current [$bterm getNet]
    while {1} {
        set driver [driver_of $current]
        if {$driver eq ""} {
            utl::error FLW 20 "$port_name has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            break
        }
        if {![string match BUF* $master]} {
            utl::error FLW 21 "$port_name is driven by $master, not by a tie"
        }
        set load [$inst findITerm A]
        set current [$load getNet]
    }
    $load disconnect
    $load connect $net
    if {[llength [$current getITerms]] == 1 && [llength [$current getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $current
    }
}

# Stitching
set chain_report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }
    connect_scan_out "scan_out\[$chain\]" $previous
    puts $chain_report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $chain_report
utl::info FLW 22 "stitched [llength $chains] scan chains"
