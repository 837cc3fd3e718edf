# Parasitic extraction of a routed checkpoint into a SPEF file
source [file join [file dirname [info script]] settings.tcl]

set_thread_count $num_threads
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
