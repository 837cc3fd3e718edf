# Spare cell list for a chip-level ECO
source [file join [file dirname [info script]] .. flow settings.tcl]

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/6_final.odb"}]
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$build_dir/views/rrm_spares.txt"}]
if {![file exists $odb]} {
    puts "FAIL spare_list: no database $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+)_(gate_[0-9]+_\w+|flop_[0-9]+|tie)$} $name -> cluster role]} continue
    set master [[$inst getMaster] getName]
    regexp {^(\w+?)_ASAP7_75t_\w+$} $master -> kind
    lassign [$inst getLocation] x y
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        lappend inputs "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
    lappend rows [list $cluster $name $master $kind [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] [$inst getPlacementStatus] \
        [expr {[$inst isDoNotTouch] ? "dont_touch" : "-"}] [join $inputs ,]]
}
if {![llength $rows]} {
    puts "FAIL spare_list: no spare cell in $odb"
    exit 1
}
set rows [lsort -dictionary -index 1 [lsort -integer -index 0 $rows]]
file mkdir [file dirname $list_file]
set handle [open $list_file w]
puts $handle "# Spare cells of rrm, written by scripts/spare_list.tcl (make views) from the final layout"
puts $handle "# cluster instance master kind x_um y_um orientation status touch inputs"
foreach row $rows {
    puts $handle [join $row " "]
}
close $handle
puts "PASS spare_list: [llength $rows] spare cells in $list_file"
