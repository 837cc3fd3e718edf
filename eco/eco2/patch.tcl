# Functional patch of change 2 on release 2.0's final database, from spare cells
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set start_dir [file normalize $::env(ECO_START_DIR)]
file mkdir $build_dir $report_dir

set_thread_count $num_threads
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sources
# Each is a net of release 2.0's layout, found from a register, the cell
# that drives a register's pin, or a name, or the output of a new gate or
# flop. The flops have only QN, so most sources are their register
# inverted. A source marked 'near' is taken from the net of its buffer
# tree whose loads come nearest to the gate that reads it, so that the
# reset and ACCEPT are not brought across the block from the register
# port's corner. Every load of the tapped net is routed again with it, so
# each load counts as 1 um of distance: a 68-load net of the reset tree
# tapped for its nearest load had one old pin access rerouted to face a
# held via at a corner spacing that the scratch route cannot see.
set eco_sources {
    write_n       {driver accept_enable D A2}
    data_1        {net u_cfg_regs.access_data[1]}
    ctrl_read_n   {net _31508_}
    reset_n       {near driver accept_enable D C}
    accept_n      {near pin u_raster_pipe.accept QN}
    fire          {pin u_raster_pipe.u_merge.u_gate_record.u_icg ENA}
    record_last_n {pin {u_raster_pipe.record[63]} QN}
    last          {pin {u_raster_pipe.record[63]} D}
    valid_old     {pin u_raster_pipe.record_valid D}
    read_old      {pin {bridge_rdata[1]} D}
}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend eco_sources mask_$bit [list pin "u_raster_pipe.record\[$bit\]" D]
}

# New registers on spare scan flops
# Name, the register that it holds in the resynthesized netlist, the
# register whose place the flop is chosen near, and the gate that drives
# its D. Each keeps its place in its scan chain.
set eco_flops {
    skip_empty        skip_empty                             accept_enable              skip_next
    first_after_reset u_raster_pipe.u_merge.first_after_reset {u_raster_pipe.record[63]} first_next
}

# New gates
# Name, kind, inputs by pin, and the registers to stand between where the
# mean place of the inputs' drivers would not serve. A pin left out stays on its cluster's tie
# net, which is low, so an AO22 with B1 and B2 left out is an AND2. A NOR2
# may be taken from an AOI21 and a NAND2 from an OAI21, with A1 and A2 on
# the same net, where that spare lies nearer. The bit reaches the send
# decision, about 180 um from its flop, through a spare buffer halfway,
# since the flop's QN alone gave 417 ps of slew at SS against 320.
set eco_gates {
    {skip_hold   NAND2 {A skip_empty B write_n}}
    {skip_keep   AO22  {A1 skip_hold A2 reset_n}}
    {skip_next_n OAI21 {A1 data_1 A2 write_n B skip_keep}}
    {skip_next   INV   {A skip_next_n}}
    {first_next  OAI21 {A1 first_after_reset A2 fire B reset_n}}
    {read_ctrl   NOR2  {A ctrl_read_n B skip_empty}}
    {read_next   AO22  {A1 read_ctrl A2 read_ctrl B1 read_old B2 read_old}}
    {first_any   NAND2 {A first_after_reset B record_last_n}}
    {skip_far    BUF   {A skip_empty} {accept_enable {u_raster_pipe.record[63]}}}
}

# Send decision
# The record goes on when any of twenty terms is high: the bit clear, ACCEPT
# clear (the register then holds), the first or last record, or a mask bit.
# A tree of NOR2 and NAND2 pairs takes them, and an AO22 gates the old next
# state with it.
set send_terms [list skip_far accept_n first_any last]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend send_terms mask_$bit
}
set level_one {}
foreach {first second} $send_terms {
    set name send_nor_[llength $level_one]
    lappend eco_gates [list $name NOR2 [list A $first B $second] {u_raster_pipe.record[63]}]
    lappend level_one $name
}
set level_two {}
foreach {first second} $level_one {
    set name send_or_[llength $level_two]
    lappend eco_gates [list $name NAND2 [list A $first B $second]]
    lappend level_two $name
}
lassign $level_two or_0 or_1 or_2 or_3 or_4
lappend eco_gates \
    [list send_nor_high_0 NOR2 [list A $or_0 B $or_1]] \
    [list send_nor_high_1 NOR2 [list A $or_2 B $or_3]] \
    {send_low NAND2 {A send_nor_high_0 B send_nor_high_1}} \
    [list valid_next AO22 [list A1 valid_old A2 send_low B1 valid_old B2 $or_4]]

