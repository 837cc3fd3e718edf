# Filler and decap, final checks, final database, netlist and GDS
source [file join [file dirname [info script]] settings.tcl]
source $root_dir/flow/back.tcl
file mkdir $report_dir

open_stage 5_5_clock.odb
set block [ord::get_db_block]

# Last setup misses mended by Vt
# The ECO repairs on placement estimates for the nets that it changes, and
# on the first 4:1 pass three endpoints of a carry-save reduction were left
# 3.7 ps short after its last extraction. A Vt swap keeps the cell's
# footprint and pins, so the routed wires and their extraction stand. Every
# RVT cell on a path that misses the ECO's margin moves to LVT, and the
# paths are timed again, until none misses or no RVT cell is left on them.
read_built_constraints
read_extracted 5_5_clock.odb
set vt_swaps 0
for {set pass 0} {$pass < 10} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 50 -slack_max $eco_setup_margin -sort_by_slack]
    set changed 0
    foreach path_end $ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [[$inst getMaster] getName]
            if {![regexp {^(\w+)_ASAP7_75t_R$} $master -> cell] || [regexp {^(S?DFF|SDF|ICG)} $cell]} continue
            set faster [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
            if {$faster eq "NULL"} continue
            $inst swapMaster $faster
            incr changed
        }
    }
    incr vt_swaps $changed
    if {!$changed} break
}
utl::info FLW 601 [format "%d cells moved from RVT to LVT, worst setup %.1f ps at SS" $vt_swaps [sta::worst_slack -max -scene slow]]

# Router's checker
# A bare check reports some markers at the edges of its own tiles that the
# router itself does not count, so the check is run before the fill as well,
# and any marker that the fill adds fails the stage.
proc count_drc {file} {
    drt::check_drc -output_file $file
    set count 0
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $handle
    return $count
}

set drc_before [count_drc $report_dir/6_drc_before_fill.rpt]

# Filler and decap
# Every gap in the rows is filled, with the widest decap that fits first
# and plain filler for what is left, so that the wells and rails run
# through. The filler takes the Vt implant of its neighbours, so each
# flavour is offered. Decap has M1 only inside its outline.
set fill_masters {}
foreach vt $vt_flavours {
    foreach size {10 6 4 2 1} {
        lappend fill_masters DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect

# Final checks
set failures {}

utl::teeStringBegin
check_placement -verbose
set placement_messages [utl::teeStringEnd]
if {[regexp {\[(ERROR|WARNING) DPL} $placement_messages]} {
    lappend failures "placement"
}

foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file $report_dir/6_grid_$net_name.txt} message]} {
        lappend failures "grid $net_name: $message"
    }
}

if {![design_is_routed]} {
    lappend failures "unrouted nets"
}

set drc_after [count_drc $report_dir/6_drc_after_fill.rpt]
utl::info FLW 301 "router's checker: $drc_before markers before fill, $drc_after after"
if {$drc_after > $drc_before} {
    lappend failures "fill added [expr {$drc_after - $drc_before}] routing markers"
}

report_design_area
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/6_final.v

# GDS
# KLayout merges the kit's cell layouts under the DEF with the platform's
# layer map. The SRAM macros have no layout in the kit, so they stay empty
# cells, which sign-off takes as black boxes.
set stream_lefs [concat [list $tech_lef] [lmap vt $vt_flavours {cell_lef $vt}] $macro_lefs]
set cell_gds [lmap vt $vt_flavours {format "%s/gds/asap7sc7p5t_28_%s_220121a.gds" $platform_dir $vt}]
exec klayout -zz \
    -rd tech=$platform_dir/KLayout/asap7.lyt \
    -rd lefs=[join $stream_lefs " "] \
    -rd def_file=$build_dir/6_final.def \
    -rd cell_gds=[join $cell_gds " "] \
    -rd empty_cells=[join $macro_masters " "] \
    -rd top=$design_name \
    -rd out=$build_dir/6_final.gds \
    -r $root_dir/flow/stream.py >@ stdout 2>@ stderr

if {[llength $failures]} {
    utl::error FLW 302 "final checks failed: [join $failures {, }]"
}
