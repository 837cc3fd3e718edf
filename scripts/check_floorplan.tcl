# Holds a placed rrm to the floorplan and scan targets and to the flow's settings
source [file join [file dirname [info script]] .. flow settings.tcl]

read_kit
read_db $::env(CHECK_ODB)
read_constraints $root_dir/constraints/func.sdc
if {[info exists ::env(CHECK_SPOIL)]} {
    source $::env(CHECK_SPOIL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc verdict {item ok detail} {
    incr ::checks
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc port_box {name} {
    return [box_microns [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]]
}

proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc x_range {ports} {
    set low 1e9
    set high -1e9
    foreach port $ports {
        lassign [port_box $port] x0 y0 x1 y1
        set low [expr {min($low, ($x0 + $x1) / 2)}]
        set high [expr {max($high, ($x0 + $x1) / 2)}]
    }
    return [list $low $high]
}

lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Outline
# The starting utilization counts the synthesized netlist with every flop
# but the reset synchronizers' as its scan twin, plus the macros.
set synth_area 0.0
set netlist [open $build_dir/1_synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\($} $line -> master_name inst_name]} continue
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} continue
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern $inst_name]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            set master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
        }
    }
    set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $netlist
set start_utilization [expr {$synth_area / ($core_width * $core_height)}]
verdict utilization [expr {abs($start_utilization - $core_utilization) <= 0.01}] \
    [format "starting utilization %.1f%%, planned %.1f%%" [expr {100 * $start_utilization}] [expr {100 * $core_utilization}]]
# Integration reserves the die's outline, so the die is held to 4:1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio - $aspect_ratio) / $aspect_ratio <= 0.005}] \
    [format "die %.3f x %.3f um, %.3f:1, long edges north and south" $die_width $die_height $ratio]

# Pin sides
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [port_box $name] x0 y0 x1 y1
    if {$y1 >= $die_y1 - 0.01} {
        set side north
    } elseif {$y0 <= $die_y0 + 0.01} {
        set side south
    } elseif {$x0 <= $die_x0 + 0.01} {
        set side west
    } else {
        set side east
    }
    switch -glob $name {
        prim_* - core_* { set wanted north }
        stamp_* { set wanted south }
        cfg_* { set wanted west }
        scan_* { set wanted east }
        default { set wanted none }
    }
    if {$side ne $wanted} {
        lappend sides "$name on $side, wanted $wanted"
    }
}
verdict pin_side [expr {[llength $sides] == 0}] \
    [expr {[llength $sides] ? [join [lrange $sides 0 4] ", "] : "every port on its edge"}]

# prim_data fields, west to east: edge 0, walker fields with clock and
# reset, edge 1, edge 2
set fields [list [bus_bits prim_data 0 70] [bus_bits prim_data 71 113] \
    [bus_bits prim_data 114 184] [bus_bits prim_data 185 255]]
set ordered 1
set previous_high -1e9
foreach field $fields {
    lassign [x_range $field] low high
    if {$low <= $previous_high} {
        set ordered 0
    }
    set previous_high $high
}
lassign [x_range [lindex $fields 1]] walker_low walker_high
lassign [x_range {core_clk core_rst_n}] clock_low clock_high
verdict pin_fields [expr {$ordered && $clock_low >= $walker_low && $clock_high <= $walker_high}] \
    "prim_data fields in order west to east, clock and reset among the walker's fields"
lassign [x_range [concat {stamp_valid stamp_ready} [bus_bits stamp_data 0 63]]] stamp_low stamp_high
set third [expr {($die_x1 - $die_x0) / 3}]
verdict pin_middle [expr {$stamp_low >= $die_x0 + $third && $stamp_high <= $die_x1 - $third}] \
    [format "stamp_ pins from %.1f to %.1f um, middle third %.1f to %.1f um" $stamp_low $stamp_high [expr {$die_x0 + $third}] [expr {$die_x1 - $third}]]

