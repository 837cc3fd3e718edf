// Register path of rrm for proofs, wired as in rrm
module register_path (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        accept_enable,
  output logic        skip_empty,
  input  logic        idle,
  input  logic        prim_accepted,
  input  logic        stamp_sent,
  output logic        table_req,
  output logic [16:0] table_request,
  input  logic        table_done,
  input  logic        table_order_error,
  input  logic [31:0] col_entry,
  input  logic [31:0] row_entry
);

  logic        scan_en;
  logic        scan_mode;
  logic        rst_n;
  logic        cfg_rst_sync_n;
  logic        core_rst_cfg_n;
  logic        cfg_rst_mask_n;
  logic        core_rst_cfg_mask_n;
  logic        bridge_req;
  logic        bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        table_row;
  logic [1:0]  table_view;
  logic [5:0]  table_index;
  logic [7:0]  table_code;

  // functional mode
  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;

  // resets
  rrm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n),
    .rst_n_mask()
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

  clock_ratio u_clock_ratio (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk)
  );

  // Table request as the loader sees it
  // The loader stores the request fields only at the edge that starts a
  // table write, while table_req is high, so the fields count only then.
  assign table_request = table_req ? {table_row, table_view, table_index, table_code} : '0;

endmodule
