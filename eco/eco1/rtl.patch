diff -ru a/rtl/chain_control.sv b/rtl/chain_control.sv
--- a/rtl/chain_control.sv
+++ b/rtl/chain_control.sv
@@ -26,6 +26,7 @@
   input  logic [6:0]  dt2_delta,
   input  logic        dt3_hit,
   input  logic [6:0]  dt3_delta,
+  input  logic [3:0]  source_enable,
 
   // chained lookup, read at the coming edge
   output logic        lookup_dt1,
@@ -60,21 +61,33 @@
 
   assign answer = start | waiting;
 
+  // A source switched off counts as no hit. Each enable meets its hit ahead of the priority select, so the
+  // table loop gains one gate and the select keeps its shape.
+  logic offset_enabled_hit;
+  logic dt1_enabled_hit;
+  logic dt2_enabled_hit;
+  logic dt3_enabled_hit;
+
+  assign offset_enabled_hit = offset_hit & source_enable[0];
+  assign dt1_enabled_hit = dt1_hit & source_enable[1];
+  assign dt2_enabled_hit = dt2_hit & source_enable[2];
+  assign dt3_enabled_hit = dt3_hit & source_enable[3];
+
   always_comb begin
     if (start && start_new_page) begin
-      next_hit = offset_hit;
+      next_hit = offset_enabled_hit;
       next_delta = offset_delta;
       next_source = 2'd0;
-    end else if (dt3_hit) begin
+    end else if (dt3_enabled_hit) begin
       next_hit = 1'b1;
       next_delta = dt3_delta;
       next_source = 2'd3;
-    end else if (dt2_hit) begin
+    end else if (dt2_enabled_hit) begin
       next_hit = 1'b1;
       next_delta = dt2_delta;
       next_source = 2'd2;
     end else begin
-      next_hit = dt1_hit;
+      next_hit = dt1_enabled_hit;
       next_delta = dt1_delta;
       next_source = 2'd1;
     end
diff -ru a/rtl/delta_prefetcher.sv b/rtl/delta_prefetcher.sv
--- a/rtl/delta_prefetcher.sv
+++ b/rtl/delta_prefetcher.sv
@@ -90,6 +90,7 @@
   );
 
   // Prediction
+  logic [3:0]  source_enable;
   logic        cand_valid;
   logic [45:0] cand_line;
   logic [1:0]  cand_core;
@@ -98,19 +99,20 @@
   prediction_core #(
     .HISTORY_ENTRIES (HISTORY_ENTRIES)
   ) u_core (
-    .clk          (clk),
-    .rst          (rst),
-    .scan_en      (scan_en),
-    .admit        (admit),
-    .admit_core   (admit_core),
-    .admit_line   (admit_line),
-    .admit_degree (admit_degree),
-    .sweep_active (sweep_active),
-    .sweep_row    (sweep_row),
-    .cand_valid   (cand_valid),
-    .cand_line    (cand_line),
-    .cand_core    (cand_core),
-    .cand_source  (cand_source)
+    .clk           (clk),
+    .rst           (rst),
+    .scan_en       (scan_en),
+    .admit         (admit),
+    .admit_core    (admit_core),
+    .admit_line    (admit_line),
+    .admit_degree  (admit_degree),
+    .sweep_active  (sweep_active),
+    .sweep_row     (sweep_row),
+    .source_enable (source_enable),
+    .cand_valid    (cand_valid),
+    .cand_line     (cand_line),
+    .cand_core     (cand_core),
+    .cand_source   (cand_source)
   );
 
   // Filter and issue
@@ -226,6 +228,7 @@
     .acknowledge     (acknowledge),
     .response_rdata  (response_rdata),
     .throttle_enable (throttle_enable),
+    .source_enable   (source_enable),
     .epoch_length    (epoch_length),
     .degree_write    (degree_write),
     .degree_wdata    (degree_wdata),
diff -ru a/rtl/prediction_core.sv b/rtl/prediction_core.sv
--- a/rtl/prediction_core.sv
+++ b/rtl/prediction_core.sv
@@ -18,6 +18,8 @@
   input  logic        sweep_active,
   input  logic [7:0]  sweep_row,
 
+  input  logic [3:0]  source_enable,
+
   output logic        cand_valid,
   output logic [45:0] cand_line,
   output logic [1:0]  cand_core,
@@ -284,6 +286,7 @@
     .dt2_delta      (dt2_delta),
     .dt3_hit        (dt3_hit),
     .dt3_delta      (dt3_delta),
+    .source_enable  (source_enable),
     .lookup_dt1     (chain_dt1),
     .lookup_dt2     (chain_dt2),
     .lookup_dt3     (chain_dt3),
diff -ru a/rtl/register_bank.sv b/rtl/register_bank.sv
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -13,6 +13,7 @@
   output logic        acknowledge,
   output logic [31:0] response_rdata,
   output logic        throttle_enable,
+  output logic [3:0]  source_enable,
   output logic [15:0] epoch_length,
   output logic        degree_write,
   output logic [15:0] degree_wdata,
@@ -87,10 +88,13 @@
   always_ff @(posedge config_clk) begin
     if (rst) begin
       throttle_enable <= 1'b1;
+      source_enable <= 4'b1111;
       epoch_length <= 16'd1023;
     end else begin
-      if (control_write)
+      if (control_write) begin
         throttle_enable <= request_wdata[0];
+        source_enable <= request_wdata[7:4];
+      end
       if (epoch_write)
         epoch_length <= request_wdata[15:0];
     end
@@ -116,7 +120,7 @@
 
   always_comb begin
     case (request_address)
-      CONTROL:       read_value = {31'd0, throttle_enable};
+      CONTROL:       read_value = {24'd0, source_enable, 3'd0, throttle_enable};
       EPOCH_LENGTH:  read_value = {16'd0, epoch_length};
       DEGREE:        read_value = {16'd0, degree_value};
       STATUS:        read_value = {26'd0, pressure, 3'd0, sweep_busy};