# Changed register inputs: register, pin and the gate that now drives it
set eco_outputs {
    u_raster_pipe.record_valid D valid_next
    {bridge_rdata[1]}          D read_next
}

# The crowded channel
# Release 2.0's metal-only trial left its shorts near x = 147.5 um, so a
# spare there counts as this much farther away.
set channel_x 147.5
set channel_half_width 6.0
set channel_penalty 30.0

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc family {master_name} {
    regexp {^([A-Z0-9]+)x} $master_name -> name
    return $name
}

set report [open $report_dir/eco2_patch.txt w]
proc record {line} {
    puts $line
    puts $::report $line
}

# Instances by register name: synthesis appends the flop's kind after a '$'
set register_insts [dict create]
foreach inst [$block getInsts] {
    dict set register_insts [lindex [split [string map {\\ ""} [$inst getName]] \$] 0] $inst
}
proc register {name} {
    if {![dict exists $::register_insts $name]} {
        utl::error FLW 801 "register $name not found"
    }
    return [dict get $::register_insts $name]
}

proc pin_net {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 802 "[$inst getName] has no connected $pin_name"
    }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 803 "net [$net getName] has no driver"
}

# Buffer tree of a net: every net behind buffers from its root
proc buffer_tree {net} {
    while {1} {
        set driver [net_driver $net]
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] eq "NULL"} break
        set net [[$inst findITerm A] getNet]
    }
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            if {[string match spare_* [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $nets
}

proc load_distance {net x y} {
    set best 1e9
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        lassign [center [$iterm getInst]] load_x load_y
        set best [expr {min($best, abs($load_x - $x) + abs($load_y - $y))}]
    }
    return [list $best $loads]
}

proc source_net {spec} {
    set near 0
    if {[lindex $spec 0] eq "near"} {
        set near 1
        set spec [lrange $spec 1 end]
    }
    switch [lindex $spec 0] {
        pin {
            set net [pin_net [register [lindex $spec 1]] [lindex $spec 2]]
        }
        driver {
            set driver [net_driver [pin_net [register [lindex $spec 1]] [lindex $spec 2]]]
            set net [pin_net [$driver getInst] [lindex $spec 3]]
        }
        net {
            # odb keeps the netlist's escapes before bus brackets
            set net [$::block findNet [string map {\[ \\\[ \] \\\]} [lindex $spec 1]]]
            if {$net eq "NULL"} {
                utl::error FLW 804 "net [lindex $spec 1] not found"
            }
        }
    }
    return [list $net $near]
}

# Source nets, and the checks that tie the named ones to the logic
# they are taken for
set sources [dict create]
dict for {name spec} $eco_sources {
    dict set sources $name [source_net $spec]
}
set write_driver [net_driver [lindex [dict get $sources write_n] 0]]
set ctrl_read_net [lindex [dict get $sources ctrl_read_n] 0]
if {[lsearch -exact [lmap iterm [$ctrl_read_net getITerms] {$iterm getInst}] [$write_driver getInst]] < 0} {
    utl::error FLW 805 "[$ctrl_read_net getName] does not feed the CTRL write decode [[$write_driver getInst] getName]"
}
set data_driver [net_driver [lindex [dict get $sources data_1] 0]]
set data_register_net [pin_net [register {u_cfg_regs.access_data[1]}] QN]
if {[family [[[$data_driver getInst] getMaster] getName]] ne "INV" || [[[$data_driver getInst] findITerm A] getNet] ne $data_register_net} {
    utl::error FLW 806 "u_cfg_regs.access_data\[1\] is not its register's QN inverted"
}

# Free spares
# A spare gate is free while its output drives nothing and its inputs are
# on its tie net. A spare flop is free while its D is on its tie net.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[string match *_flop_* [$inst getName]]} {
            if {$pin eq "D" && ($net eq "NULL" || ![string match spare_*_tie_net [$net getName]])} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_net [$net getName]])} {
            return 0
        }
    }
    return 1
}

