diff -ruN a/rtl/accumulation.sv b/rtl/accumulation.sv
--- a/rtl/accumulation.sv	2026-12-25 07:20:39.321254491 +0000
+++ b/rtl/accumulation.sv	2026-12-25 07:20:50.722424032 +0000
@@ -44,6 +44,7 @@
   output logic [LANES-1:0]                raw_write,
   output logic [LANES-1:0][4:0]           raw_slot,
   output logic [LANES-1:0][63:0]          raw_data,
+  output logic [LANES-1:0]                bank_saturated,
 
   output logic [3:0]                      running_cfg,
   output logic                            snapshot_stored,
@@ -193,6 +194,7 @@
     .in_forward (product0_forward),
     .in_last    (product0_last),
     .drained    (bank_drained[0]),
+    .saturated  (bank_saturated[0]),
     .in_real    (product0_real),
     .in_imag    (product0_imag),
     .raw_write  (raw_write[0]),
@@ -245,6 +247,7 @@
     .in_forward (product1_forward),
     .in_last    (product1_last),
     .drained    (bank_drained[1]),
+    .saturated  (bank_saturated[1]),
     .in_real    (product1_real),
     .in_imag    (product1_imag),
     .raw_write  (raw_write[1]),
@@ -298,6 +301,7 @@
       .in_forward (product2_forward),
       .in_last    (product2_last),
       .drained    (bank_drained[2]),
+      .saturated  (bank_saturated[2]),
       .in_real    (product2_real),
       .in_imag    (product2_imag),
       .raw_write  (raw_write[2]),
diff -ruN a/rtl/control_ring.sv b/rtl/control_ring.sv
--- a/rtl/control_ring.sv	2026-12-25 07:20:39.321352836 +0000
+++ b/rtl/control_ring.sv	2026-12-25 07:20:50.723319972 +0000
@@ -27,7 +27,7 @@
 
   input  logic                          status_req,
   output logic                          status_ack,
-  input  logic [42:0]                   status_hold,
+  input  logic [44:0]                   status_hold,
 
   input  logic [74:0]                   hold_access,
   input  logic [59:0]                   applied_configuration,
@@ -83,7 +83,7 @@
   // --------------------------------------------------------------------------
 
   logic        status_req_sync;
-  logic [42:0] status_copy;
+  logic [44:0] status_copy;
 
   sync_2ff u_status_sync (
     .clk   (ring_clk),
@@ -118,7 +118,7 @@
     capture        = '0;
     capture[47]    = busy;
     capture[46]    = lost;
-    capture[42:0]  = status_copy;
+    capture[44:0]  = status_copy;
     if (!busy) begin
       capture[122:48]        = hold_access;
       capture[190:131]       = applied_configuration;
diff -ruN a/rtl/core_control.sv b/rtl/core_control.sv
--- a/rtl/core_control.sv	2026-12-25 07:20:39.321389364 +0000
+++ b/rtl/core_control.sv	2026-12-25 07:20:50.723173707 +0000
@@ -20,7 +20,7 @@
   input  logic [9*contexts(LANES)-1:0]       update_context,
   output logic                               status_req,
   input  logic                               status_ack,
-  output logic [42:0]                        status_hold,
+  output logic [44:0]                        status_hold,
   output logic [74:0]                        hold_access,
   output logic [59:0]                        applied_configuration,
   output logic [9*contexts(LANES)-1:0]       applied_context,
@@ -53,7 +53,9 @@
   input  logic                               err_beat,
   input  logic                               err_context,
   input  logic                               err_slot_issue,
-  input  logic                               err_slot_readout
+  input  logic                               err_slot_readout,
+  input  logic                               scaler_saturated,
+  input  logic [LANES-1:0]                   bank_saturated
 );
 
   localparam int NCTX = contexts(LANES);
@@ -269,6 +271,8 @@
   logic [15:0] snapshots;
   logic [15:0] matrices;
   logic [3:0]  errors;
+  logic        sat_output;
+  logic        sat_sum;
   logic        reset_seen;
   logic        clear;
   logic        access_seen;
@@ -280,6 +284,8 @@
       snapshots   <= '0;
       matrices    <= '0;
       errors      <= '0;
