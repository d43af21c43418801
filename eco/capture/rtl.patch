# ============================================================================
# rtl.patch : the sequencer takes only the armed capture's done and error pulses
# ============================================================================
diff --git a/rtl/top/capture_ctrl.sv b/rtl/top/capture_ctrl.sv
index 6a803fb..9674a22 100644
--- a/rtl/top/capture_ctrl.sv
+++ b/rtl/top/capture_ctrl.sv
@@ -74,6 +74,10 @@ module capture_ctrl
   logic       loop_export;
   logic [5:0] clear_count;
   logic       next_window;
+  logic       lpb_done_armed;
+  logic       lpb_error_armed;
+  logic       ref_done_armed;
+  logic       ref_error_armed;
   logic       capture_failed;
   logic       capture_complete;
   logic       stop_cancel;
@@ -84,8 +88,17 @@ module capture_ctrl
   // Another window follows in continuous mode unless a stop is pending
   assign next_window = continuous & ~stop_pending & ~cmd_stop;
 
-  assign capture_failed   = lpb_error | ref_error;
-  assign capture_complete = (lpb_complete | lpb_done) & (ref_complete | ref_done);
+  // Done and error pulses of the capture that is armed. The writer and the
+  // distributor take cap_begin at the edge that ends its cycle, so a pulse
+  // seen while cap_begin is 1 was registered for the capture before, and
+  // none is taken then.
+  assign lpb_done_armed  = lpb_done  & ~cap_begin;
+  assign lpb_error_armed = lpb_error & ~cap_begin;
+  assign ref_done_armed  = ref_done  & ~cap_begin;
+  assign ref_error_armed = ref_error & ~cap_begin;
+
+  assign capture_failed   = lpb_error_armed | ref_error_armed;
+  assign capture_complete = (lpb_complete | lpb_done_armed) & (ref_complete | ref_done_armed);
 
   // A STOP ends a capture whose loopback snapshot has not started, so that a
   // loopback that never delivers cannot hold the block in PHASE 1
@@ -147,10 +160,10 @@ module capture_ctrl
         end
 
         CAPTURE: begin
-          if (lpb_done) begin
+          if (lpb_done_armed) begin
             lpb_complete <= 1'b1;
           end
-          if (ref_done) begin
+          if (ref_done_armed) begin
             ref_complete <= 1'b1;
           end
           if (capture_failed) begin
diff --git a/rtl/top/capture_writer.sv b/rtl/top/capture_writer.sv
index 0fd18eb..57a78ae 100644
--- a/rtl/top/capture_writer.sv
+++ b/rtl/top/capture_writer.sv
@@ -41,7 +41,9 @@ module capture_writer (
   // ==========================================================================
   // Clock gate
   // ==========================================================================
-  assign gate_en = cap_begin | cap_arm | (state != IDLE) | mem_we;
+  // The gate stays open for the cycle after a done or error pulse, so that
+  // no pulse outlives its capture behind a closed gate
+  assign gate_en = cap_begin | cap_arm | (state != IDLE) | mem_we | done | error;
 
   clock_gate u_gate (
     .clk     (clk),
