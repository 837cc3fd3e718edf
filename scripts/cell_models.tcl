# Simulation models of the kit's cells for the own checks

# Yosys turns the slow corner's Liberty of every flavour into models. Each
# flop's output gets 1 ps of delay, so that a flop clocked later through a
# clock tree cannot see its neighbour's new value at the same edge. Liberty
# does not describe the clock gate's latch, so its model is written here.
# The SRAMs are ports only, unless the caller brings models of its own.
proc write_cell_models {work_dir {sram_ports 1}} {
    set models $work_dir/cells.v
    set liberty_dir $work_dir/lib
    file mkdir $liberty_dir
    set script {}
    foreach vt $::vt_flavours {
        foreach lib [cell_libs $::corner_lib_tag(slow) $vt] {
            set plain $liberty_dir/[file rootname [file tail $lib]]
            if {[file extension $lib] ne ".gz"} {
                set plain $lib
            } elseif {![file exists $plain]} {
                exec gzip -dc $lib > $plain
            }
            append script "read_liberty -ignore_miss_func -ignore_miss_dir -overwrite $plain\n"
        }
    }
    foreach lib $::macro_libs {
        append script "read_liberty -lib -overwrite $lib\n"
    }
    append script "write_verilog -noattr $work_dir/raw_cells.v\n"
    append script "write_verilog -noattr -blackboxes $work_dir/raw_macros.v\n"
    exec env TMPDIR=/tmp yosys -q -p $script 2>@ stderr

    set files raw_cells.v
    if {$sram_ports} {
        lappend files raw_macros.v
    }
    set text {}
    foreach file $files {
        set handle [open $work_dir/$file]
        append text [read $handle]
        close $handle
    }
    regsub -all {<= } $text {<= #0.001 } text
    foreach vt $::vt_flavours {
        foreach size {x1 x2 x3 x4 x5 x2p67DC x4DC x5p33DC x6p67DC x8DC} {
            append text "
module ICG${size}_ASAP7_75t_$vt (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
"
        }
    }
    set handle [open $models w]
    puts -nonewline $handle "`timescale 1ns / 1ps\n$text"
    close $handle
    return $models
}
