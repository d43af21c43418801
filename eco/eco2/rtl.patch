# ============================================================================
# rtl.patch : ECO2, IRQ_STATUS.CANCELLED for a cancelled capture
# ============================================================================
--- a/rtl/top/capture_ctrl.sv
+++ b/rtl/top/capture_ctrl.sv
@@ -51,7 +51,8 @@
   output logic [31:0]              windows,
   output logic                     window_done,
   output logic                     export_finished,
-  output logic                     capture_error
+  output logic                     capture_error,
+  output logic                     capture_cancel
 );
 
   // ==========================================================================
@@ -90,6 +91,9 @@
   // loopback that never delivers cannot hold the block in PHASE 1
   assign stop_cancel = cmd_stop & lpb_waiting;
 
+  // High in the cycle in which the sequencer takes the cancel branch below
+  assign capture_cancel = cap_arm & ~capture_failed & ~capture_complete & stop_cancel;
+
   // ==========================================================================
   // Sequencer
   // ==========================================================================
--- a/rtl/top/dpd_ident.sv
+++ b/rtl/top/dpd_ident.sv
@@ -88,6 +88,7 @@
   logic                    window_done;
   logic                    export_finished;
   logic                    capture_error;
+  logic                    capture_cancel;
   logic                    cap_begin;
   logic                    cap_arm;
   logic                    lpb_start;
@@ -260,6 +261,7 @@
     .window_done     (window_done),
     .export_finished (export_finished),
     .capture_error   (capture_error),
+    .capture_cancel  (capture_cancel),
     .tap_rd_req      (register_rd_req),
     .tap_rd_group    (register_rd_group),
     .tap_rd_valid    (tap_rd_valid),
@@ -308,7 +310,8 @@
     .windows         (windows),
     .window_done     (window_done),
     .export_finished (export_finished),
-    .capture_error   (capture_error)
+    .capture_error   (capture_error),
+    .capture_cancel  (capture_cancel)
   );
 
   // ==========================================================================
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -44,6 +44,7 @@
   input  logic                     window_done,
   input  logic                     export_finished,
   input  logic                     capture_error,
+  input  logic                     capture_cancel,
 
   // Partition tap ports
   output logic [3:0]               tap_rd_req,
@@ -96,6 +97,10 @@
   logic [1:0]  tap_input;
   logic [3:0]  irq_status;
   logic [3:0]  irq_enable;
+  logic        cancelled;
+  logic        cancel_enable;
+  logic        status_write;
+  logic        enable_write;
   logic [5:0]  refused;
   logic [6:0]  tap_index;
   logic [1:0]  tap_addr_lane;
@@ -161,8 +166,8 @@
       ID:         read_value = ID_VALUE;
       CTRL:       read_value = {30'd0, auto_export, continuous};
       STATUS:     read_value = {22'd0, stop_pending, reserved, 5'd0, phase};
-      IRQ_STATUS: read_value = {28'd0, irq_status};
-      IRQ_ENABLE: read_value = {28'd0, irq_enable};
+      IRQ_STATUS: read_value = {27'd0, cancelled, irq_status};
+      IRQ_ENABLE: read_value = {27'd0, cancel_enable, irq_enable};
       REFUSED:    read_value = {26'd0, refused};
       MU:         read_value = {16'd0, mu};
       REF_DELAY:  read_value = {21'd0, ref_delay};
@@ -309,7 +314,28 @@
     end
   end
 
-  assign irq_level = |(irq_status & irq_enable);
+  // ==========================================================================
+  // Cancel event
+  // ==========================================================================
+  // CANCELLED and its enable were added by a metal-only change, built from
+  // spare scan flops. Those sit on the free-running clk and have no reset
+  // pin, so both bits take the core reset synchronously and hold explicitly.
+  assign status_write = act & req_write & (word == IRQ_STATUS);
+  assign enable_write = act & req_write & (word == IRQ_ENABLE);
+
+  always_ff @(posedge clk) begin
+    if (rst_core) begin
+      cancelled     <= 1'b0;
+      cancel_enable <= 1'b0;
+    end else begin
+      cancelled <= capture_cancel | (cancelled & ~(status_write & req_wdata[4]));
+      if (enable_write) begin
+        cancel_enable <= req_wdata[4];
+      end
+    end
+  end
+
+  assign irq_level = |(irq_status & irq_enable) | (cancelled & cancel_enable);
 
   // ==========================================================================
   // Assertions
@@ -326,4 +352,16 @@
     $rose(ack) |-> req
   );
 
+  // A cancel sets CANCELLED even against a clear of bit 4. The port cannot
+  // bring the two into one cycle, so the second check must never fire.
+  a_cancel_wins : assert property (
+    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_core !== 1'b0)
+    capture_cancel |=> cancelled
+  );
+
+  a_cancel_clear_apart : assert property (
+    @(posedge clk) disable iff (rst_n !== 1'b1 || rst_core !== 1'b0)
+    !(capture_cancel && status_write && req_wdata[4])
+  );
+
 endmodule
