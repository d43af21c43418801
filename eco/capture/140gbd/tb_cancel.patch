# ============================================================================
# tb_cancel.patch : STOP in the first armed cycle cancels at 140 GBd
# ============================================================================
diff --git a/tb/top/eco2_cancel_tests.svh b/tb/top/eco2_cancel_tests.svh
index 2f66c67..22abd51 100644
--- a/tb/top/eco2_cancel_tests.svh
+++ b/tb/top/eco2_cancel_tests.svh
@@ -290,6 +290,7 @@
     bit          continuous;
     int          offset;
     int          reference_length;
+    logic [31:0] events;
     what = "cancelled_none_failed_capture";
     stop_part(what, 20000);
     for (int point = 0; point < 5; point++) begin
@@ -311,13 +312,18 @@
       finish_stop(acting, where);
       stop_expect(pin_fell_at == pin + 200, $sformatf("%s: lpb_valid fell in pin cycle %0d, placed at %0d", where,
                                                       pin_fell_at, pin + 200));
+      // The reference's failure one cycle after the loopback's comes in the
+      // next capture's first armed cycle, and the STOP there cancels that
+      // capture
+      events = (point == 4) ? IRQ_CAPTURE_ERROR | IRQ_CANCELLED : IRQ_CAPTURE_ERROR;
       stop_expect_reg(REG_STATUS, 32'd0, {where, ": STATUS at the response"});
-      stop_expect_reg(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR, {where, ": IRQ_STATUS at the response"});
+      stop_expect_reg(REG_IRQ_STATUS, events, {where, ": IRQ_STATUS at the response"});
       wait (capture_served == capture_posted);
       wait_cycles(20);
       stop_expect_reg(REG_STATUS, 32'd0, {where, ": STATUS after the snapshot"});
-      stop_expect_reg(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR, {where, ": IRQ_STATUS after the snapshot"});
-      stop_expect(irq === 1'b0 && irq_rose_at < 0, {where, ": irq rose"});
+      stop_expect_reg(REG_IRQ_STATUS, events, {where, ": IRQ_STATUS after the snapshot"});
+      if (point == 4) stop_expect(irq === 1'b1, {where, ": irq low with CANCELLED enabled"});
+      else stop_expect(irq === 1'b0 && irq_rose_at < 0, {where, ": irq rose"});
     end
   endtask
 
