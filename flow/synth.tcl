# Synthesis of rrm at the slow corner, mapped to the first Vt flavour
yosys -import
source [file join [file dirname [info script]] settings.tcl]
file mkdir $build_dir $report_dir

# Liberty for mapping
# ABC and dfflibmap want plain text, so the kit's gzipped files are
# unpacked into the build folder.
set liberty_dir $build_dir/lib
file mkdir $liberty_dir
set synth_libs {}
foreach lib [cell_libs $corner_lib_tag(slow) $synth_vt] {
    set plain $liberty_dir/[file rootname [file tail $lib]]
    if {[file extension $lib] ne ".gz"} {
        set plain $lib
    } elseif {![file exists $plain]} {
        exec gzip -dc $lib > $plain
    }
    lappend synth_libs $plain
}
set seq_lib [lindex $synth_libs end]

set liberty_args {}
foreach lib [concat $synth_libs $macro_libs] {
    lappend liberty_args -liberty $lib
}
set abc_liberty_args {}
foreach lib $synth_libs {
    lappend abc_liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# Design
foreach lib [concat $synth_libs $macro_libs] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}
plugin -i slang
read_slang -D SYNTHESIS --ignore-assertions --top $design_name {*}$::env(RTL_FILES)
hierarchy -check -top $design_name

# Coarse
# Multipliers become Booth encoded with carry-save trees, and chains of
# additions carry-save trees, which the fine step finishes with a
# parallel-prefix adder instead of a ripple carry.
synth -flatten -top $design_name -run :fine {*}$synth_arithmetic
opt_clean -purge
tee -o $report_dir/synth_coarse.txt stat

# Fine, without ABC's quick pass and without the kit's adder cells, so that
# the arithmetic reaches ABC's delay mapping as plain gates
synth -top $design_name -run fine: -noabc -extra-map $prefix_adder
opt -purge

# Register names
# Each flop takes the name of the register bit that it holds, which the
# equivalence check and the scan script both rely on.
splitnets
yosys rename -wire t:*DFF*

# Mapping
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
abc -D $clock_period_ps -script "+$abc_script" {*}$abc_liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Reports and netlist
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