set free_spares {}
foreach inst [$block getInsts] {
    if {[string match spare_*_gate_* [$inst getName]] || [string match spare_*_flop_* [$inst getName]]} {
        if {[is_free $inst]} {
            lappend free_spares $inst
        }
    }
}
set free_count [llength $free_spares]

proc nearest_spare {kinds x y} {
    set best ""
    set best_distance 1e9
    foreach inst $::free_spares {
        if {[family [[$inst getMaster] getName]] ni $kinds || [dict exists $::taken $inst]} continue
        lassign [center $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {abs($spare_x - $::channel_x) < $::channel_half_width} {
            set distance [expr {$distance + $::channel_penalty}]
        }
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 807 "no free spare of kind [join $kinds /] left"
    }
    return $best
}

proc mean_place {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    return [list $x $y]
}

# Places of what drives each name: a source net's driver, a flop or a
# gate once chosen
set places [dict create]
dict for {name source} $sources {
    dict set places $name [center [[net_driver [lindex $source 0]] getInst]]
}

# Flops first, near their registers
set taken [dict create]
set flop_spare [dict create]
foreach {name - anchor -} $eco_flops {
    lassign [center [register $anchor]] x y
    set inst [nearest_spare SDFH $x $y]
    dict set taken $inst $name
    dict set flop_spare $name $inst
    dict set places $name [center $inst]
}

# Gates in order, each near the mean place of its inputs' drivers, and
# the gates that drive a register's pin also near that register
set gate_loads [dict create]
foreach {register pin gate} $eco_outputs {
    dict lappend gate_loads $gate [center [register $register]]
}
foreach {name - - gate} $eco_flops {
    dict lappend gate_loads $gate [dict get $places $name]
}
set gate_spare [dict create]
set gate_pins [dict create]
foreach gate $eco_gates {
    lassign $gate name kind inputs anchor
    set points {}
    foreach {pin input} $inputs {
        if {![dict exists $sources $input] || ![lindex [dict get $sources $input] 1]} {
            lappend points [dict get $places $input]
        }
    }
    if {[dict exists $gate_loads $name]} {
        lappend points {*}[dict get $gate_loads $name]
    }
    if {$anchor ne ""} {
        set points [lmap register_name $anchor {center [register $register_name]}]
    }
    lassign [mean_place $points] x y
    set kinds [list $kind]
    if {$kind eq "NOR2"} {
        set kinds {NOR2 AOI21}
    } elseif {$kind eq "NAND2"} {
        set kinds {NAND2 OAI21}
    }
    set inst [nearest_spare $kinds $x $y]
    set spare_kind [family [[$inst getMaster] getName]]
    if {$spare_kind ne $kind} {
        lassign $inputs - first - second
        set inputs [list A1 $first A2 $first B $second]
    }
    dict set taken $inst $name
    dict set gate_spare $name $inst
    dict set gate_pins $name $inputs
    dict set places $name [center $inst]
}

# A near source takes, for each gate that reads it, the net of its tree
# whose loads lie nearest to that gate
set near_nets [dict create]
dict for {name source} $sources {
    lassign $source net near
    if {!$near} continue
    set tree [buffer_tree $net]
    dict for {gate inputs} $gate_pins {
        if {$name ni [dict values $inputs]} continue
        lassign [dict get $places $gate] x y
        set best ""
        set best_cost 1e9
        foreach tree_net $tree {
            lassign [load_distance $tree_net $x $y] distance loads
            if {$distance + $loads < $best_cost} {
                set best $tree_net
                set best_cost [expr {$distance + $loads}]
                set best_distance $distance
                set best_loads $loads
            }
        }
        dict set near_nets $gate,$name $best
        record [format "source %s of %s taken from net %s of %d in its tree (%d loads, the nearest %.1f um away)" \
            $name $gate [$best getName] [llength $tree] $best_loads $best_distance]
    }
}

# Connections
# Spare gates and tie nets are dont_touch, which odb also holds against
# new connections, so it is lifted for each change and set again after.
set changed_nets [dict create]
proc changed {net} {
    if {$net ne "NULL"} {
        dict set ::changed_nets [$net getName] $net
    }
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $touch
        changed $old
    }
    $iterm connect $net
    changed $net
}

