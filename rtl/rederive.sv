// Re-derivation of one edge into the physical space of a tile.
// The edge's coefficients are copied in as its pair leaves the walker, and
// one cycle later the tile's codes are captured next to this edge's
// multipliers, as Booth digits, together with the origin products a*tx and
// b*ty. Three more stages form A', B', kx*ky and T, then a carry-save tree
// for T*kx*ky + 256 (A' + B'), then the edge value at the first sample of
// each row of the tile's first stamp, and every multiplier ends in its own
// stage with one carry-propagate add. An edge that does not own its boundary
// gets a bias of one on its column offsets, which applies the top-left rule
// so that the evaluator only needs signs.
module rederive (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                load_read,
  input  logic                load_capture,
  input  logic                load_products,
  input  logic                load_tree,
  input  logic                load_levels,
  input  logic signed [17:0]  a,
  input  logic signed [17:0]  b,
  input  logic signed [34:0]  c,
  input  logic [3:0]          tile_x_negative,
  input  logic [3:0]          tile_x_single,
  input  logic [3:0]          tile_x_double,
  input  logic [3:0]          tile_y_negative,
  input  logic [3:0]          tile_y_single,
  input  logic [3:0]          tile_y_double,
  input  logic [7:0]          code_x,
  input  logic [7:0]          code_y,
  output logic [3:0][43:0]    level,
  output logic signed [25:0]  step_a,
  output logic [3:1][28:0]    column_offset,
  output logic                bias,
  output logic signed [34:0]  row_back
);

  logic read_clk;
  logic capture_clk;
  logic products_clk;
  logic tree_clk;
  logic levels_clk;

  rrm_clock_gate u_gate_read (
    .clk(clk),
    .enable(load_read),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  rrm_clock_gate u_gate_capture (
    .clk(clk),
    .enable(load_capture),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  rrm_clock_gate u_gate_products (
    .clk(clk),
    .enable(load_products),
    .scan_en(scan_en),
    .gated_clk(products_clk)
  );

  rrm_clock_gate u_gate_tree (
    .clk(clk),
    .enable(load_tree),
    .scan_en(scan_en),
    .gated_clk(tree_clk)
  );

  rrm_clock_gate u_gate_levels (
    .clk(clk),
    .enable(load_levels),
    .scan_en(scan_en),
    .gated_clk(levels_clk)
  );

  // Table read
  // The tile digits are kept here too, so that the origin products start
  // from registers in this edge's column.
  logic signed [17:0] read_a;
  logic signed [17:0] read_b;
  logic signed [34:0] read_c;
  logic [3:0]         read_x_negative;
  logic [3:0]         read_x_single;
  logic [3:0]         read_x_double;
  logic [3:0]         read_y_negative;
  logic [3:0]         read_y_single;
  logic [3:0]         read_y_double;

  always_ff @(posedge read_clk) begin
    read_a <= a;
    read_b <= b;
    read_c <= c;
    read_x_negative <= tile_x_negative;
    read_x_single <= tile_x_single;
    read_x_double <= tile_x_double;
    read_y_negative <= tile_y_negative;
    read_y_single <= tile_y_single;
    read_y_double <= tile_y_double;
  end

  // Origin products
  // With the tile origin at 32 times the tile index, 16*a*ox is 512*a*tx.
  logic [25:0] moment_x_sum;
  logic [25:0] moment_x_carry;
  logic [25:0] moment_y_sum;
  logic [25:0] moment_y_carry;

  booth_product #(
    .A_WIDTH(18),
    .DIGITS(4)
  ) u_moment_x (
    .a(read_a),
    .negative(read_x_negative),
    .single(read_x_single),
    .double(read_x_double),
    .sum(moment_x_sum),
    .carry(moment_x_carry)
  );

  booth_product #(
    .A_WIDTH(18),
    .DIGITS(4)
  ) u_moment_y (
    .a(read_b),
    .negative(read_y_negative),
    .single(read_y_single),
    .double(read_y_double),
    .sum(moment_y_sum),
    .carry(moment_y_carry)
  );

  // Tile codes as Booth digits
  logic [4:0] code_x_negative;
  logic [4:0] code_x_single;
  logic [4:0] code_x_double;
  logic [4:0] code_y_negative;
  logic [4:0] code_y_single;
  logic [4:0] code_y_double;

  booth_digits #(
    .WIDTH(8)
  ) u_digits_x (
    .value(code_x),
    .negative(code_x_negative),
    .single(code_x_single),
    .double(code_x_double)
  );

  booth_digits #(
    .WIDTH(8)
  ) u_digits_y (
    .value(code_y),
    .negative(code_y_negative),
    .single(code_y_single),
    .double(code_y_double)
  );

  // Table capture
  logic [7:0]         capture_code_x;
  logic [4:0]         capture_x_negative;
  logic [4:0]         capture_x_single;
  logic [4:0]         capture_x_double;
  logic [4:0]         capture_y_negative;
  logic [4:0]         capture_y_single;
  logic [4:0]         capture_y_double;
  logic [5:0]         last_stamp_column;
  logic signed [17:0] capture_a;
  logic signed [17:0] capture_b;
  logic signed [34:0] capture_c;
  logic signed [23:0] moment_x;
  logic signed [23:0] moment_y;
  logic               capture_owns;

  always_ff @(posedge capture_clk) begin
    capture_code_x <= code_x;
    capture_x_negative <= code_x_negative;
    capture_x_single <= code_x_single;
    capture_x_double <= code_x_double;
    capture_y_negative <= code_y_negative;
    capture_y_single <= code_y_single;
    capture_y_double <= code_y_double;
    last_stamp_column <= 6'((code_x - 8'd1) >> 2);
    capture_a <= read_a;
    capture_b <= read_b;
    capture_c <= read_c;
    moment_x <= 24'(moment_x_sum + moment_x_carry);
    moment_y <= 24'(moment_y_sum + moment_y_carry);
    capture_owns <= read_a > 0 || (read_a == 0 && read_b > 0);
  end

  // Products and T
  logic [27:0] scaled_a_sum;
  logic [27:0] scaled_a_carry;
  logic [27:0] scaled_b_sum;
  logic [27:0] scaled_b_carry;
  logic [18:0] area_sum;
  logic [18:0] area_carry;

  booth_product #(
    .A_WIDTH(18),
    .DIGITS(5)
  ) u_scaled_a (
    .a(capture_a),
    .negative(capture_y_negative),
    .single(capture_y_single),
    .double(capture_y_double),
    .sum(scaled_a_sum),
    .carry(scaled_a_carry)
  );

  booth_product #(
    .A_WIDTH(18),
    .DIGITS(5)
  ) u_scaled_b (
    .a(capture_b),
    .negative(capture_x_negative),
    .single(capture_x_single),
    .double(capture_x_double),
    .sum(scaled_b_sum),
    .carry(scaled_b_carry)
  );

  booth_product #(
    .A_WIDTH(9),
    .DIGITS(5)
  ) u_area (
    .a({1'b0, capture_code_x}),
    .negative(capture_y_negative),
    .single(capture_y_single),
    .double(capture_y_double),
    .sum(area_sum),
    .carry(area_carry)
  );

  logic [3:0] span_negative;
  logic [3:0] span_single;
  logic [3:0] span_double;

  booth_digits #(
    .WIDTH(6)
  ) u_digits_span (
    .value(last_stamp_column),
    .negative(span_negative),
    .single(span_single),
    .double(span_double)
  );

  logic signed [25:0] scaled_a;
  logic signed [25:0] scaled_b;
  logic [15:0]        area;
  logic signed [35:0] offset_sum;
  logic [3:0]         products_span_negative;
  logic [3:0]         products_span_single;
  logic [3:0]         products_span_double;
  logic               products_owns;

  always_ff @(posedge products_clk) begin
    scaled_a <= 26'(scaled_a_sum + scaled_a_carry);
    scaled_b <= 26'(scaled_b_sum + scaled_b_carry);
    area <= 16'(area_sum + area_carry);
    offset_sum <= ((moment_x + moment_y) <<< 9) + capture_c;
    products_span_negative <= span_negative;
    products_span_single <= span_single;
    products_span_double <= span_double;
    products_owns <= capture_owns;
  end

  // Carry-save tree for C' + 256 A' + 256 B'
  // Sixteen rows of T, one per bit of kx*ky, and the rows of A' and B' keep
  // a fixed width by inverting their sign bits. The constant row takes off
  // what the inverted sign bits add.
  localparam int TREE_WIDTH = 53;
  localparam int TREE_ROWS = 19;
  localparam logic [TREE_WIDTH-1:0] TREE_CORRECTION = TREE_WIDTH'(-(((64'(1) << 16) - 64'(1)) << 35) - (64'(1) << 34));

  logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] tree_rows;

  for (genvar i = 0; i < 16; i++) begin : g_tree_row
    logic [35:0] partial;

    assign partial = area[i] ? offset_sum : '0;
    assign tree_rows[i] = TREE_WIDTH'({!partial[35], partial[34:0]}) << i;
  end

  assign tree_rows[16] = TREE_WIDTH'({!scaled_a[25], scaled_a[24:0]}) << 8;
  assign tree_rows[17] = TREE_WIDTH'({!scaled_b[25], scaled_b[24:0]}) << 8;
  assign tree_rows[18] = TREE_CORRECTION;

  logic [TREE_WIDTH-1:0] tree_sum_next;
  logic [TREE_WIDTH-1:0] tree_carry_next;

  carry_save_tree #(
    .ROWS(TREE_ROWS),
    .WIDTH(TREE_WIDTH)
  ) u_tree (
    .rows(tree_rows),
    .sum(tree_sum_next),
    .carry(tree_carry_next)
  );

  // Row-end step
  // A row step goes back over the row's column steps and down one stamp
  // row, 4 B' - 4 (last stamp column) A' in units of 512.
  logic [33:0] column_span_sum;
  logic [33:0] column_span_carry;

  booth_product #(
    .A_WIDTH(26),
    .DIGITS(4)
  ) u_column_span (
    .a(scaled_a),
    .negative(products_span_negative),
    .single(products_span_single),
    .double(products_span_double),
    .sum(column_span_sum),
    .carry(column_span_carry)
  );

  // Boundary bias
  // The edge value is 512 times the high part plus its low nine bits. An
  // edge that does not own its boundary needs a value of at least one, which
  // moves its threshold on the high part by one exactly when those low bits
  // are zero. As T is c modulo 512, they are c*kx*ky + 256 (A' + B') there.
  logic [8:0] base_low;
  logic       bias_next;

  assign base_low = 9'(offset_sum[8:0] * area[8:0]) + {scaled_a[0] ^ scaled_b[0], 8'd0};
  assign bias_next = !products_owns && base_low == 9'd0;

  logic [TREE_WIDTH-1:0] tree_sum;
  logic [TREE_WIDTH-1:0] tree_carry;
  logic signed [25:0]    tree_a;
  logic signed [25:0]    tree_b;
  logic signed [27:0]    tree_b3;
  logic signed [31:0]    column_span;
  logic                  tree_bias;

  always_ff @(posedge tree_clk) begin
    tree_sum <= tree_sum_next;
    tree_carry <= tree_carry_next;
    tree_a <= scaled_a;
    tree_b <= scaled_b;
    tree_b3 <= scaled_b + (scaled_b <<< 1);
    column_span <= 32'(column_span_sum + column_span_carry);
    tree_bias <= bias_next;
  end

  // Row levels of the first stamp
  // Each is the base plus j B' at 512 per unit, so only the bits above the
  // low nine differ between them. The B' term joins the tree's two vectors
  // in one more carry-save level before a single carry-propagate add.
  logic [TREE_WIDTH-1:0] row_step [1:3];
  logic [TREE_WIDTH-1:0] row_sum [4];

  assign row_step[1] = TREE_WIDTH'(tree_b) << 9;
  assign row_step[2] = TREE_WIDTH'(tree_b) << 10;
  assign row_step[3] = TREE_WIDTH'(tree_b3) << 9;
  assign row_sum[0] = tree_sum + tree_carry;

  for (genvar j = 1; j < 4; j++) begin : g_row_level
    logic [TREE_WIDTH-1:0] level_sum;
    logic [TREE_WIDTH-1:0] level_carry;

    carry_save_tree #(
      .ROWS(3),
      .WIDTH(TREE_WIDTH)
    ) u_level (
      .rows({row_step[j], tree_carry, tree_sum}),
      .sum(level_sum),
      .carry(level_carry)
    );

    assign row_sum[j] = level_sum + level_carry;
  end

  logic signed [28:0] wide_a;

  assign wide_a = 29'(tree_a);

  always_ff @(posedge levels_clk) begin
    for (int j = 0; j < 4; j++) begin
      level[j] <= row_sum[j][TREE_WIDTH-1:9];
    end
    step_a <= tree_a;
    column_offset[1] <= wide_a - 29'(tree_bias);
    column_offset[2] <= (wide_a <<< 1) - 29'(tree_bias);
    column_offset[3] <= wide_a + (wide_a <<< 1) - 29'(tree_bias);
    bias <= tree_bias;
    row_back <= (tree_b - column_span) <<< 2;
  end

endmodule
