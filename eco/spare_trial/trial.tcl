# Metal-only trial: a LAST flag cone rebuilt from spare gates on a copy of the final database
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $root_dir/flow/back.tcl
file mkdir $report_dir
set started [clock seconds]

# Register
# sample_last is tile_last AND a column compare AND a row compare
# (rtl/stamp_step.sv), 27 cells over 25 register outputs. It is the one
# flag cone with logic of its own: read_last's cone is mostly the walker's
# shared next-tile search, and the other six are a single inverter each.
set trial_register u_raster_pipe.sample_last

# Sources
# Name, instance and output pin. The scan flops have only QN, so every
# source is its register inverted, which leaves each compare unchanged.
set trial_sources [dict create tile_n {u_raster_pipe.u_step.tile_last QN}]
foreach bit {0 1 2 3 4 5} {
    dict set trial_sources column_$bit [list "u_raster_pipe.u_step.stamp_column\[$bit\]" QN]
    dict set trial_sources last_column_$bit [list "u_raster_pipe.u_step.last_column\[$bit\]" QN]
    dict set trial_sources row_$bit [list "u_raster_pipe.u_step.stamp_row\[$bit\]" QN]
    dict set trial_sources last_row_$bit [list "u_raster_pipe.u_step.last_row\[$bit\]" QN]
}

# stamp_column[0]'s QN also starts the tile_busy path, 15 ps from its
# limit at SS, and a first trial that loaded the QN pin itself left that
# path at -10.6 ps. A source named here is taken instead from the output
# of a buffer that the pin drives, the nearest one to the register, which
# carries the same value and drives the extra load more easily. The buffer
# is found in the database, since repair names it differently in each
# build.
set trial_buffered_sources {column_0}

# New cone
# Gates in order of evaluation: name, kind and inputs by pin. A pin left
# out stays on its cluster's tie net, which is low. A cluster holds one
# XOR2, so the bit pairs go in threes: one to the XOR2, one to a NOR2 and
# AOI21 (XOR), one to a NAND2 and OAI21 (XNOR), and a three then needs
# the gates of a single cluster. An AO22 with B1 and B2 tied low is an AND2.
set trial_gates {}
set group 0
foreach {first second third} {column_0 column_1 column_2 column_3 column_4 column_5 row_0 row_1 row_2 row_3 row_4 row_5} {
    lappend trial_gates \
        [list differ_$first XOR2 [list A $first B last_$first]] \
        [list nor_$second NOR2 [list A $second B last_$second]] \
        [list differ_$second AOI21 [list A1 $second A2 last_$second B nor_$second]] \
        [list nand_$third NAND2 [list A $third B last_$third]] \
        [list equal_$third OAI21 [list A1 $third A2 last_$third B nand_$third]] \
        [list equal_pair_$group NOR2 [list A differ_$first B differ_$second]] \
        [list unequal_$group NAND2 [list A equal_pair_$group B equal_$third]] \
        [list equal_$group INV [list A unequal_$group]]
    incr group
}
lappend trial_gates \
    {tile INV {A tile_n}} \
    {equal_low AO22 {A1 equal_0 A2 equal_1}} \
    {equal_high AO22 {A1 equal_2 A2 equal_3}} \
    {equal_all AO22 {A1 equal_low A2 equal_high}} \
    {last AO22 {A1 equal_all A2 tile}}
set trial_output last

# Spares by gate name; every gate not named here takes the nearest free
# spare of its kind to its inputs
set trial_spares [dict create]

open_stage 6_final.odb slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/trial.txt w]
proc record {line} {
    puts $line
    puts $::report $line
}