set drivers [dict create]
dict for {name source} $sources {
    dict set drivers $name [lindex $source 0]
}
dict for {name inst} $flop_spare {
    dict set drivers $name [pin_net $inst QN]
}
dict for {name inst} $gate_spare {
    set net [odb::dbNet_create $block eco2_$name]
    dict set drivers $name $net
}

dict for {name inst} $gate_spare {
    $inst setDoNotTouch 0
    foreach {pin input} [dict get $gate_pins $name] {
        set net [dict get $drivers $input]
        if {[dict exists $near_nets $name,$input]} {
            set net [dict get $near_nets $name,$input]
        }
        connect_pin $inst $pin $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect [dict get $drivers $name]
        }
    }
    $inst setDoNotTouch 1
}
foreach {name - - gate} $eco_flops {
    connect_pin [dict get $flop_spare $name] D [dict get $drivers $gate]
}
foreach {register pin gate} $eco_outputs {
    connect_pin [register $register] $pin [dict get $drivers $gate]
}

# Wires of every changed net go; the held-net routing puts them back
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Record
record "Functional patch of change 2 on [file normalize $start_dir/6_final.odb]"
record [format "%-20s %-6s %-30s %8s" gate kind spare um]
foreach {name - - -} $eco_flops {
    set inst [dict get $flop_spare $name]
    lassign [center $inst] x y
    record [format "%-20s %-6s %-30s %8s" $name SDFHx1 [$inst getName] "([format %.1f $x], [format %.1f $y])"]
}
foreach gate $eco_gates {
    set name [lindex $gate 0]
    set inst [dict get $gate_spare $name]
    lassign [center $inst] x y
    set far 0.0
    foreach {pin input} [dict get $gate_pins $name] {
        if {[dict exists $near_nets $name,$input]} {
            lassign [center [[net_driver [dict get $near_nets $name,$input]] getInst]] input_x input_y
        } else {
            lassign [dict get $places $input] input_x input_y
        }
        set far [expr {max($far, abs($input_x - $x) + abs($input_y - $y))}]
    }
    record [format "%-20s %-6s %-30s %8.1f" $name [family [[$inst getMaster] getName]] [$inst getName] $far]
}
record "(um: Manhattan distance to the farthest driver of the gate's inputs; flops: their place)"
set clusters [lsort -integer -unique [lmap inst [dict keys $taken] {lindex [split [$inst getName] _] 1}]]
record [format "spares used: %d gates and %d flops of %d free, in clusters %s" \
    [dict size $gate_spare] [dict size $flop_spare] $free_count [join $clusters {, }]]
record [format "nets whose connections change: %d" [dict size $changed_nets]]
close $report

set handle [open $build_dir/eco2_changed_nets.txt w]
puts $handle [join [lsort [dict keys $changed_nets]] \n]
close $handle
set handle [open $build_dir/eco2_flops.txt w]
foreach {name register - -} $eco_flops {
    puts $handle "$register [[dict get $flop_spare $name] getName]"
}
close $handle

write_db $build_dir/7_1_patch.odb
write_def $build_dir/7_1_patch.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/7_1_patch.v
