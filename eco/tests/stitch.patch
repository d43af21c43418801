# ============================================================================
# stitch.patch : test patch of the ECO stage, not a release. Two registers
#                are added: IRQ_LEVEL is registered on the register file's
#                gated clock, and the interrupt gets a second stage on
#                axi_clk, so that the stage must place, clock and stitch a
#                new register on each clock.
# ============================================================================
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -309,7 +309,9 @@
     end
   end
 
-  assign irq_level = |(irq_status & irq_enable);
+  always_ff @(posedge gclk) begin
+    irq_level <= |(irq_status & irq_enable);
+  end
 
   // ==========================================================================
   // Assertions
--- a/rtl/top/axi_slave.sv
+++ b/rtl/top/axi_slave.sv
@@ -190,11 +190,15 @@
   // ==========================================================================
   // Interrupt
   // ==========================================================================
+  logic irq_stage;
+
   always_ff @(posedge axi_clk) begin
     if (rst_axi) begin
-      irq <= 1'b0;
+      irq_stage <= 1'b0;
+      irq       <= 1'b0;
     end else begin
-      irq <= irq_level;
+      irq_stage <= irq_level;
+      irq       <= irq_stage;
     end
   end
 
