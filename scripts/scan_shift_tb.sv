// Shifts a pattern through every scan chain of the netlist in shift mode
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 32768;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  rrm dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .prim_valid(1'b0),
    .prim_ready(),
    .prim_data(256'b0),
    .stamp_valid(),
    .stamp_ready(1'b0),
    .stamp_data(),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(16'b0),
    .cfg_wdata(32'b0),
    .cfg_ack(),
    .cfg_rdata(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at 100 MHz, in phase, as the tester drives them
  always #5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int flops;
  int cycles;
  int failures;
  int total;
  int length;

  // Length of a chain: the number of edges after which its output repeats
  // its input, inverted once for each SDFH on the way. Zero if none fits.
  function automatic int chain_length(int chain);
    bit fits;
    for (int length = 1; length < cycles - 64; length++) begin
      fits = 1;
      for (int t = length - 1; t < cycles; t++) begin
        if (seen[chain][t] !== (sent[chain][t - length + 1] ^ length[0])) begin
          fits = 0;
          break;
        end
      end
      if (fits) return length;
    end
    return 0;
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: no +flops given");
      $finish;
    end
    // The chains are balanced by length, so none may be longer than twice
    // the average. A longer one shows as a chain that does not repeat.
    cycles = 2 * ((flops + CHAINS - 1) / CHAINS) + 256;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d flops need more than %0d cycles", flops, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end

    // Input changes at the falling edge, output is read just before the next
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain][t] = lfsr[chain][0];
      end
      @(posedge core_clk);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
    end

    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      if (length == 0) begin
        $display("SCAN FAIL: chain %0d does not repeat its input", chain);
        failures++;
      end else begin
        $display("chain %0d length %0d", chain, length);
        total += length;
      end
    end
    if (failures == 0 && total != flops) begin
      $display("SCAN FAIL: chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    end
    $finish;
  end

endmodule
