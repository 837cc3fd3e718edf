# Synthesized netlist as a database for the floorplan
source [file join [file dirname [info script]] settings.tcl]

read_kit
read_verilog $build_dir/1_synth.v
link_design $design_name
write_db $build_dir/1_synth.odb
