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

  // SKIP_EMPTY, CTRL bit 1. A record whose mask is 0 and which is neither the
  // first nor the last of its primitive is not sent while the bit is 1. Such
  // records are left out of the expectation, or kept and marked as either
  // while writes of the bit are judged by their times at the ports.
  bit ctrl_skip = 0;
  bit skip_by_time = 0;
  bit expected_either [$];
  real accept_ns_of [int];
  int skip_dropped = 0;
  int empty_sent = 0;
  bit skip_value [$];
  real skip_request_ns [$];
  real skip_ack_ns [$];
  int judged [2][3][2];
  int judge_step = 0;
  bit judge_requested = 0;

  // LAST by primitive serial: records due and seen, LAST records seen, and
  // the record count at the first LAST
  int due_of [int];
  int seen_of [int];
  int lasts_of [int];
  int last_at_of [int];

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
  bit log_record_cycles = 0;
  longint record_cycles [$];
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
    accept_ns_of[serial] = $realtime;
    if (use_reference) begin
      record_t records [$];
      tables.rasterize(prim, records);
      due_of[serial] = 0;
      foreach (records[i]) begin
        bit droppable;
        droppable = records[i][15:0] == '0 && i > 0 && i < records.size() - 1;
        if (droppable && !skip_by_time && ctrl_skip) begin
          skip_dropped++;
          continue;
        end
        if (droppable && !skip_by_time) empty_sent++;
        expected.push_back(records[i]);
        expected_tag.push_back(serial);
        expected_either.push_back(droppable && skip_by_time);
        due_of[serial]++;
      end
    end
    if (presented >= 0 && presented < feed.size() && feed[presented] == prim) begin
      feed.delete(presented);
    end
  endfunction

  // The bit's value for a record of a primitive accepted at accepted_ns and
  // sent, or passed over, at the current time: the value before the first
  // write whose request rose later, which must also be the value after the
  // last write acknowledged before the acceptance. Returns -1 when either.
  function automatic int skip_rule(real accepted_ns, output int kind);
    int requested;
    int acknowledged;
    requested = 0;
    acknowledged = 0;
    foreach (skip_request_ns[i]) if (skip_request_ns[i] < $realtime) requested = i + 1;
    foreach (skip_ack_ns[i]) if (skip_ack_ns[i] <= accepted_ns) acknowledged = i + 1;
    if (requested == acknowledged) begin
      kind = (requested < skip_request_ns.size() || requested == 0) ? 0 : 2;
      return int'(skip_value[requested]);
    end
    kind = 1;
    return -1;
  endfunction

  function automatic void judge_skip(int tag, record_t record, bit sent);
    int kind;
    int value;
    value = skip_rule(accept_ns_of.exists(tag) ? accept_ns_of[tag] : 0.0, kind);
    judged[judge_step][judge_requested ? kind : 0][sent]++;
    checks++;
    if (value == 1 && sent) begin
      fail($sformatf("record %s sent, but SKIP_EMPTY was 1 for it (%s)", record_text(record),
                     (kind == 2) ? "primitive accepted after cfg_ack rose" : "sent before cfg_req rose"));
    end
    if (value == 0 && !sent) begin
      fail($sformatf("record %s dropped, but SKIP_EMPTY was 0 for it (%s)", record_text(record),
                     (kind == 2) ? "primitive accepted after cfg_ack rose" : "a later record was sent before cfg_req rose"));
    end
  endfunction

  function automatic void receive(logic [63:0] record);
    int tag;
    bit either;
    records_sent++;
    if (window_records == 0) first_record_ns = $realtime;
    last_record_ns = $realtime;
    window_records++;
    if (log_record_cycles) record_cycles.push_back(cycle);
    // records passed over before this one
    while (expected.size() > 0 && expected_either[0] && record !== expected[0]) begin
      judge_skip(expected_tag[0], expected[0], 0);
      if (expected_tag[0] >= 0) due_of[expected_tag[0]]--;
      void'(expected.pop_front());
      void'(expected_tag.pop_front());
      void'(expected_either.pop_front());
      skip_dropped++;
    end
    if (expected.size() == 0) begin
      fail($sformatf("record %s arrived with none expected", record_text(record)));
      return;
    end
    tag = expected_tag.pop_front();
    either = expected_either.pop_front();
    if (either) judge_skip(tag, record, 1);
    checks++;
    records_checked++;
    if (tag >= 0) begin
      seen_of[tag] = seen_of.exists(tag) ? seen_of[tag] + 1 : 1;
      if (record[63]) begin
        lasts_of[tag] = lasts_of.exists(tag) ? lasts_of[tag] + 1 : 1;
        if (!last_at_of.exists(tag)) last_at_of[tag] = seen_of[tag];
      end
    end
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

  // In cfg_held_reset, cfg_ack may rise only while the request that it
  // answers is raised. A rise in the same time step as the master lowers
  // cfg_req answers that request and is allowed.
  bit ack_needs_request = 0;
  real request_fell_ns = -1.0;

  always @(posedge cfg_ack) begin
    if (judging && ack_needs_request && !cfg_req && $realtime > request_fell_ns) begin
      fail($sformatf("cfg_ack rose while cfg_req was low (lowered at %0.3f ns)", request_fell_ns));
    end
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

  // Requests raised between cfg_clk edges
  // A late request is raised here, outside the sequencer's class. While the
  // class alone wrote cfg_req, Verilator 5.046 passed each change of it to
  // the block's logic only at the next cfg_clk edge, so every access took a
  // cycle longer than the RTL gives. With this process in place it does not.
  real late_request_ns = 0.0;
  event raise_late;

  always @(raise_late) begin
    #(late_request_ns);
    cfg_req = 1;
    request_ns = $realtime;
    requests_raised++;
  end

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

  // record cycles of the workload cases with SKIP_EMPTY at 0, from the first acceptance
  longint plain_cycles [2][$];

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
      bit held;
      logic idle_write;
      logic [15:0] idle_addr;
      logic [31:0] idle_wdata;
      while (cfg_busy) cfg_edge();
      cfg_busy = 1;
      master_abort = 0;
      done = 0;
      read_data = '0;

      // request fields placed while cfg_req is low, then raised at the next edge
      cfg_write <= write;
      cfg_addr <= address;
      cfg_wdata <= data;
      cfg_edge();
      cfg_req <= 1;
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

      // The fields must not change while cfg_req is high. Their idle values
      // are drawn here, as the request falls, and driven from the next edge,
      // or at once when a configuration reset has already withdrawn it.
      idle_write = 1'($urandom);
      idle_addr = 16'($urandom);
      idle_wdata = $urandom;
      held = cfg_req;
      cfg_req <= 0;
      if (!held) begin
        cfg_write <= idle_write;
        cfg_addr <= idle_addr;
        cfg_wdata <= idle_wdata;
      end
      if (done) begin
        checks++;
        if (write && read_data != '0) fail($sformatf("cfg_rdata %08h after a write", read_data));
        waited = 0;
        forever begin
          cfg_edge();
          if (held) begin
            cfg_write <= idle_write;
            cfg_addr <= idle_addr;
            cfg_wdata <= idle_wdata;
            held = 0;
          end
          if (!ack_sample || master_abort) break;
          waited++;
          if (waited > limit) begin
            fail("cfg_ack stayed high after cfg_req fell");
            break;
          end
        end
      end
      if (held) begin
        cfg_edge();
        cfg_write <= idle_write;
        cfg_addr <= idle_addr;
        cfg_wdata <= idle_wdata;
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
      reg_write(ADDR_CTRL, {30'b0, ctrl_skip, value});
      ctrl_accept = value;
    endtask

    task automatic set_control(input bit accept, input bit skip);
      reg_write(ADDR_CTRL, {30'b0, skip, accept});
      ctrl_accept = accept;
      ctrl_skip = skip;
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
      expected_either.delete();
      ctrl_skip = 0;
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
          expected_either.delete();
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
    // A primitive's records as sent with SKIP_EMPTY at skip, with the index of
    // each in the primitive's full list
    function automatic void predict(prim_t prim, bit skip, ref record_t records [$], ref int index [$]);
      record_t full [$];
      tables.rasterize(prim, full);
      foreach (full[i]) begin
        if (skip && full[i][15:0] == '0 && i > 0 && i < full.size() - 1) continue;
        records.push_back(full[i]);
        index.push_back(i);
      end
    endfunction

    task automatic load_case(input string name, output bit ok, input bit skip = 0, input bit write_tables = 1);
      record_t predicted [$];
      int index [$];
      int mismatches;
      bit done;
      read_case(name, ok);
      if (!ok) return;
      for (int i = 0; i < case_table_count && write_tables; i++) begin
        table_write(int'(case_tables[i][20]), case_tables[i][17:0], done);
        if (!done) fail($sformatf("case %s table write %0d did not complete", name, i));
      end
      for (int i = 0; i < case_prim_count; i++) predict(case_prims[i], skip, predicted, index);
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
        expected_either.push_back(0);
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
      int base;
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
        base = prim_serial;
        record_cycles.delete();
        log_record_cycles = 1;
        run_case(names[n], 4 * case_record_count + 4000);
        log_record_cycles = 0;
        foreach (record_cycles[i]) plain_cycles[n].push_back(record_cycles[i] - accept_cycle[base]);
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
      for (int n = 0; n < 2; n++) skip_workload(names[n], n);
    endtask

    // A workload case again with SKIP_EMPTY set, against the model's records
    // for the bit set. Without backpressure each record sent must leave at
    // the cycle at which it left with the bit at 0.
    task automatic skip_workload(input string name, input int n);
      int kept [$];
      int full_count;
      int moved;
      int first_moved;
      int base;
      real share;
      bit ok;
      core_reset(11.0, 0.31);
      repeat (3) cfg_edge();
      load_case({name, "_skip"}, ok, 1);
      if (!ok) return;
      full_count = 0;
      for (int i = 0; i < case_prim_count; i++) begin
        record_t records [$];
        int index [$];
        predict(case_prims[i], 1, records, index);
        foreach (index[k]) kept.push_back(full_count + index[k]);
        full_count += tables.records_of(case_prims[i]);
      end
      expect_true(full_count == plain_cycles[n].size(),
                  $sformatf("workload %s_skip: %0d records with the bit at 0, the plain case sent %0d", name, full_count,
                            plain_cycles[n].size()));
      set_control(1, 1);
      ready_mode = READY_ON;
      base = prim_serial;
      record_cycles.delete();
      log_record_cycles = 1;
      run_case({name, "_skip"}, 4 * full_count + 4000);
      log_record_cycles = 0;

      // cycles against the plain run
      moved = 0;
      first_moved = -1;
      checks++;
      if (record_cycles.size() != kept.size()) begin
        fail($sformatf("workload %s_skip: %0d records sent, %0d expected", name, record_cycles.size(), kept.size()));
      end
      for (int k = 0; k < record_cycles.size() && k < kept.size(); k++) begin
        if (kept[k] < plain_cycles[n].size() && record_cycles[k] - accept_cycle[base] != plain_cycles[n][kept[k]]) begin
          if (first_moved < 0) first_moved = k;
          moved++;
        end
      end
      if (moved > 0) begin
        fail($sformatf("workload %s_skip: %0d records sent at another cycle than with the bit at 0, the first is record %0d (%0d of the plain case) at %0d, not %0d",
                       name, moved, first_moved, kept[first_moved], record_cycles[first_moved] - accept_cycle[base],
                       plain_cycles[n][kept[first_moved]]));
      end
      share = (full_count > 0) ? 100.0 * (full_count - window_records) / full_count : 0.0;
      $display("workload %s_skip: %0d of %0d records sent, %0d dropped (%0.1f%%), from %0.3f ns to %0.3f ns, %0d sent at another cycle than with the bit at 0",
               name, window_records, full_count, full_count - window_records, share, first_record_ns, last_record_ns,
               moved);
      check_idle_registers({name, "_skip"});

      // share of records dropped from tiles of many stamps
      if (n == 0) $display("FIGURE skip_dropped_percent %0.1f", share);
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
      $display("latency %-28s %0d cycles, %0d records, %0d sent", kind, latency_of[serial], count, due_of[serial]);
      if (latency_of[serial] > worst_latency) worst_latency = latency_of[serial];
      if (latency_of[serial] > 18) fail($sformatf("latency %s: %0d cycles, above 18", kind, latency_of[serial]));
    endtask

    task automatic test_latency();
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
      latency_probes("");
      while (expected.size() > 0) core_edge();
      check_idle_registers("latency");

      // SKIP_EMPTY set: the same kinds, then the model's isolated primitives
      set_control(1, 1);
      latency_probes("skip, ");
      while (expected.size() > 0) core_edge();
      check_idle_registers("latency with SKIP_EMPTY");
      skip_isolated();
      $display("FIGURE latency_cycles %0d", worst_latency);
      test_busy_latency();
    endtask

    task automatic latency_probes(input string prefix);
      longint a [3];
      longint b [3];
      longint c [3];
      latency_probe({prefix, "covered first stamp"}, pixel_triangle(20, 20, 100, 20, 20, 100, 1, 2, 1, 1, 0));
      latency_probe({prefix, "uncovered first stamp (R1)"}, pixel_triangle(48, 40, 56, 56, 40, 56, 1, 1, 1, 1, 0));
      latency_probe({prefix, "no coverage"}, pixel_triangle(100, 100, 110, 100, 100, 110, 1, 1, 1, 1, 0));
      latency_probe({prefix, "leading code-0 columns"}, pixel_triangle(650, 330, 720, 330, 650, 400, 0, 21, 10, 10, 1));
      latency_probe({prefix, "leading code-0 rows"}, pixel_triangle(650, 330, 720, 330, 650, 400, 20, 20, 0, 11, 1));
      latency_probe({prefix, "leading code-0 both"}, pixel_triangle(650, 330, 720, 330, 650, 400, 0, 22, 0, 12, 1));
      latency_probe({prefix, "code 255 by 5"}, pixel_triangle(5, 5, 30, 5, 5, 30, 0, 0, 0, 0, 2));
      latency_probe({prefix, "code 1 by 5"}, pixel_triangle(5, 5, 60, 5, 5, 30, 1, 1, 0, 0, 2));
      latency_probe({prefix, "single stamp"}, pixel_triangle(64, 64, 96, 64, 64, 96, 2, 2, 2, 2, 3));
      latency_probe({prefix, "inverted box"}, pixel_triangle(64, 64, 96, 64, 64, 96, 3, 2, 2, 2, 0));
      latency_probe({prefix, "code-0 tiles only"}, pixel_triangle(5, 5, 60, 5, 5, 60, 0, 3, 0, 3, 1));
      latency_probe({prefix, "single stamp after empty"}, pixel_triangle(64, 64, 96, 64, 64, 96, 1, 1, 3, 3, 3));
      a = '{-131072, 131071, 0};
      b = '{131071, -131072, 0};
      c = '{-(longint'(1) << 34), (longint'(1) << 34) - 1, 0};
      latency_probe({prefix, "extreme coefficients"}, prim_shape::pack_prim(a, b, c, 3, 3, 3, 3, 0, 77));
      latency_probe({prefix, "beyond the loaded tiles"}, pixel_triangle(330, 330, 360, 330, 330, 360, 10, 12, 10, 12, 3));
    endtask

    // The model's isolated primitives, each sent alone with the bit at 0 and
    // then at 1. With the bit at 1 every record sent must leave at the cycle
    // at which it left with the bit at 0, the LAST record included.
    task automatic skip_isolated();
      bit ok;
      load_case("isolated", ok);
      if (!ok) return;
      load_case("isolated_skip", ok, 1, 0);
      if (!ok) return;
      for (int i = 0; i < case_prim_count; i++) skip_probe(i, case_prims[i]);
      while (expected.size() > 0) core_edge();
      check_idle_registers("isolated");
    endtask

    task automatic skip_probe(input int number, input prim_t prim);
      longint cycles [2][$];
      record_t records [$];
      int index [$];
      int serial;
      int moved;
      string what;
      predict(prim, 1, records, index);
      what = $sformatf("isolated %0d", number);
      for (int skip = 0; skip < 2; skip++) begin
        set_control(1, skip[0]);
        serial = prim_serial;
        record_cycles.delete();
        log_record_cycles = 1;
        latency_probe($sformatf("%s, skip %0d", what, skip), prim);
        while (expected.size() > 0) core_edge();
        repeat (30) core_edge();
        log_record_cycles = 0;
        check_lasts(serial, prim_serial, 0, what);
        foreach (record_cycles[k]) cycles[skip].push_back(record_cycles[k] - accept_cycle[serial]);
      end
      checks++;
      if (cycles[1].size() != index.size() || cycles[0].size() != tables.records_of(prim)) begin
        fail($sformatf("%s: %0d and %0d records sent with the bit at 0 and 1, expected %0d and %0d", what,
                       cycles[0].size(), cycles[1].size(), tables.records_of(prim), index.size()));
        return;
      end
      moved = 0;
      foreach (index[k]) begin
        if (cycles[1][k] != cycles[0][index[k]]) begin
          if (moved == 0) begin
            fail($sformatf("%s: record %0d left %0d cycles after acceptance with the bit at 1, %0d with it at 0", what,
                           index[k], cycles[1][k], cycles[0][index[k]]));
          end
          moved++;
        end
      end
      if (index.size() > 0) begin
        $display("latency %s: %0d of %0d records sent with SKIP_EMPTY, first at %0d and LAST at %0d cycles, %0d moved",
                 what, index.size(), cycles[0].size(), cycles[1][0], cycles[1][index.size() - 1], moved);
      end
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

      // SKIP_EMPTY set, with the same tables
      set_control(1, 1);
      skip_phase("skip, 1,1,1,0", READY_PERIODIC, 32'b0111, 4, 0, 150);
      skip_phase("skip, 1,0", READY_PERIODIC, 32'b01, 2, 0, 150);
      skip_phase("skip, 0,1,1,0,1", READY_PERIODIC, 32'b10110, 5, 0, 150);
      skip_phase("skip, random 50%", READY_RANDOM, 0, 1, 50, 150);
      skip_phase("skip, random 90%", READY_RANDOM, 0, 1, 90, 150);
      ready_mode = READY_OFF;
      feed_random(120, 4'b0111, 0, 7, 10, 4, 60);
      feed_on = 1;
      wait_cycles(900);
      expect_true(last_valid && !last_ready, "backpressure with SKIP_EMPTY: no record held after a full stall");
      skip_phase("skip, after a full stall", READY_RANDOM, 0, 1, 70, 50);
      check_idle_registers("backpressure with SKIP_EMPTY");
    endtask

    // Records are checked in order and content, and each primitive for its
    // LAST. No ready cycle is judged, since a dropped record leaves a gap.
    task automatic skip_phase(input string name, input ready_mode_t mode, input bit [31:0] pattern, input int length,
                              input int percent, input int count);
      int base;
      int sent_then;
      int dropped_then;
      ready_mode = mode;
      ready_pattern = pattern;
      ready_length = length;
      ready_phase = 0;
      ready_percent = percent;
      base = prim_serial;
      sent_then = records_sent;
      dropped_then = skip_dropped;
      feed_random(count, 4'b0111, 0, 7, 10, 2, 60);
      feed_on = 1;
      wait_drained(40 * count + 8000, {"backpressure ", name});
      feed_on = 0;
      check_lasts(base, prim_serial, 0, {"backpressure ", name});
      expect_true(skip_dropped > dropped_then, {"backpressure ", name, ": no record was dropped"});
      $display("backpressure %-26s %0d records sent, %0d dropped, %0d primitives", name, records_sent - sent_then,
               skip_dropped - dropped_then, prim_serial - base);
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
      skip_writes();
    endtask

    // The flags are set through these functions, because the bench's simulator
    // (Verilator 5.046) dropped the first of two writes to a flag in one task.
    function automatic void judge_by_time(input bit value);
      skip_by_time = value;
    endfunction

    function automatic void judge_phase(input int step, input bit requested);
      judge_step = step;
      judge_requested = requested;
    endfunction

    // Writes of SKIP_EMPTY, 0 to 1 and then 1 to 0, while records flow with
    // the output FIFO full. Each record that may be dropped is judged by
    // skip_rule. The block drains between the two writes, so that each
    // record falls under one write.
    task automatic skip_writes();
      int base;
      int sent_then;
      base = prim_serial;
      sent_then = records_sent;
      skip_value = '{ctrl_skip};
      skip_request_ns.delete();
      skip_ack_ns.delete();
      foreach (judged[step, kind, sent]) judged[step][kind][sent] = 0;
      judge_by_time(1);
      for (int step = 0; step < 2; step++) begin
        bit value;
        value = (step == 0);
        judge_phase(step, 0);
        ready_mode = READY_OFF;
        feed_random(220, 4'b0011, 0, 7, 0, 4, 40);
        feed_on = 1;
        wait_cycles(700);
        expect_true(last_valid && !last_ready, $sformatf("fill: no record held before SKIP_EMPTY is written to %0d",
                                                         value));
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        wait_cycles(300);
        start_access(1, ADDR_CTRL, {30'b0, value, 1'b1}, 400);
        judge_phase(step, 1);
        skip_request_ns.push_back(request_ns);
        skip_ack_ns.push_back(1.0e30);
        skip_value.push_back(value);
        wait_finished("write of SKIP_EMPTY");
        expect_true(bg_done, "write of SKIP_EMPTY did not complete");
        skip_ack_ns[step] = ack_rise_ns;
        ctrl_skip = value;
        $display("fill: SKIP_EMPTY written to %0d with the output FIFO full, cfg_req at %0.3f ns, cfg_ack at %0.3f ns, %0d records due",
                 value, skip_request_ns[step], skip_ack_ns[step], expected.size());
        wait_drained(40000, "writes of SKIP_EMPTY");
        $display("fill: SKIP_EMPTY %0d to %0d, empty records sent and dropped: before cfg_req %0d and %0d, either %0d and %0d, of primitives accepted after cfg_ack %0d and %0d",
                 !value, value, judged[step][0][1], judged[step][0][0], judged[step][1][1], judged[step][1][0],
                 judged[step][2][1], judged[step][2][0]);
        expect_true(judged[step][0][value] > 0 && judged[step][2][!value] > 0,
                    $sformatf("write of SKIP_EMPTY to %0d: no empty record judged before cfg_req or after cfg_ack", value));
      end
      feed_on = 0;
      judge_by_time(0);
      check_lasts(base, prim_serial, 0, "writes of SKIP_EMPTY");
      $display("fill: %0d records sent over %0d primitives around the writes of SKIP_EMPTY", records_sent - sent_then,
               prim_serial - base);
      check_idle_registers("fill after the writes of SKIP_EMPTY");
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
      int sent;
      int dropped;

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
      reg_check(ADDR_CTRL, 32'h3, "CTRL after writing all ones");
      reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
      reg_check(ADDR_CTRL, 32'h2, "CTRL after clearing ACCEPT");
      reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
      reg_check(ADDR_CTRL, 32'h0, "CTRL after writing ones to bits 31:2 alone");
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

      // all ones to CTRL with tables loaded, then traffic that must drop empty records
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
      ctrl_accept = 1;
      ctrl_skip = 1;
      reg_check(ADDR_CTRL, 32'h3, "CTRL after writing all ones with tables loaded");
      base = prim_serial;
      sent = records_sent;
      dropped = skip_dropped;
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      feed_random(60, 4'b0011, 0, 3, 10, 2, 300);
      feed_on = 1;
      wait_drained(30000, "traffic after all ones to CTRL");
      feed_on = 0;
      check_lasts(base, prim_serial, 0, "traffic after all ones to CTRL");
      expect_true(skip_dropped > dropped, "traffic after all ones to CTRL: no record dropped");
      $display("tables: after all ones to CTRL, %0d records sent and %0d dropped over %0d primitives",
               records_sent - sent, skip_dropped - dropped, prim_serial - base);
      check_idle_registers("tables after all ones to CTRL");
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

    // A write held through a core reset and cut by a configuration reset just
    // as the core leaves its reset, so that the core may see the request for
    // a single cycle. A held write must be performed once the configuration
    // reset ends, and a withdrawn one is either performed or dropped.
    task automatic access_cut_as_core_leaves_reset();
      int performed;
      int dropped;
      logic [31:0] data;
      performed = 0;
      dropped = 0;
      for (int step = 0; step < 48; step++) begin
        bit hold;
        hold = (step % 2 == 1);
        core_edge();
        #0.3;
        core_reset_fall_ns = $realtime;
        core_rst_n = 0;
        on_core_reset();
        master_holds = hold;
        start_access(1, ADDR_CTRL, 32'h1, 400);
        repeat (4) cfg_edge();
        #(0.11 * step);
        core_rst_n = 1;
        #0.05;
        cfg_reset_now(2.3);
        wait_finished("write cut as the core leaves its reset");
        master_holds = 0;
        reg_read(ADDR_CTRL, data);
        if (hold) begin
          expect_true(bg_done, "write held through a configuration reset did not complete");
          expect_value("CTRL after a held write cut as the core leaves its reset", data, 32'h1);
        end else begin
          expect_true(!bg_done, "withdrawn write reported done");
          expect_true(data == 32'h0 || data == 32'h1,
                      $sformatf("CTRL read 0x%08h after a withdrawn write of 1", data));
          if (data == 32'h1) performed++;
          else dropped++;
        end
        ctrl_accept = data[0];
        reg_check(ADDR_STATUS, 32'h1, "STATUS after a write cut as the core leaves its reset");
      end
      $display("reset_core: withdrawn writes cut as the core leaves its reset, %0d performed, %0d dropped", performed,
               dropped);
      expect_true(performed > 0 && dropped > 0, "the sweep did not reach the core's perform point");
    endtask

    // A core reset that cuts a tile of many stamps, then a stream with
    // stamp_ready high. A few primitives of several single-stamp tiles build a
    // backlog, and single-tile ones follow at one a cycle, so every cycle from
    // the first record to the last must carry one.
    task automatic stream_after_cut_tile(input int lead, input int lead_tiles);
      int idle;
      table_entry(COL, 0, 0, 255);
      table_entry(ROW, 0, 0, 255);
      set_accept(1);
      ready_mode = READY_OFF;
      feed.push_back(pixel_triangle(1, 1, 30, 2, 2, 30, 0, 0, 0, 0, 0));
      feed_on = 1;
      wait_cycles(400);
      expect_true(last_valid, "stalled output holds no record before the reset");
      feed_on = 0;
      core_reset(9.1, 0.3);
      hold_reason = "after a core reset, before ACCEPT is set";
      hold_prim_ready_low = 1;
      for (int tile = 0; tile < 4; tile++) table_entry(COL, 1, tile, 4);
      for (int tile = 0; tile < 2; tile++) table_entry(ROW, 1, tile, 4);
      start_access(1, ADDR_CTRL, 32'h1, 400);
      hold_prim_ready_low = 0;
      wait_finished("setting ACCEPT");
      expect_true(bg_done, "setting ACCEPT did not complete");
      ctrl_accept = 1;

      ready_mode = READY_ON;
      for (int n = 0; n < 40; n++) begin
        int tiles;
        int tx0;
        tiles = (n < lead) ? lead_tiles : 1;
        tx0 = int'($urandom_range(4 - tiles));
        feed.push_back(pixel_triangle(1, 1, 250, 2, 2, 250, tx0, tx0 + tiles - 1, n % 2, n % 2, 1));
      end
      record_cycles.delete();
      log_record_cycles = 1;
      start_ready_check();
      feed_on = 1;
      wait_drained(4000, "stream after a cut tile");
      end_ready_check("stream after a cut tile");
      log_record_cycles = 0;
      idle = 0;
      for (int i = 1; i < record_cycles.size(); i++) idle += int'(record_cycles[i] - record_cycles[i - 1]) - 1;
      checks++;
      if (record_cycles.size() != 40 + lead * (lead_tiles - 1) || idle > 0) begin
        fail($sformatf("stream after a cut tile, %0d primitives of %0d records first: %0d records with %0d idle cycles",
                       lead, lead_tiles, record_cycles.size(), idle));
      end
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
      access_cut_as_core_leaves_reset();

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
      expect_true(access_ns > 3.5 * cfg_period_ns && access_ns < 4.5 * cfg_period_ns,
                  $sformatf("cfg_ack rose %0.1f ns after cfg_req, not at the fourth cfg_clk edge", access_ns));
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

      // streams after a core reset that cuts a tile
      for (int lead = 1; lead <= 4; lead++) begin
        for (int lead_tiles = 2; lead_tiles <= 4; lead_tiles++) stream_after_cut_tile(lead, lead_tiles);
      end

      reload_after_reset();
      ready_mode = READY_ON;
      offer_without_accept = 0;
      feed_random(100, 4'b0011, 0, 5, 10, 1, 40);
      feed_on = 1;
      wait_drained(30000, "traffic at the end");
      check_idle_registers("reset_core");
      skip_resets();
    endtask

    // Core resets in mid-traffic with SKIP_EMPTY set. The bit reads 0 in the
    // first access after each, and records follow bit 0 until it is written.
    task automatic skip_resets();
      int base;
      int sent_then;
      int dropped_then;
      int empty_then;
      int full;

      // dispatch taking records at random
      set_control(1, 1);
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      base = prim_serial;
      sent_then = records_sent;
      dropped_then = skip_dropped;
      feed_random(300, 4'b0011, 0, 5, 10, 2, 40);
      feed_on = 1;
      offer_without_accept = 1;
      while (prim_serial - base < 40 || records_sent - sent_then < 100) core_edge();
      expect_true(skip_dropped > dropped_then, "no record dropped before the core reset");
      $display("reset_core: core reset with SKIP_EMPTY set after %0d records of %0d primitives", records_sent - sent_then,
               prim_serial - base);
      core_reset(9.1, 0.3);
      hold_reason = "after a core reset with SKIP_EMPTY set, before ACCEPT is set";
      hold_prim_ready_low = 1;
      reg_check(ADDR_CTRL, 32'h0, "CTRL in the first access after a core reset with SKIP_EMPTY set");
      post_core_reset_checks("a core reset with SKIP_EMPTY set");
      base = prim_serial;
      empty_then = empty_sent;
      reload_after_reset();
      ready_mode = READY_ON;
      wait_drained(30000, "traffic after a core reset with SKIP_EMPTY set");
      offer_without_accept = 0;
      check_lasts(base, prim_serial, 0, "traffic after a core reset with SKIP_EMPTY set");
      expect_true(empty_sent > empty_then, "no empty record due after the core reset");
      $display("reset_core: %0d primitives after a core reset with SKIP_EMPTY set, %0d empty records sent with the bit at 0",
               prim_serial - base, empty_sent - empty_then);
      set_control(1, 1);
      base = prim_serial;
      dropped_then = skip_dropped;
      feed_random(60, 4'b0011, 0, 5, 10, 2, 40);
      wait_drained(30000, "traffic with SKIP_EMPTY set again");
      check_lasts(base, prim_serial, 0, "traffic with SKIP_EMPTY set again");
      expect_true(skip_dropped > dropped_then, "no record dropped once SKIP_EMPTY was set again");
      check_idle_registers("reset_core with SKIP_EMPTY");

      // Dispatch stalled with the output full, then the bit set as the first
      // write and a primitive whose first and last stamps are empty
      ready_mode = READY_OFF;
      feed_random(200, 4'b0011, 0, 5, 10, 2, 40);
      feed_on = 1;
      wait_cycles(700);
      expect_true(last_valid && !last_ready, "stalled output holds no record before the reset");
      feed_on = 0;
      core_reset(9.1, 0.3);
      feed.delete();
      hold_reason = "after a core reset with SKIP_EMPTY set and dispatch stalled";
      hold_prim_ready_low = 1;
      reg_check(ADDR_CTRL, 32'h0, "CTRL in the first access after a core reset with SKIP_EMPTY set and dispatch stalled");
      for (int tile = 0; tile < 2; tile++) begin
        table_entry(COL, 2, tile, 16);
        table_entry(ROW, 2, tile, 16);
      end
      hold_prim_ready_low = 0;
      set_control(1, 1);
      ready_mode = READY_ON;
      base = prim_serial;
      dropped_then = skip_dropped;
      for (int n = 0; n < 2; n++) feed.push_back(pixel_triangle(40, 40, 60, 40, 40, 60, 0, 1, 0, 1, 2));
      full = tables.records_of(feed[0]);
      feed_on = 1;
      wait_drained(2000, "primitives with empty first stamps after a core reset");
      feed_on = 0;
      check_lasts(base, prim_serial, 0, "primitives with empty first stamps after a core reset");
      expect_true(prim_serial == base + 2 && skip_dropped - dropped_then > 0,
                  "primitives with empty first stamps after a core reset: none taken or none dropped");
      $display("reset_core: first primitive after a core reset with SKIP_EMPTY set: %0d of %0d records sent", due_of[base],
               full);
      check_idle_registers("reset_core with SKIP_EMPTY after a stalled reset");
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
      test_cfg_held_reset();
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

    // LAST, bit 63
    // Each primitive from first_serial to end_serial - 1 gives one LAST, on its
    // final record, or none if it has no record. One cut by a core reset gives
    // LAST only if its final record left before the reset.
    function automatic void check_lasts(input int first_serial, input int end_serial, input bit cut,
                                        input string what);
      for (int serial = first_serial; serial < end_serial; serial++) begin
        int due;
        int seen;
        int flagged;
        int position;
        checks++;
        if (!due_of.exists(serial)) begin
          fail($sformatf("%s: primitive %0d was never accepted", what, serial));
          continue;
        end
        due = due_of[serial];
        seen = seen_of.exists(serial) ? seen_of[serial] : 0;
        flagged = lasts_of.exists(serial) ? lasts_of[serial] : 0;
        position = last_at_of.exists(serial) ? last_at_of[serial] : 0;
        if (cut ? seen > due : seen != due) begin
          fail($sformatf("%s: primitive %0d gave %0d of its %0d records", what, serial, seen, due));
        end else if (flagged != ((due > 0 && seen == due) ? 1 : 0) || (flagged > 0 && position != due)) begin
          fail($sformatf("%s: primitive %0d of %0d records (%0d seen) gave %0d LAST records%s", what, serial, due, seen,
                         flagged, (flagged > 0) ? $sformatf(", the first on record %0d", position) : ""));
        end
      end
    endfunction

    function automatic int lasts_between(input int first_serial, input int end_serial);
      int total;
      total = 0;
      for (int serial = first_serial; serial < end_serial; serial++) begin
        if (lasts_of.exists(serial)) total += lasts_of[serial];
      end
      return total;
    endfunction

    function automatic prim_t full_box(input int tx0, input int tx1, input int ty0, input int ty1, input int view);
      return pixel_triangle(-10, -10, 600, -10, -10, 600, tx0, tx1, ty0, ty1, view);
    endfunction

    // a full primitive of one to four records over the tables of test_last
    function automatic prim_t sized(input int records);
      prim_t prim;
      int tile;
      tile = int'($urandom_range(7));
      case (records)
        1: prim = full_box(tile, tile, 7 - tile, 7 - tile, 0);
        2: prim = full_box(1, 1, 2, 2, 1);
        3: prim = full_box(3, 3, 2, 2, 1);
        default: prim = full_box(0, 0, 0, 0, 3);
      endcase
      if (tables.records_of(prim) != records) begin
        fail($sformatf("tables give %0d records, not %0d", tables.records_of(prim), records));
      end
      return prim;
    endfunction

    task automatic send_alone(input prim_t prim, input int records, input string what);
      int serial;
      while (expected.size() > 0) core_edge();
      repeat (30) core_edge();
      expect_true(tables.records_of(prim) == records, $sformatf("%s: tables give %0d records", what,
                                                                tables.records_of(prim)));
      serial = prim_serial;
      feed.push_back(prim);
      feed_on = 1;
      wait_drained(400, what);
      feed_on = 0;
      repeat (20) core_edge();
      expect_true(prim_serial == serial + 1, {what, ": primitive not accepted"});
      check_lasts(serial, prim_serial, 0, what);
      if (records > 0) begin
        expect_true(latency_of.exists(serial) && latency_of[serial] <= 18,
                    $sformatf("%s: latency %0d cycles", what, latency_of.exists(serial) ? latency_of[serial] : -1));
      end
      $display("last: %-44s %0d records, %0d LAST", what, records, lasts_between(serial, prim_serial));
    endtask

    // Sends a group with dispatch stalled until every record is held, or with
    // a stall of length cycles from delay cycles after the group's first accept.
    task automatic send_group(input prim_t group [$], input int delay, input int length, input string what);
      int base;
      int waited;
      base = prim_serial;
      feed = group;
      feed_on = 1;
      if (delay < 0) begin
        ready_mode = READY_OFF;
        waited = 0;
        while (feed.size() > 0 && waited < 400) begin
          core_edge();
          waited++;
        end
        wait_cycles(40);
        expect_true(last_valid && !last_ready, {what, ": no record held"});
      end else begin
        ready_mode = READY_ON;
        waited = 0;
        while (prim_serial == base && waited < 400) begin
          core_edge();
          waited++;
        end
        wait_cycles(delay);
        ready_mode = READY_OFF;
        wait_cycles(length);
      end
      ready_mode = READY_ON;
      wait_drained(1000, what);
      feed_on = 0;
      check_lasts(base, prim_serial, 0, what);
    endtask

    // A table write while ACCEPT is clear. prim_ready is low then, so the
    // primitive on offer need not be held back as table_write does.
    task automatic entry_while_refused(input int axis, input int view, input int index, input int code);
      logic [17:0] data;
      data = entry_data(view, index, code);
      reg_write((axis == ROW) ? ADDR_ROW_ENTRY : ADDR_COL_ENTRY, {14'b0, data});
      void'(tables.write(axis, data));
    endtask

    task automatic test_last();
      int base;
      int idle;
      int shapes [9];
      int cut_before;
      int cut_after;
      int sent_then;
      prim_t group [$];

      // Tables: single stamps in view 0, view 1 boxes that end in code-0
      // columns and rows, view 2 all code 0 but one column and one row, and
      // view 3 for tiles of 4 and 64 stamps.
      uniform_tables(0, 8, 4);
      for (int tile = 0; tile < 6; tile++) table_entry(COL, 1, tile, (tile == 1) ? 8 : (tile == 3) ? 12 : 0);
      for (int tile = 0; tile < 5; tile++) table_entry(ROW, 1, tile, (tile == 1) ? 8 : (tile == 2) ? 4 : 0);
      for (int tile = 0; tile < 5; tile++) table_entry(COL, 2, tile, (tile == 4) ? 16 : 0);
      for (int tile = 0; tile < 5; tile++) table_entry(ROW, 2, tile, (tile == 4) ? 16 : 0);
      for (int tile = 0; tile < 3; tile++) table_entry(COL, 3, tile, (tile == 2) ? 32 : 8);
      for (int tile = 0; tile < 2; tile++) table_entry(ROW, 3, tile, (tile == 1) ? 32 : 8);
      set_accept(1);
      ready_mode = READY_ON;

      // isolated single stamps
      send_alone(full_box(2, 2, 3, 3, 0), 1, "single stamp, covered");
      send_alone(pixel_triangle(165, 33, 190, 40, 170, 60, 5, 5, 1, 1, 0), 1, "single stamp, partly covered");
      send_alone(pixel_triangle(1, 1, 3, 1, 1, 3, 0, 0, 0, 0, 0), 1, "single stamp, uncovered");
      send_alone(full_box(7, 7, 7, 7, 0), 1, "single stamp, last loaded tile");

      // back-to-back single stamps at one a cycle
      feed_random(300, 4'b0001, 0, 7, 10, 1, 1);
      base = prim_serial;
      accept_gaps = 0;
      count_accept_gaps = 1;
      record_cycles.delete();
      log_record_cycles = 1;
      feed_on = 1;
      wait_cycles(30);
      start_ready_check();
      while (feed.size() > 0) core_edge();
      count_accept_gaps = 0;
      wait_drained(4000, "back-to-back single stamps");
      end_ready_check("back-to-back single stamps");
      log_record_cycles = 0;
      idle = 0;
      for (int i = 1; i < record_cycles.size(); i++) idle += int'(record_cycles[i] - record_cycles[i - 1]) - 1;
      expect_true(accept_gaps == 0 && idle == 0 && record_cycles.size() == 300,
                  $sformatf("back-to-back single stamps: %0d records, %0d idle cycles, %0d refused offers",
                            record_cycles.size(), idle, accept_gaps));
      check_lasts(base, prim_serial, 0, "back-to-back single stamps");
      $display("last: back-to-back single stamps, %0d records, %0d LAST, %0d idle cycles", record_cycles.size(),
               lasts_between(base, prim_serial), idle);

      // boxes that end in code-0 columns and rows, LAST in an earlier tile
      send_alone(full_box(0, 5, 0, 4, 1), 15, "box ending in code-0 columns and rows");
      send_alone(full_box(1, 5, 2, 2, 1), 5, "box ending in code-0 columns");
      send_alone(full_box(3, 3, 1, 4, 1), 9, "box ending in code-0 rows");
      send_alone(full_box(0, 2, 0, 4, 1), 6, "box ending in a code-0 column");
      base = prim_serial;
      for (int n = 0; n < 24; n++) begin
        case (n % 4)
          0: feed.push_back(full_box(0, 5, 0, 4, 1));
          1: feed.push_back(sized(1));
          2: feed.push_back(full_box(1, 5, 2, 2, 1));
          default: feed.push_back(full_box(3, 3, 1, 4, 1));
        endcase
      end
      feed_on = 1;
      wait_cycles(30);
      start_ready_check();
      wait_drained(4000, "back-to-back boxes ending in code 0");
      end_ready_check("back-to-back boxes ending in code 0");
      check_lasts(base, prim_serial, 0, "back-to-back boxes ending in code 0");

      // primitives of code-0 tiles only, alone and between others
      send_alone(full_box(0, 3, 0, 3, 2), 0, "code-0 tiles only");
      send_alone(full_box(4, 4, 0, 3, 2), 0, "code-0 rows under a nonzero column");
      send_alone(full_box(3, 2, 0, 0, 0), 0, "inverted box");
      send_alone(full_box(4, 4, 4, 4, 2), 16, "nonzero tile after code-0 primitives");
      for (int round = 0; round < 2; round++) begin
        base = prim_serial;
        feed.push_back(sized(4));
        feed.push_back(full_box(0, 3, 0, 3, 2));
        feed.push_back(sized(1));
        feed.push_back(full_box(4, 4, 0, 3, 2));
        feed.push_back(full_box(3, 2, 0, 0, 0));
        feed.push_back(sized(3));
        feed.push_back(full_box(0, 3, 0, 3, 2));
        feed.push_back(sized(1));
        feed.push_back(sized(2));
        feed.push_back(full_box(0, 3, 0, 3, 2));
        ready_mode = (round == 0) ? READY_ON : READY_RANDOM;
        ready_percent = 60;
        feed_on = 1;
        wait_drained(1000, "code-0 primitives between others");
        expect_true(lasts_between(base, prim_serial) == 5,
                    $sformatf("code-0 primitives between others: %0d LAST records for 5 primitives with records",
                              lasts_between(base, prim_serial)));
        check_lasts(base, prim_serial, 0, "code-0 primitives between others");
      end
      ready_mode = READY_ON;

      // Stalls. Each group is written as its primitives' record counts, one
      // digit a primitive, so 21 is a primitive of two records and then one
      // of one. Held with dispatch stalled, the records fill the output
      // register, the skid register and then the banks, so every position
      // there gets a final record and one that is not.
      shapes = '{1, 11, 111, 2, 3, 4, 21, 12, 3114};
      foreach (shapes[g]) begin
        group.delete();
        for (int rest = shapes[g]; rest > 0; rest /= 10) group.push_front(sized(rest % 10));
        send_group(group, -1, 0, $sformatf("group %0d held in a stall", shapes[g]));
        for (int delay = 6; delay < 22; delay++) begin
          for (int length = 1; length <= 2; length++) begin
            group.delete();
            for (int rest = shapes[g]; rest > 0; rest /= 10) group.push_front(sized(rest % 10));
            send_group(group, delay, length, $sformatf("group %0d with a %0d-cycle stall %0d cycles after accept",
                                                       shapes[g], length, delay));
          end
        end
      end
      $display("last: groups held in a stall and swept by short stalls, %0d LAST records so far",
               lasts_between(0, prim_serial));

      // long stalls through the banks, mixed and then all single stamps
      base = prim_serial;
      sent_then = records_sent;
      ready_mode = READY_OFF;
      feed_random(150, 4'b1011, 0, 7, 10, 1, 24);
      feed_on = 1;
      wait_cycles(900);
      expect_true(last_valid && !last_ready, "long stall: no record held");
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      wait_drained(20000, "long stall, mixed primitives");
      check_lasts(base, prim_serial, 0, "long stall, mixed primitives");
      $display("last: long stall, %0d mixed primitives, %0d records, %0d LAST", prim_serial - base,
               records_sent - sent_then, lasts_between(base, prim_serial));
      base = prim_serial;
      ready_mode = READY_OFF;
      feed_random(400, 4'b0001, 0, 7, 0, 1, 1);
      feed_on = 1;
      wait_cycles(900);
      ready_mode = READY_ON;
      wait_drained(20000, "long stall, single stamps");
      check_lasts(base, prim_serial, 0, "long stall, single stamps");
      $display("last: long stall, %0d single stamps, %0d LAST", prim_serial - base, lasts_between(base, prim_serial));
      check_idle_registers("last before the resets");

      // Core resets while a primitive of 64 records is leaving, swept across
      // its final record, and with its tail held in a stall. A new primitive
      // is offered from the first cycle after each reset, while the tables are
      // loaded again, and is taken once ACCEPT is set.
      cut_before = 0;
      cut_after = 0;
      for (int step = 0; step < 30; step++) begin
        int cut_serial;
        int fresh_serial;
        int waited;
        cut_serial = prim_serial;
        ready_mode = READY_ON;
        feed.push_back(full_box(2, 2, 1, 1, 3));
        feed.push_back(full_box(int'($urandom_range(1)), 1, 0, 0, 3));
        feed_on = 1;
        waited = 0;
        while (!seen_of.exists(cut_serial) && waited < 400) begin
          core_edge();
          waited++;
        end
        expect_true(seen_of.exists(cut_serial), "no record of the primitive to be cut");
        if (step < 24) begin
          wait_cycles(44 + step);
        end else begin
          wait_cycles(8 * (step - 24));
          ready_mode = READY_OFF;
          wait_cycles(40);
        end
        core_edge();
        #0.3;
        core_reset_fall_ns = $realtime;
        core_rst_n = 0;
        on_core_reset();
        feed.delete();
        feed.push_back((step % 2 == 0) ? full_box(0, 1, 0, 0, 3) : full_box(0, 0, 0, 0, 0));
        offer_without_accept = 1;
        hold_reason = "after a core reset, before ACCEPT is set";
        hold_prim_ready_low = 1;
        ready_mode = READY_ON;
        #9.1;
        core_rst_n = 1;
        fresh_serial = prim_serial;
        check_lasts(cut_serial, fresh_serial, 1, "primitives cut by a core reset");
        if (seen_of[cut_serial] == due_of[cut_serial]) cut_after++;
        else cut_before++;

        entry_while_refused(COL, 3, 0, 8);
        entry_while_refused(COL, 3, 1, 8);
        entry_while_refused(COL, 3, 2, 32);
        entry_while_refused(ROW, 3, 0, 8);
        entry_while_refused(ROW, 3, 1, 32);
        entry_while_refused(COL, 0, 0, 4);
        entry_while_refused(ROW, 0, 0, 4);
        start_access(1, ADDR_CTRL, 32'h1, 400);
        hold_prim_ready_low = 0;
        wait_finished("setting ACCEPT");
        expect_true(bg_done, "setting ACCEPT did not complete");
        ctrl_accept = 1;
        offer_without_accept = 0;
        wait_drained(1000, "primitive after a core reset");
        expect_true(prim_serial == fresh_serial + 1,
                    $sformatf("%0d primitives taken after a core reset, not 1", prim_serial - fresh_serial));
        check_lasts(fresh_serial, prim_serial, 0, "primitive offered in the first cycle after a core reset");
      end
      $display("last: core resets, %0d cut before the final record left, %0d after", cut_before, cut_after);
      expect_true(cut_before > 0 && cut_after > 0, "the reset sweep missed the final record");
      check_idle_registers("last");
    endtask

    // Register port: a read held through a configuration reset
    function automatic void note_request_fell();
      request_fell_ns = $realtime;
    endfunction

    function automatic void judge_ack_rise();
      ack_needs_request = 1;
    endfunction

    // The master reads COL_ENTRY and has its acknowledge when a configuration
    // reset starts fall_ns after cfg_ack rose. It keeps cfg_req high through
    // the reset and lowers it at the first cfg_clk edge after the reset ends,
    // or delay edges later. Once it sees cfg_ack low it raises the next
    // request at the next edge: a read of ID (follow 0), a write that is then
    // read back (follow 1), or none (follow 2).
    task automatic held_read(input real fall_ns, input real low_ns, input int delay, input int follow,
                             input logic [31:0] entry, inout int writes, inout int repeats);
      logic [31:0] data;
      logic [31:0] value;
      logic [17:0] change;
      longint deadline;
      bit done;
      bit repeated;
      int waited;
      string what;
      what = $sformatf("held COL_ENTRY read, reset %0.1f ns after cfg_ack for %0.1f ns, cfg_req lowered at edge %0d after the reset",
                       fall_ns, low_ns, delay + 1);
      while (cfg_busy) cfg_edge();
      cfg_busy = 1;

      // held read
      cfg_write <= 0;
      cfg_addr <= ADDR_COL_ENTRY;
      cfg_wdata <= '0;
      cfg_edge();
      cfg_req <= 1;
      request_ns = $realtime;
      requests_raised++;
      deadline = cfg_cycle + 400;
      wait (cfg_ack === 1'b1 || cfg_cycle >= deadline);
      if (cfg_ack !== 1'b1) begin
        fail({what, ": no cfg_ack before the reset"});
        cfg_req <= 0;
        cfg_edge();
        cfg_busy = 0;
        return;
      end
      #0.01;
      expect_value({what, ", before the reset"}, cfg_rdata, entry);

      // reset with cfg_req high
      #(fall_ns - 0.01);
      cfg_reset_fall_ns = $realtime;
      cfg_rst_n = 0;
      #(low_ns);
      cfg_rst_n = 1;

      // A repeat of the held read may be acknowledged while cfg_req is high,
      // and must be once the master has held it for 12 edges.
      repeated = 0;
      for (int count = 0; count <= delay; count++) begin
        cfg_edge();
        if (ack_sample) begin
          repeated = 1;
          expect_value({what, ", repeated while held"}, rdata_sample, entry);
        end
      end
      repeats += repeated;
      if (delay >= 11) expect_true(repeated, {what, ": the held read was not acknowledged again"});
      cfg_req = 0;
      note_request_fell();

      // fields changed from the next edge, and cfg_ack low before the next request
      waited = 0;
      do begin
        cfg_edge();
        if (waited == 0) begin
          cfg_write <= 1'($urandom);
          cfg_addr <= 16'($urandom);
          cfg_wdata <= $urandom;
        end
        if (ack_sample) expect_value({what, ", acknowledged after cfg_req fell"}, rdata_sample, entry);
        waited++;
      end while (ack_sample && waited < 400);
      expect_true(!ack_sample, {what, ": cfg_ack stayed high after cfg_req fell"});
      cfg_busy = 0;

      case (follow)
        0: begin
          cfg_access(0, ADDR_ID, '0, data, done);
          expect_true(done, {what, ": the next read was not acknowledged"});
          expect_value({what, ": ID in the next access"}, data, ID_VALUE);
        end
        1: begin
          writes++;
          if (writes % 2 == 0) begin
            value = {30'b0, 2'(writes / 2)};
            cfg_access(1, ADDR_CTRL, value, data, done);
            expect_true(done, {what, ": the next write, to CTRL, was not acknowledged"});
            ctrl_accept = value[0];
            ctrl_skip = value[1];
            reg_check(ADDR_CTRL, value, {what, ": CTRL written in the next access"});
          end else begin
            change = entry_data(2, 0, 9 + writes % 7);
            cfg_access(1, ADDR_ROW_ENTRY, {14'b0, change}, data, done);
            expect_true(done, {what, ": the next write, to ROW_ENTRY, was not acknowledged"});
            if (done) void'(tables.write(ROW, change));
            reg_check(ADDR_ROW_ENTRY, tables.readback[ROW], {what, ": ROW_ENTRY written in the next access"});
          end
        end
        default: begin
          repeat (40) begin
            cfg_edge();
            checks++;
            if (ack_sample) fail({what, ": cfg_ack high with no request after it"});
          end
          reg_check(ADDR_ID, ID_VALUE, {what, ": ID read after 40 idle cycles"});
        end
      endcase
    endtask

    task automatic test_cfg_held_reset();
      real fall_ns [7];
      real low_ns [7];
      int writes;
      int repeats;
      int repeats_then;
      logic [31:0] entry;

      // view 1 columns of codes 5, 6 and 7, so COL_ENTRY reads 0x002D0207
      for (int tile = 0; tile < 3; tile++) table_entry(COL, 1, tile, 5 + tile);
      for (int tile = 0; tile < 3; tile++) table_entry(ROW, 1, tile, 8 + 4 * tile);
      entry = tables.readback[COL];
      expect_value("bench model of COL_ENTRY", entry, 32'h002D0207);
      reg_check(ADDR_COL_ENTRY, entry, "COL_ENTRY before the held reads");
      judge_ack_rise();

      // Reset phases after cfg_ack rises. None ends on a cfg_clk edge, and the
      // last starts after the master's first sample of cfg_ack.
      fall_ns = '{0.6, 2.0, 3.4, 0.6, 2.0, 3.4, 6.2};
      low_ns = '{3.3, 3.3, 3.3, 7.9, 7.9, 7.9, 3.0};
      writes = 0;
      repeats = 0;
      foreach (fall_ns[phase]) begin
        repeats_then = repeats;
        for (int delay = 0; delay <= 11; delay++) begin
          for (int follow = 0; follow < 3; follow++) begin
            held_read(fall_ns[phase], low_ns[phase], delay, follow, entry, writes, repeats);
          end
        end
        $display("cfg_held_reset: reset %0.1f ns after cfg_ack for %0.1f ns, cfg_req lowered at edges 1 to 12 after it, 36 held reads, %0d acknowledged again while held",
                 fall_ns[phase], low_ns[phase], repeats - repeats_then);
      end
      reg_check(ADDR_COL_ENTRY, entry, "COL_ENTRY after the held reads");

      // traffic over the view 1 entries
      set_control(1, 0);
      ready_mode = READY_ON;
      feed_random(30, 4'b0010, 0, 2, 0, 1, 60);
      feed_on = 1;
      wait_drained(20000, "traffic after the held reads");
      feed_on = 0;
      check_idle_registers("cfg_held_reset");
    endtask

    // Latency of a primitive taken while the block is busy
    // The lead primitive is taken into an idle block at edge 0 and the others
    // from edge gap on, one a cycle. The last of them gives one record, which
    // must leave no later than 18 cycles after its accepting edge or in the
    // cycle after the record before it, whichever is later. Returns by how
    // many cycles it trails that bound, 0 or less when it meets it.
    task automatic busy_probe(input string what, input prim_t lead, input prim_t behind [$], input int gap,
                              output int lag, output string outcome);
      int serial;
      int count;
      int waited;
      int taken;
      int first_at;
      int previous_at;
      int bound;
      int idle;
      lag = 0;
      outcome = "";
      while (expected.size() > 0) core_edge();
      repeat (30) core_edge();
      serial = prim_serial;
      count = tables.records_of(lead);
      record_cycles.delete();
      log_record_cycles = 1;
      feed.push_back(lead);
      if (gap == 1) foreach (behind[i]) feed.push_back(behind[i]);
      feed_on = 1;
      waited = 0;
      while (prim_serial == serial && waited < 200) begin
        core_edge();
        waited++;
      end
      if (gap > 1) begin
        repeat (gap - 2) core_edge();
        foreach (behind[i]) feed.push_back(behind[i]);
      end
      wait_drained(2000, what);
      feed_on = 0;
      log_record_cycles = 0;

      checks++;
      if (prim_serial != serial + 1 + behind.size() || record_cycles.size() != count + 1) begin
        fail($sformatf("%s: %0d primitives taken and %0d records sent, expected %0d and %0d", what,
                       prim_serial - serial, record_cycles.size(), 1 + behind.size(), count + 1));
        return;
      end

      // the lead primitive alone in the block
      idle = 0;
      for (int i = 1; i < count; i++) idle += int'(record_cycles[i] - record_cycles[i - 1]) - 1;
      expect_true(latency_of[serial] <= 18 && idle == 0,
                  $sformatf("%s: lead primitive's first record %0d cycles after its accepting edge, %0d idle cycles among its records",
                            what, latency_of[serial], idle));

      // the bound for the last primitive
      taken = int'(accept_cycle[prim_serial - 1] - accept_cycle[serial]);
      first_at = int'(record_cycles[count] - accept_cycle[serial]);
      previous_at = int'(record_cycles[count - 1] - accept_cycle[serial]);
      bound = (taken + 18 > previous_at + 1) ? taken + 18 : previous_at + 1;
      lag = first_at - bound;
      outcome = $sformatf("%s: taken at edge %0d, previous record at %0d, its record at %0d, bound %0d", what, taken,
                          previous_at, first_at, bound);
      $display("busy_latency %s%s", outcome, (lag > 0) ? ", LATE" : "");
    endtask

    task automatic test_busy_latency();
      prim_t lead;
      prim_t behind [$];
      int lag;
      int worst;
      int late [2];
      string outcome;
      string first_late [2];

      // View 3 has one tile of 8 x 8 stamps, view 0 single stamps everywhere,
      // view 2 code 0 written on tiles 0 to 3 and view 1 nothing written.
      core_reset(11.0, 0.31);
      repeat (3) cfg_edge();
      table_entry(COL, 3, 0, 32);
      table_entry(ROW, 3, 0, 32);
      uniform_tables(0, 64, 4);
      uniform_tables(2, 4, 0);
      set_control(1, 0);
      ready_mode = READY_ON;
      worst = -1000;
      late = '{0, 0};

      // a one-record primitive offered k edges after one of 64 records
      for (int k = 1; k <= 66; k++) begin
        lead = full_box(0, 0, 0, 0, 3);
        behind = '{full_box(7, 7, 9, 9, 0)};
        busy_probe($sformatf("one record offered for edge %0d", k), lead, behind, k, lag, outcome);
        if (lag > worst) worst = lag;
        if (lag > 0) begin
          if (late[0] == 0) first_late[0] = outcome;
          late[0]++;
        end
      end

      // twenty primitives without records between them
      for (int gap = 1; gap <= 61; gap += 4) begin
        lead = full_box(0, 0, 0, 0, 3);
        behind.delete();
        for (int n = 0; n < 20; n++) begin
          case (n % 3)
            0: behind.push_back(full_box(0, 3, 0, 3, 2));
            1: behind.push_back(full_box(n % 4, n % 4, 3 - n % 4, 3 - n % 4, 2));
            default: behind.push_back(full_box(0, 5, 0, 5, 1));
          endcase
        end
        behind.push_back(full_box(7, 7, 9, 9, 0));
        busy_probe($sformatf("20 empty offered from edge %0d, then one record", gap), lead, behind, gap, lag, outcome);
        if (lag > worst) worst = lag;
        if (lag > 0) begin
          if (late[1] == 0) first_late[1] = outcome;
          late[1]++;
        end
      end

      checks++;
      if (late[0] > 0) fail($sformatf("busy_latency: %0d of 66 one-record primitives late, the first %s", late[0],
                                      first_late[0]));
      checks++;
      if (late[1] > 0) fail($sformatf("busy_latency: %0d of 16 one-record primitives behind 20 empty ones late, the first %s",
                                      late[1], first_late[1]));
      $display("FIGURE busy_lag_cycles %0d", worst);
      check_idle_registers("busy_latency");
      status_behind_accept();
    endtask

    // STATUS read raised 2.4 ns after a cfg_clk edge, behind a one-record
    // primitive taken into an idle block with stamp_ready low. When the
    // primitive was taken before cfg_req rose, its record is held through the
    // whole access, so IDLE must read 0. The primitive is offered at 25 points
    // 0.1 ns apart, so that it is taken at one of the last three core_clk
    // edges before the request.
    task automatic status_behind_accept();
      int judged;
      int close;
      int serial;
      int waited;
      real before_ns;
      logic [31:0] data;
      judged = 0;
      close = 0;
      set_control(1, 0);
      for (int step = 0; step < 25; step++) begin
        ready_mode = READY_ON;
        wait_drained(2000, "STATUS behind an accepted primitive");
        ready_mode = READY_OFF;
        repeat (4) core_edge();
        while (cfg_busy) cfg_edge();
        cfg_busy = 1;
        cfg_write <= 0;
        cfg_addr <= ADDR_STATUS;
        cfg_wdata <= '0;
        serial = prim_serial;
        cfg_edge();
        fork
          begin
            #(3.6 + 0.1 * step);
            feed.push_back(full_box(0, 0, 0, 0, 0));
            feed_on = 1;
          end
        join_none
        cfg_edge();
        late_request_ns = 2.4;
        -> raise_late;
        waited = 0;
        do begin
          cfg_edge();
          waited++;
        end while (!ack_sample && waited < 400);
        expect_true(ack_sample, "STATUS behind an accepted primitive: no cfg_ack");
        data = rdata_sample;
        cfg_req <= 0;
        do cfg_edge(); while (ack_sample);
        cfg_busy = 0;
        feed_on = 0;

        checks++;
        if (prim_serial != serial + 1) begin
          fail("STATUS behind an accepted primitive: the primitive was not taken");
          continue;
        end
        before_ns = request_ns - accept_ns_of[serial];
        $display("latency: STATUS raised %0.3f ns after its primitive was taken, read 0x%08h", before_ns, data);
        if (before_ns <= 0.0) continue;
        judged++;
        if (before_ns < 2.0) close++;
        expect_value($sformatf("STATUS read raised %0.3f ns after its primitive was taken", before_ns), data,
                     status_expected(0));
      end
      ready_mode = READY_ON;
      wait_drained(2000, "STATUS behind an accepted primitive");
      $display("latency: %0d STATUS reads raised after their primitive was taken, %0d of them within 2 ns", judged,
               close);
      expect_true(close >= 8, $sformatf("only %0d STATUS reads raised within 2 ns after their primitive", close));
      check_idle_registers("STATUS behind an accepted primitive");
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
      "last": run.test_last();
      "cfg_held_reset": run.test_cfg_held_reset();
      "busy_latency": run.test_busy_latency();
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
