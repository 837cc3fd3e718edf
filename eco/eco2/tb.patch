diff -ruN a/tb/rrm_tb.sv b/tb/rrm_tb.sv
--- a/tb/rrm_tb.sv	2026-12-22 23:34:44.907183841 +0000
+++ b/tb/rrm_tb.sv	2026-12-22 23:41:55.171091659 +0000
@@ -102,6 +102,23 @@
   int prim_serial = 0;
   bit use_reference = 1;
 
+  // SKIP_EMPTY, CTRL bit 1. A record whose mask is 0 and which is neither the
+  // first nor the last of its primitive is not sent while the bit is 1. Such
+  // records are left out of the expectation, or kept and marked as either
+  // while writes of the bit are judged by their times at the ports.
+  bit ctrl_skip = 0;
+  bit skip_by_time = 0;
+  bit expected_either [$];
+  real accept_ns_of [int];
+  int skip_dropped = 0;
+  int empty_sent = 0;
+  bit skip_value [$];
+  real skip_request_ns [$];
+  real skip_ack_ns [$];
+  int judged [2][3][2];
+  int judge_step = 0;
+  bit judge_requested = 0;
+
   // LAST by primitive serial: records due and seen, LAST records seen, and
   // the record count at the first LAST
   int due_of [int];
@@ -167,13 +184,23 @@
     prims_accepted++;
     serial = prim_serial++;
     accept_cycle[serial] = cycle;
+    accept_ns_of[serial] = $realtime;
     if (use_reference) begin
       record_t records [$];
       tables.rasterize(prim, records);
-      due_of[serial] = records.size();
+      due_of[serial] = 0;
       foreach (records[i]) begin
+        bit droppable;
+        droppable = records[i][15:0] == '0 && i > 0 && i < records.size() - 1;
+        if (droppable && !skip_by_time && ctrl_skip) begin
+          skip_dropped++;
+          continue;
+        end
+        if (droppable && !skip_by_time) empty_sent++;
         expected.push_back(records[i]);
         expected_tag.push_back(serial);
+        expected_either.push_back(droppable && skip_by_time);
+        due_of[serial]++;
       end
     end
     if (presented >= 0 && presented < feed.size() && feed[presented] == prim) begin
@@ -181,18 +208,65 @@
     end
   endfunction
 
+  // The bit's value for a record of a primitive accepted at accepted_ns and
+  // sent, or passed over, at the current time: the value before the first
+  // write whose request rose later, which must also be the value after the
+  // last write acknowledged before the acceptance. Returns -1 when either.
+  function automatic int skip_rule(real accepted_ns, output int kind);
+    int requested;
+    int acknowledged;
+    requested = 0;
+    acknowledged = 0;
+    foreach (skip_request_ns[i]) if (skip_request_ns[i] < $realtime) requested = i + 1;
+    foreach (skip_ack_ns[i]) if (skip_ack_ns[i] <= accepted_ns) acknowledged = i + 1;
+    if (requested == acknowledged) begin
+      kind = (requested < skip_request_ns.size() || requested == 0) ? 0 : 2;
+      return int'(skip_value[requested]);
+    end
+    kind = 1;
+    return -1;
+  endfunction
+
+  function automatic void judge_skip(int tag, record_t record, bit sent);
+    int kind;
+    int value;
+    value = skip_rule(accept_ns_of.exists(tag) ? accept_ns_of[tag] : 0.0, kind);
+    judged[judge_step][judge_requested ? kind : 0][sent]++;
+    checks++;
+    if (value == 1 && sent) begin
+      fail($sformatf("record %s sent, but SKIP_EMPTY was 1 for it (%s)", record_text(record),
+                     (kind == 2) ? "primitive accepted after cfg_ack rose" : "sent before cfg_req rose"));
+    end
+    if (value == 0 && !sent) begin
+      fail($sformatf("record %s dropped, but SKIP_EMPTY was 0 for it (%s)", record_text(record),
+                     (kind == 2) ? "primitive accepted after cfg_ack rose" : "a later record was sent before cfg_req rose"));
+    end
+  endfunction
+
   function automatic void receive(logic [63:0] record);
     int tag;
+    bit either;
     records_sent++;
     if (window_records == 0) first_record_ns = $realtime;
     last_record_ns = $realtime;
     window_records++;
     if (log_record_cycles) record_cycles.push_back(cycle);
