diff -ruN a/tb/flinders_cov_tb.sv b/tb/flinders_cov_tb.sv
--- a/tb/flinders_cov_tb.sv	2026-12-25 07:25:46.853818173 +0000
+++ b/tb/flinders_cov_tb.sv	2026-12-25 07:25:46.971782452 +0000
@@ -439,7 +439,7 @@
     // reads zero status with status_valid low.
     if (flags[XF_FIRST_COPY]) begin
       if (readout[42] == 1'b0) begin
-        expected[42:0] = '0;
+        expected[44:0] = '0;
         $display("NOTE %0t: capture before the first status copy", $realtime);
       end else begin
         $display("NOTE %0t: capture of the first status copy", $realtime);
