// Valid bits, stage enables and tile fields of the pairs between the walker
// and the evaluator.
// A stage takes the pair behind it when it is empty, when a stage ahead of
// it is empty, or when the evaluator takes its next tile, so bubbles close up
// while the evaluator works through a tile. Whether a stage will have room
// is a register formed a cycle ahead from the next valid bits, and each
// enable is that flag ORed with the evaluator's registered tile enable, so
// the gates in all three edge columns see one gate after two flops.
module pair_track
  import rrm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      advance,
  input  logic                      issue_valid,
  input  logic                      read_valid,
  input  logic [1:0]                read_view,
  input  logic [PRIM_ID_WIDTH-1:0]  read_prim_id,
  input  logic                      read_last,
  input  logic [ENTRY_WIDTH-1:0]    tbl_col_q,
  input  logic [ENTRY_WIDTH-1:0]    tbl_row_q,
  output logic                      read_enable,
  output logic                      load_capture,
  output logic                      load_products,
  output logic                      load_tree,
  output logic                      load_levels,
  output logic                      level_valid,
  output logic                      level_valid_next,
  output logic [7:0]                level_code_x,
  output logic [7:0]                level_code_y,
  output logic [OFFSET_WIDTH-1:0]   level_offset_x,
  output logic [OFFSET_WIDTH-1:0]   level_offset_y,
  output logic [1:0]                level_view,
  output logic [PRIM_ID_WIDTH-1:0]  level_prim_id,
  output logic                      level_last,
  output logic                      full,
  output logic                      held
);

  localparam int STAGES = 4;
  localparam int FIELDS_WIDTH = 2 * 8 + 2 * OFFSET_WIDTH + 2 + PRIM_ID_WIDTH;

  // Stage valids
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] enable;
  logic [STAGES-1:0] load;
  logic [STAGES-1:0] valid_behind;

  assign valid_behind = {valid[STAGES-2:0], read_valid};
  assign load = enable & valid_behind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int stage = 0; stage < STAGES; stage++) begin
        if (enable[stage]) begin
          valid[stage] <= valid_behind[stage];
        end
      end
    end
  end

  // Room after the coming edge
  // A stage will have room when any stage from it to the levels stage will
  // be empty.
  logic [STAGES-1:0] room;
  logic              read_room;
  logic [STAGES-1:0] valid_next;
  logic              read_valid_next;
  logic [STAGES-1:0] room_next;
  logic              read_room_next;

  assign read_valid_next = read_enable ? issue_valid : read_valid;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_next
    assign valid_next[stage] = enable[stage] ? valid_behind[stage] : valid[stage];
  end

  assign room_next[STAGES-1] = !valid_next[STAGES-1];

  for (genvar stage = 0; stage < STAGES - 1; stage++) begin : g_room
    assign room_next[stage] = !valid_next[stage] || room_next[stage + 1];
  end

  assign read_room_next = !read_valid_next || room_next[0];

  // Set at reset, when every stage is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= '1;
      read_room <= 1'b1;
    end else begin
      room <= room_next;
      read_room <= read_room_next;
    end
  end

  assign enable = {STAGES{advance}} | room;
  assign read_enable = advance || read_room;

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
  assign level_valid = valid[3];
  assign level_valid_next = valid_next[3];
  assign {level_code_x, level_code_y, level_offset_x, level_offset_y, level_view, level_prim_id} = fields[STAGES];
  assign level_last = last[STAGES];
  assign full = issue_valid && read_valid && &valid;
  assign held = |valid;

endmodule
