diff -ruN a/tb/delta_prefetcher_tb.sv b/tb/delta_prefetcher_tb.sv
--- a/tb/delta_prefetcher_tb.sv	2026-12-20 13:14:37.000000000 +0000
+++ b/tb/delta_prefetcher_tb.sv	2026-12-20 14:12:07.325001359 +0000
@@ -18,7 +18,7 @@
   localparam logic [7:0] PREFETCH_HITS = 8'h08;
   localparam logic [7:0] FEEDBACK = 8'h40;
 
-  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
+  localparam logic [31:0] CONTROL_RESET = 32'h0000_00F1;
   localparam logic [31:0] EPOCH_LENGTH_RESET = 32'h0000_03FF;
   localparam logic [31:0] DEGREE_RESET = 32'h0000_2222;
 
@@ -108,9 +108,11 @@
     int          interval_from;
   } expected_t;
 
+  // A register access, or with cfg_reset a cfg reset alone that lasts data cfg_clk cycles
   typedef struct {
     int          cycle;
     bit          write;
+    bit          cfg_reset;
     logic [7:0]  number;
     logic [31:0] data;
   } access_t;
@@ -303,9 +305,10 @@
       if (is_comment(text))
         continue;
       if ($sscanf(text, "%d %s %h %h", access.cycle, operation, access.number, access.data) != 4
-          || (operation != "W" && operation != "R"))
-        fail($sformatf("%s line %0d: expected cycle, W or R, number and data", path, line_number));
+          || (operation != "W" && operation != "R" && operation != "C"))
+        fail($sformatf("%s line %0d: expected cycle, W, R or C, number and data", path, line_number));
       access.write = (operation == "W");
+      access.cfg_reset = (operation == "C");
       accesses.push_back(access);
     end
     $fclose(fd);
@@ -378,12 +381,17 @@
     end
   endtask
 
+  // cfg_rst_n follows the first rise of rst_n only, so that a listed cfg reset is not cut short.
+  bit cfg_released = 1'b0;
+
   task automatic play_stimulus();
     for (int n = 0; n < stimulus.size(); n++) begin
       next_cycle();
       drive_line(stimulus[n]);
-      if (stimulus[n].rst_n === 1'b1)
+      if (stimulus[n].rst_n === 1'b1 && !cfg_released) begin
         cfg_rst_n = 1'b1;
+        cfg_released = 1'b1;
+      end
       @(negedge clk);
       check_line(n);
     end
@@ -441,10 +449,24 @@
       fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, number, data, value));
   endtask
 
+  task automatic cfg_reset_alone(input int cfg_cycles);
+    @(posedge cfg_clk);
+    #DRIVE_DELAY;
+    cfg_rst_n = 1'b0;
+    repeat (cfg_cycles)
+      @(posedge cfg_clk);
+    #DRIVE_DELAY;
+    cfg_rst_n = 1'b1;
+  endtask
+
   task automatic play_accesses();
     foreach (accesses[i]) begin
       logic [31:0] data;
       wait (cycle >= accesses[i].cycle);
+      if (accesses[i].cfg_reset) begin
+        cfg_reset_alone(accesses[i].data);
+        continue;
+      end
       register_access(accesses[i].write, accesses[i].number, accesses[i].data, data);
       if (!accesses[i].write && data !== accesses[i].data)
         fail($sformatf("read of register 0x%02h listed for cycle %0d gave 0x%08h, expected 0x%08h",
@@ -503,7 +525,13 @@
     write_register(CONTROL, 32'h0);
     expect_register(CONTROL, 32'h0, "CONTROL read-back");
     write_register(CONTROL, 32'hFFFF_FFFF);
-    expect_register(CONTROL, 32'h1, "CONTROL read-back");
+    expect_register(CONTROL, 32'hF1, "CONTROL read-back");
+    for (int source = 0; source < 4; source++) begin
+      write_register(CONTROL, 32'h10 << source);
+      expect_register(CONTROL, 32'h10 << source, $sformatf("CONTROL enable of source %0d alone", source));
+    end
+    write_register(CONTROL, 32'hFFFF_FF0E);
+    expect_register(CONTROL, 32'h0, "CONTROL bits outside its fields");
     write_register(EPOCH_LENGTH, 32'h0000_1234);
     expect_register(EPOCH_LENGTH, 32'h0000_1234, "EPOCH_LENGTH read-back");
     write_register(EPOCH_LENGTH, 32'hABCD_E5A7);
@@ -619,6 +647,7 @@
     logic [31:0] current;
     logic [31:0] data;
 
+    write_register(CONTROL, 32'h0000_0061);
     write_register(EPOCH_LENGTH, 32'h0000_6000);
     current = 32'h0000_6000;
     for (int k = 0; k < RESET_TRIALS; k++) begin
@@ -672,6 +701,7 @@
                        acked ? "" : $sformatf(" or 0x%08h", current)));
       current = data;
     end
+    expect_register(CONTROL, 32'h0000_0061, "CONTROL after cfg resets alone");
     $display("cfg reset in mid-write: %0d writes lost, %0d performed", kept_old, took_new);
     if (kept_old == 0 || took_new == 0)
       fail("the cfg reset trials did not reach both a lost and a performed write");
