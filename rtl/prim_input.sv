// Input register of the primitive link.
// prim_data is registered at the pins, and prim_ready comes from a register
// that is high only when the input register is sure to be free at the coming
// edge, CTRL.ACCEPT is set and no table write waits.
module prim_input
  import rrm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  prim_valid,
  output logic                  prim_ready,
  input  logic [PRIM_WIDTH-1:0] prim_data,

  input  logic                  accept_enable,
  input  logic                  table_wait,

  // toward the buffer
  output logic                  held_valid,
  output logic                  held_valid_next,
  output logic [PRIM_WIDTH-1:0] held_data,
  input  logic                  held_free,
  input  logic                  held_drain_next,

  output logic                  ready_held,
  output logic                  accepted
);

  localparam int SLICES = 4;
  localparam int SLICE_WIDTH = PRIM_WIDTH / SLICES;

  logic accept;

  assign prim_ready = ready_held;
  assign accept = prim_valid & ready_held;
  assign held_valid_next = accept | (held_valid & ~held_free);

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      ready_held <= 1'b0;
      accepted <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      ready_held <= accept_enable & ~table_wait & (~held_valid_next | held_drain_next);
      accepted <= accept;
    end
  end

  // One gate per 64-bit slice, so that each sits above its own bank.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic                   slice_clk;
    logic [SLICE_WIDTH-1:0] slice_data;

    rrm_clock_gate u_data_gate (
      .clk(clk),
      .enable(accept),
      .scan_en(scan_en),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= prim_data[slice*SLICE_WIDTH +: SLICE_WIDTH];
    end

    assign held_data[slice*SLICE_WIDTH +: SLICE_WIDTH] = slice_data;
  end

endmodule
