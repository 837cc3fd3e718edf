# Bad input for scripts/utilization.tcl: the floorplan with its die and core
# grown 8.64 um to the north, as an outline derived afresh from the netlist
# instead of the frozen one would be. Writes the database that CASE_ODB names.
source [file join [file dirname [info script]] .. .. flow settings.tcl]

if {![info exists ::env(CASE_ODB)]} {
    error "CASE_ODB must name the database to write"
}
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set growth [expr {4 * round(2.16 * [$block getDbUnitsPerMicron])}]

set die [$block getDieArea]
set grown_die [odb::Rect]
$grown_die init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $growth}]
$block setDieArea $grown_die

set core [$block getCoreArea]
set grown_core [odb::Rect]
$grown_core init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $growth}]
$block setCoreArea $grown_core

write_db $::env(CASE_ODB)
