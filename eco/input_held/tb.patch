diff -ruN a/tb/flinders_cov_tb.sv b/tb/flinders_cov_tb.sv
--- a/tb/flinders_cov_tb.sv	2026-12-25 21:16:24.376531273 +0000
+++ b/tb/flinders_cov_tb.sv	2026-12-25 21:17:25.105106723 +0000
@@ -67,9 +67,11 @@
   localparam int BF_FIRST  = 112;
   localparam int BF_HOLD   = 113;
   localparam int BF_STORED = 114;
+  localparam int BF_POLITE = 115;
 
   // Ring fields
   localparam int ENABLE_BIT = 123;
+  localparam int HELD_BIT   = 45;
 
   // ==========================================================================
   // Design
@@ -143,6 +145,7 @@
   int    beat_count;
   int    expect_count;
   int    watchdog_us;
+  bit    held_expected;
 
   // ==========================================================================
   // State
@@ -310,7 +313,14 @@
         gap_loaded = 1'b0;
       end
     end
-    if (presenting) begin
+    // A polite beat is offered only in cycles in which snap_ready is high,
+    // which comes from a flip-flop and is already settled here
+    if (presenting && beats[send_index][BF_POLITE] && snap_ready !== 1'b1) begin
+      snap_valid = 1'b0;
+      snap_first = 1'($urandom);
+      snap_ctx   = 4'($urandom);
+      snap_data  = {$urandom, $urandom, $urandom};
+    end else if (presenting) begin
       beat       = beats[send_index];
       snap_valid = 1'b1;
       snap_first = beat[BF_FIRST];
@@ -430,6 +440,12 @@
     expected = images[op[159:128]];
     other    = images[op[95:64]];
 
+    // Cases written before the input-held flag expect status bit 45 at zero,
+    // which the block sets after traffic that held the sender off. Their
+    // header does not say that bit 45 is expected, so it is not compared.
+    if (!held_expected)
+      mask[HELD_BIT] = 1'b0;
+
     // Where earlier outcomes decide a table word, the old image takes the
     // word that the bench last read back from that table.
     if (flags[XF_REMEMBERED])
@@ -439,7 +455,7 @@
     // reads zero status with status_valid low.
     if (flags[XF_FIRST_COPY]) begin
       if (readout[42] == 1'b0) begin
-        expected[44:0] = '0;
+        expected[45:0] = '0;
         $display("NOTE %0t: capture before the first status copy", $realtime);
       end else begin
         $display("NOTE %0t: capture of the first status copy", $realtime);
@@ -693,6 +709,7 @@
       3:       return "MEASURE aligned_snapshot_cycles";
       8:       return "MEASURE balanced_snapshot_cycles";
       9:       return "MEASURE update_snapshot_cycles";
+      10:      return "MEASURE polite_snapshot_cycles";
       6:       return "FIGURE workload_start_ns";
       7:       return "FIGURE workload_end_ns";
       default: return "MEASURE value";
@@ -856,6 +873,7 @@
     beat_count   = header[3];
     expect_count = header[4];
     watchdog_us  = header[7];
+    held_expected = (header[9] == 32'd1);
     $readmemh({folder, "ops.hex"}, ops);
     if (beat_count > 0)
       $readmemh({folder, "beats.hex"}, beats);
@@ -867,6 +885,8 @@
       $readmemh({folder, "images.hex"}, images);
     $display("CASE %s: %0d operations, %0d snapshot beats, %0d matrix beats, clk %0.3f ns",
              test_name, op_count, beat_count, expect_count, core_period);
+    if (!held_expected)
+      $display("NOTE case without the input-held flag: status bit %0d is not compared", HELD_BIT);
 
     fork
       core_clock();
