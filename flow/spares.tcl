# Spare cell clusters on a grid of bins, after the rough global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Keep-outs: macros with their halos, and each macro's pin channel
proc pin_channel_width {inst} {
    set hold_master [$::db findMaster $::hold_buffer]
    set hold_area [expr {[spare_microns [$hold_master getWidth]] * [spare_microns [$hold_master getHeight]]}]
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set box [$inst getBBox]
    set edge_length [spare_microns [expr {[$box yMax] - [$box yMin]}]]
    return [expr {max($::min_macro_channel, $inputs * $::hold_buffers_per_input * $hold_area / ($edge_length * $::channel_fill))}]
}

set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    # Pin side: where the macro's signal pins lie
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            incr pin_x $x
            incr pins
        }
    }
    set channel [expr {round([pin_channel_width $inst] * $dbu)}]
    if {$pins && $pin_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
        set x0 [expr {$x0 - $channel}]
    } else {
        set x1 [expr {$x1 + $channel}]
    }
    lappend keep_outs [list $x0 [expr {[$box yMin] - $halo}] $x1 [expr {[$box yMax] + $halo}]]
}

proc in_keep_out {x0 y0 x1 y1} {
    foreach box $::keep_outs {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# Rows, and the fixed cells in each (taps and end caps). Rows are cut
# around the macros, so one height can hold several.
set core [$block getCoreArea]
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set first_row [lindex [$block getRows] 0]
set first_row_box [$first_row getBBox]
set row_height [expr {[$first_row_box yMax] - [$first_row_box yMin]}]
set site [$first_row getSpacing]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Cell area of the rough placement in each bin
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set bin_width [expr {double([$core dx]) / $spare_bins_x}]
set bin_height [expr {double([$core dy]) / $spare_bins_y}]
for {set i 0} {$i < $spare_bins_x} {incr i} {
    for {set j 0} {$j < $spare_bins_y} {incr j} {
        set cell_area($i,$j) 0.0
        set cell_x($i,$j) 0.0
        set cell_y($i,$j) 0.0
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIXED FIRM LOCKED}} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set i [expr {min($spare_bins_x - 1, max(0, int(($cx - $core_x0) / $bin_width)))}]
    set j [expr {min($spare_bins_y - 1, max(0, int(($cy - $core_y0) / $bin_height)))}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area($i,$j) [expr {$cell_area($i,$j) + $area}]
    set cell_x($i,$j) [expr {$cell_x($i,$j) + $area * $cx}]
    set cell_y($i,$j) [expr {$cell_y($i,$j) + $area * $cy}]
}

# Free share of each bin, sampled on a 1 um grid
set bins {}
set total_area 0.0
for {set i 0} {$i < $spare_bins_x} {incr i} {
    for {set j 0} {$j < $spare_bins_y} {incr j} {
        set bx0 [expr {$core_x0 + $i * $bin_width}]
        set by0 [expr {$core_y0 + $j * $bin_height}]
        set free 0
        set samples 0
        for {set x [expr {$bx0 + $dbu / 2}]} {$x < $bx0 + $bin_width} {set x [expr {$x + $dbu}]} {
            for {set y [expr {$by0 + $dbu / 2}]} {$y < $by0 + $bin_height} {set y [expr {$y + $dbu}]} {
                incr samples
                if {![in_keep_out $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
                    incr free
                }
            }
        }
        set share [expr {double($free) / $samples}]
        if {$share < $spare_min_free_share} continue
        lappend bins [list $i $j $share]
        set total_area [expr {$total_area + $cell_area($i,$j)}]
    }
}
if {[llength $bins] > $spare_clusters} {
    utl::error FLW 40 "[llength $bins] bins have room for spares, more than the $spare_clusters clusters"
}

# Clusters to each bin: one each, the rest by cell area, largest
# remainders first
set extra [expr {$spare_clusters - [llength $bins]}]
set given 0
set remainders {}
foreach bin $bins {
    lassign $bin i j share
    set quota [expr {$total_area > 0 ? $extra * $cell_area($i,$j) / $total_area : 0.0}]
    set count($i,$j) [expr {1 + int($quota)}]
    incr given [expr {int($quota)}]
    lappend remainders [list [expr {$quota - int($quota)}] $i $j]
}
foreach item [lrange [lsort -real -decreasing -index 0 $remainders] 0 [expr {$extra - $given - 1}]] {
    lassign $item remainder i j
    incr count($i,$j)
}

# Footprint of a cluster: its rows of masters
set gate_masters {}
foreach {name number} $spare_gate_mix {
    for {set k 0} {$k < $number} {incr k} {
        lappend gate_masters $name
    }
}
set flop_masters [lrepeat $spare_flops_per_cluster $spare_flop]
set cluster_rows [list $gate_masters [concat [list [lindex $spare_tie 0]] $flop_masters]]
proc row_width {masters} {
    set width 0
    foreach name $masters {
        incr width [[$::db findMaster $name] getWidth]
    }
    return [expr {$width + 2 * ([llength $masters] + 1) * $::site}]
}
set footprint_width [tcl::mathfunc::max {*}[lmap masters $cluster_rows {row_width $masters}]]

# The orientation of the row at height y that holds x0 to x1 with no
# keep-out and no other fixed cell in it, or nothing
proc free_span {y x0 x1} {
    if {![dict exists $::row_spans $y]} {
        return ""
    }
    set orient ""
    foreach span [dict get $::row_spans $y] {
        lassign $span rx0 rx1 row_orient
        if {$x0 >= $rx0 && $x1 <= $rx1} {
            set orient $row_orient
        }
    }
    if {$orient eq "" || [in_keep_out $x0 $y $x1 [expr {$y + $::row_height}]]} {
        return ""
    }
    if {[dict exists $::occupied $y]} {
        foreach span [dict get $::occupied $y] {
            lassign $span sx0 sx1
            if {$x0 < $sx1 && $x1 > $sx0} {
                return ""
            }
        }
    }
    return $orient
}

# Nearest place for a cluster to (x, y): the lowest row's height and the
# left edge, searched by rows in order of distance, then sites
proc find_place {x y} {
    set best ""
    set best_distance 1e18
    set levels [llength $::cluster_rows]
    set core_x0 [[$::block getCoreArea] xMin]
    foreach ry $::row_ys {
        set dy [expr {abs($ry - $y)}]
        if {$dy >= $best_distance} continue
        set start [expr {$core_x0 + round(double($x - $::footprint_width / 2 - $core_x0) / $::site) * $::site}]
        for {set step 0} {$step < 12000} {incr step} {
            set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $::site}]
            set x0 [expr {$start + $offset}]
            set dx [expr {abs($x0 + $::footprint_width / 2 - $x)}]
            if {$dx + $dy >= $best_distance} break
            set fits 1
            for {set k 0} {$k < $levels} {incr k} {
                if {[free_span [expr {$ry + $k * $::row_height}] $x0 [expr {$x0 + $::footprint_width}]] eq ""} {
                    set fits 0
                    break
                }
            }
            if {$fits} {
                set best [list $ry $x0]
                set best_distance [expr {$dx + $dy}]
                break
            }
        }
    }
    return $best
}

# Places: each bin's clusters side by side across it, at the height of
# the cell area's centre there, so that a bin's free part is used
set places {}
foreach bin [lsort -integer -index 1 [lsort -integer -index 0 $bins]] {
    lassign $bin i j share
    set bx0 [expr {$core_x0 + $i * $bin_width}]
    set by0 [expr {$core_y0 + $j * $bin_height}]
    set y [expr {$cell_area($i,$j) > 0 ? $cell_y($i,$j) / $cell_area($i,$j) : $by0 + $bin_height / 2}]
    for {set k 0} {$k < $count($i,$j)} {incr k} {
        set x [expr {$bx0 + ($k + 0.5) * $bin_width / $count($i,$j)}]
        lappend places [list $i $j $x $y]
    }
}

# Clusters
# Spare flops are clocked from the core clock's port net, behind no clock
# gate, so that the tree reaches them like any free-running register.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster [lindex $spare_tie 0]]
set tie_pin [lindex $spare_tie 1]
set untouchable {}
set spare_report [open $report_dir/spares.txt w]
set cluster 0
set kinds [dict create]
set spare_area 0.0
foreach place $places {
    lassign $place i j x y
    set found [find_place $x $y]
    if {$found eq ""} {
        utl::error FLW 41 [format "no room for spare cluster %d near (%.2f, %.2f) um" $cluster [spare_microns $x] [spare_microns $y]]
    }
    lassign $found y0 x0
    set tie_net [odb::dbNet_create $block "spare_${cluster}_tie_net"]
    set members {}
    for {set k 0} {$k < [llength $cluster_rows]} {incr k} {
        set row_y [expr {$y0 + $k * $row_height}]
        set orient [free_span $row_y $x0 [expr {$x0 + $footprint_width}]]
        set cursor [expr {$x0 + 2 * $site}]
        set index 0
        foreach name [lindex $cluster_rows $k] {
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                utl::error FLW 42 "no master $name for the spare cells"
            }
            set kind [string tolower [lindex [split $name _] 0]]
            if {$master eq $tie_master} {
                set inst [odb::dbInst_create $block $master "spare_${cluster}_tie"]
                [$inst findITerm $tie_pin] connect $tie_net
            } elseif {$name eq $spare_flop} {
                set inst [odb::dbInst_create $block $master "spare_${cluster}_flop_$index"]
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable_net
                incr index
            } else {
                set inst [odb::dbInst_create $block $master "spare_${cluster}_gate_${index}_$kind"]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                incr index
            }
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            # Flops stay off the dont_touch list, because the tree builder
            # must reach their clock pins
            if {$name ne $spare_flop} {
                lappend untouchable $inst
            }
            set box [$inst getBBox]
            dict lappend occupied $row_y [list [expr {[$box xMin] - 2 * $site}] [expr {[$box xMax] + 2 * $site}]]
            set cursor [expr {[$box xMax] + 2 * $site}]
            dict incr kinds $name
            set spare_area [expr {$spare_area + [spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]
            lappend members [$inst getName]
        }
    }
    lappend untouchable $tie_net
    puts $spare_report [format "cluster %d bin %d,%d at (%.3f, %.3f) um: %s" $cluster $i $j \
        [spare_microns $x0] [spare_microns $y0] [join $members " "]]
    incr cluster
}

# Supplies first, since a dont_touch cell keeps its connections as they are
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}

# Figures
set cells 0
set cell_area_total 0.0
set macro_area_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area_total [expr {$macro_area_total + $area}]
    } else {
        set cell_area_total [expr {$cell_area_total + $area}]
        incr cells
    }
}
set core_area [expr {[spare_microns [$core dx]] * [spare_microns [$core dy]]}]
set spare_cells [tcl::mathop::+ {*}[dict values $kinds]]
puts $spare_report [format "%d clusters in %d bins of %.2f x %.2f um" $cluster [llength $bins] \
    [spare_microns $bin_width] [spare_microns $bin_height]]
dict for {name number} $kinds {
    puts $spare_report "kind $name $number"
}
puts $spare_report [format "spare cells %d of %d cells (%.2f%%), %.2f um2" $spare_cells $cells \
    [expr {100.0 * $spare_cells / $cells}] $spare_area]
puts $spare_report [format "utilization %.2f%% with the spares, %.2f%% without" \
    [expr {100.0 * ($cell_area_total + $macro_area_total) / $core_area}] \
    [expr {100.0 * ($cell_area_total - $spare_area + $macro_area_total) / $core_area}]]
close $spare_report
utl::info FLW 43 [format "placed %d spare cells in %d clusters, %.2f um2" $spare_cells $cluster $spare_area]