proc family {master_name} {
    regexp {^([A-Z0-9]+)x} $master_name -> name
    return $name
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Instances by RTL name: synthesis appends a flop's kind after a '$'
set register_insts [dict create]
foreach inst [$block getInsts] {
    dict set register_insts [lindex [split [string map {\\ ""} [$inst getName]] \$] 0] $inst
}
proc register {name} {
    if {![dict exists $::register_insts $name]} {
        utl::error FLW 701 "instance $name not found"
    }
    return [dict get $::register_insts $name]
}
set register_inst [register $trial_register]
set data_pin [$register_inst findITerm D]
set old_data_net [$data_pin getNet]

# Timing before
read_built_constraints
read_extracted 6_final.odb
set data_pin_name "[$register_inst getName]/D"
set worst_before [sta::worst_slack -max -scene slow]
set path_before [lindex [find_timing_paths -to [sta::find_pin $data_pin_name] -path_delay max] 0]
set slack_before [get_property $path_before slack]
report_checks -path_delay max -to [sta::find_pin $data_pin_name] -fields {slew cap fanout} -digits 1 \
    > $report_dir/trial_before.txt

# Cells and fill before, to show afterwards that only wires changed
proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
proc cell_places {fill} {
    set places {}
    foreach inst [$::block getInsts] {
        if {[is_fill $inst] != $fill} continue
        set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {!$fill} {
            set place [linsert $place 0 [$inst getName]]
        }
        lappend places $place
    }
    return [lsort $places]
}
set cells_before [cell_places 0]
set fill_before [cell_places 1]

# Spare choice
# Each gate in order takes the nearest free spare of its kind to the mean
# place of what drives its inputs, and the output gate also counts the
# register. A spare is free while its output drives nothing and its inputs
# are on a tie net.
set free_spares {}
foreach inst [$block getInsts] {
    if {![string match spare_*_gate_* [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set free 0
        } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_net [$net getName]])} {
            set free 0
        }
    }
    if {$free} {
        lappend free_spares $inst
    }
}

