// Radix-4 Booth digits of an unsigned operand
module booth_digits #(
  parameter int WIDTH = 8,
  parameter int DIGITS = WIDTH / 2 + 1
) (
  input  logic [WIDTH-1:0]  value,
  output logic [DIGITS-1:0] negative,
  output logic [DIGITS-1:0] single,
  output logic [DIGITS-1:0] double
);

  // Digit k looks at bits 2k+1, 2k and 2k-1, with zeros beyond both ends.
  logic [2*DIGITS:0] bits;

  assign bits = {(2 * DIGITS)'(value), 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = bits[2 * k + 2];
    assign middle = bits[2 * k + 1];
    assign low = bits[2 * k];
    assign negative[k] = high;
    assign single[k] = middle ^ low;
    assign double[k] = (high && !middle && !low) || (!high && middle && low);
  end

endmodule
