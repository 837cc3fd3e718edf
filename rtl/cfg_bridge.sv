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
  logic        cancel;
  logic        start;
  logic        accept;
  logic        answer;
  logic        ack_kept;
  logic        ack_held;
  logic        ack_held_qn;
  logic        ack_lost;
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

  // A request that the master lowers before its acknowledge is still
  // completed with the core, but answers nothing. Its acknowledge would
  // otherwise answer the master's next request.
  assign cancel = withdrawn | ~cfg_req;
  assign start = rst_n & cfg_req & ~request & ~ack_kept & ~ack_synced;
  assign accept = rst_n & core_rst_n & request & ack_synced;
  assign answer = accept & ~cancel;

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      withdrawn <= 1'b0;
      ack_kept <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (accept) begin
        request <= 1'b0;
      end
      withdrawn <= request & ~accept & cancel;
      if (answer) begin
        ack_kept <= 1'b1;
      end else if (!cfg_req || ack_lost) begin
        ack_kept <= 1'b0;
      end
    end
  end

  // cfg_ack must not rise while core_rst_n is low, and must stay high once
  // it has risen. Its register is therefore cleared at the pin through its
  // asynchronous reset, which the register's own answer then holds off. An
  // answer that the reset cleared is lost, and the request starts again.
  DFFASRHQNx1_ASAP7_75t_R u_ack_held (
    .CLK(clk),
    .D(rst_n & (answer | (ack_held & cfg_req))),
    .RESETN(core_rst_mask_n | ack_kept),
    .SETN(1'b1),
    .QN(ack_held_qn)
  );

  assign ack_held = ~ack_held_qn;
  assign ack_lost = ack_kept & ~ack_held;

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
    .enable(answer),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_held <= core_write ? 32'd0 : core_rdata;
  end

  // outputs fall with the reset pin
  assign cfg_ack = ack_held & rst_mask_n;
  assign cfg_rdata = rdata_held & {32{cfg_ack}};

endmodule
