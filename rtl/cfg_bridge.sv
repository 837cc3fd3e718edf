// Register port bridge on cfg_clk.
// A request at the pins is captured and handed to the core as a level with the
// address and data held behind it. The core's acknowledge comes back through a
// two-flop synchronizer, the read data is taken with it, and cfg_ack stays high
// until the master drops cfg_req. A new request is raised only once the
// synchronized acknowledge of the last one is low.
module cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        core_req,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic        ack_synced;
  logic        start;
  logic        accept;
  logic        ack_held;
  logic        capture_clk;
  logic        rdata_clk;
  logic [31:0] rdata_held;

  // The acknowledge synchronizer is held clear while the core is in reset, so
  // an acknowledge that the reset cut short is never taken. The request then
  // stays up and the core performs the access again after its reset.
  rrm_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .clear(~core_rst_n),
    .d(core_ack),
    .q(ack_synced)
  );

  assign start = rst_n & cfg_req & ~core_req & ~ack_held & ~ack_synced;
  assign accept = rst_n & core_rst_n & core_req & ack_synced;

  // handshake state
  // An acknowledge taken before a core reset completes the access, and
  // cfg_ack then stays high until the master drops cfg_req.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req <= 1'b0;
      ack_held <= 1'b0;
    end else begin
      if (start) begin
        core_req <= 1'b1;
      end else if (accept) begin
        core_req <= 1'b0;
      end
      if (accept) begin
        ack_held <= 1'b1;
      end else if (!cfg_req) begin
        ack_held <= 1'b0;
      end
    end
  end

  // Request fields have no reset and load only as a request starts, so a
  // configuration reset cannot change them while the core may still see the
  // old request.
  rrm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_write <= cfg_write;
    core_addr <= cfg_addr;
    core_wdata <= cfg_wdata;
  end

  // read data
  rrm_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_held <= core_write ? 32'd0 : core_rdata;
  end

  // outputs fall with the reset pin
  assign cfg_ack = ack_held & rst_n;
  assign cfg_rdata = rdata_held & {32{cfg_ack}};

endmodule
