// Zero-delay models of the kit's sequential cells for Verilator
//
// The kit's own models are built on sequential UDPs, which Verilator
// evaluates only on the clock, so an asynchronous reset and the clock
// gates' latches act late there. These follow the Liberty functions.

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Both asynchronous inputs low gives QN low, as in the kit's model
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

// Clock gates
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
