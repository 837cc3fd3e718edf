# Bad input for scripts/vt_mix.tcl: the final design with every cell off the
# clock network moved to SLVT, as timing repair without a Vt limit could
# leave it. Writes the database that CASE_ODB names.
source [file join [file dirname [info script]] .. .. flow settings.tcl]

if {![info exists ::env(CASE_ODB)]} {
    error "CASE_ODB must name the database to write"
}
read_db $build_dir/6_final.odb
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {![regexp {^(\w+?)_ASAP7_75t_(R|L)$} [$master getName] -> cell]} continue
    # A dont_touch cell (a spare) keeps its master
    if {[$inst isDoNotTouch]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    set twin [$db findMaster ${cell}_ASAP7_75t_SL]
    if {$on_clock || $twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
    $inst swapMaster $twin
    incr swapped
}
puts "$swapped cells moved to SLVT"
write_db $::env(CASE_ODB)
