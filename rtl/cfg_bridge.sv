// Register port bridge on cfg_clk.
// A request at the pins is captured and handed to the core as a level with the
// address and data held behind it. The core's acknowledge comes back through a
// two-flop synchronizer, the read data is taken with it, and cfg_ack stays high
// until the master drops cfg_req. Both resets reach this logic as clocked
// levels, so every register here sees a reset at the same edge.
module cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mask_n,
  input  logic        core_rst_n,
  input  logic        core_rst_mask_n,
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
  logic        request;
  logic        withdrawn;
  logic        start;
  logic        accept;
  logic        ack_set;
  logic        ack_gate;
  logic        ack_gate_qn;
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

  assign start = rst_n & cfg_req & ~request & ~ack_set & ~ack_synced;
  assign accept = rst_n & core_rst_n & request & ack_synced;

  // handshake state
  // A request that the master lowers before its acknowledge is still
  // completed with the core, but answers nothing, since its acknowledge would
  // otherwise answer the master's next request. An acknowledge that the gate
  // below held back is dropped, and the request starts again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      withdrawn <= 1'b0;
      ack_set <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (accept) begin
        request <= 1'b0;
      end
      withdrawn <= request & ~accept & (withdrawn | ~cfg_req);
      if (accept && cfg_req && !withdrawn) begin
        ack_set <= 1'b1;
      end else if (!cfg_req || !ack_gate) begin
        ack_set <= 1'b0;
      end
    end
  end

  // cfg_ack must not rise while core_rst_n is low, and must stay high once
  // it has risen, which only the pin can decide at the edge. The gate is
  // cleared at the pin through its asynchronous reset while no acknowledge is
  // set, and stays low until that acknowledge has been dropped. Its clear
  // never changes anything downstream between edges, because cfg_ack and the
  // gate's own input then depend on ack_set alone.
  DFFASRHQNx1_ASAP7_75t_R u_ack_gate (
    .CLK(clk),
    .D(~ack_set | ack_gate),
    .RESETN(core_rst_mask_n | ack_set),
    .SETN(1'b1),
    .QN(ack_gate_qn)
  );

  assign ack_gate = ~ack_gate_qn;

  // The core sees the request fall at the edge after the reset pin falls.
  assign core_req = request & rst_n;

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
  assign cfg_ack = ack_set & ack_gate & rst_mask_n;
  assign cfg_rdata = rdata_held & {32{cfg_ack}};

endmodule
