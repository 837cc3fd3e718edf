# Scratch design of the patched layout, read from its DEF
source [file join [file dirname [info script]] .. .. flow settings.tcl]

# A database read back from the routed .odb keeps the router's own data,
# and the router stopped on it once its nets were made special, so the
# held-net routing starts from the DEF.
set_thread_count $num_threads
read_lef $tech_lef
foreach vt $vt_flavours {
    read_lef [cell_lef $vt]
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/7_1_patch.def
write_db $build_dir/7_2_scratch.odb
