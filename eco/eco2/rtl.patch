--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -21,6 +21,7 @@
 
   // control and status
   output logic        accept_enable,
+  output logic        skip_empty,
   input  logic        idle,
   input  logic        prim_accepted,
   input  logic        stamp_sent,
@@ -152,8 +153,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       accept_enable <= 1'b0;
+      skip_empty <= 1'b0;
     end else if (perform && access_write && access_addr == ADDR_CTRL) begin
       accept_enable <= access_data[0];
+      skip_empty <= access_data[1];
     end
   end
 
@@ -203,7 +206,7 @@
   always_comb begin
     case (access_addr)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_CTRL: read_value = {31'd0, accept_enable};
+      ADDR_CTRL: read_value = {30'd0, skip_empty, accept_enable};
       ADDR_STATUS: read_value = {30'd0, order_error, idle};
       ADDR_PRIM_COUNT: read_value = prim_count;
       ADDR_STAMP_COUNT: read_value = stamp_count;
--- a/rtl/raster_pipe.sv
+++ b/rtl/raster_pipe.sv
@@ -11,6 +11,7 @@
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   scan_en,
+  input  logic                   skip_empty,
 
   input  logic                   buf_valid,
   input  logic [PRIM_WIDTH-1:0]  buf_data,
@@ -238,6 +239,7 @@
     .clk(clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
+    .skip_empty(skip_empty),
     .accept(accept),
     .sample_valid(sample_valid),
     .covered(covered),
--- a/rtl/rrm.sv
+++ b/rtl/rrm.sv
@@ -38,6 +38,7 @@
   logic [31:0]            bridge_rdata;
 
   logic                   accept_enable;
+  logic                   skip_empty;
   logic                   idle;
   logic                   prim_accepted;
   logic                   stamp_sent;
@@ -138,6 +139,7 @@
     .bridge_ack(bridge_ack),
     .bridge_rdata(bridge_rdata),
     .accept_enable(accept_enable),
+    .skip_empty(skip_empty),
     .idle(idle),
     .prim_accepted(prim_accepted),
     .stamp_sent(stamp_sent),
@@ -269,6 +271,7 @@
     .clk(core_clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
+    .skip_empty(skip_empty),
     .buf_valid(buf_valid),
     .buf_data(buf_data),
     .buf_take(buf_take),
--- a/rtl/stamp_merge.sv
+++ b/rtl/stamp_merge.sv
@@ -1,10 +1,15 @@
-// Merge of the three edges' sample results into the coverage record
+// Merge of the three edges' sample results into the coverage record.
+// With skip_empty set, a record whose mask is 0 is formed but not sent,
+// unless it is the first or the last record of its primitive. The record
+// register loads every formed record, so its bit 63 tells whether the next
+// one starts a primitive.
 module stamp_merge
   import rrm_pkg::*;
 (
   input  logic                     clk,
   input  logic                     rst_n,
   input  logic                     scan_en,
+  input  logic                     skip_empty,
   input  logic                     accept,
   input  logic                     sample_valid,
   input  logic [2:0][15:0]         covered,
@@ -41,11 +46,27 @@
     .gated_clk(record_clk)
   );
 
+  // Send decision
+  logic first_after_reset;
+  logic record_first;
+  logic send;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      first_after_reset <= 1'b1;
+    end else if (accept && sample_valid) begin
+      first_after_reset <= 1'b0;
+    end
+  end
+
+  assign record_first = first_after_reset | record[RECORD_WIDTH-1];
+  assign send = ~skip_empty | (|mask) | record_first | last;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       record_valid <= 1'b0;
     end else if (accept) begin
-      record_valid <= sample_valid;
+      record_valid <= sample_valid && send;
     end
   end
 
