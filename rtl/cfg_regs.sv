// Register file in the core domain.
// The bridge's request is synchronized, its held fields are captured, and the
// access is performed one at a time. A table write is handed to the loader and
// acknowledged only once the loader has written or ignored it. An access that
// the core has not yet performed is dropped if the request falls first, and the
// acknowledge and read data stay unchanged while the acknowledge is high.
module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // bridge
  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [15:0] bridge_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] bridge_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,

  // control and status
  output logic        accept_enable,
  output logic        skip_empty,
  input  logic        idle,
  input  logic        prim_accepted,
  input  logic        stamp_sent,

  // table loader
  output logic        table_req,
  output logic        table_row,
  output logic [1:0]  table_view,
  output logic [5:0]  table_index,
  output logic [7:0]  table_code,
  input  logic        table_done,
  input  logic        table_order_error,
  input  logic [31:0] col_entry,
  input  logic [31:0] row_entry
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_PRIM_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_STAMP_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_COL_ENTRY = 16'h0020;
  localparam logic [15:0] ADDR_ROW_ENTRY = 16'h0024;
  localparam logic [31:0] ID_VALUE = 32'h52524D01;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    TABLE,
    ACK
  } state_t;

  state_t      state;
  logic        req_synced;
  logic        capture;
  logic        access_clk;
  logic        access_write;
  logic [15:0] access_addr;
  logic [1:0]  access_view;
  logic [13:0] access_data;
  logic        perform;
  logic        is_table_write;
  logic        read_load;
  logic        read_clk;
  logic [31:0] read_value;
  logic        order_error;
  logic [31:0] prim_count;
  logic [31:0] stamp_count;
  logic        prim_count_clk;
  logic        stamp_count_clk;

  rrm_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .clear(~rst_n),
    .d(bridge_req),
    .q(req_synced)
  );

  // capture the held request, keeping only the data bits that some register uses
  assign capture = rst_n & (state == IDLE) & req_synced;

  rrm_clock_gate u_access_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= bridge_write;
    access_addr <= bridge_addr;
    access_view <= bridge_wdata[17:16];
    access_data <= bridge_wdata[13:0];
  end

  assign perform = (state == ACCESS) & req_synced;
  assign is_table_write = access_write & ((access_addr == ADDR_COL_ENTRY) | (access_addr == ADDR_ROW_ENTRY));

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bridge_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_synced) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (!req_synced) begin
            state <= IDLE;
          end else if (is_table_write) begin
            state <= TABLE;
          end else begin
            state <= ACK;
            bridge_ack <= 1'b1;
          end
        end
        TABLE: begin
          if (table_done) begin
            state <= ACK;
            bridge_ack <= 1'b1;
          end else if (!req_synced) begin
            state <= IDLE;
          end
        end
        ACK: begin
          if (!req_synced) begin
            state <= IDLE;
            bridge_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // table write request
  assign table_req = (state == TABLE);
  assign table_row = access_addr[2];
  assign table_view = access_view;
  assign table_index = access_data[13:8];
  assign table_code = access_data[7:0];

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
      skip_empty <= 1'b0;
    end else if (perform && access_write && access_addr == ADDR_CTRL) begin
      accept_enable <= access_data[0];
      skip_empty <= access_data[1];
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_error <= 1'b0;
    end else if (table_done && table_order_error) begin
      order_error <= 1'b1;
    end else if (perform && access_write && access_addr == ADDR_STATUS && access_data[1]) begin
      order_error <= 1'b0;
    end
  end

  // counters
  rrm_clock_gate u_prim_count_gate (
    .clk(clk),
    .enable(prim_accepted | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(prim_count_clk)
  );

  always_ff @(posedge prim_count_clk) begin
    if (!rst_n) begin
      prim_count <= 32'd0;
    end else begin
      prim_count <= prim_count + 32'd1;
    end
  end

  rrm_clock_gate u_stamp_count_gate (
    .clk(clk),
    .enable(stamp_sent | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(stamp_count_clk)
  );

  always_ff @(posedge stamp_count_clk) begin
    if (!rst_n) begin
      stamp_count <= 32'd0;
    end else begin
      stamp_count <= stamp_count + 32'd1;
    end
  end

  // read data
  always_comb begin
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, skip_empty, accept_enable};
      ADDR_STATUS: read_value = {30'd0, order_error, idle};
      ADDR_PRIM_COUNT: read_value = prim_count;
      ADDR_STAMP_COUNT: read_value = stamp_count;
      ADDR_COL_ENTRY: read_value = col_entry;
      ADDR_ROW_ENTRY: read_value = row_entry;
      default: read_value = 32'd0;
    endcase
  end

  assign read_load = perform & ~access_write;

  rrm_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    bridge_rdata <= read_value;
  end

endmodule
