// Self-checking top-level testbench of rrm
module rrm_tb;
  import rrm_tb_pkg::*;

  logic core_clk = 0;
  logic core_rst_n = 1;
  logic prim_valid = 0;
  logic prim_ready;
  logic [255:0] prim_data = '0;
  logic stamp_valid;
  logic stamp_ready = 0;
  logic [63:0] stamp_data;
  logic cfg_clk = 0;
  logic cfg_rst_n = 1;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rrm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .stamp_valid(stamp_valid),
    .stamp_ready(stamp_ready),
    .stamp_data(stamp_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  real period_ns = 0.909;
  real cfg_period_ns = 5.0;
  string test_name = "workload";
  int seed = 1;
  real watchdog_ns = 400000.0;

  // Failures and counts
  int failures = 0;
  int checks = 0;
  int records_checked = 0;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    if (failures >= 12) begin
      $fatal(1, "BENCH FAIL: stopping after %0d failures", failures);
    end
  endfunction

  // Clocks
  // The configuration clock starts at an offset that is no simple fraction of
  // the core period, so the two drift through every phase.
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high) core_clk = 1;
      #(period_ns - high) core_clk = 0;
    end
  end

  initial begin
    #1.373;
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = 1;
      #(cfg_period_ns / 2.0) cfg_clk = 0;
    end
  end

  // Reference state
  rate_map tables = new();
  logic ctrl_accept = 0;
  int prims_accepted = 0;
  int records_sent = 0;

  // Output expectations, one tag a record (the primitive's serial, or -1)
  record_t expected [$];
  int expected_tag [$];
  longint accept_cycle [int];
  int latency_of [int];
  int last_tag = -1;
  int prim_serial = 0;
  bit use_reference = 1;

  // Primitive source
  prim_t feed [$];
  bit feed_on = 0;
  bit offer_without_accept = 0;
  int feed_gap_percent = 0;
  bit [3:0] blocked_views = '0;
  bit junk_when_idle = 1;
  int presented = -1;

  // Stamp sink
  typedef enum int {READY_ON, READY_OFF, READY_PERIODIC, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_OFF;
  bit [31:0] ready_pattern = 32'b1;
  int ready_length = 1;
  int ready_phase = 0;
  int ready_percent = 100;

  // Core-side observation
  longint cycle = 0;
  bit judging = 0;
  bit core_reset_seen = 0;
  real core_reset_fall_ns = -1.0;
  bit last_valid = 0;
  bit last_ready = 0;
  logic [63:0] last_data = '0;
  bit ready_check = 0;
  int ready_cycles = 0;
  int ready_transfers = 0;
  int ready_misses = 0;
  real first_miss_ns = 0.0;
  bit hold_prim_ready_low = 0;
  string hold_reason = "";
  real first_record_ns = 0.0;
  real last_record_ns = 0.0;
  int window_records = 0;
  int accept_gaps = 0;
  bit count_accept_gaps = 0;
  bit watch_refusal = 0;
  int refusal_at = -1;
  int offered_run = 0;

  always @(negedge core_rst_n) begin
    core_reset_seen = 1;
    #0.001;
    if (judging) begin
      checks++;
      if (prim_ready) fail("prim_ready still high after core_rst_n fell");
      if (stamp_valid) fail("stamp_valid still high after core_rst_n fell");
    end
  end

  function automatic void accept(prim_t prim);
    int serial;
    prims_accepted++;
    serial = prim_serial++;
    accept_cycle[serial] = cycle;
    if (use_reference) begin
      record_t records [$];
      tables.rasterize(prim, records);
      foreach (records[i]) begin
        expected.push_back(records[i]);
        expected_tag.push_back(serial);
      end
    end
    if (presented >= 0 && presented < feed.size() && feed[presented] == prim) begin
      feed.delete(presented);
    end
  endfunction

  function automatic void receive(logic [63:0] record);
    int tag;
    records_sent++;
    if (window_records == 0) first_record_ns = $realtime;
    last_record_ns = $realtime;
    window_records++;
    if (expected.size() == 0) begin
      fail($sformatf("record %s arrived with none expected", record_text(record)));
      return;
    end
    tag = expected_tag.pop_front();
    checks++;
    records_checked++;
    if (record !== expected[0]) begin
      fail($sformatf("record %0d: got %s, expected %s", records_sent, record_text(record), record_text(expected[0])));
    end
    void'(expected.pop_front());
    if (tag >= 0 && tag != last_tag && accept_cycle.exists(tag)) begin
      latency_of[tag] = int'(cycle - accept_cycle[tag]);
    end
    last_tag = tag;
  endfunction

  // The next record is due once its primitive has been in for longer than
  // the latency bound, or once setup has offered primitives for that long
  // without a break, since the block then had work at every cycle.
  function automatic bit record_due();
    if (expected.size() == 0) return 0;
    if (offered_run > 20) return 1;
    if (expected_tag[0] < 0 || !accept_cycle.exists(expected_tag[0])) return 1;
    return cycle - accept_cycle[expected_tag[0]] > 20;
  endfunction

  function automatic int pick_prim();
    if (!feed_on || !(ctrl_accept || offer_without_accept)) return -1;
    if (feed_gap_percent > 0 && $urandom_range(99) < feed_gap_percent) return -1;
    foreach (feed[i]) begin
      if (!blocked_views[prim_view(feed[i])]) return i;
    end
    return -1;
  endfunction

  function automatic bit next_ready();
    bit value;
    case (ready_mode)
      READY_ON: value = 1;
      READY_OFF: value = 0;
      READY_PERIODIC: begin
        value = ready_pattern[ready_phase];
        ready_phase = (ready_phase + 1) % ready_length;
      end
      default: value = ($urandom_range(99) < ready_percent);
    endcase
    return value;
  endfunction

  always @(posedge core_clk) begin
    // port rules
    if (judging) begin
      // a reset that falls in the same time step as the edge is judged from the next edge
      if (!core_rst_n && $realtime > core_reset_fall_ns) begin
        if (prim_ready) fail("prim_ready high while core_rst_n is low");
        if (stamp_valid) fail("stamp_valid high while core_rst_n is low");
      end
      if (!stamp_valid && stamp_data != '0) fail($sformatf("stamp_data %016h while stamp_valid is low", stamp_data));
      if (last_valid && !last_ready && !core_reset_seen) begin
        checks++;
        if (!stamp_valid) fail("stamp_valid fell without a transfer");
        else if (stamp_data !== last_data) fail("stamp_data changed while stalled");
      end
      if (hold_prim_ready_low) begin
        checks++;
        if (prim_ready) fail($sformatf("prim_ready high %s", hold_reason));
      end
    end
    last_valid = stamp_valid;
    last_ready = stamp_ready;
    last_data = stamp_data;
    core_reset_seen = 0;

    // links
    offered_run = prim_valid ? offered_run + 1 : 0;
    if (count_accept_gaps && prim_valid && !prim_ready) accept_gaps++;
    if (prim_valid && prim_ready && core_rst_n) accept(prim_data);
    if (watch_refusal && refusal_at < 0 && prim_valid && !prim_ready) refusal_at = prims_accepted;
    if (ready_check && stamp_ready && record_due()) begin
      ready_cycles++;
      checks++;
      if (stamp_valid) begin
        ready_transfers++;
      end else begin
        if (ready_misses == 0) first_miss_ns = $realtime;
        ready_misses++;
      end
    end
    if (stamp_valid && stamp_ready && core_rst_n) receive(stamp_data);

    // next inputs
    stamp_ready <= next_ready();
    presented = pick_prim();
    if (presented >= 0) begin
      prim_valid <= 1;
      prim_data <= feed[presented];
    end else begin
      prim_valid <= 0;
      if (junk_when_idle) prim_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    cycle++;
  end

  // Configuration-side observation
  longint cfg_cycle = 0;
  bit ack_sample = 0;
  logic [31:0] rdata_sample = '0;
  bit last_ack = 0;
  bit last_req = 0;
  real ack_rise_ns = 0.0;
  real cfg_reset_fall_ns = -1.0;

  always @(negedge cfg_rst_n) begin
    #0.001;
    if (judging) begin
      checks++;
      if (cfg_ack) fail("cfg_ack still high after cfg_rst_n fell");
      if (cfg_rdata != '0) fail("cfg_rdata nonzero after cfg_rst_n fell");
    end
  end

  always @(posedge cfg_ack) begin
    ack_rise_ns = $realtime;
    if (judging && !core_rst_n) fail("cfg_ack rose while core_rst_n is low");
  end

  // The master lowers cfg_req at the edge where it sees cfg_ack, so cfg_req is
  // already low whenever the block may lower cfg_ack.
  always @(negedge cfg_ack) begin
    if (judging && cfg_rst_n && cfg_req) fail("cfg_ack fell while cfg_req was still high");
  end

  always @(negedge cfg_clk) begin
    if (judging && !cfg_ack && cfg_rdata != '0) fail($sformatf("cfg_rdata %08h while cfg_ack is low", cfg_rdata));
  end

  always @(posedge cfg_clk) begin
    ack_sample = cfg_ack;
    rdata_sample = cfg_rdata;
    if (judging) begin
      if (!cfg_ack && cfg_rdata != '0) fail($sformatf("cfg_rdata %08h while cfg_ack is low", cfg_rdata));
      if (!cfg_rst_n && cfg_ack && $realtime > cfg_reset_fall_ns) fail("cfg_ack high while cfg_rst_n is low");
      if (cfg_ack && !last_ack && !last_req) fail("cfg_ack rose with no request");
    end
    last_ack = cfg_ack;
    last_req = cfg_req;
    cfg_cycle++;
  end

  // Register port master
  bit cfg_busy = 0;
  bit master_holds = 0;
  bit master_abort = 0;
  real request_ns = 0.0;
  int requests_raised = 0;

  // Random traffic
  int next_id = 0;

  // Vectors of the reference model
  logic [23:0] case_tables [0:8191];
  logic [255:0] case_prims [0:32767];
  logic [63:0] case_records [0:262143];
  logic [31:0] case_counts [0:2];
  int case_table_count;
  int case_prim_count;
  int case_record_count;

  // Background accesses
  bit bg_finished = 1;
  bit bg_done = 0;
  logic [31:0] bg_data = '0;

  // Worst latency over the probes
  int worst_latency = 0;

  // Stimulus and checks over time. The tasks sit in a class so that each
  // is compiled once rather than copied into every caller.
  class sequencer;

    // Waits end just after the observation blocks have handled the edge, so
    // the sampled values and the reference are up to date. They wait on the
    // edge counters, which change once per edge.
    task automatic core_edge();
      longint seen;
      seen = cycle;
      wait (cycle != seen);
    endtask

    task automatic cfg_edge();
      longint seen;
      seen = cfg_cycle;
      wait (cfg_cycle != seen);
    endtask

    function automatic void expect_value(string what, logic [31:0] seen, logic [31:0] wanted);
      checks++;
      if (seen !== wanted) begin
        fail($sformatf("%s read 0x%08h, expected 0x%08h", what, seen, wanted));
      end
    endfunction

    function automatic void expect_true(bit condition, string what);
      checks++;
      if (!condition) fail(what);
    endfunction

    function automatic logic [31:0] status_expected(bit idle);
      return {30'b0, tables.order_error, idle};
    endfunction

    function automatic void start_window();
      window_records = 0;
      first_record_ns = 0.0;
      last_record_ns = 0.0;
    endfunction

    function automatic real window_rate(output int window_cycles);
      window_cycles = 0;
      if (window_records == 0) return 0.0;
      window_cycles = $rtoi((last_record_ns - first_record_ns) / period_ns + 0.5) + 1;
      return 16.0 * window_records / (window_cycles * period_ns);
    endfunction

    function automatic int vertex(int low, int high, int snap);
      int value;
      value = low + int'($urandom_range(high - low));
      return value - (value % snap);
    endfunction

    // A triangle within screen tiles low..high, or with probability raw_percent
    // random coefficients over their whole range with a random box there.
    function automatic prim_t random_prim(int view, int low, int high, int raw_percent);
      int x [3];
      int y [3];
      int snap;
      int span;
      int id;
      id = next_id;
      next_id = (next_id + 1) % 131072;
      if ($urandom_range(99) < raw_percent) begin
        longint a [3];
        longint b [3];
        longint c [3];
        int tx0;
        int ty0;
        for (int e = 0; e < 3; e++) begin
          if ($urandom_range(1)) begin
            a[e] = longint'($signed(18'($urandom)));
            b[e] = longint'($signed(18'($urandom)));
            c[e] = longint'($signed(35'({$urandom, $urandom})));
          end else begin
            a[e] = longint'($urandom_range(64)) - 32;
            b[e] = longint'($urandom_range(64)) - 32;
            c[e] = longint'($urandom_range(1 << 20)) - (1 << 19);
          end
        end
        tx0 = low + int'($urandom_range(high - low));
        ty0 = low + int'($urandom_range(high - low));
        return prim_shape::pack_prim(a, b, c, tx0, tx0 + int'($urandom_range(1)), ty0, ty0 + int'($urandom_range(1)),
                                     view, id);
      end
      case ($urandom_range(3))
        0: snap = 1;
        1: snap = 16;
        default: snap = 8;
      endcase
      span = 16 * (4 + int'($urandom_range(44)));
      x[0] = vertex(512 * low, 512 * (high + 1) - 1, snap);
      y[0] = vertex(512 * low, 512 * (high + 1) - 1, snap);
      for (int i = 1; i < 3; i++) begin
        x[i] = vertex(x[0] - span, x[0] + span, snap);
        y[i] = vertex(y[0] - span, y[0] + span, snap);
      end
      if ($urandom_range(9) == 0) begin
        int tx0;
        int ty0;
        tx0 = low + int'($urandom_range(high - low));
        ty0 = low + int'($urandom_range(high - low));
        return prim_shape::triangle(x, y, tx0, tx0 + int'($urandom_range(1)), ty0, ty0 + int'($urandom_range(1)), view,
                                    id);
      end
      return prim_shape::triangle_boxed(x, y, view, id);
    endfunction

    // a random primitive whose record count, with the tables as they stand now,
    // lies within least..most
    function automatic prim_t bounded_prim(int view, int low, int high, int raw_percent, int least, int most);
      prim_t prim;
      int count;
      for (int attempt = 0; attempt < 400; attempt++) begin
        prim = random_prim(view, low, high, raw_percent);
        count = tables.records_of(prim);
        if (count >= least && count <= most) return prim;
      end
      fail($sformatf("no primitive of view %0d with %0d to %0d records in 400 tries", view, least, most));
      return prim;
    endfunction

    function automatic void feed_random(int count, bit [3:0] views, int low, int high, int raw_percent, int least,
                                        int most);
      int view;
      for (int n = 0; n < count; n++) begin
        do view = int'($urandom_range(3)); while (!views[view]);
        feed.push_back(bounded_prim(view, low, high, raw_percent, least, most));
      end
    endfunction

    function automatic int random_code();
      int pick;
      pick = int'($urandom_range(99));
      if (pick < 10) return 0;
      if (pick < 35) return 4;
      if (pick < 65) return 1 + int'($urandom_range(7));
      if (pick < 90) return 9 + int'($urandom_range(15));
      return 25 + int'($urandom_range(39));
    endfunction

    function automatic bit case_file_exists(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) return 0;
      $fclose(handle);
      return 1;
    endfunction

    function automatic logic [17:0] entry_data(int view, int index, int code);
      return {2'(view), 2'b00, 6'(index), 8'(code)};
    endfunction

    function automatic prim_t pixel_triangle(int x0, int y0, int x1, int y1, int x2, int y2, int tx0, int tx1, int ty0,
                                             int ty1, int view);
      int x [3];
      int y [3];
      int id;
      x = '{16 * x0, 16 * x1, 16 * x2};
      y = '{16 * y0, 16 * y1, 16 * y2};
      id = next_id;
      next_id = (next_id + 1) % 131072;
      return prim_shape::triangle(x, y, tx0, tx1, ty0, ty1, view, id);
    endfunction

    task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done, input int limit = 400);
      int waited;
      while (cfg_busy) cfg_edge();
      cfg_busy = 1;
      master_abort = 0;
      done = 0;
      read_data = '0;
      cfg_edge();
      cfg_req <= 1;
      cfg_write <= write;
      cfg_addr <= address;
      cfg_wdata <= data;
      request_ns = $realtime;
      requests_raised++;
      waited = 0;
      forever begin
        cfg_edge();
        if (master_abort) break;
        if (ack_sample) begin
          read_data = rdata_sample;
          done = 1;
          break;
        end
        waited++;
        if (waited > limit) begin
          fail($sformatf("no cfg_ack after %0d cfg_clk cycles (%s 0x%04h)", limit, write ? "write" : "read", address));
          break;
        end
      end
      cfg_req <= 0;
      cfg_write <= 1'($urandom);
      cfg_addr <= 16'($urandom);
      cfg_wdata <= $urandom;
      if (done) begin
        checks++;
        if (write && read_data != '0) fail($sformatf("cfg_rdata %08h after a write", read_data));
        waited = 0;
        forever begin
          cfg_edge();
          if (!ack_sample || master_abort) break;
          waited++;
          if (waited > limit) begin
            fail("cfg_ack stayed high after cfg_req fell");
            break;
          end
        end
      end
      cfg_busy = 0;
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
      bit done;
      cfg_access(0, address, '0, data, done);
      if (!done) fail($sformatf("read of 0x%04h did not complete", address));
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit done;
      cfg_access(1, address, data, unused, done);
      if (!done) fail($sformatf("write of 0x%04h did not complete", address));
    endtask

    task automatic reg_check(input logic [15:0] address, input logic [31:0] wanted, input string what);
      logic [31:0] data;
      reg_read(address, data);
      expect_value(what, data, wanted);
    endtask

    task automatic set_accept(input bit value);
      reg_write(ADDR_CTRL, {31'b0, value});
      ctrl_accept = value;
    endtask

    // A table write blocks the primitives of its view in the source from two
    // core cycles before the request until the acknowledge, so no primitive of
    // that view is accepted while it is unclear which entries it would get.
    task automatic table_write(input int axis, input logic [17:0] data, output bit done, input int limit = 400);
      logic [31:0] unused;
      int view;
      view = int'(data[17:16]);
      blocked_views[view] = 1;
      repeat (2) core_edge();
      cfg_access(1, (axis == ROW) ? ADDR_ROW_ENTRY : ADDR_COL_ENTRY, {14'b0, data}, unused, done, limit);
      if (done) void'(tables.write(axis, data));
      blocked_views[view] = 0;
    endtask

    task automatic table_entry(input int axis, input int view, input int index, input int code);
      bit done;
      table_write(axis, {2'(view), 2'b00, 6'(index), 8'(code)}, done);
      if (!done) fail("table write did not complete");
    endtask

    // Resets
    task automatic on_core_reset();
      tables.clear();
      ctrl_accept = 0;
      prims_accepted = 0;
      records_sent = 0;
      expected.delete();
      expected_tag.delete();
      last_tag = -1;
    endtask

    task automatic core_reset(input real low_ns, input real after_edge_ns);
      core_edge();
      #(after_edge_ns);
      core_reset_fall_ns = $realtime;
      core_rst_n = 0;
      on_core_reset();
      #(low_ns);
      core_rst_n = 1;
    endtask

    task automatic cfg_reset(input real low_ns, input real after_edge_ns);
      cfg_edge();
      #(after_edge_ns);
      cfg_reset_fall_ns = $realtime;
      cfg_rst_n = 0;
      if (!master_holds) begin
        cfg_req <= 0;
        master_abort = 1;
      end
      #(low_ns);
      cfg_rst_n = 1;
    endtask

    task automatic first_reset();
      longint start_cycle;
      longint start_cfg_cycle;
      #2.1;
      core_rst_n = 0;
      cfg_rst_n = 0;
      repeat (4) @(posedge cfg_clk);
      repeat (3) @(posedge core_clk);
      judging = 1;
      #0.37 cfg_rst_n = 1;
      #3.3 core_rst_n = 1;
      on_core_reset();
      repeat (4) cfg_edge();

      // the bench's own waits must count edges exactly
      start_cycle = cycle;
      wait_cycles(10);
      expect_true(cycle - start_cycle == 10, "bench waits on core_clk are miscounted");
      start_cfg_cycle = cfg_cycle;
      repeat (3) cfg_edge();
      expect_true(cfg_cycle - start_cfg_cycle == 3, "bench waits on cfg_clk are miscounted");
    endtask

    // Waiting
    task automatic wait_cycles(input int count);
      repeat (count) core_edge();
    endtask

    // Every cycle with stamp_ready high and a record due must carry one.
    task automatic start_ready_check();
      ready_cycles = 0;
      ready_transfers = 0;
      ready_misses = 0;
      ready_check = 1;
    endtask

    task automatic end_ready_check(input string what);
      ready_check = 0;
      expect_true(ready_cycles > 0, {what, ": no ready cycle checked"});
      if (ready_misses > 0) begin
        fail($sformatf("%s: %0d of %0d ready cycles with a record due had stamp_valid low, the first at %0.3f ns", what,
                       ready_misses, ready_cycles, first_miss_ns));
      end
    endtask

    task automatic wait_drained(input int limit, input string what);
      int waited;
      waited = 0;
      while (expected.size() > 0 || feed.size() > 0) begin
        core_edge();
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d records and %0d primitives still due after %0d cycles", what, expected.size(),
                         feed.size(), limit));
          expected.delete();
          expected_tag.delete();
          feed.delete();
          return;
        end
      end
      repeat (24) core_edge();
    endtask

    task automatic check_idle_registers(input string what);
      reg_check(ADDR_STATUS, status_expected(1), {what, " STATUS"});
      reg_check(ADDR_PRIM_COUNT, prims_accepted, {what, " PRIM_COUNT"});
      reg_check(ADDR_STAMP_COUNT, records_sent, {what, " STAMP_COUNT"});
    endtask

    task automatic random_tables(input int view, input int tiles);
      for (int axis = 0; axis < 2; axis++) begin
        for (int tile = 0; tile < tiles; tile++) table_entry(axis, view, tile, random_code());
      end
    endtask

    task automatic uniform_tables(input int view, input int tiles, input int code);
      for (int axis = 0; axis < 2; axis++) begin
        for (int tile = 0; tile < tiles; tile++) table_entry(axis, view, tile, code);
      end
    endtask

    task automatic read_case(input string name, output bit ok);
      string folder;
      ok = 0;
      folder = {"tests/cases/", name, "/"};
      foreach (case_counts[i]) case_counts[i] = '0;
      if (!case_file_exists({folder, "counts.hex"}) || !case_file_exists({folder, "tables.hex"})
          || !case_file_exists({folder, "prims.hex"}) || !case_file_exists({folder, "records.hex"})) begin
        fail($sformatf("vectors of case %s are missing in %s", name, folder));
        return;
      end
      $readmemh({folder, "counts.hex"}, case_counts);
      case_table_count = int'(case_counts[0]);
      case_prim_count = int'(case_counts[1]);
      case_record_count = int'(case_counts[2]);
      if (case_table_count > $size(case_tables) || case_prim_count > $size(case_prims)
          || case_record_count > $size(case_records) || case_prim_count == 0 || case_record_count == 0) begin
        fail($sformatf("case %s counts %0d %0d %0d are out of the bench's range", name, case_table_count,
                       case_prim_count, case_record_count));
        return;
      end
      if (case_table_count > 0) $readmemh({folder, "tables.hex"}, case_tables, 0, case_table_count - 1);
      $readmemh({folder, "prims.hex"}, case_prims, 0, case_prim_count - 1);
      $readmemh({folder, "records.hex"}, case_records, 0, case_record_count - 1);
      ok = 1;
    endtask

    // Loads a case's tables through the register port, then compares the
    // bench's own prediction with the model's records before any traffic.
    task automatic load_case(input string name, output bit ok);
      record_t predicted [$];
      int mismatches;
      bit done;
      read_case(name, ok);
      if (!ok) return;
      for (int i = 0; i < case_table_count; i++) begin
        table_write(int'(case_tables[i][20]), case_tables[i][17:0], done);
        if (!done) fail($sformatf("case %s table write %0d did not complete", name, i));
      end
      for (int i = 0; i < case_prim_count; i++) tables.rasterize(case_prims[i], predicted);
      mismatches = 0;
      checks++;
      if (predicted.size() != case_record_count) begin
        fail($sformatf("case %s: bench reference gives %0d records, model %0d", name, predicted.size(),
                       case_record_count));
        mismatches++;
      end
      for (int i = 0; i < case_record_count && i < predicted.size() && mismatches < 4; i++) begin
        if (predicted[i] !== case_records[i]) begin
          fail($sformatf("case %s record %0d: model %s, bench reference %s", name, i, record_text(case_records[i]),
                         record_text(predicted[i])));
          mismatches++;
        end
      end
      $display("case %s: %0d table writes, %0d primitives, %0d records, reference agrees: %s", name,
               case_table_count, case_prim_count, case_record_count, (mismatches == 0) ? "yes" : "no");
    endtask

    // Sends a loaded case with the model's records as the expectation.
    task automatic run_case(input string name, input int limit);
      use_reference = 0;
      for (int i = 0; i < case_record_count; i++) begin
        expected.push_back(case_records[i]);
        expected_tag.push_back(-1);
      end
      start_window();
      for (int i = 0; i < case_prim_count; i++) feed.push_back(case_prims[i]);
      feed_on = 1;
      wait_drained(limit, {"case ", name});
      feed_on = 0;
      use_reference = 1;
    endtask

    task automatic start_access(input bit write, input logic [15:0] address, input logic [31:0] data, input int limit);
      int raised;
      raised = requests_raised;
      bg_finished = 0;
      fork
        begin
          cfg_access(write, address, data, bg_data, bg_done, limit);
          bg_finished = 1;
        end
      join_none
      wait (requests_raised != raised);
    endtask

    task automatic start_table_write(input int axis, input logic [17:0] data, input int limit);
      int raised;
      raised = requests_raised;
      bg_finished = 0;
      fork
        begin
          table_write(axis, data, bg_done, limit);
          bg_finished = 1;
        end
      join_none
      wait (requests_raised != raised);
    endtask

    task automatic wait_finished(input string what);
      int waited;
      waited = 0;
      while (!bg_finished) begin
        cfg_edge();
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s never finished", what));
          return;
        end
      end
    endtask

    // time from raising cfg_req to cfg_ack rising, for an idle port
    task automatic access_time(output real duration);
      start_access(0, ADDR_ID, 32'h0, 400);
      wait_finished("timing read");
      duration = ack_rise_ns - request_ns;
    endtask

    task automatic cfg_reset_now(input real low_ns);
      cfg_reset_fall_ns = $realtime;
      cfg_rst_n = 0;
      if (!master_holds) begin
        cfg_req <= 0;
        master_abort = 1;
      end
      #(low_ns);
      cfg_rst_n = 1;
    endtask

    task automatic core_reset_now(input real low_ns);
      core_reset_fall_ns = $realtime;
      core_rst_n = 0;
      on_core_reset();
      #(low_ns);
      core_rst_n = 1;
    endtask

    // feeds primitives until the block has refused them for quiet_cycles cycles
    task automatic fill_until_refused(input int quiet_cycles, input int limit);
      int quiet;
      int accepted_then;
      int waited;
      quiet = 0;
      waited = 0;
      while (quiet < quiet_cycles && feed.size() > 0) begin
        accepted_then = prims_accepted;
        core_edge();
        quiet = (prims_accepted == accepted_then) ? quiet + 1 : 0;
        waited++;
        if (waited > limit) begin
          fail("the block never stopped taking primitives");
          return;
        end
      end
    endtask

    // workload
    task automatic test_workload();
      string names [2];
      real rates [2];
      real lowest;
      real busy_from_ns;
      real busy_to_ns;
      int cycles;
      bit ok;
      names = '{"fullrate", "single"};
      junk_when_idle = 0;
      for (int n = 0; n < 2; n++) begin
        if (n > 0) begin
          core_reset(11.0, 0.31);
          repeat (3) cfg_edge();
        end
        load_case(names[n], ok);
        if (!ok) return;
        set_accept(1);
        ready_mode = READY_ON;
        run_case(names[n], 4 * case_record_count + 4000);
        rates[n] = window_rate(cycles);
      busy_from_ns = first_record_ns;
      busy_to_ns = last_record_ns;
        $display("workload %s: %0d records from %0.3f ns to %0.3f ns, %0d cycles, %0.3f Gsamples/s", names[n],
                 window_records, first_record_ns, last_record_ns, cycles, rates[n]);
        check_idle_registers(names[n]);
      end
      lowest = (rates[0] < rates[1]) ? rates[0] : rates[1];
      $display("FIGURE gsamples_per_s %0.3f", lowest);

      // the single-stamp case keeps every unit busy, so it bounds the window for power
      $display("FIGURE busy_from_ns %0.1f", busy_from_ns);
      $display("FIGURE busy_to_ns %0.1f", busy_to_ns);
    endtask

    task automatic latency_probe(input string kind, input prim_t prim);
      int serial;
      int count;
      int waited;
      waited = 0;
      while (expected.size() > 0) core_edge();
      repeat (30) core_edge();
      serial = prim_serial;
      count = tables.records_of(prim);
      feed.push_back(prim);
      feed_on = 1;
      while (prim_serial == serial) begin
        core_edge();
        waited++;
        if (waited > 200) begin
          fail($sformatf("latency %s: primitive not accepted", kind));
          feed.delete();
          return;
        end
      end
      feed_on = 0;
      if (count == 0) begin
        repeat (40) core_edge();
        expect_true(expected.size() == 0, $sformatf("latency %s: records expected of an empty primitive", kind));
        $display("latency %-28s no records", kind);
        return;
      end
      waited = 0;
      while (!latency_of.exists(serial)) begin
        core_edge();
        waited++;
        if (waited > 200) begin
          fail($sformatf("latency %s: no record within 200 cycles", kind));
          return;
        end
      end
      checks++;
      $display("latency %-28s %0d cycles, %0d records", kind, latency_of[serial], count);
      if (latency_of[serial] > worst_latency) worst_latency = latency_of[serial];
      if (latency_of[serial] > 18) fail($sformatf("latency %s: %0d cycles, above 18", kind, latency_of[serial]));
    endtask

    task automatic test_latency();
      longint a [3];
      longint b [3];
      longint c [3];
      uniform_tables(0, 4, 32);
      for (int tile = 0; tile < 23; tile++) table_entry(COL, 1, tile, (tile < 20) ? 0 : 24);
      for (int tile = 0; tile < 13; tile++) table_entry(ROW, 1, tile, (tile < 10) ? 0 : 16);
      table_entry(COL, 2, 0, 255);
      table_entry(COL, 2, 1, 1);
      table_entry(COL, 2, 2, 7);
      table_entry(ROW, 2, 0, 5);
      table_entry(ROW, 2, 1, 3);
      uniform_tables(3, 4, 4);
      set_accept(1);
      ready_mode = READY_ON;

      latency_probe("covered first stamp", pixel_triangle(20, 20, 100, 20, 20, 100, 1, 2, 1, 1, 0));
      latency_probe("uncovered first stamp (R1)", pixel_triangle(48, 40, 56, 56, 40, 56, 1, 1, 1, 1, 0));
      latency_probe("no coverage", pixel_triangle(100, 100, 110, 100, 100, 110, 1, 1, 1, 1, 0));
      latency_probe("leading code-0 columns", pixel_triangle(650, 330, 720, 330, 650, 400, 0, 21, 10, 10, 1));
      latency_probe("leading code-0 rows", pixel_triangle(650, 330, 720, 330, 650, 400, 20, 20, 0, 11, 1));
      latency_probe("leading code-0 both", pixel_triangle(650, 330, 720, 330, 650, 400, 0, 22, 0, 12, 1));
      latency_probe("code 255 by 5", pixel_triangle(5, 5, 30, 5, 5, 30, 0, 0, 0, 0, 2));
      latency_probe("code 1 by 5", pixel_triangle(5, 5, 60, 5, 5, 30, 1, 1, 0, 0, 2));
      latency_probe("single stamp", pixel_triangle(64, 64, 96, 64, 64, 96, 2, 2, 2, 2, 3));
      latency_probe("inverted box", pixel_triangle(64, 64, 96, 64, 64, 96, 3, 2, 2, 2, 0));
      latency_probe("code-0 tiles only", pixel_triangle(5, 5, 60, 5, 5, 60, 0, 3, 0, 3, 1));
      latency_probe("single stamp after empty", pixel_triangle(64, 64, 96, 64, 64, 96, 1, 1, 3, 3, 3));
      a = '{-131072, 131071, 0};
      b = '{131071, -131072, 0};
      c = '{-(longint'(1) << 34), (longint'(1) << 34) - 1, 0};
      latency_probe("extreme coefficients", prim_shape::pack_prim(a, b, c, 3, 3, 3, 3, 0, 77));
      latency_probe("beyond the loaded tiles", pixel_triangle(330, 330, 360, 330, 330, 360, 10, 12, 10, 12, 3));
      while (expected.size() > 0) core_edge();
      check_idle_registers("latency");
      $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    // backpressure
    task automatic pattern_phase(input string name, input ready_mode_t mode, input bit [31:0] pattern,
                                 input int length, input int percent, input bit [3:0] views, input int count,
                                 input int least, input int most);
      int sent_then;
      int waited;
      ready_mode = mode;
      ready_pattern = pattern;
      ready_length = length;
      ready_phase = 0;
      ready_percent = percent;
      feed_random(count, views, 0, 7, 10, least, most);
      sent_then = records_sent;
      feed_on = 1;
      waited = 0;
      while (records_sent - sent_then < 16) begin
        core_edge();
        waited++;
        if (waited > 4000) begin
          fail($sformatf("backpressure %s: no records", name));
          break;
        end
      end
      start_ready_check();
      wait_drained(40 * count + 8000, {"backpressure ", name});
      feed_on = 0;
      $display("backpressure %-26s %0d records, %0d ready cycles with records due, %0d transfers", name,
               records_sent - sent_then, ready_cycles, ready_transfers);
      end_ready_check({"backpressure ", name});
    endtask

    task automatic test_backpressure();
      for (int view = 0; view < 3; view++) random_tables(view, 8);
      uniform_tables(3, 8, 4);
      set_accept(1);
      pattern_phase("1,1,1,0 single stamps", READY_PERIODIC, 32'b0111, 4, 0, 4'b1000, 600, 1, 1);
      pattern_phase("1,1,1,0", READY_PERIODIC, 32'b0111, 4, 0, 4'b0111, 150, 1, 60);
      pattern_phase("1,0", READY_PERIODIC, 32'b01, 2, 0, 4'b1111, 150, 1, 60);
      pattern_phase("0,1,1,0,1", READY_PERIODIC, 32'b10110, 5, 0, 4'b1111, 150, 1, 60);
      pattern_phase("random 50%", READY_RANDOM, 0, 1, 50, 4'b1111, 150, 1, 60);
      pattern_phase("random 90%", READY_RANDOM, 0, 1, 90, 4'b1111, 150, 1, 60);
      pattern_phase("random 95% single", READY_RANDOM, 0, 1, 95, 4'b1000, 400, 1, 1);
      pattern_phase("0,0,1,0,1x7,0,1x8 single", READY_PERIODIC, 32'b11111111_0_1111111_0100, 20, 0, 4'b1000, 400, 1,
                    1);
      pattern_phase("0,0,1,0,1x7,0,1x8", READY_PERIODIC, 32'b11111111_0_1111111_0100, 20, 0, 4'b0111, 150, 1, 60);

      // a stall long enough to fill the output FIFO, then a random drain
      ready_mode = READY_OFF;
      feed_random(120, 4'b0111, 0, 7, 10, 4, 60);
      feed_on = 1;
      wait_cycles(900);
      pattern_phase("after a full stall", READY_RANDOM, 0, 1, 70, 4'b1111, 50, 1, 60);
      check_idle_registers("backpressure");
    endtask

    // fill
    task automatic test_fill();
      int count;
      int cycles;
      real rate;
      logic [31:0] data;
      uniform_tables(0, 8, 16);
      uniform_tables(1, 8, 8);
      uniform_tables(3, 8, 4);
      set_accept(1);

      // dispatch stalled, 16 records a primitive
      ready_mode = READY_OFF;
      feed_random(300, 4'b0001, 0, 7, 0, 16, 16);
      refusal_at = -1;
      watch_refusal = 1;
      feed_on = 1;
      fill_until_refused(64, 4000);
      watch_refusal = 0;
      $display("fill: %0d primitives taken with dispatch stalled, first refusal after %0d", prims_accepted, refusal_at);
      expect_true(prims_accepted >= 128,
                  $sformatf("only %0d primitives taken before the buffer was full", prims_accepted));
      expect_true(refusal_at < 0 || refusal_at >= 128,
                  $sformatf("prim_ready fell after %0d primitives, before 128 were held", refusal_at));
      reg_read(ADDR_STATUS, data);
      expect_value("STATUS while primitives are held", data, status_expected(0));
      ready_mode = READY_ON;
      wait_drained(20000, "fill drain");
      check_idle_registers("fill");

      // dispatch stalled, one record a primitive: 256 records and then 128 primitives held
      count = prims_accepted;
      ready_mode = READY_OFF;
      feed_random(520, 4'b1000, 0, 7, 0, 1, 1);
      feed_on = 1;
      fill_until_refused(64, 4000);
      $display("fill: %0d single-record primitives taken with dispatch stalled", prims_accepted - count);
      expect_true(prims_accepted - count >= 384,
                  $sformatf("only %0d single-record primitives taken with dispatch stalled, below 256 + 128",
                            prims_accepted - count));
      ready_mode = READY_ON;
      wait_cycles(24);
      start_ready_check();
      wait_drained(20000, "single-record drain");
      end_ready_check("single-record drain");

      // back-to-back single-tile primitives at one a cycle
      feed_random(1500, 4'b1000, 0, 7, 0, 1, 1);
      start_window();
      accept_gaps = 0;
      count_accept_gaps = 1;
      feed_on = 1;
      wait_cycles(30);
      start_ready_check();
      while (feed.size() > 0) core_edge();
      count_accept_gaps = 0;
      wait_drained(8000, "back-to-back single stamps");
      end_ready_check("back-to-back single stamps");
      rate = window_rate(cycles);
      $display("fill: back-to-back single stamps, %0d records in %0d cycles (%0.3f Gsamples/s), %0d refused offers",
               window_records, cycles, rate, accept_gaps);
      expect_true(accept_gaps == 0, $sformatf("%0d cycles refused a primitive in back-to-back single stamps",
                                              accept_gaps));

      // back-to-back single-tile primitives of four stamps fill the buffer and drain
      feed_random(400, 4'b0010, 0, 7, 0, 4, 4);
      feed_on = 1;
      wait_cycles(30);
      start_ready_check();
      wait_drained(8000, "back-to-back four-stamp tiles");
      end_ready_check("back-to-back four-stamp tiles");
      feed_on = 0;
      check_idle_registers("fill");
    endtask

    // tables and register map
    task automatic entry_and_check(input int axis, input int view, input int index, input int code);
      table_entry(axis, view, index, code);
      reg_check((axis == ROW) ? ADDR_ROW_ENTRY : ADDR_COL_ENTRY, tables.readback[axis],
                $sformatf("%s_ENTRY after view %0d index %0d code %0d", (axis == ROW) ? "ROW" : "COL", view, index,
                          code));
      reg_check(ADDR_STATUS, status_expected(1), "STATUS after a table write");
      if (tables.order_error) begin
        reg_write(ADDR_STATUS, 32'h2);
        tables.order_error = 0;
      end
    endtask

    task automatic test_tables();
      logic [15:0] unmapped [$];
      logic [31:0] data;
      int base;

      // register map at reset
      reg_check(ADDR_ID, ID_VALUE, "ID");
      reg_write(ADDR_ID, 32'h0);
      reg_check(ADDR_ID, ID_VALUE, "ID after a write");
      reg_check(ADDR_CTRL, 32'h0, "CTRL at reset");
      reg_check(ADDR_STATUS, 32'h1, "STATUS at reset");
      reg_check(ADDR_PRIM_COUNT, 32'h0, "PRIM_COUNT at reset");
      reg_check(ADDR_STAMP_COUNT, 32'h0, "STAMP_COUNT at reset");
      reg_check(ADDR_COL_ENTRY, 32'h0, "COL_ENTRY at reset");
      reg_check(ADDR_ROW_ENTRY, 32'h0, "ROW_ENTRY at reset");
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
      reg_check(ADDR_CTRL, 32'h1, "CTRL after writing all ones");
      reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
      reg_check(ADDR_CTRL, 32'h0, "CTRL after clearing ACCEPT");
      reg_write(ADDR_PRIM_COUNT, 32'hFFFF_FFFF);
      reg_write(ADDR_STAMP_COUNT, 32'hFFFF_FFFF);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_check(ADDR_PRIM_COUNT, 32'h0, "PRIM_COUNT after a write");
      reg_check(ADDR_STAMP_COUNT, 32'h0, "STAMP_COUNT after a write");
      reg_check(ADDR_STATUS, 32'h1, "STATUS after writing all ones");
      unmapped = '{16'h0001, 16'h0006, 16'h0014, 16'h0018, 16'h001C, 16'h0028, 16'h002C, 16'h0030, 16'h0044,
                   16'h0064, 16'h0104, 16'h1004, 16'h2020, 16'h8024, 16'hFFFC, 16'hFFFF};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_check(unmapped[i], 32'h0, $sformatf("unmapped address 0x%04h", unmapped[i]));
      end
      reg_check(ADDR_CTRL, 32'h0, "CTRL after writes to unmapped addresses");
      reg_check(ADDR_STATUS, 32'h1, "STATUS after writes to unmapped addresses");
      reg_check(ADDR_COL_ENTRY, 32'h0, "COL_ENTRY after writes to unmapped addresses");
      reg_check(ADDR_ROW_ENTRY, 32'h0, "ROW_ENTRY after writes to unmapped addresses");

      // loader order rules, with ORDER_ERROR and its W1C
      table_entry(COL, 0, 1, 9);
      reg_check(ADDR_STATUS, 32'h3, "STATUS after a write with no index since reset");
      reg_check(ADDR_COL_ENTRY, 32'h0, "COL_ENTRY after an ignored write");
      reg_write(ADDR_STATUS, 32'h0);
      reg_check(ADDR_STATUS, 32'h3, "STATUS after writing 0");
      reg_write(ADDR_STATUS, 32'h1);
      reg_check(ADDR_STATUS, 32'h3, "STATUS after writing 1 to IDLE");
      reg_write(ADDR_STATUS, 32'h2);
      tables.order_error = 0;
      reg_check(ADDR_STATUS, 32'h1, "STATUS after clearing ORDER_ERROR");
      entry_and_check(COL, 0, 0, 10);
      entry_and_check(COL, 0, 1, 20);
      entry_and_check(COL, 0, 1, 7);
      entry_and_check(COL, 0, 2, 5);
      entry_and_check(COL, 0, 2, 5);
      entry_and_check(COL, 0, 4, 3);
      entry_and_check(COL, 0, 1, 6);
      entry_and_check(COL, 0, 3, 12);
      entry_and_check(COL, 0, 0, 4);
      entry_and_check(COL, 0, 1, 4);
      entry_and_check(COL, 0, 1, 4);
      entry_and_check(ROW, 0, 0, 9);
      entry_and_check(ROW, 0, 1, 16);
      entry_and_check(ROW, 0, 2, 3);
      entry_and_check(ROW, 0, 3, 6);
      entry_and_check(ROW, 2, 1, 3);
      entry_and_check(ROW, 2, 0, 33);
      entry_and_check(ROW, 2, 1, 0);
      entry_and_check(ROW, 2, 2, 17);
      entry_and_check(ROW, 2, 2, 17);
      entry_and_check(COL, 1, 0, 255);
      entry_and_check(COL, 1, 63, 1);
      for (int tile = 0; tile < 3; tile++) table_entry(COL, 2, tile, 8);

      // largest offsets
      for (int tile = 0; tile < 64; tile++) table_entry(COL, 3, tile, 255);
      for (int tile = 0; tile < 64; tile++) table_entry(ROW, 3, tile, 255);
      reg_check(ADDR_COL_ENTRY, {14'd16065, 2'd3, 2'b00, 6'd63, 8'd255}, "COL_ENTRY of tile 63 at code 255");
      reg_check(ADDR_ROW_ENTRY, {14'd16065, 2'd3, 2'b00, 6'd63, 8'd255}, "ROW_ENTRY of tile 63 at code 255");

      // traffic over those entries
      set_accept(1);
      ready_mode = READY_ON;
      feed.push_back(pixel_triangle(2030, 2030, 2047, 2024, 2024, 2047, 63, 63, 63, 63, 3));
      feed.push_back(pixel_triangle(1990, 10, 2040, 20, 2000, 30, 62, 63, 0, 0, 3));
      feed_random(60, 4'b0001, 0, 4, 10, 0, 400);
      feed_random(30, 4'b0100, 0, 2, 10, 0, 400);
      feed_on = 1;
      wait_drained(30000, "traffic over the loaded entries");
      check_idle_registers("register map");

      // table writes during traffic
      for (int tile = 0; tile < 4; tile++) begin
        table_entry(COL, 1, tile, 32 + 4 * tile);
        table_entry(ROW, 1, tile, 44 - 3 * tile);
      end
      for (int step = 0; step < 3; step++) begin
        logic [17:0] change;
        int axis;
        base = prims_accepted;
        ready_mode = READY_OFF;
        feed_random(10, 4'b0010, 0, 3, 0, 150, 900);
        feed_on = 1;
        wait_cycles(400);
        case (step)
          0: begin
            axis = COL;
            change = entry_data(1, tables.last[COL][1], 20);
          end
          1: begin
            axis = ROW;
            change = entry_data(1, 0, 28);
          end
          default: begin
            axis = COL;
            change = entry_data(1, tables.last[COL][1] + 1, 36);
          end
        endcase
        feed_random(40, 4'b0101, 0, 2, 10, 0, 40);
        start_table_write(axis, change, 4000);
        wait_cycles(40);
        hold_reason = "while a table write waits for earlier primitives";
        hold_prim_ready_low = 1;
        wait_cycles(300);
        hold_prim_ready_low = 0;
        expect_true(!bg_finished, "a table write completed while earlier primitives were still to be read");
        $display("tables: write %0d waited with prim_ready low, %0d primitives taken since the request", step,
                 prims_accepted - base - 10);
        ready_mode = READY_ON;
        wait_finished("table write during traffic");
        expect_true(bg_done, "table write during traffic did not complete");
        feed_random(10, 4'b0010, 0, 4, 0, 1, 900);
        wait_drained(30000, "table writes during traffic");
      end

      // A table write with only two primitives in flight and the buffer
      // empty. In the first round the first primitive has tiles that cannot
      // have been read while dispatch stalls. In the second all its tiles may
      // have been read, and the write may go ahead once the second primitive,
      // which covers the rewritten tile, has read the old entry.
      uniform_tables(1, 4, 40);
      for (int step = 0; step < 2; step++) begin
        ready_mode = READY_OFF;
        if (step == 0) feed.push_back(pixel_triangle(10, 10, 90, 12, 12, 90, 0, 2, 0, 2, 1));
        else feed.push_back(pixel_triangle(10, 10, 90, 12, 12, 30, 0, 2, 0, 0, 1));
        feed.push_back(pixel_triangle(5, 40, 30, 40, 5, 60, 0, 0, 1, 1, 1));
        $display("tables: two primitives of %0d and %0d records ahead of a table write", tables.records_of(feed[0]),
                 tables.records_of(feed[1]));
        feed_on = 1;
        wait_cycles(400);
        start_table_write(COL, entry_data(1, 0, 20 + 4 * step), 4000);
        wait_cycles(300);
        if (step == 0) expect_true(!bg_finished, "a table write completed with a primitive's tiles still to be read");
        ready_mode = READY_ON;
        wait_finished("table write behind two primitives");
        wait_drained(30000, "table write behind two primitives");
      end

      // clearing ACCEPT while primitives are in flight
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      feed_random(300, 4'b0101, 0, 2, 10, 1, 40);
      feed_on = 1;
      base = prims_accepted;
      while (prims_accepted - base < 100) core_edge();
      offer_without_accept = 1;
      set_accept(0);
      hold_reason = "after ACCEPT was cleared";
      hold_prim_ready_low = 1;
      while (expected.size() > 0) core_edge();
      wait_cycles(40);
      reg_check(ADDR_STATUS, status_expected(1), "STATUS with ACCEPT clear and primitives offered");
      hold_prim_ready_low = 0;
      offer_without_accept = 0;
      set_accept(1);
      ready_mode = READY_ON;
      wait_drained(30000, "traffic after ACCEPT was set again");
      check_idle_registers("tables");
    endtask

    // core reset
    task automatic post_core_reset_checks(input string what);
      reg_check(ADDR_STATUS, 32'h1, {"STATUS in the first access after ", what});
      reg_check(ADDR_CTRL, 32'h0, {"CTRL after ", what});
      reg_check(ADDR_PRIM_COUNT, 32'h0, {"PRIM_COUNT after ", what});
      reg_check(ADDR_STAMP_COUNT, 32'h0, {"STAMP_COUNT after ", what});
      reg_check(ADDR_COL_ENTRY, 32'h0, {"COL_ENTRY after ", what});
      reg_check(ADDR_ROW_ENTRY, 32'h0, {"ROW_ENTRY after ", what});
      expect_true(records_sent == 0, {"records sent after ", what});
    endtask

    // prim_ready is held to low until the request that sets ACCEPT is raised
    task automatic reload_after_reset();
      random_tables(0, 6);
      random_tables(1, 6);
      start_access(1, ADDR_CTRL, 32'h1, 400);
      hold_prim_ready_low = 0;
      wait_finished("setting ACCEPT");
      expect_true(bg_done, "setting ACCEPT did not complete");
      ctrl_accept = 1;
    endtask

    task automatic test_reset_core();
      int completed_before;
      int completed_after;
      real reset_fall_ns;
      real access_ns;
      logic [31:0] wanted;
      bit read_status;

      reload_after_reset();

      // reset while primitives are being taken (R6)
      ready_mode = READY_ON;
      feed_random(300, 4'b0011, 0, 5, 10, 1, 40);
      feed_on = 1;
      offer_without_accept = 1;
      while (prims_accepted < 30) core_edge();
      core_reset(9.1, 0.3);
      hold_reason = "after a core reset, before ACCEPT is set";
      hold_prim_ready_low = 1;
      post_core_reset_checks("a core reset in mid-traffic");
      reload_after_reset();
      wait_cycles(300);

      // reset with dispatch stalled and the output full (R5), and dispatch
      // ready again while the reset is low
      ready_mode = READY_OFF;
      wait_cycles(700);
      expect_true(last_valid, "stalled output holds no record before the reset");
      core_edge();
      #0.3;
      core_reset_fall_ns = $realtime;
      core_rst_n = 0;
      on_core_reset();
      ready_mode = READY_ON;
      #13.7;
      core_rst_n = 1;
      hold_prim_ready_low = 1;
      post_core_reset_checks("a core reset with dispatch stalled");
      wait_cycles(60);
      reload_after_reset();
      wait_drained(30000, "traffic after the core resets");
      check_idle_registers("after the core resets");

      // an access held through a core reset
      core_edge();
      #0.3;
      core_reset_fall_ns = $realtime;
      core_rst_n = 0;
      on_core_reset();
      start_access(1, ADDR_CTRL, 32'h1, 400);
      repeat (60) cfg_edge();
      expect_true(!bg_finished, "a register write completed during a core reset");
      core_rst_n = 1;
      wait_finished("write held through a core reset");
      expect_true(bg_done, "write held through a core reset did not complete");
      ctrl_accept = 1;
      reg_check(ADDR_CTRL, 32'h1, "CTRL written during a core reset");

      // pending table writes through a core reset
      for (int round = 0; round < 2; round++) begin
        logic [17:0] change;
        reload_after_reset();
        uniform_tables(1, 6, 40);
        ready_mode = READY_OFF;
        feed_random(6, 4'b0010, 0, 5, 0, 120, 900);
        feed_on = 1;
        wait_cycles(400);
        change = (round == 0) ? entry_data(1, tables.last[COL][1] + 1, 9) : entry_data(1, 0, 12);
        start_table_write(COL, change, 4000);
        wait_cycles(150);
        expect_true(!bg_finished, "a table write completed with earlier primitives unread");
        feed.delete();
        core_reset(20.0, 0.45);
        hold_prim_ready_low = 0;
        wait_finished("table write pending through a core reset");
        expect_true(bg_done, "table write pending through a core reset did not complete");
        reg_check(ADDR_STATUS, status_expected(1), "STATUS after a table write pending through a core reset");
        reg_check(ADDR_COL_ENTRY, tables.readback[COL], "COL_ENTRY after a table write pending through a core reset");
        if (tables.order_error) begin
          reg_write(ADDR_STATUS, 32'h2);
          tables.order_error = 0;
        end
        ready_mode = READY_ON;
      end

      // a read or write performed just before a core reset but not yet acknowledged
      access_time(access_ns);
      $display("reset_core: a read takes %0.1f ns from cfg_req to cfg_ack", access_ns);
      completed_before = 0;
      completed_after = 0;
      for (int step = 0; step < 36; step++) begin
        bit write;
        write = (step % 4 == 3);
        read_status = (step % 2 == 1);
        set_accept(1);
        if (read_status) begin
          table_entry(COL, 0, 5, 1);
          wanted = 32'h3;
        end else begin
          wanted = 32'h1;
        end
        if (write) start_access(1, ADDR_CTRL, 32'h1, 400);
        else start_access(0, read_status ? ADDR_STATUS : ADDR_CTRL, 32'h0, 400);
        #(0.5 + (access_ns + 4.0) * step / 36.0);
        reset_fall_ns = $realtime;
        core_reset_now(17.3);
        wait_finished("access across a core reset");
        expect_true(bg_done, "access across a core reset did not complete");
        if (ack_rise_ns < reset_fall_ns) begin
          completed_before++;
          if (write) begin
            reg_check(ADDR_CTRL, 32'h0, "CTRL written and acknowledged before a core reset");
          end else begin
            expect_value("register read acknowledged before a core reset", bg_data, wanted);
          end
        end else begin
          completed_after++;
          if (write) begin
            ctrl_accept = 1;
            reg_check(ADDR_CTRL, 32'h1, "CTRL written across a core reset");
          end else begin
            expect_value("register read across a core reset", bg_data, read_status ? 32'h1 : 32'h0);
          end
        end
      end
      $display("reset_core: %0d accesses acknowledged before the reset, %0d after it", completed_before,
               completed_after);
      expect_true(completed_after > 0 && completed_before > 0, "the reset sweep missed the access");

      reload_after_reset();
      ready_mode = READY_ON;
      offer_without_accept = 0;
      feed_random(100, 4'b0011, 0, 5, 10, 1, 40);
      feed_on = 1;
      wait_drained(30000, "traffic at the end");
      check_idle_registers("reset_core");
    endtask

    // configuration reset
    // Two primitives with tiles still to be read, a column write of view 1
    // waiting behind them, then dispatch resumes.
    task automatic write_behind_stall(output logic [17:0] first, output logic [31:0] old_column,
                                      output real release_ns);
      int index;
      ready_mode = READY_OFF;
      feed.push_back(pixel_triangle(10, 10, 90, 12, 12, 90, 0, 2, 0, 2, 1));
      feed.push_back(pixel_triangle(40, 40, 50, 40, 40, 50, 1, 1, 1, 1, 1));
      feed_on = 1;
      wait_cycles(450);
      index = tables.last[COL][1];
      first = entry_data(1, index, (tables.code[COL][1][index] == 20) ? 21 : 20);
      old_column = tables.readback[COL];
      start_table_write(COL, first, 4000);
      wait_cycles(60);
      expect_true(!bg_finished, "a table write completed with a primitive's tiles still to be read");
      release_ns = $realtime;
      ready_mode = READY_ON;
    endtask

    // A waiting table write is cut by a configuration reset at points around
    // the cycle at which the primitives ahead of it have read their tables.
    // The core may perform it or drop it, but never with the address or data
    // of the write that follows the reset.
    task automatic write_cut_sweep();
      logic [17:0] first;
      logic [17:0] second;
      logic [31:0] old_column;
      logic [31:0] data;
      bit first_done;
      real release_ns;
      int settle;
      int acknowledged;
      int performed;
      int dropped;
      int index;
      acknowledged = 0;
      performed = 0;
      dropped = 0;

      // time from resuming dispatch to the acknowledge
      write_behind_stall(first, old_column, release_ns);
      wait_finished("table write released by dispatch");
      settle = $rtoi((ack_rise_ns - release_ns) / period_ns);
      $display("reset_cfg: a waiting table write is acknowledged %0d cycles after dispatch resumes", settle);
      wait_drained(4000, "write cut sweep");

      for (int step = 0; step < 40; step++) begin
        write_behind_stall(first, old_column, release_ns);
        wait_cycles((settle > 40 ? settle - 40 : 0) + step);
        #(0.37 * (step % 3));
        cfg_reset_now(7.3);
        wait_finished("table write cut by a configuration reset");
        first_done = bg_done;
        index = tables.last[ROW][2];
        second = entry_data(2, index, (tables.code[ROW][2][index] == 5) ? 6 : 5);
        start_table_write(ROW, second, 4000);
        wait_finished("table write after a configuration reset");
        expect_true(bg_done, "table write after a configuration reset did not complete");
        wait_drained(4000, "write cut sweep");
        reg_read(ADDR_COL_ENTRY, data);
        if (first_done) begin
          acknowledged++;
        end else if (data == old_column) begin
          dropped++;
        end else begin
          performed++;
          void'(tables.write(COL, first));
        end
        expect_value("COL_ENTRY after a table write cut by a configuration reset", data, tables.readback[COL]);
        reg_check(ADDR_ROW_ENTRY, tables.readback[ROW], "ROW_ENTRY after the write that follows a cut one");
        reg_check(ADDR_CTRL, 32'h1, "CTRL after a table write cut by a configuration reset");
        reg_check(ADDR_STATUS, status_expected(1), "STATUS after a table write cut by a configuration reset");
      end
      $display("reset_cfg: cut table writes acknowledged %0d, performed %0d, dropped %0d", acknowledged, performed,
               dropped);
      expect_true(performed + acknowledged > 0 && dropped > 0, "the sweep did not reach the write's perform point");
      feed_random(30, 4'b0110, 0, 5, 0, 0, 600);
      wait_drained(40000, "traffic after the write cut sweep");
    endtask

    task automatic test_reset_cfg();
      logic [17:0] change;
      logic [31:0] data;
      logic [15:0] other [5];
      logic [31:0] other_value [5];
      int completed;
      int tile;
      real access_ns;

      random_tables(0, 6);
      for (int index = 0; index < 4; index++) begin
        table_entry(COL, 1, index, 36 + 3 * index);
        table_entry(ROW, 1, index, 40 - 2 * index);
      end
      random_tables(2, 6);
      set_accept(1);

      // a waiting table write withdrawn by a configuration reset (R7)
      ready_mode = READY_OFF;
      feed_random(10, 4'b0010, 0, 3, 0, 150, 900);
      feed_on = 1;
      wait_cycles(500);
      change = entry_data(1, tables.last[COL][1] + 1, 21);
      start_table_write(COL, change, 4000);
      wait_cycles(100);
      expect_true(!bg_finished, "a table write completed with earlier primitives unread");
      cfg_reset(17.0, 0.3);
      reg_check(ADDR_COL_ENTRY, tables.readback[COL], "COL_ENTRY in the first access after a configuration reset");
      reg_check(ADDR_STATUS, status_expected(0), "STATUS after a configuration reset with traffic held");
      reg_check(ADDR_ID, ID_VALUE, "ID after a configuration reset");
      expect_true(bg_finished && !bg_done, "withdrawn table write reported done");
      ready_mode = READY_ON;
      wait_drained(30000, "traffic after a withdrawn table write");
      feed_random(20, 4'b0010, 0, 5, 0, 0, 900);
      wait_drained(30000, "traffic over the tile of the withdrawn write");
      reg_check(ADDR_COL_ENTRY, tables.readback[COL], "COL_ENTRY after the traffic");

      // reads cut by a configuration reset, then a read in the first cycle after it
      ready_mode = READY_OFF;
      feed_random(200, 4'b0101, 0, 5, 10, 1, 40);
      feed_on = 1;
      wait_cycles(900);
      access_time(access_ns);
      other = '{ADDR_ID, ADDR_CTRL, ADDR_COL_ENTRY, ADDR_ROW_ENTRY, ADDR_STATUS};
      completed = 0;
      for (int step = 0; step < 15; step++) begin
        other_value = '{ID_VALUE, 32'h1, tables.readback[COL], tables.readback[ROW], status_expected(0)};
        start_access(0, ADDR_PRIM_COUNT, 32'h0, 400);
        #(0.4 + (access_ns + 8.0) * step / 15.0);
        cfg_reset_now(11.0 + step);
        wait_finished("read cut by a configuration reset");
        if (bg_done) begin
          completed++;
          expect_value("PRIM_COUNT read before a configuration reset", bg_data, prims_accepted);
        end
        reg_check(other[step % 5], other_value[step % 5], "read in the first cycle after a configuration reset");
      end
      $display("reset_cfg: %0d of 15 reads completed before the configuration reset", completed);

      // a reset while cfg_ack is high
      start_access(0, ADDR_ID, 32'h0, 400);
      while (!ack_sample) cfg_edge();
      #0.3;
      cfg_reset_now(8.0);
      wait_finished("read with a reset while acknowledged");
      reg_check(ADDR_PRIM_COUNT, prims_accepted, "PRIM_COUNT with traffic held");
      ready_mode = READY_ON;
      wait_drained(30000, "traffic after the reads");

      // table writes held through a configuration reset are performed once or twice
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      feed_random(500, 4'b0001, 0, 5, 10, 1, 40);
      feed_on = 1;
      master_holds = 1;
      for (int step = 0; step < 10; step++) begin
        tile = tables.last[ROW][2];
        if (step % 3 != 2) tile++;
        if (tile > 63) tile = 0;
        start_table_write(ROW, entry_data(2, tile, 1 + int'($urandom_range(30))), 1000);
        #(1.1 + 2.9 * step);
        cfg_reset_now(9.0 + 0.7 * step);
        wait_finished("table write held through a configuration reset");
        expect_true(bg_done, "table write held through a configuration reset did not complete");
        reg_check(ADDR_ROW_ENTRY, tables.readback[ROW], "ROW_ENTRY after a write held through a configuration reset");
      end
      master_holds = 0;
      reg_check(ADDR_STATUS, status_expected(0) | {31'b0, expected.size() == 0 && feed.size() == 0},
                "STATUS after writes held through resets");
      for (int index = 0; index < 3; index++) table_entry(COL, 2, 6 + index, 4 + index);
      feed_random(60, 4'b0100, 0, 7, 10, 0, 200);
      wait_drained(40000, "traffic over entries written across resets");

      // a waiting write withdrawn, then a different write: no mix of the two
      for (int round = 0; round < 2; round++) begin
        logic [17:0] second;
        ready_mode = READY_OFF;
        feed_random(10, 4'b0010, 0, 3, 0, 150, 900);
        feed_on = 1;
        wait_cycles(500);
        master_holds = (round == 1);
        change = entry_data(1, tables.last[COL][1] + 1, 13 + round);
        start_table_write(COL, change, 4000);
        wait_cycles(100);
        expect_true(!bg_finished, "a table write completed with earlier primitives unread");
        cfg_reset_now(15.3);
        if (round == 1) begin
          wait_cycles(200);
          expect_true(!bg_finished, "held table write completed with earlier primitives unread");
          ready_mode = READY_ON;
          wait_finished("held table write");
          expect_true(bg_done, "held table write did not complete");
          ready_mode = READY_OFF;
        end else begin
          wait_finished("withdrawn table write");
          expect_true(!bg_done, "withdrawn table write reported done");
        end
        master_holds = 0;
        second = entry_data(2, tables.last[ROW][2] + 1, 6 + round);
        if (tables.last[ROW][2] >= 63) second = entry_data(2, 0, 6 + round);
        feed_random(10, 4'b0010, 0, 3, 0, 150, 900);
        start_table_write(ROW, second, 4000);
        wait_cycles(200);
        expect_true(!bg_finished, "second table write completed with earlier primitives unread");
        ready_mode = READY_ON;
        wait_finished("second table write");
        expect_true(bg_done, "second table write did not complete");
        reg_check(ADDR_COL_ENTRY, tables.readback[COL], "COL_ENTRY after a reset between two table writes");
        reg_check(ADDR_ROW_ENTRY, tables.readback[ROW], "ROW_ENTRY after a reset between two table writes");
        feed_random(20, 4'b0110, 0, 7, 0, 0, 900);
        wait_drained(40000, "traffic after a reset between two table writes");
      end
      write_cut_sweep();
      check_idle_registers("reset_cfg");
    endtask

    // the model's vectors
    task automatic test_case_run(input string name, input int variant);
      bit ok;
      int cycles;
      load_case(name, ok);
      if (!ok) return;
      set_accept(1);
      if (variant == 0) begin
        ready_mode = READY_ON;
      end else begin
        ready_mode = READY_RANDOM;
        ready_percent = 85;
        feed_gap_percent = 10;
      end
      run_case(name, 8 * case_record_count + 8000);
      feed_gap_percent = 0;
      $display("case %s: %0d records in %0d cycles", name, window_records, (window_rate(cycles) > 0.0) ? cycles : 0);
      check_idle_registers(name);
    endtask

    // random traffic with table rewrites and ACCEPT changes
    task automatic test_mixed();
      for (int view = 0; view < 4; view++) random_tables(view, 10);
      set_accept(1);
      for (int round = 0; round < 8; round++) begin
        case (round % 4)
          0: ready_mode = READY_ON;
          1: begin
            ready_mode = READY_RANDOM;
            ready_percent = 40 + int'($urandom_range(50));
          end
          2: begin
            ready_mode = READY_PERIODIC;
            ready_pattern = $urandom;
            ready_length = 2 + int'($urandom_range(14));
            ready_pattern[0] = 1;
            ready_phase = 0;
          end
          default: ready_mode = READY_OFF;
        endcase
        feed_gap_percent = int'($urandom_range(2)) * 15;
        feed_random(150, 4'b1111, 0, 9, 15, 0, 120);
        feed_on = 1;
        wait_cycles(200 + int'($urandom_range(300)));
        for (int write = 0; write < 3; write++) begin
          int axis;
          int view;
          int index;
          axis = int'($urandom_range(1));
          view = int'($urandom_range(3));
          case ($urandom_range(2))
            0: index = 0;
            1: index = tables.last[axis][view];
            default: index = tables.last[axis][view] + 1;
          endcase
          if (index < 0 || index > 63) index = 0;
          start_table_write(axis, entry_data(view, index, random_code()), 6000);
          if (ready_mode == READY_OFF) begin
            wait_cycles(100);
            ready_mode = READY_ON;
          end
          wait_finished("table write in mixed traffic");
        end
        if (round == 5) begin
          set_accept(0);
          wait_cycles(100);
          set_accept(1);
        end
        if (ready_mode == READY_OFF) ready_mode = READY_ON;
        wait_drained(60000, "mixed traffic");
      end
      feed_gap_percent = 0;
      check_idle_registers("mixed");
    endtask
  endclass

  sequencer run = new();

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog after %0.1f ns", watchdog_ns);
    $fatal(1, "BENCH FAIL: watchdog");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed + test_name.len() * 7919 + int'(test_name[0]) * 131));
    next_id = int'($urandom_range(131071));
    run.first_reset();
    case (test_name)
      "workload": run.test_workload();
      "latency": run.test_latency();
      "reset_core": run.test_reset_core();
      "reset_cfg": run.test_reset_cfg();
      "backpressure": run.test_backpressure();
      "fill": run.test_fill();
      "tables": run.test_tables();
      "extreme": run.test_case_run("extreme", 0);
      "random": run.test_case_run("random", 1);
      "mixed": run.test_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d checks, %0d records compared, %0d primitives accepted since the last core reset, %0d core cycles",
             checks, records_checked, prims_accepted, cycle);
    if (checks == 0 || records_checked == 0) fail("the run checked nothing");
    if (failures > 0) $fatal(1, "BENCH FAIL: %0d failures", failures);
    $display("BENCH PASS");
    $finish;
  end

endmodule
