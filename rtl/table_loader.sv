// Rate table loader.
// A table write is first resolved against the last index, offset and code kept
// for its view and axis, and the entry with its prefix-summed offset is
// registered. The entry then waits until no primitive held in the block can
// still read the tables, and is written to its SRAM in one cycle while the
// nonzero flag of its tile is updated for the walker. A write out of order is
// ignored and reported, and writing the last index again gives the same entry.
module table_loader
  import rrm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // request from the register file, held while table_req is high
  input  logic                   table_req,
  input  logic                   table_row,
  input  logic [1:0]             table_view,
  input  logic [5:0]             table_index,
  input  logic [7:0]             table_code,
  output logic                   table_done,
  output logic                   table_order_error,
  output logic                   table_wait,
  output logic [31:0]            col_entry,
  output logic [31:0]            row_entry,

  // no primitive held in the block can still read the tables
  input  logic                   tables_clear,

  // table write port
  output logic                   write_col,
  output logic                   write_row,
  output logic [7:0]             write_addr,
  output logic [ENTRY_WIDTH-1:0] write_data,

  // nonzero code of each tile, index view*64 + tile
  output logic [255:0]           col_nonzero,
  output logic [255:0]           row_nonzero
);

  localparam int VIEWS = 4;
  localparam int TILES = 64;

  logic                        pending;
  logic                        start;
  logic                        fire;
  logic                        entry_clk;
  logic                        entry_row;
  logic [1:0]                  entry_view;
  logic                        entry_ignored;
  logic [ENTRY_WIDTH-1:0]      entry_data;
  logic [5:0]                  entry_index;
  logic [7:0]                  entry_code;
  logic [OFFSET_WIDTH-1:0]     entry_offset;
  logic                        entry_nonzero;
  logic [TILES-1:0]            entry_hit;

  logic                        last_valid [2][VIEWS];
  logic [5:0]                  last_index [2][VIEWS];
  logic [OFFSET_WIDTH-1:0]     last_offset [2][VIEWS];
  logic [7:0]                  last_code [2][VIEWS];
  logic [VIEWS*TILES-1:0]      nonzero [2];
  logic [31:0]                 readback [2];

  logic                        chosen_valid;
  logic [5:0]                  chosen_index;
  logic [OFFSET_WIDTH-1:0]     chosen_offset;
  logic [7:0]                  chosen_code;
  logic                        at_start;
  logic                        follows;
  logic                        repeats;
  logic [OFFSET_WIDTH-1:0]     new_offset;

  // last entry of the requested view and axis
  assign chosen_valid = last_valid[table_row][table_view];
  assign chosen_index = last_index[table_row][table_view];
  assign chosen_offset = last_offset[table_row][table_view];
  assign chosen_code = last_code[table_row][table_view];

  // ordering rules
  assign at_start = (table_index == 6'd0);
  assign follows = chosen_valid & ({1'b0, table_index} == {1'b0, chosen_index} + 7'd1);
  assign repeats = chosen_valid & (table_index == chosen_index);

  always_comb begin
    if (at_start) begin
      new_offset = '0;
    end else if (follows) begin
      new_offset = chosen_offset + OFFSET_WIDTH'(chosen_code);
    end else begin
      new_offset = chosen_offset;
    end
  end

  // resolved entry
  assign start = rst_n & table_req & ~pending;

  rrm_clock_gate u_entry_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_row <= table_row;
    entry_view <= table_view;
    entry_ignored <= ~(at_start | follows | repeats);
    entry_data <= {new_offset, 1'b0, table_index, 5'd0, table_code};
  end

  assign entry_code = entry_data[CODE_LSB +: 8];
  assign entry_index = entry_data[ORIGIN_LSB + 5 +: 6];
  assign entry_offset = entry_data[OFFSET_LSB +: OFFSET_WIDTH];
  assign entry_nonzero = |entry_code;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      entry_hit[tile] = (entry_index == 6'(tile));
    end
  end

  // wait for the tables
  assign fire = rst_n & pending & table_req & ~entry_ignored & tables_clear;
  assign table_done = pending & table_req & (entry_ignored | tables_clear);
  assign table_order_error = entry_ignored;
  assign table_wait = pending & ~entry_ignored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (!table_req || table_done) begin
      pending <= 1'b0;
    end
  end

  // table write
  assign write_col = fire & ~entry_row;
  assign write_row = fire & entry_row;
  assign write_addr = {entry_view, entry_index};
  assign write_data = entry_data;

  // state kept per axis and view
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    for (genvar view = 0; view < VIEWS; view++) begin : g_view
      logic                    view_write;
      logic                    view_clk;
      logic                    valid;
      logic [5:0]              index;
      logic [OFFSET_WIDTH-1:0] offset;
      logic [7:0]              code;
      logic [TILES-1:0]        flags;

      assign view_write = fire & (entry_row == 1'(axis)) & (entry_view == 2'(view));

      rrm_clock_gate u_view_gate (
        .clk(clk),
        .enable(view_write | ~rst_n),
        .scan_en(scan_en),
        .gated_clk(view_clk)
      );

      always_ff @(posedge view_clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
          flags <= '0;
        end else begin
          valid <= 1'b1;
          for (int tile = 0; tile < TILES; tile++) begin
            if (entry_hit[tile]) begin
              flags[tile] <= entry_nonzero;
            end
          end
        end
      end

      // Index, offset and code load whatever the entry register holds while
      // the reset keeps the gate open. That is harmless, because valid stays
      // clear until the next write to this view loads them again.
      always_ff @(posedge view_clk) begin
        index <= entry_index;
        offset <= entry_offset;
        code <= entry_code;
      end

      assign last_valid[axis][view] = valid;
      assign last_index[axis][view] = index;
      assign last_offset[axis][view] = offset;
      assign last_code[axis][view] = code;
      assign nonzero[axis][view*TILES +: TILES] = flags;
    end

    // last entry written, for reading back
    logic       written;
    logic [1:0] written_view;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written <= 1'b0;
        written_view <= 2'd0;
      end else if (fire && entry_row == 1'(axis)) begin
        written <= 1'b1;
        written_view <= entry_view;
      end
    end

    assign readback[axis] = written ? {last_offset[axis][written_view], written_view, 2'd0,
                                       last_index[axis][written_view], last_code[axis][written_view]} : '0;
  end

  assign col_entry = readback[0];
  assign row_entry = readback[1];
  assign col_nonzero = nonzero[0];
  assign row_nonzero = nonzero[1];

endmodule
