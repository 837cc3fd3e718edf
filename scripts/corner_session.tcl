# One corner's session for the clock tree scripts
proc open_corner_session {corner odb spef} {
    source $::platform_dir/liberty_suppressions.tcl
    define_corners $corner
    foreach vt $::vt_flavours {
        foreach lib [cell_libs $::corner_lib_tag($corner) $vt] {
            read_liberty -corner $corner $lib
        }
    }
    foreach lib $::macro_libs {
        read_liberty -corner $corner $lib
    }
    read_db $odb
    if {$spef ne ""} {
        read_spef -corner $corner $spef
    } else {
        source $::rc_tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    read_constraints $::root_dir/constraints/func.sdc
    set_propagated_clock [all_clocks]
}
