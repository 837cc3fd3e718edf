// Reset synchronizer with a clocked output for the logic and a pin-fast mask for the ports
module rrm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_mask
);

  logic stage1_qn;
  logic stage2_qn;
  logic stage3_qn;

  // The kit's only asynchronous flop has an inverted output, so the first
  // stage is cleared and the second preset, which needs no inverter between
  // them. The pin reaches nothing but these two stages.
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

  // The second stage falls at any point of a cycle, so the logic takes the
  // reset from a third, clocked stage and every register sees it at one edge.
  DFFHQNx1_ASAP7_75t_R u_reset_stage3 (
    .CLK(clk),
    .D(stage2_qn),
    .QN(stage3_qn)
  );

  assign rst_n_out = ~stage3_qn | scan_mode;

  // Output masks only: low from the pin's fall until the logic leaves reset
  assign rst_n_mask = (stage2_qn & ~stage3_qn) | scan_mode;

endmodule
