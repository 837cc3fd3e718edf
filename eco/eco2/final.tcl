# Final checks, database, netlist and GDS of change 2
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $root_dir/flow/back.tcl
file mkdir $report_dir

open_stage 7_4_route.odb
set block [ord::get_db_block]
set failures {}

# Router's checker over the whole block
# The routing stage ran it on this database as its last step. Release
# 2.0's final layout has markers of its own that this change must not add
# to, and none may touch a net that it routed.
set changed {}
set handle [open $build_dir/eco2_changed_nets.txt]
# The checker writes names without the escapes that odb keeps before brackets
foreach name [split [string trim [read $handle]] \n] {
    dict set changed [string map {\\ ""} $name] 1
}
close $handle
set drc_report $report_dir/eco2_drc.rpt
if {![file exists $drc_report]} {
    utl::error FLW 824 "the router's checker report $drc_report is missing"
}
set markers 0
set on_changed {}
set handle [open $drc_report]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
        incr markers
    } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && [dict exists $changed $name]} {
                lappend on_changed $name
            }
        }
    }
}
close $handle
set handle [open $build_dir/eco2_markers.txt]
set counted [lindex [split [read $handle] \n] 0]
close $handle
if {$counted ne "markers $markers"} {
    utl::error FLW 825 "$drc_report holds $markers markers, the routing stage counted '$counted'"
}
set on_changed [lsort -unique $on_changed]
set start_report [file normalize $::env(ECO_START_DIR)]/reports/6_drc_after_fill.rpt
if {![file exists $start_report]} {
    utl::error FLW 823 "release 2.0's marker report $start_report is missing"
}
set handle [open $start_report]
set start_markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
utl::info FLW 821 "router's checker: $markers markers (release 2.0: $start_markers), [llength $on_changed] on changed nets"
if {[llength $on_changed]} {
    lappend failures "markers on changed nets [join $on_changed {, }]"
}
if {$markers > $start_markers} {
    lappend failures "$markers markers against release 2.0's $start_markers"
}

utl::teeStringBegin
check_placement -verbose
set placement_messages [utl::teeStringEnd]
if {[regexp {\[(ERROR|WARNING) DPL} $placement_messages]} {
    lappend failures "placement"
}

foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file $report_dir/eco2_grid_$net_name.txt} message]} {
        lappend failures "grid $net_name: $message"
    }
}

if {![design_is_routed]} {
    lappend failures "unrouted nets"
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/6_final.v

# GDS, streamed as release 2.0's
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
    utl::error FLW 822 "final checks failed: [join $failures {, }]"
}
