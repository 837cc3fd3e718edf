// Clock assumption for proofs with both clocks
// Two rising edges of cfg_clk have at least MIN_CORE_EDGES rising edges of
// core_clk between them. Time advances on the global clock of the proof.
// cfg_clk runs at 200 MHz at most and core_clk at 1.1 GHz, so every cfg_clk
// period holds at least five core_clk edges. With fewer, a stale acknowledge
// of a request withdrawn by a configuration reset can end the next request
// while the core still sees it.
module clock_ratio #(
  parameter MIN_CORE_EDGES = 5
) (
  input core_clk,
  input cfg_clk
);

  reg       core_clk_last = 0;
  reg       cfg_clk_last = 0;
  reg [3:0] core_edges = 0;

  wire core_rise = core_clk && !core_clk_last;
  wire cfg_rise = cfg_clk && !cfg_clk_last;

  always @($global_clock) begin
    core_clk_last <= core_clk;
    cfg_clk_last <= cfg_clk;
    if (cfg_rise)
      core_edges <= 0;
    else if (core_rise && core_edges != 15)
      core_edges <= core_edges + 1;
  end

  always @*
    if (cfg_rise)
      assume (core_edges >= MIN_CORE_EDGES);

endmodule