+      sat_output  <= 1'b0;
+      sat_sum     <= 1'b0;
       reset_seen  <= 1'b1;
       access_seen <= 1'b0;
     end else begin
@@ -290,6 +296,8 @@
         matrices <= matrices + 16'd1;
       end
       errors <= (clear ? 4'b0000 : errors) | {apply && (write_refused_held || cfg_refused_held), err_slot_issue || err_slot_readout, err_context, err_beat};
+      sat_output <= (clear ? 1'b0 : sat_output) | scaler_saturated;
+      sat_sum    <= (clear ? 1'b0 : sat_sum) | (|bank_saturated);
       if (apply) begin
         reset_seen <= 1'b0;
         if (access_write || access_read) begin
@@ -342,7 +350,7 @@
   // may copy it.
   always_ff @(posedge status_clk) begin
     if (status_load) begin
-      status_hold <= {1'b1, enable, in_use, reset_seen, errors, matrices, snapshots};
+      status_hold <= {sat_sum, sat_output, 1'b1, enable, in_use, reset_seen, errors, matrices, snapshots};
     end
   end
 
diff -ruN a/rtl/flinders_cov.sv b/rtl/flinders_cov.sv
--- a/rtl/flinders_cov.sv	2026-12-25 07:20:39.321431874 +0000
+++ b/rtl/flinders_cov.sv	2026-12-25 07:20:50.723529906 +0000
@@ -118,6 +118,8 @@
   logic                    err_context;
   logic                    err_slot_issue;
   logic                    err_slot_readout;
+  logic [LANES-1:0]        bank_saturated;
+  logic                    scaler_saturated;
 
   logic                    weight_access;
   logic                    weight_write;
@@ -145,7 +147,7 @@
   logic [9*NCTX-1:0]       update_context;
   logic                    status_req;
   logic                    status_ack;
-  logic [42:0]             status_hold;
+  logic [44:0]             status_hold;
   logic [74:0]             hold_access;
   logic [59:0]             applied_configuration;
   logic [9*NCTX-1:0]       applied_context;
@@ -189,6 +191,7 @@
     .raw_write       (raw_write),
     .raw_slot        (raw_slot),
     .raw_data        (raw_data),
+    .bank_saturated  (bank_saturated),
     .running_cfg     (running_cfg),
     .snapshot_stored (snapshot_stored),
     .err_beat        (err_beat),
@@ -233,7 +236,8 @@
     .store_select_hi (store_select_hi),
     .store_value_lo (store_value_lo),
     .store_value_hi (store_value_hi),
-    .err_slot       (err_slot_readout)
+    .err_slot       (err_slot_readout),
+    .scaler_saturated (scaler_saturated)
   );
 
   matrix_stream u_matrix (
@@ -309,7 +313,9 @@
     .err_beat              (err_beat),
     .err_context           (err_context),
     .err_slot_issue        (err_slot_issue),
-    .err_slot_readout      (err_slot_readout)
+    .err_slot_readout      (err_slot_readout),
+    .scaler_saturated      (scaler_saturated),
+    .bank_saturated        (bank_saturated)
   );
 
   control_ring #(
diff -ruN a/rtl/readout.sv b/rtl/readout.sv
--- a/rtl/readout.sv	2026-12-25 07:20:39.321609357 +0000
+++ b/rtl/readout.sv	2026-12-25 07:20:50.722992297 +0000
@@ -42,7 +42,8 @@
   input  logic [31:0]            store_value_lo,
   input  logic [31:0]            store_value_hi,
 
-  output logic                   err_slot
+  output logic                   err_slot,
+  output logic                   scaler_saturated
 );
 
   localparam int SLOTS = slots(LANES);
@@ -231,7 +232,8 @@
     .store_select_hi (store_select_hi),
     .store_value_lo (store_value_lo),
     .store_value_hi (store_value_hi),
-    .err_slot       (err_slot)
+    .err_slot       (err_slot),
+    .saturated      (scaler_saturated)
   );
 
 endmodule
diff -ruN a/rtl/scaler.sv b/rtl/scaler.sv
--- a/rtl/scaler.sv	2026-12-25 07:20:39.321676933 +0000
+++ b/rtl/scaler.sv	2026-12-25 07:34:31.818161814 +0000
@@ -34,7 +34,8 @@
   input  logic [31:0] store_value_lo,
   input  logic [31:0] store_value_hi,
 
-  output logic        err_slot
+  output logic        err_slot,
+  output logic        saturated
 );
 
   localparam int SLOTS = slots(LANES);
@@ -441,6 +442,8 @@
 
   logic [15:0] result_i;
   logic [15:0] result_q;
+  logic        overflow_i;
+  logic        overflow_q;
 
   always_ff @(posedge stage_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -468,7 +471,8 @@
     .addend       (addend_i),
     .shift_in     (product_shift),
     .shift_out    (total_shift),
-    .result       (result_i)
+    .result       (result_i),
+    .overflow     (overflow_i)
   );
 
   scaler_multiply u_multiply_q (
@@ -479,11 +483,22 @@
     .addend       (addend_q),
     .shift_in     (product_shift),
     .shift_out    (total_shift),
-    .result       (result_q)
+    .result       (result_q),
+    .overflow     (overflow_q)
   );
 
   assign store_write = total_valid;
   assign store_lag   = total_lag;
   assign store_data  = {result_q, result_i};
 
+  // Saturation event. The stage clock runs until the pipeline is empty, so
+  // the register loads a zero before its clock stops.
+  always_ff @(posedge stage_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= total_valid & (overflow_i | overflow_q);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/scaler_multiply.sv b/rtl/scaler_multiply.sv
--- a/rtl/scaler_multiply.sv	2026-12-25 07:20:39.321714384 +0000
+++ b/rtl/scaler_multiply.sv	2026-12-25 07:20:50.722615160 +0000
@@ -10,7 +10,8 @@
   input  logic [24:0] addend,
   input  logic [2:0]  shift_in,
   input  logic [2:0]  shift_out,
-  output logic [15:0] result
+  output logic [15:0] result,
+  output logic        overflow
 );
 
   // Shift codes 0 to 4 select 15 + code with saturation, code 5 selects 8
@@ -148,7 +149,6 @@
   // --------------------------------------------------------------------------
 
   logic [15:0] selected;
-  logic        overflow;
 
   always_comb begin
     case (shift_out)
diff -ruN a/rtl/scatter_bank.sv b/rtl/scatter_bank.sv
--- a/rtl/scatter_bank.sv	2026-12-25 07:20:39.321750632 +0000
+++ b/rtl/scatter_bank.sv	2026-12-25 07:34:31.817721278 +0000
@@ -18,6 +18,7 @@
   input  logic               in_last,
 
   output logic               drained,
+  output logic               saturated,
   output logic               raw_write,
   output logic [4:0]         raw_slot,
   output logic [63:0]        raw_data
@@ -293,6 +294,31 @@
     return total;
   endfunction
 
+  // Whether accumulate() limits the sum. It repeats the loop's operand select,
+  // add and bounds, so that synthesis shares them with the loop.
+  function automatic logic limited(input logic        select,
+                                   input logic [31:0] newest,
+                                   input logic [31:0] operand_in,
+                                   input logic [24:0] product);
+    logic [31:0] operand;
+    logic        carry;
+    logic [24:0] unused_low;
+    logic [6:0]  high;
+    logic        negative;
+    logic        at_top;
+    logic        at_bottom;
+
+    operand   = select ? newest : operand_in;
+    negative  = product[24];
+    high      = operand[31:25];
+    at_top    = ~negative & (high == 7'h3f);
+    at_bottom = negative & (high == 7'h40);
+
+    {carry, unused_low} = split_add(operand[24:0], product);
+
+    return (carry & at_top) | (~carry & at_bottom);
+  endfunction
+
   logic       skip4;
   logic       forward4;
   logic [4:0] slot4;
@@ -319,6 +345,17 @@
     end
   end
 
+  // Saturation event. The bank's clock runs while any valid bit is set, so
+  // the register loads a zero before its clock stops.
+  always_ff @(posedge bank_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= valid[3] & (limited(loop_select, sum_real, operand_real, product_real)
+                             | limited(loop_select, sum_imag, operand_imag, product_imag));
+    end
+  end
+
   // --------------------------------------------------------------------------
   // B4: write register at the write-data pins
   // --------------------------------------------------------------------------
