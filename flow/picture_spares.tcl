# Layout picture of the finished block with the spare cells highlighted
source [file join [file dirname [info script]] settings.tcl]
file mkdir $report_dir

read_db [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "$build_dir/6_final.odb"}]

# Highlight groups
# Spare gates and ties go in group 0 (green), spare flops and their clock
# cells in group 1 (yellow). The GUI fills the SRAMs light green, which
# reads as group 0, so they go in group 3 (magenta, pink over that fill).
# Selection works only with the GUI, hence openroad -gui.
set gates 0
set flops 0
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        dict set sram_masters [[$inst getMaster] getName] 1
        continue
    }
    if {![string match spare_* $name]} continue
    if {[regexp {^spare_[0-9]+_flop_|^spare_clock_} $name]} {
        select -type Inst -name $name -highlight 1
        incr flops
    } else {
        select -type Inst -name $name -highlight 0
        incr gates
    }
}
# By master, because select -name does not match the bank names with
# their escaped brackets
set macros 0
foreach master [dict keys $sram_masters] {
    incr macros [select -type Inst -filter "Master=$master" -highlight 3]
}
if {!$gates || !$flops} {
    utl::error FLW 60 "no spare cells to highlight: $gates gates, $flops flops"
}
utl::info FLW 61 "highlighted $gates spare gates and tie cells, $flops spare flops and clock cells, $macros SRAMs"

# Without wires, over the whole die (save_image under the GUI wants the area)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -resolution 0.1 -area $area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$report_dir/6_final_spares.png"}]
exit
