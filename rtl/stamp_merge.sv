// Merge of the three edges' sample results into the coverage record.
// With skip_empty set, a record whose mask is 0 is formed but not sent,
// unless it is the first or the last record of its primitive. The record
// register loads every formed record, so its bit 63 tells whether the next
// one starts a primitive.
module stamp_merge
  import rrm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     skip_empty,
  input  logic                     accept,
  input  logic                     sample_valid,
  input  logic [2:0][15:0]         covered,
  input  logic [3:0]               column_inside,
  input  logic [3:0]               row_inside,
  input  logic [13:0]              stamp_x,
  input  logic [13:0]              stamp_y,
  input  logic [1:0]               view,
  input  logic [PRIM_ID_WIDTH-1:0] prim_id,
  input  logic                     last,
  output logic                     record_valid,
  output logic [RECORD_WIDTH-1:0]  record
);

  // Tile bounds
  logic [15:0] bounds;
  logic [15:0] mask;

  for (genvar j = 0; j < 4; j++) begin : g_bounds_row
    for (genvar i = 0; i < 4; i++) begin : g_bounds
      assign bounds[4 * j + i] = column_inside[i] && row_inside[j];
    end
  end

  assign mask = covered[0] & covered[1] & covered[2] & bounds;

  // Record register
  logic record_clk;

  rrm_clock_gate u_gate_record (
    .clk(clk),
    .enable(accept && sample_valid),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  // Send decision
  logic first_after_reset;
  logic record_first;
  logic send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_after_reset <= 1'b1;
    end else if (accept && sample_valid) begin
      first_after_reset <= 1'b0;
    end
  end

  assign record_first = first_after_reset | record[RECORD_WIDTH-1];
  assign send = ~skip_empty | (|mask) | record_first | last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (accept) begin
      record_valid <= sample_valid && send;
    end
  end

  // Bit 63 is LAST: set on the last stamp of the primitive's last tile
  always_ff @(posedge record_clk) begin
    record <= {last, prim_id, view, stamp_y, stamp_x, mask};
  end

endmodule