set drivers [dict create]
dict for {name source} $trial_sources {
    lassign $source register_name pin_name
    set iterm [[register $register_name] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 702 "source $name: $register_name has no connected $pin_name"
    }
    set net [$iterm getNet]
    set place [center [register $register_name]]
    if {$name in $trial_buffered_sources} {
        set buffer ""
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            if {[string match spare_* [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lassign [center $inst] x y
            set length [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
            if {$buffer eq "" || $length < $buffer_length} {
                set buffer $inst
                set buffer_length $length
            }
        }
        if {$buffer eq ""} {
            utl::error FLW 705 "source $name: $register_name/$pin_name drives no buffer"
        }
        set net [[$buffer findITerm Y] getNet]
        set place [center $buffer]
        record "source $name taken from [$buffer getName] behind $register_name/$pin_name"
    }
    dict set drivers $name [list $net $place]
}

set chosen [dict create]
foreach gate $trial_gates {
    lassign $gate name kind inputs
    set points [lmap {pin input} $inputs {lindex [dict get $drivers $input] 1}]
    if {$name eq $trial_output} {
        lappend points [center $register_inst]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best ""
    if {[dict exists $trial_spares $name]} {
        set best [$block findInst [dict get $trial_spares $name]]
    } else {
        set best_distance 1e9
        foreach inst $free_spares {
            if {[family [[$inst getMaster] getName]] ne $kind || [dict exists $chosen $inst]} continue
            lassign [center $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best eq "" || $best eq "NULL" || $best ni $free_spares} {
        utl::error FLW 703 "no free $kind spare for gate $name"
    }
    dict set chosen $best $name
    dict set gate_spare $name $best
    dict set drivers $name [list "" [center $best]]
}

# Routing opened for changes
# The fill comes out first, and incremental global routing follows every
# connection made from here on.
remove_fillers
set_route_layers
global_route -start_incremental

# Connections
# Spare gates and tie nets are dont_touch, which odb also holds against
# new connections, so it is lifted for the change and set again after.
foreach gate $trial_gates {
    set name [lindex $gate 0]
    dict set drivers $name [lreplace [dict get $drivers $name] 0 0 [odb::dbNet_create $block spare_trial_$name]]
}
set changed_nets [list $old_data_net]
foreach gate $trial_gates {
    lassign $gate name kind inputs
    set inst [dict get $gate_spare $name]
    $inst setDoNotTouch 0
    foreach {pin input} $inputs {
        set iterm [$inst findITerm $pin]
        set tie_net [$iterm getNet]
        $tie_net setDoNotTouch 0
        $iterm disconnect
        $tie_net setDoNotTouch 1
        set net [lindex [dict get $drivers $input] 0]
        $iterm connect $net
        lappend changed_nets $tie_net $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect [lindex [dict get $drivers $name] 0]
        }
    }
    $inst setDoNotTouch 1
}
$data_pin disconnect
set new_data_net [lindex [dict get $drivers $trial_output] 0]
$data_pin connect $new_data_net
set changed_nets [lsort -unique [concat $changed_nets [lmap gate $trial_gates {lindex [dict get $drivers [lindex $gate 0]] 0}]]]

# Equivalence
# Both cones are written as Verilog from the cells' Liberty functions, the
# old one from its output net, which now drives nothing, and the new one
# from the D pin. Yosys then proves the miter of the two unsatisfiable,
# which covers every combination of the source values.
proc cone_verilog {net} {
    set lines {}
    set inputs {}
    set seen {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$net getName] in $seen} continue
        lappend seen [$net getName]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set master [expr {$driver eq "" ? "" : [[$driver getInst] getMaster]}]
        if {$master eq "" || [$master isBlock] || [regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
            lappend inputs [verilog_name $net]
            continue
        }
        set function [[[sta::find_liberty_cell [$master getName]] find_liberty_port [[$driver getMTerm] getName]] function]
        set expression [string map {! ~ * & + |} $function]
        foreach iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
            regsub -all "\\m[[$iterm getMTerm] getName]\\M" $expression [verilog_name [$iterm getNet]] expression
            lappend pending [$iterm getNet]
        }
        if {$expression eq "0" || $expression eq "1"} {
            set expression "1'b$expression"
        }
        lappend lines "  assign [verilog_name $net] = $expression;"
    }
    return [list $inputs $lines]
}

proc verilog_name {net} {
    if {![dict exists $::verilog_names [$net getName]]} {
        dict set ::verilog_names [$net getName] n[dict size $::verilog_names]
    }
    return [dict get $::verilog_names [$net getName]]
}

set verilog_names [dict create]
lassign [cone_verilog $old_data_net] old_inputs old_lines
lassign [cone_verilog $new_data_net] new_inputs new_lines
set old_inputs [lsort -unique $old_inputs]
set new_inputs [lsort -unique $new_inputs]
set all_inputs [lsort -unique [concat $old_inputs $new_inputs]]
set verilog [open $build_dir/trial_cones.v w]
foreach {module output lines} [list old_cone [verilog_name $old_data_net] $old_lines new_cone [verilog_name $new_data_net] $new_lines] {
    puts $verilog "module $module ([join [concat $all_inputs [list out]] {, }]);"
    puts $verilog "  input [join $all_inputs {, }];"
    puts $verilog "  output out;"
    set wires [lsearch -all -inline -not -exact [lmap line $lines {lindex $line 1}] $output]
    if {[llength $wires]} {
        puts $verilog "  wire [join $wires {, }];"
    }
    puts $verilog "  wire $output;"
    puts $verilog [join $lines \n]
    puts $verilog "  assign out = $output;"
    puts $verilog "endmodule"
}
close $verilog
set yosys_script [open $build_dir/trial_equiv.ys w]
puts $yosys_script "read_verilog $build_dir/trial_cones.v"
puts $yosys_script "miter -equiv -flatten -make_assert old_cone new_cone miter"
puts $yosys_script "hierarchy -top miter"
puts $yosys_script "sat -verify -prove-asserts -show-inputs miter"
close $yosys_script
set equivalent [expr {![catch {exec yosys -q -l $build_dir/trial_equiv.log -s $build_dir/trial_equiv.ys} message]}]
set constant {= 1'b[01];$}
set equivalence [format "%s: old cone of %d cells and new cone of %d gates over %d and %d sources, Yosys SAT proof over all 2^%d input combinations" \
    [expr {$equivalent ? "equivalent" : "NOT EQUIVALENT"}] [llength [lsearch -all -not -regexp $old_lines $constant]] \
    [llength [lsearch -all -not -regexp $new_lines $constant]] \
    [llength $old_inputs] [llength $new_inputs] [llength $all_inputs]]
if {!$equivalent || $old_inputs ne $new_inputs} {
    utl::error FLW 704 "the new cone differs from the old: $equivalence (see $build_dir/trial_equiv.log)"
}
utl::info FLW 705 $equivalence

# Wires of every changed net go, and the routers put them back
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set route_started [clock seconds]
global_route -end_incremental -congestion_report_file $report_dir/trial_congestion.rpt

# The router can stop on a pin of an untouched net that it finds without
# access (DRT-1231). Such nets lose their wires too, and it runs once more.
for {set attempt 0} {$attempt < 2} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/trial_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt || ![llength $blocked]} {
        error $message
    }
    foreach {- pin} $blocked {
        set iterm [[$block findInst [string range $pin 0 [string last / $pin]-1]] findITerm [file tail $pin]]
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            odb::dbWire_destroy [[$iterm getNet] getWire]
            lappend changed_nets [$iterm getNet]
        }
    }
    utl::warn FLW 708 "detailed routing stopped on [expr {[llength $blocked] / 2}] pins without access, their nets are routed again"
}
set route_seconds [expr {[clock seconds] - $route_started}]
if {![design_is_routed]} {
    utl::error FLW 706 "some nets are left unrouted after the trial"
}

# The router's own count after its last iteration, and the markers that
# it wrote, which must agree
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $counts] || ![file exists $report_dir/trial_drc.rpt]} {
    utl::error FLW 709 "the router reported no violation count"
}
set drc_count [lindex $counts end]
set handle [open $report_dir/trial_drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$drc_markers != $drc_count} {
    utl::warn FLW 710 "the router counted $drc_count violations and wrote $drc_markers markers"
}

