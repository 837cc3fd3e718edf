// Four-state run of the design through both resets with its ports idle
`timescale 1ns / 1ps

module reset_states_tb;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 1;
  logic cfg_rst_n = 1;
  wire prim_ready;
  wire stamp_valid;
  wire [63:0] stamp_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [15:0] scan_out;
  logic checking = 0;
  int failures = 0;

  rrm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .prim_valid(1'b0),
    .prim_ready(prim_ready),
    .prim_data(256'b0),
    .stamp_valid(stamp_valid),
    .stamp_ready(1'b1),
    .stamp_data(stamp_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(16'b0),
    .cfg_wdata(32'b0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  always #0.4545 core_clk = ~core_clk;
  always #2.5 cfg_clk = ~cfg_clk;

  task automatic report(string what);
    if (failures < 20) begin
      $display("RESET FAIL: %s at %0t ps", what, $time);
    end
    failures++;
  endtask

  // Control outputs known, data zero while not valid
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(prim_ready)) report("prim_ready unknown");
      if ($isunknown(stamp_valid)) report("stamp_valid unknown");
      if (stamp_valid !== 1'b1 && stamp_data !== 64'b0) report("stamp_data not zero without stamp_valid");
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(cfg_ack)) report("cfg_ack unknown");
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'b0) report("cfg_rdata not zero without cfg_ack");
    end
  end

  // Both resets fall together and rise apart, then the block idles
  initial begin
    #3;
    core_rst_n = 0;
    cfg_rst_n = 0;
    #0.1;
    checking = 1;
    repeat (20) @(posedge cfg_clk);
    #1.3;
    core_rst_n = 1;
    repeat (3) @(posedge cfg_clk);
    #0.7;
    cfg_rst_n = 1;
    repeat (200) @(posedge core_clk);
    if (failures == 0) begin
      $display("RESET PASS: control outputs known and data zero through both resets and %0d idle cycles", 200);
    end
    $finish;
  end

endmodule