# Routing layers
# The flow's signal layers must match the limits' top layer, ports must
# lie on signal layers, and the supply pins on the top supply layer.
set limits [open $root_dir/signoff/rrm.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set layer_faults {}
if {[lindex $signal_layers end] ne $top_layer} {
    lappend layer_faults "flow's top signal layer [lindex $signal_layers end], limit $top_layer"
}
if {$supply_pin_layer ne $top_supply_layer} {
    lappend layer_faults "supply pins on $supply_pin_layer, limit $top_supply_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $top_supply_layer} {
                    lappend layer_faults "[$bterm getName] on $layer"
                }
            } elseif {[[$box getTechLayer] getRoutingLevel] > $top_number} {
                lappend layer_faults "[$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_number} {
                lappend layer_faults "[$net getName] wired on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}
verdict routing_layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] ", "] : "signals up to $top_layer, supply pins on $top_supply_layer"}]

# Macros
# Each macro lies inside the core, on the grid, flush where the plan puts
# it, and overlaps no other macro with its halo.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
# A macro is on the grid when it starts on a placement site and its M4
# pins lie on the M4 tracks.
set first_row [lindex [$block getRows] 0]
set site_origin [lindex [$first_row getOrigin] 0]
set site_step [[$first_row getSite] getWidth]
set tracks [[$block findTrackGrid [$tech findLayer $pin_layer_horizontal]] getGridY]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set macro_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [box_microns $box] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend macro_faults "[$inst getName] outside the core"
    }
    if {([$box xMin] - $site_origin) % $site_step} {
        lappend macro_faults "[$inst getName] off the site grid"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer shape
            if {[$layer getName] ne $pin_layer_horizontal} continue
            set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {($center - $track_origin) % $track_pitch} {
                lappend macro_faults "[$inst getName] pin [[$iterm getMTerm] getName] off the $pin_layer_horizontal tracks"
                break
            }
        }
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend macro_faults "[$inst getName] not fixed"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_microns [$other getBBox]] u0 v0 u1 v1
        if {$u0 < $x1 + $macro_halo && $u1 > $x0 - $macro_halo && $v0 < $y1 + $macro_halo && $v1 > $y0 - $macro_halo} {
            lappend macro_faults "[$inst getName] within its halo of [$other getName]"
        }
    }
}
verdict macro_legal [expr {[llength $macro_faults] == 0}] \
    [expr {[llength $macro_faults] ? [join [lrange $macro_faults 0 3] ", "] : "[llength $macros] macros inside the core, on the site grid with pins on track, apart"}]

set place_faults {}
foreach inst [macros_of fakeram7_128x64] {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {abs($y1 - $core_y1) > 0.01} {
        lappend place_faults "[$inst getName] not flush north"
    }
}
foreach inst [macros_of fakeram7_256x32] {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {abs($y0 - $core_y0) > 0.01} {
        lappend place_faults "[$inst getName] not flush south"
    }
    foreach table [macros_of fakeram7_256x34] {
        lassign [box_microns [$table getBBox]] u0 v0 u1 v1
        if {$u0 < $x1 && $u1 > $x0} {
            lappend place_faults "[$inst getName] shares columns with [$table getName]"
        }
    }
}
set middle_banks 0
foreach inst [macros_of fakeram7_128x64] {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set center [expr {($x0 + $x1) / 2}]
    set under 0
    foreach slice {0 1 2 3} {
        lassign [x_range [bus_bits prim_data [expr {64 * $slice}] [expr {64 * $slice + 63}]]] low high
        if {$center >= $low && $center <= $high} {
            incr under
        }
    }
    if {!$under} {
        lappend place_faults "[$inst getName] under no 64-bit slice of prim_data"
    }
}
verdict macro_places [expr {[llength $place_faults] == 0}] \
    [expr {[llength $place_faults] ? [join [lrange $place_faults 0 3] ", "] : "buffer banks flush north under their slices, output banks flush south clear of the tables"}]

# Orientation
# The pins are on the left edge in R0 and MX and on the right in MY and
# R180. At least two fifths of the cells on the macro's nets must lie on
# its pin side, which passes a macro whose cells sit evenly on both sides.
set facing_faults {}
foreach inst $macros {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set center [expr {($x0 + $x1) / 2}]
    set east 0
    set west 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
            lassign [$cell getLocation] x y
            if {[microns $x] > $center} {
                incr east
            } else {
                incr west
            }
        }
    }
    set facing [expr {5 * ($pins_east ? $east : $west) >= 2 * ($east + $west)}]
    if {!$facing} {
        lappend facing_faults "[$inst getName] [$inst getOrient] faces away from $east cells east and $west west"
    }
}
verdict orientation [expr {[llength $facing_faults] == 0}] \
    [expr {[llength $facing_faults] ? [join [lrange $facing_faults 0 2] ", "] : "every macro's pins face at least two fifths of its cells"}]

