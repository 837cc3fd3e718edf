// Rasterization-rate-map warper
module rrm
  import rrm_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  prim_valid,
  output logic                  prim_ready,
  input  logic [PRIM_WIDTH-1:0] prim_data,
  output logic                  stamp_valid,
  input  logic                  stamp_ready,
  output logic [63:0]           stamp_data,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]           scan_out
);

  logic                   rst_n;
  logic                   rst_mask_n;
  logic                   cfg_rst_sync_n;
  logic                   cfg_rst_mask_n;
  logic                   core_rst_cfg_n;
  logic                   core_rst_cfg_mask_n;
  logic                   link_valid;
  logic [63:0]            link_data;
  logic                   ready_out;

  logic                   bridge_req;
  logic                   bridge_write;
  logic [15:0]            bridge_addr;
  logic [31:0]            bridge_wdata;
  logic                   bridge_ack;
  logic [31:0]            bridge_rdata;

  logic                   accept_enable;
  logic                   skip_empty;
  logic                   idle;
  logic                   prim_accepted;
  logic                   stamp_sent;
  logic [3:0]             stall_cycles;
  logic                   dispatch_stalled;

  logic                   table_req;
  logic                   table_row;
  logic [1:0]             table_view;
  logic [5:0]             table_index;
  logic [7:0]             table_code;
  logic                   table_done;
  logic                   table_order_error;
  logic                   table_wait;
  logic [31:0]            col_entry;
  logic [31:0]            row_entry;
  logic                   tables_clear;
  logic                   write_col;
  logic                   write_row;
  logic [7:0]             write_addr;
  logic [ENTRY_WIDTH-1:0] write_data;
  logic [255:0]           col_nonzero;
  logic [255:0]           row_nonzero;

  logic                   held_valid;
  logic                   held_valid_next;
  logic [PRIM_WIDTH-1:0]  held_data;
  logic                   held_free;
  logic                   held_drain_next;
  logic                   ready_held;
  logic                   buffer_empty;
  logic                   buf_valid;
  logic [PRIM_WIDTH-1:0]  buf_data;
  logic                   buf_take;

  logic                   tbl_read;
  logic [7:0]             tbl_col_addr;
  logic [7:0]             tbl_row_addr;
  logic [ENTRY_WIDTH-1:0] tbl_col_q;
  logic [ENTRY_WIDTH-1:0] tbl_row_q;
  logic                   tables_free;
  logic                   pipe_empty;
  logic                   tile_busy;

  // The link outputs fall with the core reset pin, ahead of the edge at which
  // the logic sees the reset.
  assign prim_ready = ready_out & rst_mask_n;
  assign stamp_valid = link_valid & rst_mask_n;
  assign stamp_data = link_data & {64{rst_mask_n}};

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // resets
  rrm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n),
    .rst_n_mask(rst_mask_n)
  );

  rrm_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(cfg_rst_sync_n),
    .rst_n_mask(cfg_rst_mask_n)
  );

  rrm_reset_sync u_core_reset_cfg_sync (
    .clk(cfg_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_cfg_n),
    .rst_n_mask(core_rst_cfg_mask_n)
  );

  // register port
  cfg_bridge u_cfg_bridge (
    .clk(cfg_clk),
    .rst_n(cfg_rst_sync_n),
    .rst_mask_n(cfg_rst_mask_n),
    .core_rst_n(core_rst_cfg_n),
    .core_rst_mask_n(core_rst_cfg_mask_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .core_req(bridge_req),
    .core_write(bridge_write),
    .core_addr(bridge_addr),
    .core_wdata(bridge_wdata),
    .core_ack(bridge_ack),
    .core_rdata(bridge_rdata)
  );

  cfg_regs u_cfg_regs (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bridge_req(bridge_req),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_rdata(bridge_rdata),
    .accept_enable(accept_enable),
    .skip_empty(skip_empty),
    .idle(idle),
    .prim_accepted(prim_accepted),
    .stamp_sent(stamp_sent),
    .table_req(table_req),
    .table_row(table_row),
    .table_view(table_view),
    .table_index(table_index),
    .table_code(table_code),
    .table_done(table_done),
    .table_order_error(table_order_error),
    .col_entry(col_entry),
    .row_entry(row_entry)
  );

  // Transfers are counted a cycle late, and IDLE waits for the count.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stamp_sent <= 1'b0;
    end else begin
      stamp_sent <= link_valid & stamp_ready;
    end
  end

  assign idle = ~held_valid & buffer_empty & pipe_empty & ~stamp_sent;

  // Dispatch counts as stalled for the buffer once a record has waited at the
  // pins for 12 edges. Through a shorter stall the pipe keeps running into the
  // output FIFO, so the buffer must go on reading ahead for the walker. After
  // that the buffer takes primitives first and the walker may run dry, which
  // can cost a few link cycles when dispatch resumes.
  localparam logic [3:0] STALL_CYCLES = 4'd12;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stall_cycles <= 4'd0;
    end else if (~link_valid | stamp_ready) begin
      stall_cycles <= 4'd0;
    end else if (~dispatch_stalled) begin
      stall_cycles <= stall_cycles + 4'd1;
    end
  end

  assign dispatch_stalled = (stall_cycles == STALL_CYCLES);

  // A table entry is written only in a cycle where no primitive is held before
  // the walker's table reads and none can be accepted at the same edge.
  assign tables_clear = tables_free & ~held_valid & buffer_empty & ~ready_held;

  // rate tables
  table_loader u_table_loader (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .table_req(table_req),
    .table_row(table_row),
    .table_view(table_view),
    .table_index(table_index),
    .table_code(table_code),
    .table_done(table_done),
    .table_order_error(table_order_error),
    .table_wait(table_wait),
    .col_entry(col_entry),
    .row_entry(row_entry),
    .tables_clear(tables_clear),
    .write_col(write_col),
    .write_row(write_row),
    .write_addr(write_addr),
    .write_data(write_data),
    .col_nonzero(col_nonzero),
    .row_nonzero(row_nonzero)
  );

  rrm_sram_256x34 u_col_table (
    .clk(core_clk),
    .enable(tbl_read | write_col),
    .write(write_col),
    .addr(write_col ? write_addr : tbl_col_addr),
    .wdata(write_data),
    .rdata(tbl_col_q)
  );

  rrm_sram_256x34 u_row_table (
    .clk(core_clk),
    .enable(tbl_read | write_row),
    .write(write_row),
    .addr(write_row ? write_addr : tbl_row_addr),
    .wdata(write_data),
    .rdata(tbl_row_q)
  );

  // primitive link
  prim_input u_prim_input (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .prim_valid(prim_valid),
    .prim_ready(ready_out),
    .prim_data(prim_data),
    .accept_enable(accept_enable),
    .table_wait(table_wait),
    .held_valid(held_valid),
    .held_valid_next(held_valid_next),
    .held_data(held_data),
    .held_free(held_free),
    .held_drain_next(held_drain_next),
    .ready_held(ready_held),
    .accepted(prim_accepted)
  );

  prim_buffer u_prim_buffer (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .held_valid(held_valid),
    .held_valid_next(held_valid_next),
    .held_data(held_data),
    .held_free(held_free),
    .held_drain_next(held_drain_next),
    .buf_valid(buf_valid),
    .buf_data(buf_data),
    .buf_take(buf_take),
    .dispatch_stalled(dispatch_stalled),
    .tile_busy(tile_busy),
    .empty(buffer_empty)
  );

  // rasterizer
  raster_pipe u_raster_pipe (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .skip_empty(skip_empty),
    .buf_valid(buf_valid),
    .buf_data(buf_data),
    .buf_take(buf_take),
    .col_nonzero(col_nonzero),
    .row_nonzero(row_nonzero),
    .tbl_read(tbl_read),
    .tbl_col_addr(tbl_col_addr),
    .tbl_row_addr(tbl_row_addr),
    .tbl_col_q(tbl_col_q),
    .tbl_row_q(tbl_row_q),
    .tables_free(tables_free),
    .empty(pipe_empty),
    .tile_busy(tile_busy),
    .stamp_valid(link_valid),
    .stamp_ready(stamp_ready),
    .stamp_data(link_data)
  );

endmodule
