diff -ruN a/rtl/accumulation.sv b/rtl/accumulation.sv
--- a/rtl/accumulation.sv	2026-12-25 21:01:33.412451411 +0000
+++ b/rtl/accumulation.sv	2026-12-25 21:01:33.637162584 +0000
@@ -50,7 +50,8 @@
   output logic                            snapshot_stored,
   output logic                            err_beat,
   output logic                            err_context,
-  output logic                            err_slot
+  output logic                            err_slot,
+  output logic                            held_off
 );
 
   // --------------------------------------------------------------------------
@@ -102,7 +103,8 @@
     .element_b       (element_b),
     .snapshot_stored (snapshot_stored),
     .err_beat        (err_beat),
-    .err_context     (err_context)
+    .err_context     (err_context),
+    .held_off        (held_off)
   );
 
   issue_sequencer #(
diff -ruN a/rtl/control_ring.sv b/rtl/control_ring.sv
--- a/rtl/control_ring.sv	2026-12-25 21:01:33.410338038 +0000
+++ b/rtl/control_ring.sv	2026-12-25 21:01:33.640791479 +0000
@@ -27,7 +27,7 @@
 
   input  logic                          status_req,
   output logic                          status_ack,
-  input  logic [44:0]                   status_hold,
+  input  logic [45:0]                   status_hold,
 
   input  logic [74:0]                   hold_access,
   input  logic [59:0]                   applied_configuration,
@@ -83,7 +83,7 @@
   // --------------------------------------------------------------------------
 
   logic        status_req_sync;
-  logic [44:0] status_copy;
+  logic [45:0] status_copy;
 
   sync_2ff u_status_sync (
     .clk   (ring_clk),
@@ -118,7 +118,7 @@
     capture        = '0;
     capture[47]    = busy;
     capture[46]    = lost;
-    capture[44:0]  = status_copy;
+    capture[45:0]  = status_copy;
     if (!busy) begin
       capture[122:48]        = hold_access;
       capture[190:131]       = applied_configuration;
diff -ruN a/rtl/core_control.sv b/rtl/core_control.sv
--- a/rtl/core_control.sv	2026-12-25 21:01:33.410674439 +0000
+++ b/rtl/core_control.sv	2026-12-25 21:01:33.640081918 +0000
@@ -20,7 +20,7 @@
   input  logic [9*contexts(LANES)-1:0]       update_context,
   output logic                               status_req,
   input  logic                               status_ack,
-  output logic [44:0]                        status_hold,
+  output logic [45:0]                        status_hold,
   output logic [74:0]                        hold_access,
   output logic [59:0]                        applied_configuration,
   output logic [9*contexts(LANES)-1:0]       applied_context,
@@ -55,7 +55,8 @@
   input  logic                               err_slot_issue,
   input  logic                               err_slot_readout,
   input  logic                               scaler_saturated,
-  input  logic [LANES-1:0]                   bank_saturated
+  input  logic [LANES-1:0]                   bank_saturated,
+  input  logic                               held_off
 );
 
   localparam int NCTX = contexts(LANES);
@@ -273,6 +274,7 @@
   logic [3:0]  errors;
   logic        sat_output;
   logic        sat_sum;
+  logic        input_held;
   logic        reset_seen;
   logic        clear;
   logic        access_seen;
@@ -286,6 +288,7 @@
       errors      <= '0;
       sat_output  <= 1'b0;
       sat_sum     <= 1'b0;
+      input_held  <= 1'b0;
       reset_seen  <= 1'b1;
       access_seen <= 1'b0;
     end else begin
@@ -298,6 +301,7 @@
       errors <= (clear ? 4'b0000 : errors) | {apply && (write_refused_held || cfg_refused_held), err_slot_issue || err_slot_readout, err_context, err_beat};
       sat_output <= (clear ? 1'b0 : sat_output) | scaler_saturated;
       sat_sum    <= (clear ? 1'b0 : sat_sum) | (|bank_saturated);
+      input_held <= (clear ? 1'b0 : input_held) | held_off;
       if (apply) begin
         reset_seen <= 1'b0;
         if (access_write || access_read) begin
@@ -350,7 +354,7 @@
   // may copy it.
   always_ff @(posedge status_clk) begin
     if (status_load) begin
-      status_hold <= {sat_sum, sat_output, 1'b1, enable, in_use, reset_seen, errors, matrices, snapshots};
+      status_hold <= {input_held, sat_sum, sat_output, 1'b1, enable, in_use, reset_seen, errors, matrices, snapshots};
     end
   end
 
diff -ruN a/rtl/flinders_cov.sv b/rtl/flinders_cov.sv
--- a/rtl/flinders_cov.sv	2026-12-25 21:01:33.410747887 +0000
+++ b/rtl/flinders_cov.sv	2026-12-25 21:01:33.638282595 +0000
@@ -120,6 +120,7 @@
   logic                    err_slot_readout;
   logic [LANES-1:0]        bank_saturated;
   logic                    scaler_saturated;
+  logic                    held_off;
 
   logic                    weight_access;
   logic                    weight_write;
@@ -147,7 +148,7 @@
   logic [9*NCTX-1:0]       update_context;
   logic                    status_req;
   logic                    status_ack;
-  logic [44:0]             status_hold;
+  logic [45:0]             status_hold;
   logic [74:0]             hold_access;
   logic [59:0]             applied_configuration;
   logic [9*NCTX-1:0]       applied_context;
@@ -196,7 +197,8 @@
     .snapshot_stored (snapshot_stored),
     .err_beat        (err_beat),
     .err_context     (err_context),
-    .err_slot        (err_slot_issue)
+    .err_slot        (err_slot_issue),
+    .held_off        (held_off)
   );
 
   // --------------------------------------------------------------------------
@@ -315,7 +317,8 @@
     .err_slot_issue        (err_slot_issue),
     .err_slot_readout      (err_slot_readout),
     .scaler_saturated      (scaler_saturated),
-    .bank_saturated        (bank_saturated)
+    .bank_saturated        (bank_saturated),
+    .held_off              (held_off)
   );
 
   control_ring #(
diff -ruN a/rtl/snapshot_buffer.sv b/rtl/snapshot_buffer.sv
--- a/rtl/snapshot_buffer.sv	2026-12-25 21:01:33.411988924 +0000
+++ b/rtl/snapshot_buffer.sv	2026-12-25 21:01:33.636558391 +0000
@@ -35,7 +35,8 @@
 
   output logic                   snapshot_stored,
   output logic                   err_beat,
-  output logic                   err_context
+  output logic                   err_context,
+  output logic                   held_off
 );
 
   localparam int NCTX = contexts(LANES);
@@ -163,6 +164,10 @@
   assign head_available = full[issue_half] & ~started[issue_half];
   assign head_half      = issue_half;
 
+  // A beat offered while both halves hold stored snapshots. snap_ready is
+  // always low then, since it follows full_next of the cycle before.
+  assign held_off = snap_valid & full[0] & full[1];
+
   // --------------------------------------------------------------------------
   // Ready
   // --------------------------------------------------------------------------
