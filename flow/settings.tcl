# Kit paths, libraries and the numbers that the stages share

set design_name rrm
set root_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? [file normalize $::env(BUILD_DIR)] : "$root_dir/build/flow"}]
set report_dir $build_dir/reports
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl

# Vt flavours
# Synthesis maps to the first one, which also gives the flops, ties and
# clock gates. Timing repair may swap to the others.
set vt_flavours {R L SL}
set synth_vt [lindex $vt_flavours 0]

proc cell_lef {vt} {
    return $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc cell_libs {corner vt} {
    set libs {}
    foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libs $::lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${stamp}.lib.gz
    }
    lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    return $libs
}

# SRAM macros
# The kit gives each one a single typical view, so every corner reads it.
set macro_masters {fakeram7_128x64 fakeram7_256x34 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# corners
set corners {slow fast}
array set corner_lib_tag {slow SS fast FF typical TT}

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, SDFH
# comes in by the scan swap, and ICG and the asynchronous flop come
# only from the RTL's wrappers.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R
set hold_buffer BUFx2_ASAP7_75t_R

# scan
set scan_chains 16
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {*u_reset_stage*}

# clock
set clock_period_ps 909

# synthesis
set synth_arithmetic {-booth -arith_tree}
set prefix_adder +/choices/kogge-stone.v
# ABC maps for delay against the period and then buffers and sizes by its
# own timing. Its mapping alone leaves high fanout unbuffered and, once it
# thinks the target met, rebuilds the prefix adders as ripple chains.
set abc_script {&get -n; &st; &dch; &nf {D}; &put; buffer -c; topo; stime -c; upsize -c; dnsize -c}

# floorplan
set core_utilization 0.54
set aspect_ratio 4.0
# Outline fixed at RTL freeze from 7389.4 um2 of cells with their scan
# flops and 2897.0 um2 of macros. The die must be 4:1, since integration
# reserves its outline. A core 31 steps of 2.16 um high keeps the macros on
# the M4 tracks at either edge, margins of 2.16 um north and south and
# 1.08 um east and west make the die 285.12 by 71.28 um, and the core's
# 282.96 by 66.96 um then starts at 54.3%.
set core_width 282.96
set core_height 66.96
set core_margin_x 1.08
set core_margin_y 2.16
set macro_halo 1.0
set hold_buffers_per_input 5
set channel_fill 0.5
set min_macro_channel 6.0
set tap_distance 25
# output banks from west to east, low record bits first
set output_bank_order {*low* *high*}

# layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_vertical M5
set pin_layer_horizontal M4
set supply_pin_layer M9
# The kit leaves M8 and M9 without resistance, which stops the drop
# analysis. These are the extraction rules' values in ohm per square.
array set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# placement
set place_density 0.62
set setup_margin 0.0
set hold_margin 15.0

# spare cells
# Clusters of spare gates and scan flops for later metal-only changes
# (flow/spares.tcl). The core is cut into bins, each bin with at least the
# free share below gets one cluster, and the rest follow the cell area.
# The gates are what a late change of a pipeline flag or a select needs:
# inverters, a buffer, NAND2 and NOR2, AOI21 and OAI21, an AO22 (the kit
# has no MUX2, so a mux is the AO22 with one of the inverters) and an XOR2,
# in RVT at the smallest drive with a full-width pin. Two scan flops a
# cluster make 128, about 0.2 mW at the workload (the spares' power
# allowance is 0.3 mW).
set spare_clusters 64
set spare_bins_x 12
set spare_bins_y 4
set spare_min_free_share 0.3
set spare_gate_mix {INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1}
set spare_flops_per_cluster 2
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie {TIELOx1_ASAP7_75t_R L}

# ECO
# Each round is judged on its own extraction with the sign-off
# constraints, so the margin only has to cover the router's noise.
set eco_setup_margin 5.0
set eco_rounds 2
set eco_clock_slew_ps 74.0
set eco_clock_tolerance_ps 12.0

# clock ECO
# Sign-off holds register clock pins to 60 ps of slew at TT against a goal
# of 57, and the own check holds flop skew to 45.5 ps. The stage works to
# lower figures, since the router moves each by a few ps after a change.
set clock_eco_slew_ps 54.0
set clock_eco_skew_ps 40.0
set clock_eco_rounds 2

# Kit and design loading for the OpenROAD stages
proc read_kit {} {
    read_lef $::tech_lef
    foreach vt $::vt_flavours {
        read_lef [cell_lef $vt]
    }
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    source $::platform_dir/liberty_suppressions.tcl
    # The fast corner's files lack a few arcs that the slow ones have, and
    # the SRAMs' single view is read once for each corner.
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach vt $::vt_flavours {
            foreach lib [cell_libs $::corner_lib_tag($corner) $vt] {
                read_liberty -corner $corner $lib
            }
        }
        foreach lib $::macro_libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Constraints are read with every warning taken as an error, so that a
# name that matches nothing stops the flow.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $messages]} {
        utl::error FLW 1 "reading $sdc gave warnings, which the flow takes as errors"
    }
}

# Unclocked or unconstrained endpoints, missing delays and loops stop the flow
proc require_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        utl::error FLW 2 "check_setup found constraint problems"
    }
}

# Every supply pin on its net and every supply net joined to its pins.
# Cells of a global placement sit off their rows, so there only the grid
# itself is checked.
proc require_supplies {{cells_legal 1}} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        utl::error FLW 4 "[llength $unconnected] supply pins are unconnected, first [lindex $unconnected 0]"
    }
    foreach net {VDD VSS} {
        if {$cells_legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

# Layout picture, with the supply nets hidden so that the cells show
proc save_layout {path} {
    save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $path
}
