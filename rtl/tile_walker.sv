// Tile walker with its two prefetch registers.
// The head of the primitive buffer is taken into a free prefetch register,
// and the walker visits the tiles of each bounding box in raster order, one
// primitive-tile pair whenever the read stage can take one. Each axis is kept
// as a mask of the tiles above the current one, and a prefix OR over it finds
// the next tile with a nonzero flag, so skipped tiles cost no cycle and the
// loop decodes no index. The issued pair drives the table addresses, and the
// read stage keeps its own so that a stalled read can be repeated.
module tile_walker
  import rrm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       read_enable,

  input  logic                       buf_valid,
  input  logic [PRIM_WIDTH-1:0]      buf_data,
  output logic                       buf_take,

  input  logic [255:0]               col_nonzero,
  input  logic [255:0]               row_nonzero,

  output logic                       tbl_read,
  output logic [7:0]                 tbl_col_addr,
  output logic [7:0]                 tbl_row_addr,

  output logic                       issue_valid,
  output logic [3*EDGE_WIDTH-1:0]    issue_edges,
  output logic [3:0]                 issue_x_negative,
  output logic [3:0]                 issue_x_single,
  output logic [3:0]                 issue_x_double,
  output logic [3:0]                 issue_y_negative,
  output logic [3:0]                 issue_y_single,
  output logic [3:0]                 issue_y_double,
  output logic                       read_valid,
  output logic [1:0]                 read_view,
  output logic [PRIM_ID_WIDTH-1:0]   read_prim_id,
  output logic                       read_last,
  output logic                       tables_free,
  output logic                       held
);

  // Prefetch registers
  logic [1:0]            prefetch_valid;
  logic [PRIM_WIDTH-1:0] prefetch_data [2];
  logic [63:0]           prefetch_columns [2];
  logic [63:0]           prefetch_rows [2];
  logic [1:0]            load_view;
  logic [63:0]           load_columns;
  logic [63:0]           load_rows;
  logic                  write_slot;
  logic                  start_slot;
  logic [1:0]            prefetch_load;
  logic [1:0]            prefetch_clk;

  // Tile masks of an incoming primitive
  // The box and the nonzero flags of its view give the columns and rows to
  // visit, formed as the primitive is taken so that the walk starts from
  // registers. The flags cannot change while a primitive is held.
  assign load_view = buf_data[VIEW_LSB +: 2];
  assign load_columns = view_flags(col_nonzero, load_view) & span(buf_data[TX0_LSB +: 6], buf_data[TX1_LSB +: 6]);
  assign load_rows = view_flags(row_nonzero, load_view) & span(buf_data[TY0_LSB +: 6], buf_data[TY1_LSB +: 6]);

  for (genvar slot = 0; slot < 2; slot++) begin : g_prefetch
    rrm_clock_gate u_gate (
      .clk(clk),
      .enable(prefetch_load[slot]),
      .scan_en(scan_en),
      .gated_clk(prefetch_clk[slot])
    );

    logic [PRIM_WIDTH-1:0] data;
    logic [63:0]           columns;
    logic [63:0]           rows;

    always_ff @(posedge prefetch_clk[slot]) begin
      data <= buf_data;
      columns <= load_columns;
      rows <= load_rows;
    end

    assign prefetch_data[slot] = data;
    assign prefetch_columns[slot] = columns;
    assign prefetch_rows[slot] = rows;
  end

  // Issued pair
  // Each axis is kept as the mask of tiles above the current one, and the
  // tile index is decoded from it for the table address.
  logic                     issue_slot;
  logic [1:0]               issue_view;
  logic [63:0]              above_x;
  logic [63:0]              above_y;
  logic [63:0]              walk_columns;
  logic [63:0]              walk_rows;
  logic [63:0]              first_above_x;
  logic [5:0]               issue_x;
  logic [5:0]               issue_y;

  assign issue_x = current(above_x);
  assign issue_y = current(above_y);

  // Next tile of the walked primitive
  // The top bit of each prefix OR tells whether any tile is left above the
  // current one on that axis.
  logic [63:0] column_prefix;
  logic [63:0] row_prefix;
  logic        more_columns;
  logic        more_rows;
  logic        issue_last;
  logic        issue_done;

  assign column_prefix = prefix_or(walk_columns & above_x);
  assign row_prefix = prefix_or(walk_rows & above_y);
  assign more_columns = column_prefix[63];
  assign more_rows = row_prefix[63];
  assign issue_last = issue_valid && !more_columns && !more_rows;
  assign issue_done = !issue_valid || (!more_columns && !more_rows);

  // Candidate primitive
  // The oldest prefetched primitive that the walker has not started yet
  logic [PRIM_WIDTH-1:0] candidate;
  logic                  candidate_valid;
  logic [1:0]            candidate_view;
  logic [63:0]           candidate_columns;
  logic [63:0]           candidate_rows;
  logic [63:0]           candidate_column_prefix;
  logic [63:0]           candidate_row_prefix;
  logic                  candidate_tiles;
  logic                  start;
  logic                  drop;

  assign candidate = prefetch_data[start_slot];
  assign candidate_valid = prefetch_valid[start_slot];
  assign candidate_view = candidate[VIEW_LSB +: 2];
  assign candidate_columns = prefetch_columns[start_slot];
  assign candidate_rows = prefetch_rows[start_slot];
  assign candidate_column_prefix = prefix_or(candidate_columns);
  assign candidate_row_prefix = prefix_or(candidate_rows);
  assign candidate_tiles = candidate_column_prefix[63] && candidate_row_prefix[63];
  assign start = issue_done && candidate_valid && candidate_tiles;
  assign drop = issue_done && candidate_valid && !candidate_tiles;

  // Walk enable
  // The walker steps when its pair moves on to the read stage or when it
  // holds none, so a primitive without tiles is dropped while the stages
  // ahead are busy.
  logic walk_enable;

  assign walk_enable = read_enable || !issue_valid;

  // Prefetch control
  // A register freed by the last pair of its primitive at this edge takes
  // the next primitive at the same edge, which keeps single-tile primitives
  // at one a cycle.
  logic [1:0] prefetch_free;

  for (genvar slot = 0; slot < 2; slot++) begin : g_free
    assign prefetch_free[slot] = read_enable && issue_last && issue_slot == slot;
    assign prefetch_load[slot] = buf_take && write_slot == slot;
  end

  assign buf_take = buf_valid && (!prefetch_valid[write_slot] || prefetch_free[write_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 2'b00;
      write_slot <= 1'b0;
      start_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (prefetch_load[slot]) begin
          prefetch_valid[slot] <= 1'b1;
        end else if (prefetch_free[slot] || (walk_enable && drop && start_slot == slot)) begin
          prefetch_valid[slot] <= 1'b0;
        end
      end

      if (buf_take) begin
        write_slot <= !write_slot;
      end

      if (walk_enable && (start || drop)) begin
        start_slot <= !start_slot;
      end
    end
  end

  // Walk step
  logic issue_clk;
  logic primitive_clk;

  rrm_clock_gate u_gate_issue (
    .clk(clk),
    .enable(walk_enable),
    .scan_en(scan_en),
    .gated_clk(issue_clk)
  );

  rrm_clock_gate u_gate_primitive (
    .clk(clk),
    .enable(walk_enable && issue_done),
    .scan_en(scan_en),
    .gated_clk(primitive_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (walk_enable) begin
      issue_valid <= !issue_done || start;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (issue_done) begin
      above_x <= candidate_column_prefix << 1;
      above_y <= candidate_row_prefix << 1;
    end else if (more_columns) begin
      above_x <= column_prefix << 1;
    end else begin
      above_x <= first_above_x;
      above_y <= row_prefix << 1;
    end
  end

  always_ff @(posedge primitive_clk) begin
    issue_slot <= start_slot;
    issue_view <= candidate_view;
    walk_columns <= candidate_columns;
    walk_rows <= candidate_rows;
    first_above_x <= candidate_column_prefix << 1;
  end

  assign issue_edges = {prefetch_data[issue_slot][EDGE2_LSB +: EDGE_WIDTH],
                        prefetch_data[issue_slot][EDGE1_LSB +: EDGE_WIDTH],
                        prefetch_data[issue_slot][EDGE0_LSB +: EDGE_WIDTH]};

  // Tile indices as Booth digits for the origin products
  booth_digits #(
    .WIDTH(6)
  ) u_digits_x (
    .value(issue_x),
    .negative(issue_x_negative),
    .single(issue_x_single),
    .double(issue_x_double)
  );

  booth_digits #(
    .WIDTH(6)
  ) u_digits_y (
    .value(issue_y),
    .negative(issue_y_negative),
    .single(issue_y_single),
    .double(issue_y_double)
  );

  // Table read stage
  logic       read_clk;
  logic [5:0] read_tile_x;
  logic [5:0] read_tile_y;

  rrm_clock_gate u_gate_read (
    .clk(clk),
    .enable(read_enable && issue_valid),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_enable) begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_tile_x <= issue_x;
    read_tile_y <= issue_y;
    read_view <= issue_view;
    read_prim_id <= prefetch_data[issue_slot][PRIM_ID_LSB +: PRIM_ID_WIDTH];
  end

  // Last pair of its primitive, a register of its own so that the read
  // stage's fields keep their names
  always_ff @(posedge read_clk) begin
    read_last <= issue_last;
  end

  // Table port
  // The tables read the issued pair as it enters the read stage. While the
  // read stage holds, its entry is read again so that the SRAM output stays
  // valid for the capture behind it.
  assign tbl_read = read_enable ? issue_valid : read_valid;
  assign tbl_col_addr = read_enable ? {issue_view, issue_x} : {read_view, read_tile_x};
  assign tbl_row_addr = read_enable ? {issue_view, issue_y} : {read_view, read_tile_y};

  assign tables_free = !(|prefetch_valid) && !read_valid;
  assign held = |prefetch_valid || read_valid;

  // Tile masks
  function automatic logic [63:0] view_flags(input logic [255:0] flags, input logic [1:0] view);
    return flags[view * 64 +: 64];
  endfunction

  function automatic logic [63:0] span(input logic [5:0] low, input logic [5:0] high);
    logic [63:0] mask;
    for (int tile = 0; tile < 64; tile++) begin
      mask[tile] = tile >= low && tile <= high;
    end
    return mask;
  endfunction

  // Prefix OR
  // Bit i is set when any bit at or below i is set, in six levels.
  function automatic logic [63:0] prefix_or(input logic [63:0] mask);
    logic [63:0] prefix;
    prefix = mask;
    for (int span_log = 0; span_log < 6; span_log++) begin
      prefix = prefix | (prefix << (1 << span_log));
    end
    return prefix;
  endfunction

  // Index of the current tile
  // The tile is the highest clear bit of the mask above it, with the mask
  // taken as set beyond its top.
  function automatic logic [5:0] current(input logic [63:0] above_mask);
    logic [63:0] tile;
    logic [63:0] select;
    logic [5:0]  index;
    tile = {1'b1, above_mask[63:1]} & ~above_mask;
    for (int k = 0; k < 6; k++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        select[bit_index] = bit_index[k];
      end
      index[k] = |(tile & select);
    end
    return index;
  endfunction

endmodule