# Keep-outs
# No row reaches into a macro's halo, and once the cells are legal no
# cell's centre lies there. A global placement still lets cells overlap
# fixed blocks, so its cells are judged only after legalization.
set intruders {}
foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] x0 y0 x1 y1
    foreach macro $macros {
        lassign [box_microns [$macro getBBox]] u0 v0 u1 v1
        if {$x0 < $u1 + $macro_halo - 0.001 && $x1 > $u0 - $macro_halo + 0.001
            && $y0 < $v1 + $macro_halo - 0.001 && $y1 > $v0 - $macro_halo + 0.001} {
            lappend intruders "row [$row getName] by [$macro getName]"
        }
    }
}
set row [lindex [$block getRows] 0]
set row_origin [$row getOrigin]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {($x - [lindex $row_origin 0]) % $site_width || ($y - [lindex $row_origin 1]) % $row_height} {
        set legal 0
        break
    }
}
if {$legal} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        foreach macro $macros {
            lassign [box_microns [$macro getBBox]] u0 v0 u1 v1
            if {$x > $u0 - $macro_halo && $x < $u1 + $macro_halo && $y > $v0 - $macro_halo && $y < $v1 + $macro_halo} {
                lappend intruders "[$inst getName] at [format %.1f,%.1f $x $y] by [$macro getName]"
            }
        }
    }
}
verdict keep_out [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] intrusions, first [lindex $intruders 0]" : "no row[expr {$legal ? " and no legal cell" : ""}] in a macro's halo[expr {$legal ? "" : ", cells not legal yet"}]"}]

# Scan chains
# Each chain is traced from scan_in through buffers, SI and QN to scan_out.
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set output [lindex [lsearch -all -inline -not [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : ""}}] {}] 0]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[loads_through_buffers [$output getNet]]
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

set clock_of {}
foreach clock {core_clk cfg_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set clock_of [sta::sta_to_db_inst $cell] $clock
    }
}
set crossing {}
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[string match */D [get_full_name [$path pin]]]} {
            dict set crossing [sta::sta_to_db_inst [[$path pin] instance]] 1
        }
    }
}

set chain_faults {}
set stitched {}
set core_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set wanted [expr {$chain == 0 ? "cfg_clk" : "core_clk"}]
    while {1} {
        set scan_inputs {}
        set port_reached 0
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set port_reached 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend scan_inputs $load
            }
        }
        if {$port_reached && [llength $scan_inputs] == 0} break
        if {[llength $scan_inputs] != 1} {
            lappend chain_faults "chain $chain breaks after $length flops"
            break
        }
        set inst [[lindex $scan_inputs 0] getInst]
        if {[dict exists $stitched $inst]} {
            lappend chain_faults "chain $chain loops at [$inst getName]"
            break
        }
        dict set stitched $inst $chain
        if {![dict exists $clock_of $inst] || [dict get $clock_of $inst] ne $wanted} {
            lappend chain_faults "chain $chain holds [$inst getName] of another clock"
        }
        set scan_enable [[$inst findITerm SE] getNet]
        if {$scan_enable eq "NULL"} {
            lappend chain_faults "[$inst getName] has no scan enable"
        }
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {$last ne "" && [dict exists $crossing $last]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$chain > 0} {
        lappend core_lengths $length
    }
    puts "chain $chain: $length flops"
}
set unchained 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $stitched $inst]} {
        incr unchained
    }
    if {[string match DFFHQN* $master]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            lappend chain_faults "[$inst getName] was never made a scan flop"
        }
    }
}
if {$unchained} {
    lappend chain_faults "$unchained scan flops on no chain"
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
# Balanced means within one percent, since each first synchronizer stage
# drags the flop it feeds into its own chain.
if {$longest - $shortest > max(2, 0.01 * $longest)} {
    lappend chain_faults "core chains from $shortest to $longest flops"
}
verdict scan_chain [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] ", "] : "$scan_chains chains, core chains of $shortest to $longest flops"}]

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures of $checks floorplan checks failed"
if {$failures} {
    exit 1
}
