// Exact product of a two's complement operand and Booth-coded digits.
// Each digit picks 0, a or 2a and inverts it when negative. Rows keep a
// fixed width by inverting their sign bit, and one more row carries the
// constant that undoes this together with the +1 of every negative digit.
module booth_product #(
  parameter int A_WIDTH = 18,
  parameter int DIGITS = 5,
  parameter int WIDTH = A_WIDTH + 2 * DIGITS
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic [DIGITS-1:0]         negative,
  input  logic [DIGITS-1:0]         single,
  input  logic [DIGITS-1:0]         double,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  localparam int ROWS = DIGITS + 1;

  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * k));
    end
    return total;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           increments;
  logic signed [A_WIDTH:0]    wide_a;

  assign wide_a = (A_WIDTH + 1)'(a);

  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] signed_row;

    assign magnitude = single[k] ? wide_a : (double[k] ? wide_a <<< 1 : '0);
    assign signed_row = magnitude ^ {(A_WIDTH + 1){negative[k]}};
    assign rows[k] = WIDTH'({!signed_row[A_WIDTH], signed_row[A_WIDTH-1:0]}) << (2 * k);
  end

  always_comb begin
    increments = '0;
    for (int k = 0; k < DIGITS; k++) begin
      increments[2 * k] = negative[k];
    end
  end

  assign rows[DIGITS] = correction() | increments;

  carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
