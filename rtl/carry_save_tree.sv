// Reduction of several addends to a sum and a carry vector with 3:2 counters
module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level turns every group of three rows into two.
  function automatic int rows_at(input int levels);
    int count;
    count = ROWS;
    for (int step = 0; step < levels; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  logic [WIDTH-1:0] inputs [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign inputs[row] = rows[row];
  end

  for (genvar stage = 0; stage < LEVELS; stage++) begin : g_reduce
    localparam int COUNT = rows_at(stage);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] current [COUNT];
    logic [WIDTH-1:0] reduced [COUNT - GROUPS];

    if (stage == 0) begin : g_first
      for (genvar row = 0; row < COUNT; row++) begin : g_copy
        assign current[row] = inputs[row];
      end
    end else begin : g_next
      for (genvar row = 0; row < COUNT; row++) begin : g_copy
        assign current[row] = g_reduce[stage - 1].reduced[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_counter
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = current[3 * group];
      assign y = current[3 * group + 1];
      assign z = current[3 * group + 2];
      assign reduced[2 * group] = x ^ y ^ z;
      assign reduced[2 * group + 1] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign reduced[2 * GROUPS + row - 3 * GROUPS] = current[row];
    end
  end

  if (LEVELS == 0) begin : g_two
    assign sum = inputs[0];
    assign carry = inputs[1];
  end else begin : g_result
    assign sum = g_reduce[LEVELS - 1].reduced[0];
    assign carry = g_reduce[LEVELS - 1].reduced[1];
  end

endmodule
