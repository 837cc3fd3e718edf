// Function of the kit's ICGx1 for proofs. Its Liberty gives none for the latch.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