# Fill as the finish stage places it
set fill_masters {}
foreach vt $vt_flavours {
    foreach size {10 6 4 2 1} {
        lappend fill_masters DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect

set cells_same [expr {[cell_places 0] eq $cells_before}]
set fill_same [expr {[cell_places 1] eq $fill_before}]
if {!$cells_same} {
    utl::error FLW 707 "a cell was added, moved or resized"
}
write_db $build_dir/trial.odb

# Timing after, on the trial's own extraction
set extract_started [clock seconds]
read_extracted trial.odb
set extract_seconds [expr {[clock seconds] - $extract_started}]
set worst_after [sta::worst_slack -max -scene slow]
set output_pins {}
foreach gate $trial_gates {
    set inst [dict get $gate_spare [lindex $gate 0]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend output_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
report_checks -path_delay max -through $output_pins -fields {slew cap fanout} -digits 1 > $report_dir/trial_after.txt
set path_after [lindex [find_timing_paths -through $output_pins -path_delay max] 0]
set slack_after [get_property $path_after slack]

# Record
record "Metal-only trial on [file normalize $build_dir/6_final.odb]"
record "register $trial_register ([$register_inst getName]), D moved from [$old_data_net getName] to [$new_data_net getName]"
record "equivalence $equivalence"
record ""
record [format "%-16s %-6s %-32s %8s %s" gate kind spare "um" "worst setup slack through its output at SS"]
foreach gate $trial_gates {
    lassign $gate name kind inputs
    set inst [dict get $gate_spare $name]
    set pin [lindex $output_pins [lsearch -exact [lmap gate $trial_gates {lindex $gate 0}] $name]]
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    set points [lmap {pin input} $inputs {lindex [dict get $drivers $input] 1}]
    set far 0.0
    lassign [center $inst] x y
    foreach point $points {
        set far [expr {max($far, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    record [format "%-16s %-6s %-32s %8.1f %8.1f ps" $name $kind [$inst getName] $far [get_property $path slack]]
}
record "(um is the Manhattan distance to the farthest driver of the gate's inputs)"
record ""
set clusters [lsort -integer -unique [lmap gate $trial_gates {lindex [split [[dict get $gate_spare [lindex $gate 0]] getName] _] 1}]]
record [format "spares used %d gates in %d clusters (%s)" [llength $trial_gates] [llength $clusters] [join $clusters {, }]]
set rerouted [llength [lsearch -all -not -exact [lmap net $changed_nets {expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}}] 0]]
record [format "nets rerouted %d: %d new, the rest gained or lost pins (%d nets had their wires removed)" \
    $rerouted [llength $trial_gates] [llength $changed_nets]]
record [format "router DRC count %d after its last iteration (%d markers in %s)" $drc_count $drc_markers \
    [file tail $report_dir/trial_drc.rpt]]
record [format "cells added, moved or resized: none; fill %s" [expr {$fill_same ? "placed again exactly as before" : "placed differently from before"}]]
record [format "setup at SS through the new cone: %.1f ps (the old cone's path to the same D pin: %.1f ps)" $slack_after $slack_before]
record [format "worst setup at SS overall: %.1f ps before, %.1f ps after" $worst_before $worst_after]
record [format "run time %d s in all, of which routing %d s and extraction %d s" \
    [expr {[clock seconds] - $started}] $route_seconds $extract_seconds]
record ""
record "Worst path through the new cone at SS"
set handle [open $report_dir/trial_after.txt]
record [string trimright [read $handle]]
close $handle
close $report
