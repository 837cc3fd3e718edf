// Bench around a stage netlist, with the design's activity dumped over a window
module power_dump;

  rrm_tb bench ();

  string dump_file;
  real from_ns;
  real to_ns;

  // The simulator ignores $dumpoff, so the run ends at the window's end and
  // the dump's duration is taken from the window when it is read back.
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $fatal(1, "POWER DUMP needs +dump_file, +dump_from_ns and a later +dump_to_ns");
    end
    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $display("POWER DUMP started at %0.3f ns", $realtime);
    #(to_ns - from_ns);
    $display("POWER DUMP ended at %0.3f ns", $realtime);
    $finish;
  end

endmodule