+    // records passed over before this one
+    while (expected.size() > 0 && expected_either[0] && record !== expected[0]) begin
+      judge_skip(expected_tag[0], expected[0], 0);
+      if (expected_tag[0] >= 0) due_of[expected_tag[0]]--;
+      void'(expected.pop_front());
+      void'(expected_tag.pop_front());
+      void'(expected_either.pop_front());
+      skip_dropped++;
+    end
     if (expected.size() == 0) begin
       fail($sformatf("record %s arrived with none expected", record_text(record)));
       return;
     end
     tag = expected_tag.pop_front();
+    either = expected_either.pop_front();
+    if (either) judge_skip(tag, record, 1);
     checks++;
     records_checked++;
     if (tag >= 0) begin
@@ -372,6 +446,9 @@
   // Worst latency over the probes
   int worst_latency = 0;
 
+  // record cycles of the workload cases with SKIP_EMPTY at 0, from the first acceptance
+  longint plain_cycles [2][$];
+
   // Stimulus and checks over time. The tasks sit in a class so that each
   // is compiled once rather than copied into every caller.
   class sequencer;
@@ -609,10 +686,16 @@
     endtask
 
     task automatic set_accept(input bit value);
-      reg_write(ADDR_CTRL, {31'b0, value});
+      reg_write(ADDR_CTRL, {30'b0, ctrl_skip, value});
       ctrl_accept = value;
     endtask
 
+    task automatic set_control(input bit accept, input bit skip);
+      reg_write(ADDR_CTRL, {30'b0, skip, accept});
+      ctrl_accept = accept;
+      ctrl_skip = skip;
+    endtask
+
     // A table write blocks the primitives of its view in the source from two
     // core cycles before the request until the acknowledge, so no primitive of
     // that view is accepted while it is unclear which entries it would get.
@@ -641,6 +724,8 @@
       records_sent = 0;
       expected.delete();
       expected_tag.delete();
+      expected_either.delete();
+      ctrl_skip = 0;
       last_tag = -1;
     endtask
 
@@ -723,6 +808,7 @@
                          feed.size(), limit));
           expected.delete();
           expected_tag.delete();
+          expected_either.delete();
           feed.delete();
           return;
         end
@@ -751,7 +837,7 @@
     task automatic read_case(input string name, output bit ok);
       string folder;
       ok = 0;
-      folder = {"tests/cases/", name, "/"};
+      folder = {"build/eco2/src/tests/cases/", name, "/"};
       foreach (case_counts[i]) case_counts[i] = '0;
       if (!case_file_exists({folder, "counts.hex"}) || !case_file_exists({folder, "tables.hex"})
           || !case_file_exists({folder, "prims.hex"}) || !case_file_exists({folder, "records.hex"})) begin
@@ -776,17 +862,30 @@
 
     // Loads a case's tables through the register port, then compares the
     // bench's own prediction with the model's records before any traffic.
-    task automatic load_case(input string name, output bit ok);
+    // A primitive's records as sent with SKIP_EMPTY at skip, with the index of
+    // each in the primitive's full list
+    function automatic void predict(prim_t prim, bit skip, ref record_t records [$], ref int index [$]);
+      record_t full [$];
+      tables.rasterize(prim, full);
+      foreach (full[i]) begin
+        if (skip && full[i][15:0] == '0 && i > 0 && i < full.size() - 1) continue;
+        records.push_back(full[i]);
+        index.push_back(i);
+      end
+    endfunction
+
+    task automatic load_case(input string name, output bit ok, input bit skip = 0, input bit write_tables = 1);
       record_t predicted [$];
+      int index [$];
       int mismatches;
       bit done;
       read_case(name, ok);
       if (!ok) return;
-      for (int i = 0; i < case_table_count; i++) begin
+      for (int i = 0; i < case_table_count && write_tables; i++) begin
         table_write(int'(case_tables[i][20]), case_tables[i][17:0], done);
         if (!done) fail($sformatf("case %s table write %0d did not complete", name, i));
       end
-      for (int i = 0; i < case_prim_count; i++) tables.rasterize(case_prims[i], predicted);
+      for (int i = 0; i < case_prim_count; i++) predict(case_prims[i], skip, predicted, index);
       mismatches = 0;
       checks++;
       if (predicted.size() != case_record_count) begin
@@ -811,6 +910,7 @@
       for (int i = 0; i < case_record_count; i++) begin
         expected.push_back(case_records[i]);
         expected_tag.push_back(-1);
+        expected_either.push_back(0);
       end
       start_window();
       for (int i = 0; i < case_prim_count; i++) feed.push_back(case_prims[i]);
@@ -913,6 +1013,7 @@
       real busy_to_ns;
       int cycles;
       bit ok;
+      int base;
       names = '{"fullrate", "single"};
       junk_when_idle = 0;
       for (int n = 0; n < 2; n++) begin
@@ -924,7 +1025,12 @@
         if (!ok) return;
         set_accept(1);
         ready_mode = READY_ON;
+        base = prim_serial;
+        record_cycles.delete();
+        log_record_cycles = 1;
         run_case(names[n], 4 * case_record_count + 4000);
+        log_record_cycles = 0;
+        foreach (record_cycles[i]) plain_cycles[n].push_back(record_cycles[i] - accept_cycle[base]);
         rates[n] = window_rate(cycles);
       busy_from_ns = first_record_ns;
       busy_to_ns = last_record_ns;
@@ -938,6 +1044,69 @@
       // the single-stamp case keeps every unit busy, so it bounds the window for power
       $display("FIGURE busy_from_ns %0.1f", busy_from_ns);
       $display("FIGURE busy_to_ns %0.1f", busy_to_ns);
+      for (int n = 0; n < 2; n++) skip_workload(names[n], n);
+    endtask
+
+    // A workload case again with SKIP_EMPTY set, against the model's records
+    // for the bit set. Without backpressure each record sent must leave at
+    // the cycle at which it left with the bit at 0.
+    task automatic skip_workload(input string name, input int n);
+      int kept [$];
+      int full_count;
+      int moved;
+      int first_moved;
+      int base;
+      real share;
+      bit ok;
+      core_reset(11.0, 0.31);
+      repeat (3) cfg_edge();
+      load_case({name, "_skip"}, ok, 1);
+      if (!ok) return;
+      full_count = 0;
+      for (int i = 0; i < case_prim_count; i++) begin
+        record_t records [$];
+        int index [$];
+        predict(case_prims[i], 1, records, index);
+        foreach (index[k]) kept.push_back(full_count + index[k]);
+        full_count += tables.records_of(case_prims[i]);
+      end
+      expect_true(full_count == plain_cycles[n].size(),
+                  $sformatf("workload %s_skip: %0d records with the bit at 0, the plain case sent %0d", name, full_count,
+                            plain_cycles[n].size()));
+      set_control(1, 1);
+      ready_mode = READY_ON;
+      base = prim_serial;
+      record_cycles.delete();
+      log_record_cycles = 1;
+      run_case({name, "_skip"}, 4 * full_count + 4000);
+      log_record_cycles = 0;
+
+      // cycles against the plain run
+      moved = 0;
+      first_moved = -1;
+      checks++;
+      if (record_cycles.size() != kept.size()) begin
+        fail($sformatf("workload %s_skip: %0d records sent, %0d expected", name, record_cycles.size(), kept.size()));
+      end
+      for (int k = 0; k < record_cycles.size() && k < kept.size(); k++) begin
+        if (kept[k] < plain_cycles[n].size() && record_cycles[k] - accept_cycle[base] != plain_cycles[n][kept[k]]) begin
+          if (first_moved < 0) first_moved = k;
+          moved++;
+        end
+      end
+      if (moved > 0) begin
+        fail($sformatf("workload %s_skip: %0d records sent at another cycle than with the bit at 0, the first is record %0d (%0d of the plain case) at %0d, not %0d",
+                       name, moved, first_moved, kept[first_moved], record_cycles[first_moved] - accept_cycle[base],
+                       plain_cycles[n][kept[first_moved]]));
+      end
+      share = (full_count > 0) ? 100.0 * (full_count - window_records) / full_count : 0.0;
+      $display("workload %s_skip: %0d of %0d records sent, %0d dropped (%0.1f%%), from %0.3f ns to %0.3f ns, %0d sent at another cycle than with the bit at 0",
+               name, window_records, full_count, full_count - window_records, share, first_record_ns, last_record_ns,
+               moved);
+      check_idle_registers({name, "_skip"});
+
+      // share of records dropped from tiles of many stamps
+      if (n == 0) $display("FIGURE skip_dropped_percent %0.1f", share);
     endtask
 
     task automatic latency_probe(input string kind, input prim_t prim);
@@ -977,15 +1146,12 @@
         end
       end
       checks++;
-      $display("latency %-28s %0d cycles, %0d records", kind, latency_of[serial], count);
+      $display("latency %-28s %0d cycles, %0d records, %0d sent", kind, latency_of[serial], count, due_of[serial]);
       if (latency_of[serial] > worst_latency) worst_latency = latency_of[serial];
       if (latency_of[serial] > 18) fail($sformatf("latency %s: %0d cycles, above 18", kind, latency_of[serial]));
     endtask
 
     task automatic test_latency();
-      longint a [3];
-      longint b [3];
-      longint c [3];
       uniform_tables(0, 4, 32);
       for (int tile = 0; tile < 23; tile++) table_entry(COL, 1, tile, (tile < 20) ? 0 : 24);
       for (int tile = 0; tile < 13; tile++) table_entry(ROW, 1, tile, (tile < 10) ? 0 : 16);
@@ -997,27 +1163,97 @@
       uniform_tables(3, 4, 4);
       set_accept(1);
       ready_mode = READY_ON;
+      latency_probes("");
+      while (expected.size() > 0) core_edge();
+      check_idle_registers("latency");
 
-      latency_probe("covered first stamp", pixel_triangle(20, 20, 100, 20, 20, 100, 1, 2, 1, 1, 0));
-      latency_probe("uncovered first stamp (R1)", pixel_triangle(48, 40, 56, 56, 40, 56, 1, 1, 1, 1, 0));
-      latency_probe("no coverage", pixel_triangle(100, 100, 110, 100, 100, 110, 1, 1, 1, 1, 0));
-      latency_probe("leading code-0 columns", pixel_triangle(650, 330, 720, 330, 650, 400, 0, 21, 10, 10, 1));
-      latency_probe("leading code-0 rows", pixel_triangle(650, 330, 720, 330, 650, 400, 20, 20, 0, 11, 1));
-      latency_probe("leading code-0 both", pixel_triangle(650, 330, 720, 330, 650, 400, 0, 22, 0, 12, 1));
-      latency_probe("code 255 by 5", pixel_triangle(5, 5, 30, 5, 5, 30, 0, 0, 0, 0, 2));
-      latency_probe("code 1 by 5", pixel_triangle(5, 5, 60, 5, 5, 30, 1, 1, 0, 0, 2));
-      latency_probe("single stamp", pixel_triangle(64, 64, 96, 64, 64, 96, 2, 2, 2, 2, 3));
-      latency_probe("inverted box", pixel_triangle(64, 64, 96, 64, 64, 96, 3, 2, 2, 2, 0));
-      latency_probe("code-0 tiles only", pixel_triangle(5, 5, 60, 5, 5, 60, 0, 3, 0, 3, 1));
-      latency_probe("single stamp after empty", pixel_triangle(64, 64, 96, 64, 64, 96, 1, 1, 3, 3, 3));
+      // SKIP_EMPTY set: the same kinds, then the model's isolated primitives
+      set_control(1, 1);
+      latency_probes("skip, ");
+      while (expected.size() > 0) core_edge();
+      check_idle_registers("latency with SKIP_EMPTY");
+      skip_isolated();
+      $display("FIGURE latency_cycles %0d", worst_latency);
+    endtask
+
+    task automatic latency_probes(input string prefix);
+      longint a [3];
+      longint b [3];
+      longint c [3];
+      latency_probe({prefix, "covered first stamp"}, pixel_triangle(20, 20, 100, 20, 20, 100, 1, 2, 1, 1, 0));
+      latency_probe({prefix, "uncovered first stamp (R1)"}, pixel_triangle(48, 40, 56, 56, 40, 56, 1, 1, 1, 1, 0));
+      latency_probe({prefix, "no coverage"}, pixel_triangle(100, 100, 110, 100, 100, 110, 1, 1, 1, 1, 0));
+      latency_probe({prefix, "leading code-0 columns"}, pixel_triangle(650, 330, 720, 330, 650, 400, 0, 21, 10, 10, 1));
+      latency_probe({prefix, "leading code-0 rows"}, pixel_triangle(650, 330, 720, 330, 650, 400, 20, 20, 0, 11, 1));
+      latency_probe({prefix, "leading code-0 both"}, pixel_triangle(650, 330, 720, 330, 650, 400, 0, 22, 0, 12, 1));
+      latency_probe({prefix, "code 255 by 5"}, pixel_triangle(5, 5, 30, 5, 5, 30, 0, 0, 0, 0, 2));
+      latency_probe({prefix, "code 1 by 5"}, pixel_triangle(5, 5, 60, 5, 5, 30, 1, 1, 0, 0, 2));
+      latency_probe({prefix, "single stamp"}, pixel_triangle(64, 64, 96, 64, 64, 96, 2, 2, 2, 2, 3));
+      latency_probe({prefix, "inverted box"}, pixel_triangle(64, 64, 96, 64, 64, 96, 3, 2, 2, 2, 0));
+      latency_probe({prefix, "code-0 tiles only"}, pixel_triangle(5, 5, 60, 5, 5, 60, 0, 3, 0, 3, 1));
+      latency_probe({prefix, "single stamp after empty"}, pixel_triangle(64, 64, 96, 64, 64, 96, 1, 1, 3, 3, 3));
       a = '{-131072, 131071, 0};
       b = '{131071, -131072, 0};
       c = '{-(longint'(1) << 34), (longint'(1) << 34) - 1, 0};
-      latency_probe("extreme coefficients", prim_shape::pack_prim(a, b, c, 3, 3, 3, 3, 0, 77));
-      latency_probe("beyond the loaded tiles", pixel_triangle(330, 330, 360, 330, 330, 360, 10, 12, 10, 12, 3));
+      latency_probe({prefix, "extreme coefficients"}, prim_shape::pack_prim(a, b, c, 3, 3, 3, 3, 0, 77));
+      latency_probe({prefix, "beyond the loaded tiles"}, pixel_triangle(330, 330, 360, 330, 330, 360, 10, 12, 10, 12, 3));
+    endtask
+
+    // The model's isolated primitives, each sent alone with the bit at 0 and
+    // then at 1. With the bit at 1 every record sent must leave at the cycle
+    // at which it left with the bit at 0, the LAST record included.
+    task automatic skip_isolated();
+      bit ok;
+      load_case("isolated", ok);
+      if (!ok) return;
+      load_case("isolated_skip", ok, 1, 0);
+      if (!ok) return;
+      for (int i = 0; i < case_prim_count; i++) skip_probe(i, case_prims[i]);
       while (expected.size() > 0) core_edge();
-      check_idle_registers("latency");
-      $display("FIGURE latency_cycles %0d", worst_latency);
+      check_idle_registers("isolated");
+    endtask
+
+    task automatic skip_probe(input int number, input prim_t prim);
+      longint cycles [2][$];
+      record_t records [$];
+      int index [$];
+      int serial;
+      int moved;
+      string what;
+      predict(prim, 1, records, index);
+      what = $sformatf("isolated %0d", number);
+      for (int skip = 0; skip < 2; skip++) begin
+        set_control(1, skip[0]);
+        serial = prim_serial;
+        record_cycles.delete();
+        log_record_cycles = 1;
+        latency_probe($sformatf("%s, skip %0d", what, skip), prim);
+        while (expected.size() > 0) core_edge();
+        repeat (30) core_edge();
+        log_record_cycles = 0;
+        check_lasts(serial, prim_serial, 0, what);
+        foreach (record_cycles[k]) cycles[skip].push_back(record_cycles[k] - accept_cycle[serial]);
+      end
+      checks++;
+      if (cycles[1].size() != index.size() || cycles[0].size() != tables.records_of(prim)) begin
+        fail($sformatf("%s: %0d and %0d records sent with the bit at 0 and 1, expected %0d and %0d", what,
+                       cycles[0].size(), cycles[1].size(), tables.records_of(prim), index.size()));
+        return;
+      end
+      moved = 0;
+      foreach (index[k]) begin
+        if (cycles[1][k] != cycles[0][index[k]]) begin
+          if (moved == 0) begin
+            fail($sformatf("%s: record %0d left %0d cycles after acceptance with the bit at 1, %0d with it at 0", what,
+                           index[k], cycles[1][k], cycles[0][index[k]]));
+          end
+          moved++;
+        end
+      end
+      if (index.size() > 0) begin
+        $display("latency %s: %0d of %0d records sent with SKIP_EMPTY, first at %0d and LAST at %0d cycles, %0d moved",
+                 what, index.size(), cycles[0].size(), cycles[1][0], cycles[1][index.size() - 1], moved);
+      end
     endtask
 
     // backpressure
@@ -1073,6 +1309,46 @@
       wait_cycles(900);
       pattern_phase("after a full stall", READY_RANDOM, 0, 1, 70, 4'b1111, 50, 1, 60);
       check_idle_registers("backpressure");
+
+      // SKIP_EMPTY set, with the same tables
+      set_control(1, 1);
+      skip_phase("skip, 1,1,1,0", READY_PERIODIC, 32'b0111, 4, 0, 150);
+      skip_phase("skip, 1,0", READY_PERIODIC, 32'b01, 2, 0, 150);
+      skip_phase("skip, 0,1,1,0,1", READY_PERIODIC, 32'b10110, 5, 0, 150);
+      skip_phase("skip, random 50%", READY_RANDOM, 0, 1, 50, 150);
+      skip_phase("skip, random 90%", READY_RANDOM, 0, 1, 90, 150);
+      ready_mode = READY_OFF;
+      feed_random(120, 4'b0111, 0, 7, 10, 4, 60);
+      feed_on = 1;
+      wait_cycles(900);
+      expect_true(last_valid && !last_ready, "backpressure with SKIP_EMPTY: no record held after a full stall");
+      skip_phase("skip, after a full stall", READY_RANDOM, 0, 1, 70, 50);
+      check_idle_registers("backpressure with SKIP_EMPTY");
+    endtask
+
+    // Records are checked in order and content, and each primitive for its
+    // LAST. No ready cycle is judged, since a dropped record leaves a gap.
+    task automatic skip_phase(input string name, input ready_mode_t mode, input bit [31:0] pattern, input int length,
+                              input int percent, input int count);
+      int base;
+      int sent_then;
+      int dropped_then;
+      ready_mode = mode;
+      ready_pattern = pattern;
+      ready_length = length;
+      ready_phase = 0;
+      ready_percent = percent;
+      base = prim_serial;
+      sent_then = records_sent;
+      dropped_then = skip_dropped;
+      feed_random(count, 4'b0111, 0, 7, 10, 2, 60);
+      feed_on = 1;
+      wait_drained(40 * count + 8000, {"backpressure ", name});
+      feed_on = 0;
+      check_lasts(base, prim_serial, 0, {"backpressure ", name});
+      expect_true(skip_dropped > dropped_then, {"backpressure ", name, ": no record was dropped"});
+      $display("backpressure %-26s %0d records sent, %0d dropped, %0d primitives", name, records_sent - sent_then,
+               skip_dropped - dropped_then, prim_serial - base);
     endtask
 
     // fill
@@ -1148,6 +1424,71 @@
       end_ready_check("back-to-back four-stamp tiles");
       feed_on = 0;
       check_idle_registers("fill");
+      skip_writes();
+    endtask
+
+    // The flags are set through these functions, because the bench's simulator
+    // (Verilator 5.046) dropped the first of two writes to a flag in one task.
+    function automatic void judge_by_time(input bit value);
+      skip_by_time = value;
+    endfunction
+
+    function automatic void judge_phase(input int step, input bit requested);
+      judge_step = step;
+      judge_requested = requested;
+    endfunction
+
+    // Writes of SKIP_EMPTY, 0 to 1 and then 1 to 0, while records flow with
+    // the output FIFO full. Each record that may be dropped is judged by
+    // skip_rule. The block drains between the two writes, so that each
+    // record falls under one write.
+    task automatic skip_writes();
+      int base;
+      int sent_then;
+      base = prim_serial;
+      sent_then = records_sent;
+      skip_value = '{ctrl_skip};
+      skip_request_ns.delete();
+      skip_ack_ns.delete();
+      foreach (judged[step, kind, sent]) judged[step][kind][sent] = 0;
+      judge_by_time(1);
+      for (int step = 0; step < 2; step++) begin
+        bit value;
+        value = (step == 0);
+        judge_phase(step, 0);
+        ready_mode = READY_OFF;
+        feed_random(220, 4'b0011, 0, 7, 0, 4, 40);
+        feed_on = 1;
+        wait_cycles(700);
+        expect_true(last_valid && !last_ready, $sformatf("fill: no record held before SKIP_EMPTY is written to %0d",
+                                                         value));
+        ready_mode = READY_RANDOM;
+        ready_percent = 50;
+        wait_cycles(300);
+        start_access(1, ADDR_CTRL, {30'b0, value, 1'b1}, 400);
+        judge_phase(step, 1);
+        skip_request_ns.push_back(request_ns);
+        skip_ack_ns.push_back(1.0e30);
+        skip_value.push_back(value);
+        wait_finished("write of SKIP_EMPTY");
+        expect_true(bg_done, "write of SKIP_EMPTY did not complete");
+        skip_ack_ns[step] = ack_rise_ns;
+        ctrl_skip = value;
+        $display("fill: SKIP_EMPTY written to %0d with the output FIFO full, cfg_req at %0.3f ns, cfg_ack at %0.3f ns, %0d records due",
+                 value, skip_request_ns[step], skip_ack_ns[step], expected.size());
+        wait_drained(40000, "writes of SKIP_EMPTY");
+        $display("fill: SKIP_EMPTY %0d to %0d, empty records sent and dropped: before cfg_req %0d and %0d, either %0d and %0d, of primitives accepted after cfg_ack %0d and %0d",
+                 !value, value, judged[step][0][1], judged[step][0][0], judged[step][1][1], judged[step][1][0],
+                 judged[step][2][1], judged[step][2][0]);
+        expect_true(judged[step][0][value] > 0 && judged[step][2][!value] > 0,
+                    $sformatf("write of SKIP_EMPTY to %0d: no empty record judged before cfg_req or after cfg_ack", value));
+      end
+      feed_on = 0;
+      judge_by_time(0);
+      check_lasts(base, prim_serial, 0, "writes of SKIP_EMPTY");
+      $display("fill: %0d records sent over %0d primitives around the writes of SKIP_EMPTY", records_sent - sent_then,
+               prim_serial - base);
+      check_idle_registers("fill after the writes of SKIP_EMPTY");
     endtask
 
     // tables and register map
@@ -1167,6 +1508,8 @@
       logic [15:0] unmapped [$];
       logic [31:0] data;
       int base;
+      int sent;
+      int dropped;
 
       // register map at reset
       reg_check(ADDR_ID, ID_VALUE, "ID");
@@ -1179,9 +1522,11 @@
       reg_check(ADDR_COL_ENTRY, 32'h0, "COL_ENTRY at reset");
       reg_check(ADDR_ROW_ENTRY, 32'h0, "ROW_ENTRY at reset");
       reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
-      reg_check(ADDR_CTRL, 32'h1, "CTRL after writing all ones");
+      reg_check(ADDR_CTRL, 32'h3, "CTRL after writing all ones");
       reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
-      reg_check(ADDR_CTRL, 32'h0, "CTRL after clearing ACCEPT");
+      reg_check(ADDR_CTRL, 32'h2, "CTRL after clearing ACCEPT");
+      reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
+      reg_check(ADDR_CTRL, 32'h0, "CTRL after writing ones to bits 31:2 alone");
       reg_write(ADDR_PRIM_COUNT, 32'hFFFF_FFFF);
       reg_write(ADDR_STAMP_COUNT, 32'hFFFF_FFFF);
       reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
@@ -1338,6 +1683,26 @@
       ready_mode = READY_ON;
       wait_drained(30000, "traffic after ACCEPT was set again");
       check_idle_registers("tables");
+
+      // all ones to CTRL with tables loaded, then traffic that must drop empty records
+      reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
+      ctrl_accept = 1;
+      ctrl_skip = 1;
+      reg_check(ADDR_CTRL, 32'h3, "CTRL after writing all ones with tables loaded");
+      base = prim_serial;
+      sent = records_sent;
+      dropped = skip_dropped;
+      ready_mode = READY_RANDOM;
+      ready_percent = 70;
+      feed_random(60, 4'b0011, 0, 3, 10, 2, 300);
+      feed_on = 1;
+      wait_drained(30000, "traffic after all ones to CTRL");
+      feed_on = 0;
+      check_lasts(base, prim_serial, 0, "traffic after all ones to CTRL");
+      expect_true(skip_dropped > dropped, "traffic after all ones to CTRL: no record dropped");
+      $display("tables: after all ones to CTRL, %0d records sent and %0d dropped over %0d primitives",
+               records_sent - sent, skip_dropped - dropped, prim_serial - base);
+      check_idle_registers("tables after all ones to CTRL");
     endtask
 
     // core reset
@@ -1600,6 +1965,89 @@
       feed_on = 1;
       wait_drained(30000, "traffic at the end");
       check_idle_registers("reset_core");
+      skip_resets();
+    endtask
+
+    // Core resets in mid-traffic with SKIP_EMPTY set. The bit reads 0 in the
+    // first access after each, and records follow bit 0 until it is written.
+    task automatic skip_resets();
+      int base;
+      int sent_then;
+      int dropped_then;
+      int empty_then;
+      int full;
+
+      // dispatch taking records at random
+      set_control(1, 1);
+      ready_mode = READY_RANDOM;
+      ready_percent = 70;
+      base = prim_serial;
+      sent_then = records_sent;
+      dropped_then = skip_dropped;
+      feed_random(300, 4'b0011, 0, 5, 10, 2, 40);
+      feed_on = 1;
+      offer_without_accept = 1;
+      while (prim_serial - base < 40 || records_sent - sent_then < 100) core_edge();
+      expect_true(skip_dropped > dropped_then, "no record dropped before the core reset");
+      $display("reset_core: core reset with SKIP_EMPTY set after %0d records of %0d primitives", records_sent - sent_then,
+               prim_serial - base);
+      core_reset(9.1, 0.3);
+      hold_reason = "after a core reset with SKIP_EMPTY set, before ACCEPT is set";
+      hold_prim_ready_low = 1;
+      reg_check(ADDR_CTRL, 32'h0, "CTRL in the first access after a core reset with SKIP_EMPTY set");
+      post_core_reset_checks("a core reset with SKIP_EMPTY set");
+      base = prim_serial;
+      empty_then = empty_sent;
+      reload_after_reset();
+      ready_mode = READY_ON;
+      wait_drained(30000, "traffic after a core reset with SKIP_EMPTY set");
+      offer_without_accept = 0;
+      check_lasts(base, prim_serial, 0, "traffic after a core reset with SKIP_EMPTY set");
+      expect_true(empty_sent > empty_then, "no empty record due after the core reset");
+      $display("reset_core: %0d primitives after a core reset with SKIP_EMPTY set, %0d empty records sent with the bit at 0",
+               prim_serial - base, empty_sent - empty_then);
+      set_control(1, 1);
+      base = prim_serial;
+      dropped_then = skip_dropped;
+      feed_random(60, 4'b0011, 0, 5, 10, 2, 40);
+      wait_drained(30000, "traffic with SKIP_EMPTY set again");
+      check_lasts(base, prim_serial, 0, "traffic with SKIP_EMPTY set again");
+      expect_true(skip_dropped > dropped_then, "no record dropped once SKIP_EMPTY was set again");
+      check_idle_registers("reset_core with SKIP_EMPTY");
+
+      // Dispatch stalled with the output full, then the bit set as the first
+      // write and a primitive whose first and last stamps are empty
+      ready_mode = READY_OFF;
+      feed_random(200, 4'b0011, 0, 5, 10, 2, 40);
+      feed_on = 1;
+      wait_cycles(700);
+      expect_true(last_valid && !last_ready, "stalled output holds no record before the reset");
+      feed_on = 0;
+      core_reset(9.1, 0.3);
+      feed.delete();
+      hold_reason = "after a core reset with SKIP_EMPTY set and dispatch stalled";
+      hold_prim_ready_low = 1;
+      reg_check(ADDR_CTRL, 32'h0, "CTRL in the first access after a core reset with SKIP_EMPTY set and dispatch stalled");
+      for (int tile = 0; tile < 2; tile++) begin
+        table_entry(COL, 2, tile, 16);
+        table_entry(ROW, 2, tile, 16);
+      end
+      hold_prim_ready_low = 0;
+      set_control(1, 1);
+      ready_mode = READY_ON;
+      base = prim_serial;
+      dropped_then = skip_dropped;
+      for (int n = 0; n < 2; n++) feed.push_back(pixel_triangle(40, 40, 60, 40, 40, 60, 0, 1, 0, 1, 2));
+      full = tables.records_of(feed[0]);
+      feed_on = 1;
+      wait_drained(2000, "primitives with empty first stamps after a core reset");
+      feed_on = 0;
+      check_lasts(base, prim_serial, 0, "primitives with empty first stamps after a core reset");
+      expect_true(prim_serial == base + 2 && skip_dropped - dropped_then > 0,
+                  "primitives with empty first stamps after a core reset: none taken or none dropped");
+      $display("reset_core: first primitive after a core reset with SKIP_EMPTY set: %0d of %0d records sent", due_of[base],
+               full);
+      check_idle_registers("reset_core with SKIP_EMPTY after a stalled reset");
     endtask
 
     // configuration reset
