# Spoils a placed rrm in five ways that scripts/check_floorplan.tcl must each report
# fault: macro_legal
# fault: orientation
# fault: pin_side
# fault: keep_out
# fault: scan_chain

set spoiled_block [ord::get_db_block]
set spoiled_dbu [$spoiled_block getDbUnitsPerMicron]

# The first buffer bank turned to face away from its cells
foreach inst [$spoiled_block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set turned $inst
        break
    }
}
set location [$turned getLocation]
$turned setPlacementStatus PLACED
$turned setOrient [expr {[$turned getOrient] eq "MY" ? "R0" : "MY"}]
$turned setLocation {*}$location
$turned setPlacementStatus FIRM

# A stamp_ pin moved to the north edge
set die [$spoiled_block getDieArea]
place_pin -pin_name {stamp_data[0]} -layer M5 \
    -location [list [expr {[$die xMax] / 2.0 / $spoiled_dbu}] [expr {[$die yMax] / double($spoiled_dbu)}]] \
    -pin_size {0.024 0.24} -force_to_die_boundary

# A short row laid into the halo beside the turned bank
set box [$turned getBBox]
set row [lindex [$spoiled_block getRows] 0]
set site [$row getSite]
odb::dbRow_create $spoiled_block spoiled_row $site [expr {[$box xMax] + $spoiled_dbu / 4}] [$box yMin] \
    R0 HORIZONTAL 4 [$site getWidth]

# An output bank nudged off the manufacturing grid
foreach inst [$spoiled_block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 1}] $y
        $inst setPlacementStatus FIRM
        break
    }
}

# One scan flop taken off its chain
foreach inst [$spoiled_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
