// Rasterization pipeline from the primitive buffer's head to the stamp link.
// The walker issues primitive-tile pairs, the three edge columns re-derive
// and evaluate their edge for each stamp of the tile, and the merge builds
// one coverage record a cycle into the output FIFO. Each stage between the
// walker and the evaluator takes a pair whenever a stage ahead of it is empty
// or the evaluator takes its next tile, both known from registers, so pairs
// close up behind a tile of many stamps without a queue or a credit loop.
module raster_pipe
  import rrm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   skip_empty,

  input  logic                   buf_valid,
  input  logic [PRIM_WIDTH-1:0]  buf_data,
  output logic                   buf_take,

  input  logic [255:0]           col_nonzero,
  input  logic [255:0]           row_nonzero,

  output logic                   tbl_read,
  output logic [7:0]             tbl_col_addr,
  output logic [7:0]             tbl_row_addr,
  input  logic [ENTRY_WIDTH-1:0] tbl_col_q,
  input  logic [ENTRY_WIDTH-1:0] tbl_row_q,

  output logic                   tables_free,
  output logic                   empty,
  output logic                   tile_busy,

  output logic                   stamp_valid,
  input  logic                   stamp_ready,
  output logic [RECORD_WIDTH-1:0] stamp_data
);

  logic advance;
  logic read_enable;
  logic accept;
  logic accept_next;

  // Walker
  logic                     issue_valid;
  logic [3*EDGE_WIDTH-1:0]  issue_edges;
  logic                     read_valid;
  logic [3:0]               issue_x_negative;
  logic [3:0]               issue_x_single;
  logic [3:0]               issue_x_double;
  logic [3:0]               issue_y_negative;
  logic [3:0]               issue_y_single;
  logic [3:0]               issue_y_double;
  logic [1:0]               read_view;
  logic [PRIM_ID_WIDTH-1:0] read_prim_id;
  logic                     read_last;
  logic                     walker_held;

  tile_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .buf_valid(buf_valid),
    .buf_data(buf_data),
    .buf_take(buf_take),
    .col_nonzero(col_nonzero),
    .row_nonzero(row_nonzero),
    .tbl_read(tbl_read),
    .tbl_col_addr(tbl_col_addr),
    .tbl_row_addr(tbl_row_addr),
    .issue_valid(issue_valid),
    .issue_edges(issue_edges),
    .issue_x_negative(issue_x_negative),
    .issue_x_single(issue_x_single),
    .issue_x_double(issue_x_double),
    .issue_y_negative(issue_y_negative),
    .issue_y_single(issue_y_single),
    .issue_y_double(issue_y_double),
    .read_valid(read_valid),
    .read_view(read_view),
    .read_prim_id(read_prim_id),
    .read_last(read_last),
    .tables_free(tables_free),
    .held(walker_held)
  );

  // Stage valids and tile fields
  logic                     load_capture;
  logic                     load_products;
  logic                     load_tree;
  logic                     load_levels;
  logic                     level_valid;
  logic                     level_valid_next;
  logic [7:0]               level_code_x;
  logic [7:0]               level_code_y;
  logic [OFFSET_WIDTH-1:0]  level_offset_x;
  logic [OFFSET_WIDTH-1:0]  level_offset_y;
  logic [1:0]               level_view;
  logic [PRIM_ID_WIDTH-1:0] level_prim_id;
  logic                     level_last;
  logic                     pipe_full;
  logic                     track_held;

  pair_track u_track (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .issue_valid(issue_valid),
    .read_valid(read_valid),
    .read_view(read_view),
    .read_prim_id(read_prim_id),
    .read_last(read_last),
    .tbl_col_q(tbl_col_q),
    .tbl_row_q(tbl_row_q),
    .read_enable(read_enable),
    .load_capture(load_capture),
    .load_products(load_products),
    .load_tree(load_tree),
    .load_levels(load_levels),
    .level_valid(level_valid),
    .level_valid_next(level_valid_next),
    .level_code_x(level_code_x),
    .level_code_y(level_code_y),
    .level_offset_x(level_offset_x),
    .level_offset_y(level_offset_y),
    .level_view(level_view),
    .level_prim_id(level_prim_id),
    .level_last(level_last),
    .full(pipe_full),
    .held(track_held)
  );

  // Stamp stepping
  logic                     load_tile;
  logic                     step_column;
  logic                     step_row;
  logic                     row_end_next;
  logic                     load_signs;
  logic                     sample_valid;
  logic [3:0]               column_inside;
  logic [3:0]               row_inside;
  logic [13:0]              stamp_x;
  logic [13:0]              stamp_y;
  logic [1:0]               sample_view;
  logic [PRIM_ID_WIDTH-1:0] sample_prim_id;
  logic                     sample_last;
  logic                     step_held;

  stamp_step u_step (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accept(accept),
    .accept_next(accept_next),
    .level_valid(level_valid),
    .level_valid_next(level_valid_next),
    .level_code_x(level_code_x),
    .level_code_y(level_code_y),
    .level_offset_x(level_offset_x),
    .level_offset_y(level_offset_y),
    .level_view(level_view),
    .level_prim_id(level_prim_id),
    .level_last(level_last),
    .pipe_full(pipe_full),
    .advance(advance),
    .load_tile(load_tile),
    .step_column(step_column),
    .step_row(step_row),
    .row_end_next(row_end_next),
    .load_signs(load_signs),
    .sample_valid(sample_valid),
    .column_inside(column_inside),
    .row_inside(row_inside),
    .stamp_x(stamp_x),
    .stamp_y(stamp_y),
    .sample_view(sample_view),
    .sample_prim_id(sample_prim_id),
    .sample_last(sample_last),
    .held(step_held),
    .tile_busy(tile_busy)
  );

  // Edge columns
  logic [2:0][15:0] covered;

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_edge
    logic [EDGE_WIDTH-1:0] edge_fields;
    logic [3:0][43:0]      level;
    logic signed [25:0]    step_a;
    logic [3:1][28:0]      column_offset;
    logic                  bias;
    logic signed [34:0]    row_back;

    assign edge_fields = issue_edges[edge_index * EDGE_WIDTH +: EDGE_WIDTH];

    rederive u_rederive (
      .clk(clk),
      .scan_en(scan_en),
      .load_read(read_enable && issue_valid),
      .load_capture(load_capture),
      .load_products(load_products),
      .load_tree(load_tree),
      .load_levels(load_levels),
      .a(edge_fields[17:0]),
      .b(edge_fields[35:18]),
      .c(edge_fields[70:36]),
      .tile_x_negative(issue_x_negative),
      .tile_x_single(issue_x_single),
      .tile_x_double(issue_x_double),
      .tile_y_negative(issue_y_negative),
      .tile_y_single(issue_y_single),
      .tile_y_double(issue_y_double),
      .code_x(tbl_col_q[CODE_LSB +: 8]),
      .code_y(tbl_row_q[CODE_LSB +: 8]),
      .level(level),
      .step_a(step_a),
      .column_offset(column_offset),
      .bias(bias),
      .row_back(row_back)
    );

    stamp_eval u_eval (
      .clk(clk),
      .scan_en(scan_en),
      .load_tile(load_tile),
      .step_column(step_column),
      .step_row(step_row),
      .row_end_next(row_end_next),
      .load_signs(load_signs),
      .level(level),
      .step_a(step_a),
      .column_offset(column_offset),
      .bias(bias),
      .row_back(row_back),
      .covered(covered[edge_index])
    );
  end

  // Merge
  logic                    record_valid;
  logic [RECORD_WIDTH-1:0] record;

  stamp_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .skip_empty(skip_empty),
    .accept(accept),
    .sample_valid(sample_valid),
    .covered(covered),
    .column_inside(column_inside),
    .row_inside(row_inside),
    .stamp_x(stamp_x),
    .stamp_y(stamp_y),
    .view(sample_view),
    .prim_id(sample_prim_id),
    .last(sample_last),
    .record_valid(record_valid),
    .record(record)
  );

  // Output FIFO
  logic out_held;

  out_fifo u_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record(record),
    .accept(accept),
    .accept_next(accept_next),
    .stamp_valid(stamp_valid),
    .stamp_ready(stamp_ready),
    .stamp_data(stamp_data),
    .held(out_held)
  );

  assign empty = !(walker_held || track_held || step_held || record_valid || out_held);

endmodule
