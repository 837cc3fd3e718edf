# fault: clknet_0_core_clk (wiring)
# fault: stamp_valid (wiring)
# Bad input for scripts/unchanged_wiring.py: the final design with one
# segment of the core clock's root net moved 80 nm north and one segment of
# the stamp_valid output net deleted, both nets that an ECO leaves alone.
# Reads CASE_SOURCE (the build's final database by default) and writes the
# database that CASE_ODB names.
source [file join [file dirname [info script]] .. .. flow settings.tcl]

if {![info exists ::env(CASE_ODB)]} {
    error "CASE_ODB must name the database to write"
}
set source [expr {[info exists ::env(CASE_SOURCE)] ? $::env(CASE_SOURCE) : "$build_dir/6_final.odb"}]
set def_file [file rootname $::env(CASE_ODB)].def

# The wiring is edited in DEF and read back, which leaves every other net's
# wiring as it was (the check passes on a database read back unedited).
set db [odb::dbDatabase_create]
odb::read_db $db $source
odb::write_def [[$db getChip] getBlock] $def_file
set handle [open $def_file]
set text [read $handle]
close $handle

proc net_statement {text name} {
    set start [string first "\n    - $name " $text [string first "\nNETS " $text]]
    if {$start < 0} {
        error "no net $name"
    }
    return [list $start [expr {[string first ";\n" $text $start] + 1}]]
}

# Clock trunk segment moved
lassign [net_statement $text clknet_0_core_clk] start end
set statement [string range $text $start $end]
if {![regexp {NEW (M\d) \( (\d+) (\d+) \) \( (\d+) \* \)} $statement segment layer x y x_end]} {
    error "no horizontal segment on clknet_0_core_clk"
}
set moved "NEW $layer ( $x [expr {$y + 80}] ) ( $x_end * )"
set text [string replace $text $start $end [string map [list $segment $moved] $statement]]
puts "clknet_0_core_clk: $segment moved to $moved"

# Signal segment deleted
lassign [net_statement $text stamp_valid] start end
set statement [string range $text $start $end]
if {![regexp {\n *NEW M\d \( \d+ \d+ \) \( [\d*]+ [\d*]+ \)} $statement segment]} {
    error "no segment on stamp_valid"
}
set text [string replace $text $start $end [string map [list $segment ""] $statement]]
puts "stamp_valid: [string trim $segment] deleted"

set handle [open $def_file w]
puts -nonewline $handle $text
close $handle
odb::dbChip_destroy [$db getChip]
odb::read_def [$db getTech] $def_file
odb::write_db $db $::env(CASE_ODB)
file delete $def_file
