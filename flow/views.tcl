# Hand-off views of the final design, one kind or corner a session
source [file join [file dirname [info script]] settings.tcl]
source $root_dir/flow/back.tcl
set view_dir $build_dir/views
file mkdir $view_dir $report_dir

set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "abstract"}]
array set liberty_tag {slow ss typical tt fast ff}

# Committed views open with the line that says what wrote them
proc mark_generated {path line} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set handle [open $path w]
    puts $handle $line
    puts -nonewline $handle $text
    close $handle
}

# Abstract, netlist and constraints
# The SDCs are written as the timer read them on the final layout, so
# each port delay names its reference register pin outright.
if {$view in {abstract shift}} {
    open_stage 6_final.odb slow
    read_extracted 6_final.odb
    set ::clock_tree_built 1
    if {$view eq "abstract"} {
        read_constraints $root_dir/constraints/func.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $view_dir/${design_name}_func.sdc
        write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
        mark_generated $view_dir/$design_name.lef "# Abstract of $design_name from its final layout, written by make views"
        write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_dir/$design_name.v
    } else {
        read_constraints $root_dir/constraints/shift.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $view_dir/${design_name}_shift.sdc
    }
    exit
}

if {![info exists liberty_tag($view)]} {
    utl::error FLW 601 "VIEW must be abstract, shift, slow, typical or fast, not $view"
}

# Parasitics
# The kit has one set of extraction rules, so the slow and the fast RC
# corner hand over the same extraction under their own names.
open_stage 6_final.odb $view
read_extracted 6_final.odb
if {$view in {slow fast}} {
    file copy -force $build_dir/6_final.spef $view_dir/${design_name}_$view.spef
}

# Timing model of one corner
# Only this corner's Liberty is loaded, since with several the fast model
# took the slow corner's clock-to-output. An input's driving cell would be
# counted into every arc that starts at it, the clock's into all of them,
# so no driving cell is set while the SDC is read and the top applies its
# own drivers. write_timing_model leaves out the derates and port delays.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $root_dir/constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

report_stage_timing 6_views_$view
set liberty $view_dir/${design_name}_$liberty_tag($view).lib
write_timing_model -library_name ${design_name}_$liberty_tag($view) -cell_name $design_name $liberty
mark_generated $liberty "/* Timing model of $design_name at [string toupper $liberty_tag($view)], written by make views */"
