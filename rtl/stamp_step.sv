// Stamp stepping and the evaluator's tile enable.
// The evaluator's first stage walks the stamps of its tile in raster order.
// When it holds the last stamp, or nothing, and the output side will take a
// record, it takes the next tile at the coming edge, and every stage behind
// it moves too. The enable and the three stepping actions are registers
// whose inputs are formed one cycle ahead from the next state, so that the
// wide broadcast starts at a flop.
module stamp_step
  import rrm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      accept,
  input  logic                      accept_next,
  input  logic                      level_valid,
  input  logic                      level_valid_next,
  input  logic [7:0]                level_code_x,
  input  logic [7:0]                level_code_y,
  input  logic [OFFSET_WIDTH-1:0]   level_offset_x,
  input  logic [OFFSET_WIDTH-1:0]   level_offset_y,
  input  logic [1:0]                level_view,
  input  logic [PRIM_ID_WIDTH-1:0]  level_prim_id,
  input  logic                      level_last,
  input  logic                      pipe_full,
  output logic                      advance,
  output logic                      load_tile,
  output logic                      step_column,
  output logic                      step_row,
  output logic                      row_end_next,
  output logic                      load_signs,
  output logic                      sample_valid,
  output logic [3:0]                column_inside,
  output logic [3:0]                row_inside,
  output logic [13:0]               stamp_x,
  output logic [13:0]               stamp_y,
  output logic [1:0]                sample_view,
  output logic [PRIM_ID_WIDTH-1:0]  sample_prim_id,
  output logic                      sample_last,
  output logic                      held,
  output logic                      tile_busy
);

  // Stamp in the first evaluator stage
  logic                     current_valid;
  logic [5:0]               stamp_column;
  logic [5:0]               stamp_row;
  logic [5:0]               last_column;
  logic [5:0]               last_row;
  logic [7:0]               tile_code_x;
  logic [7:0]               tile_code_y;
  logic [OFFSET_WIDTH-1:0]  tile_offset_x;
  logic [OFFSET_WIDTH-1:0]  tile_offset_y;
  logic [1:0]               tile_view;
  logic [PRIM_ID_WIDTH-1:0] tile_prim_id;

  logic [5:0] level_last_column;
  logic [5:0] level_last_row;

  assign level_last_column = 6'((level_code_x - 8'd1) >> 2);
  assign level_last_row = 6'((level_code_y - 8'd1) >> 2);

  // State after the coming edge
  logic       valid_next;
  logic [5:0] column_next;
  logic [5:0] row_next;
  logic [5:0] last_column_next;
  logic [5:0] last_row_next;

  always_comb begin
    valid_next = current_valid;
    column_next = stamp_column;
    row_next = stamp_row;
    last_column_next = last_column;
    last_row_next = last_row;

    if (advance) begin
      valid_next = level_valid;
      column_next = 6'd0;
      row_next = 6'd0;
      last_column_next = level_last_column;
      last_row_next = level_last_row;
    end else if (step_column) begin
      column_next = stamp_column + 6'd1;
    end else if (step_row) begin
      column_next = 6'd0;
      row_next = stamp_row + 6'd1;
    end
  end

  // Actions at the edge after
  logic last_next;

  assign row_end_next = column_next == last_column_next;
  assign last_next = !valid_next || (row_end_next && row_next == last_row_next);

  // Walker held for two more edges
  // Set after a stamp with at least three more of its tile behind it while
  // every stage from the walker to the evaluator holds a pair, so that no
  // stage enable rises at the next two edges. The primitive buffer reads it
  // to let a write go ahead of a read. The test uses the stamp registers
  // alone to stay shallow, and it misses a few stamps of tiles two columns
  // wide, which only costs the buffer a read.
  logic [5:0] column_gap;
  logic [5:0] row_gap;
  logic       three_left;

  assign column_gap = last_column - stamp_column;
  assign row_gap = last_row - stamp_row;
  assign three_left = column_gap >= 6'd3 || row_gap >= 6'd3 || (row_gap != 6'd0 && last_column >= 6'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      load_tile <= 1'b0;
      step_column <= 1'b0;
      step_row <= 1'b0;
      current_valid <= 1'b0;
      tile_busy <= 1'b0;
    end else begin
      advance <= accept_next && last_next;
      load_tile <= accept_next && last_next && level_valid_next;
      step_column <= accept_next && !last_next && !row_end_next;
      step_row <= accept_next && !last_next && row_end_next;
      current_valid <= valid_next;
      tile_busy <= current_valid && three_left && pipe_full;
    end
  end

  // Stamp position
  logic position_clk;
  logic tile_clk;

  rrm_clock_gate u_gate_position (
    .clk(clk),
    .enable(load_tile || step_column || step_row),
    .scan_en(scan_en),
    .gated_clk(position_clk)
  );

  rrm_clock_gate u_gate_tile (
    .clk(clk),
    .enable(load_tile),
    .scan_en(scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge position_clk) begin
    stamp_column <= column_next;
    stamp_row <= row_next;
  end

  always_ff @(posedge tile_clk) begin
    last_column <= level_last_column;
    last_row <= level_last_row;
    tile_code_x <= level_code_x;
    tile_code_y <= level_code_y;
    tile_offset_x <= level_offset_x;
    tile_offset_y <= level_offset_y;
    tile_view <= level_view;
    tile_prim_id <= level_prim_id;
  end

  // Last tile of its primitive
  logic tile_last;

  always_ff @(posedge tile_clk) begin
    tile_last <= level_last;
  end

  // Second evaluator stage
  logic [7:0] sample_u [4];
  logic [7:0] sample_v [4];
  logic [3:0] column_inside_next;
  logic [3:0] row_inside_next;

  for (genvar i = 0; i < 4; i++) begin : g_inside
    assign sample_u[i] = {stamp_column, 2'(i)};
    assign sample_v[i] = {stamp_row, 2'(i)};
    assign column_inside_next[i] = sample_u[i] < tile_code_x;
    assign row_inside_next[i] = sample_v[i] < tile_code_y;
  end

  assign load_signs = accept && current_valid;

  logic sample_clk;

  rrm_clock_gate u_gate_sample (
    .clk(clk),
    .enable(load_signs),
    .scan_en(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (accept) begin
      sample_valid <= current_valid;
    end
  end

  always_ff @(posedge sample_clk) begin
    column_inside <= column_inside_next;
    row_inside <= row_inside_next;
    stamp_x <= tile_offset_x + {6'd0, stamp_column, 2'b00};
    stamp_y <= tile_offset_y + {6'd0, stamp_row, 2'b00};
    sample_view <= tile_view;
    sample_prim_id <= tile_prim_id;
  end

  // Last stamp of its primitive: the last stamp of the last tile
  always_ff @(posedge sample_clk) begin
    sample_last <= tile_last && stamp_column == last_column && stamp_row == last_row;
  end

  assign held = current_valid || sample_valid;

endmodule
