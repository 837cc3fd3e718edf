// Reset synchronizer, asserted asynchronously and released after two edges
module rrm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_qn;
  logic stage2_qn;

  // The kit's only asynchronous flop has an inverted output, so the first
  // stage is cleared and the second preset, which needs no inverter between
  // them. Both stages stay out of the scan chains.
  DFFASRHQNx1_ASAP7_75t_R u_reset_stage1 (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n_in),
    .SETN(1'b1),
    .QN(stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_reset_stage2 (
    .CLK(clk),
    .D(stage1_qn),
    .RESETN(1'b1),
    .SETN(rst_n_in),
    .QN(stage2_qn)
  );

  assign rst_n_out = stage2_qn | scan_mode;

endmodule
