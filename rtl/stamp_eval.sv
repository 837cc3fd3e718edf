// Coverage evaluation of one edge over a 4x4 stamp.
// The first stage holds the edge value at the first sample of each of the
// stamp's four rows and steps it across the tile's stamps in raster order.
// The second stage adds the column offsets and keeps, for each of the 16
// samples, whether the sample is inside this edge. Values are the bits of
// the edge value above its low nine, in units of 512, and the column offsets
// already carry the boundary bias, so a sample is covered when its sum is not
// negative.
module stamp_eval (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                load_tile,
  input  logic                step_column,
  input  logic                step_row,
  input  logic                row_end_next,
  input  logic                load_signs,
  input  logic [3:0][43:0]    level,
  input  logic signed [25:0]  step_a,
  input  logic [3:1][28:0]    column_offset,
  input  logic                bias,
  input  logic signed [34:0]  row_back,
  output logic [15:0]         covered
);

  logic tile_clk;
  logic stamp_clk;
  logic signs_clk;

  rrm_clock_gate u_gate_tile (
    .clk(clk),
    .enable(load_tile),
    .scan_en(scan_en),
    .gated_clk(tile_clk)
  );

  rrm_clock_gate u_gate_stamp (
    .clk(clk),
    .enable(load_tile || step_column || step_row),
    .scan_en(scan_en),
    .gated_clk(stamp_clk)
  );

  rrm_clock_gate u_gate_signs (
    .clk(clk),
    .enable(load_signs),
    .scan_en(scan_en),
    .gated_clk(signs_clk)
  );

  // Tile constants
  logic signed [25:0] tile_a;
  logic [3:1][28:0]   tile_offset;
  logic               tile_bias;
  logic signed [34:0] tile_row_back;

  always_ff @(posedge tile_clk) begin
    tile_a <= step_a;
    tile_offset <= column_offset;
    tile_bias <= bias;
    tile_row_back <= row_back;
  end

  // Stamp step
  // The increment of the next step is chosen when the stamp position
  // changes, from whether the new stamp ends its row, so that the adders
  // see no select and the late stepping actions only pick the result.
  logic signed [34:0] increment;
  logic signed [34:0] column_step;
  logic signed [34:0] row_step;

  assign column_step = load_tile ? 35'(step_a) <<< 2 : 35'(tile_a) <<< 2;
  assign row_step = load_tile ? row_back : tile_row_back;

  logic signed [43:0] row_value [4];

  for (genvar j = 0; j < 4; j++) begin : g_row
    logic signed [43:0] value;
    logic signed [43:0] stepped;

    assign stepped = value + 44'(increment);

    always_ff @(posedge stamp_clk) begin
      value <= load_tile ? level[j] : stepped;
    end

    assign row_value[j] = value;
  end

  always_ff @(posedge stamp_clk) begin
    increment <= row_end_next ? row_step : column_step;
  end

  // Sample signs
  // The first column has no offset, so its bias turns "not negative" into
  // "positive", which a zero test of the row value gives.
  logic [15:0] sample_covered;

  for (genvar j = 0; j < 4; j++) begin : g_sample_row
    assign sample_covered[4 * j] = !row_value[j][43] && !(tile_bias && row_value[j] == 44'sd0);

    for (genvar i = 1; i < 4; i++) begin : g_sample
      logic signed [43:0] sum;

      assign sum = row_value[j] + 44'($signed(tile_offset[i]));
      assign sample_covered[4 * j + i] = !sum[43];
    end
  end

  always_ff @(posedge signs_clk) begin
    covered <= sample_covered;
  end

endmodule
