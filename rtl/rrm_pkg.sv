// Shared sizes and record layouts of rrm
package rrm_pkg;

  // stamp size, fixed for the 17.6 Gsamples/s fill rate
  localparam int STAMP_SAMPLES = 16;

  // primitive record
  localparam int PRIM_WIDTH = 256;
  localparam int EDGE_WIDTH = 71;
  localparam int A_WIDTH = 18;
  localparam int B_WIDTH = 18;
  localparam int C_WIDTH = 35;
  localparam int EDGE0_LSB = 0;
  localparam int WALK_LSB = 71;
  localparam int EDGE1_LSB = 114;
  localparam int EDGE2_LSB = 185;
  localparam int TX0_LSB = 71;
  localparam int TX1_LSB = 77;
  localparam int TY0_LSB = 83;
  localparam int TY1_LSB = 89;
  localparam int VIEW_LSB = 95;
  localparam int PRIM_ID_LSB = 97;
  localparam int PRIM_ID_WIDTH = 17;

  // table entry
  localparam int ENTRY_WIDTH = 34;
  localparam int CODE_LSB = 0;
  localparam int ORIGIN_LSB = 8;
  localparam int OFFSET_LSB = 20;
  localparam int ORIGIN_WIDTH = 12;
  localparam int OFFSET_WIDTH = 14;

  // coverage record
  localparam int RECORD_WIDTH = 64;
  localparam int MASK_LSB = 0;
  localparam int PHYS_X_LSB = 16;
  localparam int PHYS_Y_LSB = 30;
  localparam int REC_VIEW_LSB = 44;
  localparam int REC_ID_LSB = 46;

  // re-derived coefficients and sample sums
  localparam int SCALED_AB_WIDTH = 26;
  localparam int T_WIDTH = 36;
  localparam int SCALED_C_WIDTH = 52;
  localparam int SUM_WIDTH = 53;

endpackage
