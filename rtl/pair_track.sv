// Valid bits and tile fields of the pairs in the re-derivation stages
module pair_track
  import rrm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      advance,
  input  logic                      read_valid,
  input  logic [1:0]                read_view,
  input  logic [PRIM_ID_WIDTH-1:0]  read_prim_id,
  input  logic                      read_last,
  input  logic [ENTRY_WIDTH-1:0]    tbl_col_q,
  input  logic [ENTRY_WIDTH-1:0]    tbl_row_q,
  output logic                      load_capture,
  output logic                      load_products,
  output logic                      load_tree,
  output logic                      load_levels,
  output logic                      tree_valid,
  output logic                      level_valid,
  output logic [7:0]                level_code_x,
  output logic [7:0]                level_code_y,
  output logic [OFFSET_WIDTH-1:0]   level_offset_x,
  output logic [OFFSET_WIDTH-1:0]   level_offset_y,
  output logic [1:0]                level_view,
  output logic [PRIM_ID_WIDTH-1:0]  level_prim_id,
  output logic                      level_last,
  output logic                      held
);

  localparam int STAGES = 4;
  localparam int FIELDS_WIDTH = 2 * 8 + 2 * OFFSET_WIDTH + 2 + PRIM_ID_WIDTH;

  // Stage valids
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] load;

  assign load[0] = advance && read_valid;

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_load
    assign load[stage] = advance && valid[stage - 1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-2:0], read_valid};
    end
  end

  // Tile fields
  // Captured from the tables next to the read stage, then carried along.
  // The last-pair flag travels beside them in a register of its own in
  // each stage, outside the packed fields.
  logic [FIELDS_WIDTH-1:0] fields [STAGES+1];
  logic                    last [STAGES+1];

  assign last[0] = read_last;

  assign fields[0] = {tbl_col_q[CODE_LSB +: 8],
                      tbl_row_q[CODE_LSB +: 8],
                      tbl_col_q[OFFSET_LSB +: OFFSET_WIDTH],
                      tbl_row_q[OFFSET_LSB +: OFFSET_WIDTH],
                      read_view,
                      read_prim_id};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic                    stage_clk;
    logic [FIELDS_WIDTH-1:0] stage_fields;

    rrm_clock_gate u_gate (
      .clk(clk),
      .enable(load[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_fields <= fields[stage];
    end

    logic stage_last;

    always_ff @(posedge stage_clk) begin
      stage_last <= last[stage];
    end

    assign fields[stage + 1] = stage_fields;
    assign last[stage + 1] = stage_last;
  end

  assign load_capture = load[0];
  assign load_products = load[1];
  assign load_tree = load[2];
  assign load_levels = load[3];
  assign tree_valid = valid[2];
  assign level_valid = valid[3];
  assign {level_code_x, level_code_y, level_offset_x, level_offset_y, level_view, level_prim_id} = fields[STAGES];
  assign level_last = last[STAGES];
  assign held = |valid;

endmodule
