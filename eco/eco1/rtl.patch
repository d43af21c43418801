# ============================================================================
# rtl.patch : ECO1, a STOP cancels an armed capture that has not started
# ============================================================================
diff --git a/rtl/top/capture_ctrl.sv b/rtl/top/capture_ctrl.sv
index 98f69cc..4bae7f2 100644
--- a/rtl/top/capture_ctrl.sv
+++ b/rtl/top/capture_ctrl.sv
@@ -18,6 +18,7 @@ module capture_ctrl
   // Capture
   output logic                     cap_begin,
   output logic                     cap_arm,
+  input  logic                     lpb_waiting,
   input  logic                     lpb_done,
   input  logic                     lpb_error,
   input  logic                     ref_done,
@@ -74,6 +75,7 @@ module capture_ctrl
   logic       next_window;
   logic       capture_failed;
   logic       capture_complete;
+  logic       stop_cancel;
 
   assign phase   = state;
   assign cap_arm = (state == CAPTURE);
@@ -84,6 +86,10 @@ module capture_ctrl
   assign capture_failed   = lpb_error | ref_error;
   assign capture_complete = (lpb_complete | lpb_done) & (ref_complete | ref_done);
 
+  // A STOP ends a capture whose loopback snapshot has not started, so that a
+  // loopback that never delivers cannot hold the block in PHASE 1
+  assign stop_cancel = cmd_stop & lpb_waiting;
+
   // ==========================================================================
   // Sequencer
   // ==========================================================================
@@ -150,11 +156,15 @@ module capture_ctrl
             if (next_window) begin
               cap_begin <= 1'b1;
             end else begin
-              state <= IDLE;
+              state        <= IDLE;
+              stop_pending <= 1'b0;
             end
           end else if (capture_complete) begin
             state    <= POWER;
             power_go <= 1'b1;
+          end else if (stop_cancel) begin
+            state        <= IDLE;
+            stop_pending <= 1'b0;
           end
         end
 
@@ -186,7 +196,8 @@ module capture_ctrl
               lpb_complete <= 1'b0;
               ref_complete <= 1'b0;
             end else begin
-              state <= IDLE;
+              state        <= IDLE;
+              stop_pending <= 1'b0;
             end
           end
         end
@@ -200,7 +211,8 @@ module capture_ctrl
               lpb_complete <= 1'b0;
               ref_complete <= 1'b0;
             end else begin
-              state <= IDLE;
+              state        <= IDLE;
+              stop_pending <= 1'b0;
             end
           end
         end
@@ -208,12 +220,14 @@ module capture_ctrl
         CLEAR: begin
           clear_count <= clear_count + 6'd1;
           if (clear_count == 6'(CLEAR_CYCLES - 1)) begin
-            state <= IDLE;
+            state        <= IDLE;
+            stop_pending <= 1'b0;
           end
         end
 
         default: begin
-          state <= IDLE;
+          state        <= IDLE;
+          stop_pending <= 1'b0;
         end
       endcase
     end
diff --git a/rtl/top/capture_writer.sv b/rtl/top/capture_writer.sv
index 3580655..0fd18eb 100644
--- a/rtl/top/capture_writer.sv
+++ b/rtl/top/capture_writer.sv
@@ -10,6 +10,7 @@ module capture_writer (
   input  logic        cap_begin,
   input  logic        cap_arm,
   output logic        snapshot_start,
+  output logic        waiting,
   output logic        done,
   output logic        error,
 
@@ -76,6 +77,9 @@ module capture_writer (
   assign snapshot_start = (state == WAIT) & cap_arm & rising;
   assign write          = snapshot_start | ((state == RUN) & cap_arm & valid_q);
 
+  // Armed, or being armed, with no snapshot started: a STOP cancels here
+  assign waiting = cap_begin | ((state == WAIT) & ~rising);
+
   always_ff @(posedge gclk) begin
     if (rst) begin
       state <= IDLE;
diff --git a/rtl/top/dpd_ident.sv b/rtl/top/dpd_ident.sv
index 06900b0..15591ea 100644
--- a/rtl/top/dpd_ident.sv
+++ b/rtl/top/dpd_ident.sv
@@ -91,6 +91,7 @@ module dpd_ident
   logic                    cap_begin;
   logic                    cap_arm;
   logic                    lpb_start;
+  logic                    lpb_waiting;
   logic                    lpb_done;
   logic                    lpb_error;
   logic                    ref_done;
@@ -282,6 +283,7 @@ module dpd_ident
     .auto_export     (auto_export),
     .cap_begin       (cap_begin),
     .cap_arm         (cap_arm),
+    .lpb_waiting     (lpb_waiting),
     .lpb_done        (lpb_done),
     .lpb_error       (lpb_error),
     .ref_done        (ref_done),
@@ -319,6 +321,7 @@ module dpd_ident
     .cap_begin      (cap_begin),
     .cap_arm        (cap_arm),
     .snapshot_start (lpb_start),
+    .waiting        (lpb_waiting),
     .done           (lpb_done),
     .error          (lpb_error),
     .lpb_valid      (lpb_valid),
