diff -ru a/rtl/delta_prefetcher.sv b/rtl/delta_prefetcher.sv
--- a/rtl/delta_prefetcher.sv
+++ b/rtl/delta_prefetcher.sv
@@ -71,6 +71,7 @@
   logic [2:0]  admit_degree;
   logic        admit_prefetch_hit;
   logic        train_drop;
+  logic        skip_hits;
 
   training_queue u_training (
     .clk                (clk),
@@ -81,6 +82,7 @@
     .trn_core           (trn_core),
     .trn_line           (trn_line),
     .trn_prefetch_hit   (trn_prefetch_hit),
+    .skip_hits          (skip_hits),
     .admit_degree       (admit_degree),
     .admit              (admit),
     .admit_core         (admit_core),
@@ -242,7 +244,8 @@
     .filter_hit      (filter_hit),
     .queue_drop      (queue_drop),
     .issued          (transfer),
-    .prefetch_hit    (admit && admit_prefetch_hit)
+    .prefetch_hit    (admit && admit_prefetch_hit),
+    .skip_hits       (skip_hits)
   );
 
   // Scan chains are stitched after placement
diff -ru a/rtl/register_bank.sv b/rtl/register_bank.sv
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -26,7 +26,8 @@
   input  logic        filter_hit,
   input  logic        queue_drop,
   input  logic        issued,
-  input  logic        prefetch_hit
+  input  logic        prefetch_hit,
+  output logic        skip_hits
 );
 
   localparam logic [7:0] CONTROL = 8'h00;
@@ -38,6 +39,7 @@
   localparam logic [7:0] QUEUE_DROPS = 8'h06;
   localparam logic [7:0] ISSUED = 8'h07;
   localparam logic [7:0] PREFETCH_HITS = 8'h08;
+  localparam logic [7:0] TRAINING = 8'h0A;
 
   // Handshake
   logic request_seen;
@@ -100,6 +102,18 @@
     end
   end
 
+  // Training register
+  logic training_write;
+
+  assign training_write = write_strobe && request_address == TRAINING;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      skip_hits <= 1'b0;
+    else if (training_write)
+      skip_hits <= request_wdata[0];
+  end
+
   // Event counters
   logic [4:0]  event_pulse;
   logic [31:0] event_count [5];
@@ -129,6 +143,7 @@
       QUEUE_DROPS:   read_value = event_count[2];
       ISSUED:        read_value = event_count[3];
       PREFETCH_HITS: read_value = event_count[4];
+      TRAINING:      read_value = {31'd0, skip_hits};
       default:       read_value = request_address[7:6] == 2'b01 ? {16'd0, feedback_count} : 32'd0;
     endcase
   end
diff -ru a/rtl/training_queue.sv b/rtl/training_queue.sv
--- a/rtl/training_queue.sv
+++ b/rtl/training_queue.sv
@@ -3,6 +3,7 @@
 // queue is empty, or else pushed into an 8-entry FIFO whose entry 0 is always the head. After an event of
 // effective degree D is admitted, a slot timer keeps the next admission 2D edges away, so that its table
 // reads never meet those of the event before. An event that finds no room, or arrives during the sweep, is dropped.
+// While skip_hits is set, a prefetch-hit event is not registered at all, as if trn_valid were low.
 module training_queue (
   input  logic        clk,
   input  logic        rst,
@@ -12,6 +13,7 @@
   input  logic [1:0]  trn_core,
   input  logic [45:0] trn_line,
   input  logic        trn_prefetch_hit,
+  input  logic        skip_hits,
   input  logic [2:0]  admit_degree,
   output logic        admit,
   output logic [1:0]  admit_core,
@@ -34,7 +36,7 @@
     if (rst)
       input_valid <= 1'b0;
     else
-      input_valid <= trn_valid;
+      input_valid <= trn_valid && !(trn_prefetch_hit && skip_hits);
   end
 
   always_ff @(posedge clk) begin
