# Bad input for scripts/clock_tree.tcl: the final design with every buffer
# of the clock tree replaced by the kit's smallest delay cell (HB1xp67) of
# its own flavour, so that the clock arrives far later than planned. The
# nets and their parasitics stay as they are. Writes the database that
# CASE_ODB names.
source [file join [file dirname [info script]] .. .. flow settings.tcl]

if {![info exists ::env(CASE_ODB)]} {
    error "CASE_ODB must name the database to write"
}
read_db $build_dir/6_final.odb
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUFx\w+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    $inst swapMaster [$db findMaster HB1xp67_ASAP7_75t_$vt]
    incr swapped
}
if {$swapped == 0} {
    error "no clock buffers found"
}
puts "$swapped clock buffers replaced by HB1xp67"
write_db $::env(CASE_ODB)
