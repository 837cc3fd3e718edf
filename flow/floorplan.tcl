# Floorplan of rrm: scan flops, outline, rows and tracks, pins, macros, taps and grid
source [file join [file dirname [info script]] settings.tcl]
file mkdir $report_dir
set_thread_count $num_threads

read_kit
read_db $build_dir/1_synth.odb
read_constraints $root_dir/constraints/func.sdc
require_constrained

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Scan flops
# Every flop but the reset synchronizers' becomes its scan twin. The pins
# D, CLK and QN keep their nets, SE goes to scan_en now, and SI waits for
# the stitching after global placement.
set scan_enable_net [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master -> plain vt]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} continue
    set scan_master [$db findMaster [dict get $scan_swap $plain]_ASAP7_75t_$vt]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
}
utl::info FLW 10 "swapped $swapped flops to scan flops"

# Outline
# The core holds the synthesized cells with their scan flops plus the
# macros at the planned utilization, as a 4:1 rectangle. Its height is a
# multiple of 2.16 um, which is both a row and an M4 track multiple, so
# that macros flush with either edge keep their pins on track.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.054
set height_step 2.16
if {[info exists core_width] && [info exists core_height]} {
    set outline_source "fixed in settings"
} else {
    set core_area_wanted [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [snap [expr {sqrt($core_area_wanted / $aspect_ratio)}] $height_step]
    set core_width [snap [expr {$core_area_wanted / $core_height}] $site_width]
    set outline_source "derived from the netlist"
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $tracks_tcl

set outline_report [open $report_dir/floorplan_outline.txt w]
puts $outline_report "outline $outline_source"
puts $outline_report [format "standard cells with scan flops %.1f um2" $cell_area]
puts $outline_report [format "macros %.1f um2" $macro_area]
puts $outline_report [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $outline_report [format "die %.3f x %.3f um" $die_width $die_height]
puts $outline_report [format "starting utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline_report

# Pins
# Ports are spread evenly along their edge in the order given, each on the
# nearest track of its layer.
proc track_position {value layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set target [expr {round($value * $::dbu)}]
    set best [lindex $positions 0]
    foreach position $positions {
        if {abs($position - $target) < abs($best - $target)} {
            set best $position
        }
    }
    return [microns $best]
}

proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_edge_pins {side ports start end} {
    set count [llength $ports]
    set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
    set index 0
    foreach port $ports {
        set along [expr {$start + $index * $step}]
        switch $side {
            north {
                set layer $::pin_layer_vertical
                set location [list [track_position $along $layer] $::die_height]
            }
            south {
                set layer $::pin_layer_vertical
                set location [list [track_position $along $layer] 0]
            }
            west {
                set layer $::pin_layer_horizontal
                set location [list 0 [track_position $along $layer]]
            }
            east {
                set layer $::pin_layer_horizontal
                set location [list $::die_width [track_position $along $layer]]
            }
        }

        # A pin runs along its track into the die. Laid across an M4 track,
        # the short edges' pins had no access point for the router.
        if {$side in {north south}} {
            set size {0.024 0.24}
        } else {
            set size {0.24 0.024}
        }
        if {[$::block findBTerm $port] eq "NULL"} {
            utl::error FLW 3 "port $port is not in the netlist"
        }
        place_pin -pin_name $port -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

# North: prim_data by field, edge 0 west, the walker's fields with the link
# handshake, clock and reset in the middle, then edges 1 and 2
set walker_bits [bus_bits prim_data 71 113]
set walker_middle [expr {[llength $walker_bits] / 2}]
set north_ports [concat [bus_bits prim_data 0 70] \
    [lrange $walker_bits 0 [expr {$walker_middle - 1}]] \
    {prim_valid core_clk core_rst_n prim_ready} \
    [lrange $walker_bits $walker_middle end] \
    [bus_bits prim_data 114 255]]
set pin_corner_gap 4.0
place_edge_pins north $north_ports $pin_corner_gap [expr {$die_width - $pin_corner_gap}]

# West: the register port
set west_ports [concat {cfg_clk cfg_rst_n cfg_req cfg_write} [bus_bits cfg_addr 0 15] \
    [bus_bits cfg_wdata 0 31] {cfg_ack} [bus_bits cfg_rdata 0 31]]
place_edge_pins west $west_ports $pin_corner_gap [expr {$die_height - $pin_corner_gap}]

# East: test ports, each chain's input beside its output
set east_ports {scan_en scan_mode}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend east_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins east $east_ports $pin_corner_gap [expr {$die_height - $pin_corner_gap}]

# Macros
# Each macro is found by its master. Pins sit on the left edge in R0, so
# MY turns them east. The keep-out around every macro is its halo, and the
# channel on its pin side leaves room for the register under the pins and
# about five hold buffers on every input.
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {first second} {
    return [string compare -nocase [$first getName] [$second getName]]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc pin_channel {inst} {
    set hold_area [microns [microns [expr {[[$::db findMaster $::hold_buffer] getWidth] * [[$::db findMaster $::hold_buffer] getHeight]}]]]
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set edge_length [lindex [macro_size $inst] 1]
    set needed [expr {$inputs * $::hold_buffers_per_input * $hold_area / ($edge_length * $::channel_fill)}]
    return [expr {max($::min_macro_channel, $needed)}]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [expr {round($::macro_halo * $::dbu)}]
    odb::dbBlockage_create $::block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

proc pin_x_center {ports} {
    set sum 0.0
    foreach port $ports {
        set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
        set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    }
    return [expr {$sum / [llength $ports]}]
}

# Primitive buffer banks, flush with the north edge under their own
# 64-bit slices of prim_data. The bank under the walker's fields is the
# middle one. The tables stand beside it on the side away from the die's
# centre, which leaves the centre to the output banks, and the middle bank
# faces the other way. Every other bank faces the walker that reads it.
set banks [macros_of fakeram7_128x64]
set walker_x [pin_x_center $walker_bits]
set die_center [expr {($core_x0 + $core_x1) / 2}]
set tables_west [expr {$walker_x < $die_center}]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set slice 0
foreach bank $banks {
    set center [pin_x_center [bus_bits prim_data [expr {64 * $slice}] [expr {64 * $slice + 63}]]]
    set x [snap [expr {$center - $bank_width / 2}] $site_width]
    if {$walker_x >= $x && $walker_x <= $x + $bank_width} {
        set orientation [expr {$tables_west ? "MY" : "R0"}]
        set middle_bank $bank
        set middle_x0 $x
        set middle_x1 [expr {$x + $bank_width}]
    } else {
        set orientation [expr {$center < $walker_x ? "MY" : "R0"}]
    }
    put_macro $bank $x [expr {$core_y1 - $bank_height}] $orientation
    incr slice
}

# Column and row tables, flush with the north edge, the row table next to
# the middle bank and the column table beyond it. The two face each other
# across the channel between them, where the placer puts the logic of both
# tables' read and write ports. With both facing the middle bank, most of
# the row table's logic still landed on its back side.
lassign [macros_of fakeram7_256x34] column_table row_table
lassign [macro_size $column_table] table_width table_height
set table_step [expr {$table_width + [pin_channel $row_table] + 2 * $macro_halo}]
if {$tables_west} {
    set row_x [snap [expr {$middle_x0 - $table_step}] $site_width]
    set column_x [snap [expr {$row_x - $table_step}] $site_width]
    set column_orientation MY
    set row_orientation R0
    set tables_edge [expr {$row_x + $table_width + $macro_halo}]
} else {
    set row_x [snap [expr {$middle_x1 + $table_step - $table_width}] $site_width]
    set column_x [snap [expr {$row_x + $table_step}] $site_width]
    set column_orientation R0
    set row_orientation MY
    set tables_edge [expr {$row_x - $macro_halo}]
}
put_macro $row_table $row_x [expr {$core_y1 - $table_height}] $row_orientation
put_macro $column_table $column_x [expr {$core_y1 - $table_height}] $column_orientation

# Output banks, flush with the south edge in the middle, facing each other
# across the channel that holds the output registers under the stamp_
# pins. The channel is as wide as the pins. The banks keep clear of the
# tables' columns, since the two stacks would not fit the core height
# together.
set output_banks {}
foreach pattern $output_bank_order {
    foreach inst [macros_of fakeram7_256x32] {
        if {[string match $pattern [$inst getName]]} {
            lappend output_banks $inst
        }
    }
}
set south_ports [concat {stamp_valid stamp_ready} [bus_bits stamp_data 0 63]]
set south_pitch 0.96
set south_span [expr {$south_pitch * ([llength $south_ports] - 1)}]
lassign [macro_size [lindex $output_banks 0]] output_width output_height
set output_channel [expr {max(2 * [pin_channel [lindex $output_banks 0]], $south_span) + 2 * $macro_halo}]
set pair_half [expr {$output_width + $output_channel / 2}]
if {$tables_west} {
    set output_center [expr {max($die_center, $tables_edge + $macro_halo + $pair_half)}]
} else {
    set output_center [expr {min($die_center, $tables_edge - $macro_halo - $pair_half)}]
}
put_macro [lindex $output_banks 0] [snap [expr {$output_center - $pair_half}] $site_width] $core_y0 MY
put_macro [lindex $output_banks 1] [snap [expr {$output_center + $output_channel / 2}] $site_width] $core_y0 R0

# South: the dispatch link between the output banks
place_edge_pins south $south_ports [expr {$output_center - $south_span / 2}] [expr {$output_center + $south_span / 2}]

# Rows and taps
# Rows are cut around each macro by its halo, and every row, short rows
# beside a macro too, gets taps at both ends and along its length.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $root_dir/flow/pdn.tcl

# Macros inside the core
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
        || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        utl::error FLW 5 "macro [$inst getName] lies outside the core"
    }
}

report_design_area
write_db $build_dir/2_floorplan.odb
save_layout $report_dir/2_floorplan.png
