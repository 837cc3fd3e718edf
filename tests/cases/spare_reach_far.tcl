# fault: out of reach in 8 of 8 cones
# Bad input for scripts/spare_reach.tcl: the final design without any spare
# gate within 40 um of the LAST flag registers' input cones, as a spare grid
# that left the pipeline's middle empty would be. Reads CASE_SOURCE (the
# build's final database by default) and writes the database that CASE_ODB
# names.
source [file join [file dirname [info script]] .. .. flow settings.tcl]

if {![info exists ::env(CASE_ODB)]} {
    error "CASE_ODB must name the database to write"
}
read_db [expr {[info exists ::env(CASE_SOURCE)] ? $::env(CASE_SOURCE) : "$build_dir/6_final.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clear_um 40.0

# Cone cells
# Everything driving the flag registers' D pins, back to the next flop or
# macro, which is a superset of the cones that the check traces
set cells {}
set pending {}
foreach inst [$block getInsts] {
    if {[regexp {^u_raster_pipe\.(read_last|level_last|sample_last|record\\?\[63\\?\]|u_step\.tile_last|u_track\.g_stage\\?\[[0-2]\\?\]\.stage_last)\$} [$inst getName]]} {
        lappend cells $inst
        lappend pending [[$inst findITerm D] getNet]
    }
}
if {[llength $cells] != 8} {
    error "found [llength $cells] of the 8 flag registers"
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(S?DFF|SDF|ICG|TIE)} [$master getName]] || $inst in $cells} continue
        lappend cells $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
}

# Spare gates near them removed
# Gates and tie nets are dont_touch, which odb honours on removal too.
set places [lmap inst $cells {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_*_gate_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach place $places {
        if {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) <= $clear_um * $dbu} {
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 0
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_net [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "$removed spare gates removed near [llength $cells] cone cells and registers"
write_db $::env(CASE_ODB)
