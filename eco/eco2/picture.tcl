# Layout picture of release 2.0.1 with change 2's spares and rerouted nets highlighted
source [file join [file dirname [info script]] .. .. flow settings.tcl]
file mkdir $report_dir

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# Highlight groups: the spares that the change used in group 1 (yellow),
# its rerouted nets in group 2 and the SRAMs in group 3 (magenta, pink over
# the GUI's fill). Free spares are left plain, so that the used ones stand
# out. Selection works only with the GUI, hence openroad -gui.
set used [dict create]
set handle [open $report_dir/eco2_patch.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^\S+\s+[A-Z0-9]+\s+(spare_[0-9]+_(gate|flop)_\S+)\s} $line -> name]} {
        dict set used $name 1
    }
}
close $handle
set handle [open $build_dir/eco2_flops.txt]
foreach line [split [string trim [read $handle]] \n] {
    dict set used [lindex $line 1] 1
}
close $handle

set free 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+_(gate|flop)_} $name]} continue
    if {[dict exists $used $name]} {
        select -type Inst -name $name -highlight 1
        dict set used $name 2
    } else {
        incr free
    }
}
set missing [lmap name [dict keys $used] {expr {[dict get $used $name] == 2 ? [continue] : $name}}]
if {[llength $missing] || ![dict size $used]} {
    utl::error FLW 841 "spares of the patch report not found: [join $missing {, }]"
}

set nets 0
set handle [open $build_dir/eco2_changed_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 842 "rerouted net $name not found"
    }
    # The tie nets of the used spares' clusters keep their other loads,
    # and are not part of the new logic
    if {[string match spare_*_tie_net $name]} continue
    select -type Net -name [string map {\\ ""} $name] -highlight 2
    incr nets
}
close $handle

set macros 0
foreach master [lsort -unique [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]] {
    incr macros [select -type Inst -filter "Master=$master" -highlight 3]
}
utl::info FLW 843 "highlighted [dict size $used] used spares ($free free ones left plain), $nets rerouted nets, $macros SRAMs"

# Other wires off, over the whole die
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -resolution 0.1 -area $area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$report_dir/eco2_final.png"}]
exit
