# Layout picture of the finished block for the README
source [file join [file dirname [info script]] settings.tcl]
file mkdir $report_dir

read_db [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "$build_dir/6_final.odb"}]

# One pixel for each 0.2 um is the coarsest scale at which the cells are drawn.
# Supply and signal wires are left out, so that the macros, the cells and
# the clock tree's routing show.
save_image -resolution 0.2 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$report_dir/6_final.png"}]
