# ============================================================================
# tb.patch : ECO2 bench parts of IRQ_STATUS.CANCELLED and its enable
# ============================================================================
diff --git a/tb/top/dpd_ident_tb.sv b/tb/top/dpd_ident_tb.sv
index 5885173..3e43dbf 100644
--- a/tb/top/dpd_ident_tb.sv
+++ b/tb/top/dpd_ident_tb.sv
@@ -1533,7 +1533,7 @@ module dpd_ident_tb;
 
     // Read and write of every RW register
     check_rw(REG_CTRL, 32'h0000_0003, "CTRL");
-    check_rw(REG_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE");
+    check_rw(REG_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE");
     check_rw(REG_MU, 32'h0000_FFFF, "MU");
     check_rw(REG_REF_DELAY, 32'h0000_07FF, "REF_DELAY");
     check_rw(REG_TAP_ADDR, 32'h0000_037F, "TAP_ADDR");
@@ -1764,16 +1764,17 @@ module dpd_ident_tb;
     reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
 
     // A STOP while the capture waits for its snapshot cancels it at once.
-    // The results stay, no event is raised, and a later snapshot is ignored.
+    // The results stay, CANCELLED is the only event, and a later snapshot is
+    // ignored.
     reg_write(REG_CMD, CMD_STOP);
     reg_check(REG_STATUS, 32'd0, "STOP during a continuous capture: STATUS");
     play_capture(2, -1, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
     wait_cycles(300);
-    reg_check(REG_IRQ_STATUS, 32'd0, "cancelled capture: IRQ_STATUS");
+    reg_check(REG_IRQ_STATUS, IRQ_CANCELLED, "cancelled capture: IRQ_STATUS");
     reg_check(REG_STATUS, 32'd0, "cancelled capture: STATUS");
     check_results(32'(model.power), step, mse, "after the cancelled capture");
     reg_check(REG_WINDOWS, 32'd1, "after the cancelled capture: WINDOWS");
-    reg_write(REG_IRQ_STATUS, 32'hF);
+    reg_write(REG_IRQ_STATUS, 32'h1F);
     reg_write(REG_CTRL, 32'd0);
 
     // Taps of the window through the export
@@ -2200,6 +2201,7 @@ module dpd_ident_tb;
   endtask
 
   `include "eco1_stop_tests.svh"
+  `include "eco2_cancel_tests.svh"
 
   // ==========================================================================
   // Main
@@ -2253,6 +2255,7 @@ module dpd_ident_tb;
   initial begin : run_axi
     wait (test_number == 6);
     test_axi();
+    test_cancel_registers();
     tests_done++;
   end
 
@@ -2260,6 +2263,7 @@ module dpd_ident_tb;
     wait (test_number == 7);
     test_capture();
     test_stop_capture();
+    test_cancel_capture();
     tests_done++;
   end
 
@@ -2267,6 +2271,7 @@ module dpd_ident_tb;
     wait (test_number == 8);
     test_resets();
     test_stop_resets();
+    test_cancel_resets();
     tests_done++;
   end
 
diff --git a/tb/top/dpd_ident_tb_pkg.sv b/tb/top/dpd_ident_tb_pkg.sv
index f776a66..2af9135 100644
--- a/tb/top/dpd_ident_tb_pkg.sv
+++ b/tb/top/dpd_ident_tb_pkg.sv
@@ -43,6 +43,7 @@ package dpd_ident_tb_pkg;
   localparam logic [31:0] IRQ_EXPORT_DONE   = 32'h2;
   localparam logic [31:0] IRQ_CAPTURE_ERROR = 32'h4;
   localparam logic [31:0] IRQ_REFUSED       = 32'h8;
+  localparam logic [31:0] IRQ_CANCELLED     = 32'h10;
 
   // Refusal bits
   localparam logic [31:0] REF_START     = 32'h01;
diff --git a/tb/top/eco1_stop_tests.svh b/tb/top/eco1_stop_tests.svh
index b3cdb7b..be1cbec 100644
--- a/tb/top/eco1_stop_tests.svh
+++ b/tb/top/eco1_stop_tests.svh
@@ -226,17 +226,18 @@
     end
   endtask
 
-  // IRQ_STATUS holds only the given events, REFUSED is clear, and irq follows
+  // IRQ_STATUS holds only the given events, REFUSED is clear, and irq
+  // follows bits 0 to 3, the ones that prepare_part enables
   task automatic expect_events(input logic [31:0] events, input string what);
     stop_expect_reg(REG_IRQ_STATUS, events, {what, ": IRQ_STATUS"});
     stop_expect_reg(REG_REFUSED, 32'd0, {what, ": REFUSED"});
-    stop_expect(irq === (events != 0), $sformatf("%s: irq %b", what, irq));
+    stop_expect(irq === ((events & 32'hF) != 0), $sformatf("%s: irq %b", what, irq));
   endtask
 
   task automatic prepare_part(input logic [31:0] control);
     reg_write(REG_CTRL, control);
     reg_write(REG_IRQ_ENABLE, 32'hF);
-    reg_write(REG_IRQ_STATUS, 32'hF);
+    reg_write(REG_IRQ_STATUS, 32'h1F);
     reg_write(REG_REFUSED, 32'h3F);
   endtask
 
@@ -261,7 +262,7 @@
     post_stop(acting);
     finish_stop(acting, what);
     stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS at the response"});
-    expect_events(32'd0, what);
+    expect_events(IRQ_CANCELLED, what);
     expect_results_kept(what);
 
     // A later snapshot finds no capture armed
@@ -271,7 +272,7 @@
     wait (capture_served == capture_posted);
     wait_cycles(20);
     stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS after a later snapshot"});
-    expect_events(32'd0, {what, ", later snapshot"});
+    expect_events(IRQ_CANCELLED, {what, ", later snapshot"});
     expect_results_kept({what, ", later snapshot"});
   endtask
 
@@ -304,7 +305,7 @@
       wait (capture_served == capture_posted);
       wait_cycles(20);
       stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS after the snapshot"});
-      expect_events(32'd0, what);
+      expect_events(IRQ_CANCELLED, what);
       expect_results_kept(what);
     end else begin
       stop_expect_reg(REG_STATUS, 32'h0000_0301, {what, ": STATUS at the response"});
@@ -319,12 +320,15 @@
   endtask
 
   // STOP one cycle before, in, or one cycle after the cycle of a failed
-  // capture in continuous mode
+  // capture in continuous mode. The STOP one cycle after cancels the capture
+  // that the loop has just armed.
   task automatic stop_failed_capture(input int offset);
-    string  what;
-    longint acting;
-    longint pin;
-    what = {"stop_", offset_name(offset), "_failed_capture"};
+    string       what;
+    longint      acting;
+    longint      pin;
+    logic [31:0] events;
+    what   = {"stop_", offset_name(offset), "_failed_capture"};
+    events = IRQ_CAPTURE_ERROR | ((offset > 0) ? IRQ_CANCELLED : 32'd0);
     stop_part(what, 20000);
     prepare_part(CTRL_CONTINUOUS);
     keep_results();
@@ -341,7 +345,7 @@
     stop_expect(pin_fell_at == pin + 200, $sformatf("%s: lpb_valid fell in pin cycle %0d, placed at %0d", what,
                                                     pin_fell_at, pin + 200));
     stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS at the response"});
-    expect_events(IRQ_CAPTURE_ERROR, what);
+    expect_events(events, what);
 
     // The reference snapshot had started, so REF_OFFSET is the failed capture's
     kept_value[7] = 32'd4;
@@ -354,7 +358,7 @@
     wait (capture_served == capture_posted);
     wait_cycles(20);
     stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS after a later snapshot"});
-    expect_events(IRQ_CAPTURE_ERROR, {what, ", later snapshot"});
+    expect_events(events, {what, ", later snapshot"});
     expect_results_kept({what, ", later snapshot"});
   endtask
 
@@ -565,7 +569,7 @@
                                                             what, tex_last_at, release_edge + 32));
     stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS at the response"});
     wait_export_done(200, what);
-    expect_window(IRQ_WINDOW_DONE | IRQ_EXPORT_DONE, what);
+    expect_window(IRQ_WINDOW_DONE | IRQ_EXPORT_DONE | ((offset > 0) ? IRQ_CANCELLED : 32'd0), what);
     expect_no_window(what);
   endtask
 
@@ -602,7 +606,7 @@
       expect_window(IRQ_WINDOW_DONE | IRQ_EXPORT_DONE, what);
     end else begin
       stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS at the response"});
-      expect_window(IRQ_WINDOW_DONE, what);
+      expect_window(IRQ_WINDOW_DONE | ((offset > 0) ? IRQ_CANCELLED : 32'd0), what);
     end
     expect_no_window(what);
   endtask
@@ -681,19 +685,19 @@
     case (command)
       CMD_START: begin
         stop_expect_reg(REG_STATUS, 32'h0000_0101, {what, ": STATUS"});
-        expect_events(32'd0, what);
+        expect_events(IRQ_CANCELLED, what);
         reg_write(REG_CMD, CMD_STOP);
         stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS after a second STOP"});
       end
       CMD_EXPORT: begin
         wait_export_done(500, what);
         stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS"});
-        expect_events(IRQ_EXPORT_DONE, what);
+        expect_events(IRQ_EXPORT_DONE | IRQ_CANCELLED, what);
       end
       default: begin
         stop_expect_reg(REG_STATUS, 32'h0000_0106, {what, ": STATUS"});
         wait_phase(PHASE_IDLE, 200, what);
-        expect_events(32'd0, what);
+        expect_events(IRQ_CANCELLED, what);
         for (int k = 0; k < 8; k++) begin
           tap_read(k % LANES, kept_tap_index(k), value);
           stop_expect(value === 32'd0, $sformatf("%s: tap lane %0d index %0d reads 0x%08h after the clear", what,
@@ -723,7 +727,8 @@
   // Each reset alone, asserted a quarter period after an edge from two
   // cycles before to two cycles after the STOP's acting cycle. A register
   // reset drops the write; the STOP took effect only if the clk side acted
-  // on it first, so PHASE is 0 or the capture is still armed.
+  // on it first, so PHASE is 0 or the capture is still armed. Either way a
+  // STOP cancels it, and CANCELLED survives the register reset.
   task automatic stop_reset(input bit core);
     string       what;
     string       where;
@@ -762,7 +767,7 @@
           stop_expect_reg(REG_STATUS, 32'd0, {where, ": STATUS after a second STOP"});
         end
       end
-      stop_expect_reg(REG_IRQ_STATUS, 32'd0, {where, ": IRQ_STATUS"});
+      stop_expect_reg(REG_IRQ_STATUS, core ? 32'd0 : IRQ_CANCELLED, {where, ": IRQ_STATUS"});
       stop_expect_reg(REG_REFUSED, 32'd0, {where, ": REFUSED"});
     end
   endtask
diff --git a/tb/top/eco2_cancel_tests.svh b/tb/top/eco2_cancel_tests.svh
new file mode 100644
index 0000000..2f66c67
--- /dev/null
+++ b/tb/top/eco2_cancel_tests.svh
@@ -0,0 +1,515 @@
+// ============================================================================
+// eco2_cancel_tests.svh : IRQ_STATUS.CANCELLED set, clear, enable and resets
+// ============================================================================
+
+  // ==========================================================================
+  // irq edges
+  // ==========================================================================
+  // irq changes just after a rising axi_clk edge, so a change at edge n is
+  // seen at the falling edge of cycle n
+  longint irq_rose_at = -1;
+  longint irq_fell_at = -1;
+  bit     irq_last    = 1'b0;
+
+  always @(negedge clk) begin
+    if (irq === 1'b1 && !irq_last) irq_rose_at = cycle;
+    if (irq !== 1'b1 && irq_last) irq_fell_at = cycle;
+    irq_last = irq === 1'b1;
+  end
+
+  // ==========================================================================
+  // Common steps
+  // ==========================================================================
+  task automatic cancel_prepare(input logic [31:0] control, input logic [31:0] enable);
+    reg_write(REG_CTRL, control);
+    reg_write(REG_IRQ_ENABLE, enable);
+    reg_write(REG_IRQ_STATUS, 32'h1F);
+    reg_write(REG_REFUSED, 32'h3F);
+    irq_rose_at = -1;
+    irq_fell_at = -1;
+  endtask
+
+  // START, then a STOP acted on while the capture waits for its snapshot.
+  // The STOP's later handshake is at edge acting - 3 (E), CANCELLED is set
+  // at edge E + 4 and an enabled irq rises at edge E + 6.
+  task automatic cancel_capture(input string what, output longint acting);
+    start_window();
+    to_sample_point();
+    acting      = cycle + STOP_POST + 2;
+    irq_rose_at = -1;
+    post_stop(acting);
+    finish_stop(acting, what);
+  endtask
+
+  function automatic bit phase_pending(input logic [31:0] status, input int first, input int last);
+    return status[9] === 1'b1 && int'(status[2:0]) >= first && int'(status[2:0]) <= last;
+  endfunction
+
+  // ==========================================================================
+  // Set (capture run)
+  // ==========================================================================
+  task automatic cancel_set();
+    string  what;
+    longint acting;
+    what = "cancelled_set";
+    stop_part(what, 20000);
+
+    // Single mode, with only bits 0 to 3 enabled
+    cancel_prepare(32'd0, 32'hF);
+    cancel_capture(what, acting);
+    stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS at the response"});
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_CANCELLED, {what, ": IRQ_STATUS after a cancel in single mode"});
+    stop_expect_reg(REG_REFUSED, 32'd0, {what, ": REFUSED"});
+    stop_expect(irq === 1'b0 && irq_rose_at < 0, $sformatf("%s: irq rose at edge %0d with bit 4 disabled", what,
+                                                           irq_rose_at));
+
+    // Continuous mode, then a second cancel with the bit still set
+    reg_write(REG_CTRL, CTRL_CONTINUOUS);
+    cancel_capture(what, acting);
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_CANCELLED, {what, ": IRQ_STATUS after a cancel in continuous mode"});
+    cancel_capture(what, acting);
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_CANCELLED, {what, ": IRQ_STATUS after a second cancel"});
+
+    // STOP while idle or during a clear cancels nothing
+    reg_write(REG_IRQ_STATUS, IRQ_CANCELLED);
+    reg_write(REG_CMD, CMD_STOP);
+    stop_expect_reg(REG_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS after a STOP while idle"});
+    reg_write(REG_CMD, CMD_CLEAR);
+    reg_write(REG_CMD, CMD_STOP);
+    wait_phase(PHASE_IDLE, 200, what);
+    stop_expect_reg(REG_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS after a STOP during a clear"});
+    reg_write(REG_CTRL, 32'd0);
+  endtask
+
+  // ==========================================================================
+  // Clear (capture run)
+  // ==========================================================================
+  // The set comes two cycles after the register file acts on the STOP, and
+  // the port takes no other write until the STOP's response is taken, so
+  // the earliest clear is taken at the next axi_clk edge after that
+  // response.
+  task automatic cancel_clear();
+    string      what;
+    longint     acting;
+    longint     response_edge;
+    logic [1:0] resp;
+    bit         aborted;
+    what = "cancelled_clear";
+    stop_part(what, 20000);
+    cancel_prepare(CTRL_CONTINUOUS, IRQ_CANCELLED);
+
+    // Clear of bit 4 alone at the first edge that an access can reach
+    cancel_capture(what, acting);
+    #(period_ns / 4.0);
+    response_edge = b_taken_at;
+    post_write(REG_IRQ_STATUS, IRQ_CANCELLED, 0, 0, 0, 4'hF);
+    wait_write(resp, aborted);
+    stop_expect(response_edge == acting + 3, $sformatf("%s: STOP's response taken at edge %0d, expected %0d", what,
+                                                       response_edge, acting + 3));
+    stop_expect(aw_taken_at == response_edge + 2 && w_taken_at == response_edge + 2,
+                $sformatf("%s: clear taken at edges %0d and %0d, the STOP's response at %0d", what, aw_taken_at,
+                          w_taken_at, response_edge));
+    stop_expect(!aborted && resp === RESP_OKAY, $sformatf("%s: clear answered %0b", what, resp));
+    stop_expect(irq_rose_at == acting + 3, $sformatf("%s: irq rose at edge %0d, expected %0d", what, irq_rose_at,
+                                                     acting + 3));
+    stop_expect(irq_fell_at == bvalid_rose_at, $sformatf("%s: irq fell at edge %0d, the clear's BVALID at %0d", what,
+                                                         irq_fell_at, bvalid_rose_at));
+    stop_expect_reg(REG_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS after the clear"});
+
+    // Writes of the other bits leave it, all ones clears it
+    cancel_capture(what, acting);
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_CANCELLED, {what, ": IRQ_STATUS after a write of bits 0 to 3"});
+    stop_expect(irq === 1'b1, {what, ": irq after a write of bits 0 to 3"});
+    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    stop_expect_reg(REG_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS after a write of all ones"});
+    stop_expect(irq === 1'b0, {what, ": irq after a write of all ones"});
+    reg_write(REG_CTRL, 32'd0);
+  endtask
+
+  // ==========================================================================
+  // Enable and irq (capture run)
+  // ==========================================================================
+  task automatic cancel_irq();
+    string  what;
+    longint acting;
+    what = "cancelled_irq";
+    stop_part(what, 20000);
+    cancel_prepare(32'd0, IRQ_CANCELLED);
+
+    cancel_capture(what, acting);
+    wait_cycles(2);
+    stop_expect(irq_rose_at == acting + 3, $sformatf("%s: irq rose at edge %0d, expected %0d", what, irq_rose_at,
+                                                     acting + 3));
+
+    // irq changes at the edge at which the enable write's BVALID rises
+    reg_write(REG_IRQ_ENABLE, 32'hF);
+    stop_expect(irq === 1'b0 && irq_fell_at == bvalid_rose_at,
+                $sformatf("%s: irq %b, fell at edge %0d after bit 4 was disabled, BVALID at %0d", what, irq,
+                          irq_fell_at, bvalid_rose_at));
+    reg_write(REG_IRQ_ENABLE, IRQ_CANCELLED);
+    stop_expect(irq === 1'b1 && irq_rose_at == bvalid_rose_at,
+                $sformatf("%s: irq %b, rose at edge %0d after bit 4 was enabled, BVALID at %0d", what, irq,
+                          irq_rose_at, bvalid_rose_at));
+
+    // A driver that enables all ones and clears bits 0 to 3 keeps irq high
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    wait_cycles(8);
+    stop_expect(irq === 1'b1, {what, ": irq after bits 0 to 3 were cleared with all ones enabled"});
+    reg_write(REG_IRQ_STATUS, IRQ_CANCELLED);
+    stop_expect(irq === 1'b0 && irq_fell_at == bvalid_rose_at,
+                $sformatf("%s: irq %b, fell at edge %0d after the clear, BVALID at %0d", what, irq, irq_fell_at,
+                          bvalid_rose_at));
+
+    // An enable alone raises nothing
+    reg_write(REG_IRQ_ENABLE, IRQ_CANCELLED);
+    wait_cycles(8);
+    stop_expect(irq === 1'b0, {what, ": irq with bit 4 enabled and clear"});
+    reg_write(REG_IRQ_ENABLE, 32'd0);
+  endtask
+
+  // ==========================================================================
+  // STOP against the snapshot start (capture run)
+  // ==========================================================================
+  // STOP acted on offset cycles from the pin cycle c_L of the rising
+  // lpb_valid. Up to c_L the capture is cancelled, from c_L + 1 on the
+  // snapshot has started and the window goes on with STOP_PENDING.
+  task automatic cancel_pin_point(input string what, input int offset);
+    string       where;
+    longint      acting;
+    longint      pin;
+    logic [31:0] status;
+    where = $sformatf("%s, STOP in c_L %s %0d", what, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
+
+    // D 2047 leaves the taps as they are
+    cancel_prepare(CTRL_CONTINUOUS, IRQ_CANCELLED);
+    reg_write(REG_REF_DELAY, 32'd2047);
+    start_window();
+    load_pattern(2);
+    to_sample_point();
+    acting = cycle + STOP_POST + 2;
+    pin    = acting - offset;
+    launch_snapshot(pin, TRANSFERS, 4);
+    irq_rose_at = -1;
+    post_stop(acting);
+    finish_stop(acting, where);
+
+    if (offset <= 0) begin
+      stop_expect_reg(REG_STATUS, 32'd0, {where, ": STATUS at the response"});
+      stop_expect_reg(REG_IRQ_STATUS, IRQ_CANCELLED, {where, ": IRQ_STATUS at the response"});
+      stop_expect(irq_rose_at == acting + 3, $sformatf("%s: irq rose at edge %0d, expected %0d", where, irq_rose_at,
+                                                       acting + 3));
+      wait (capture_served == capture_posted);
+      wait_cycles(20);
+      stop_expect(pin_rose_at == pin, $sformatf("%s: pin cycle %0d, placed at %0d", where, pin_rose_at, pin));
+      stop_expect_reg(REG_STATUS, 32'd0, {where, ": STATUS after the snapshot"});
+      stop_expect_reg(REG_IRQ_STATUS, IRQ_CANCELLED, {where, ": IRQ_STATUS after the snapshot"});
+    end else begin
+      stop_expect_reg(REG_STATUS, 32'h0000_0301, {where, ": STATUS at the response"});
+      stop_expect_reg(REG_IRQ_STATUS, 32'd0, {where, ": IRQ_STATUS at the response"});
+      wait (capture_served == capture_posted);
+      wait_cycles(20);
+      stop_expect(pin_rose_at == pin, $sformatf("%s: pin cycle %0d, placed at %0d", where, pin_rose_at, pin));
+      reg_read(REG_STATUS, status);
+      stop_expect(phase_pending(status, PHASE_POWER, PHASE_ADAPT),
+                  $sformatf("%s: STATUS 0x%08h after the snapshot, expected PHASE 2 to 4 with STOP_PENDING", where,
+                            status));
+      stop_expect_reg(REG_IRQ_STATUS, 32'd0, {where, ": IRQ_STATUS after the snapshot"});
+      stop_expect(irq === 1'b0 && irq_rose_at < 0, {where, ": irq rose"});
+      pulse_reset(1'b1, 1'b0);
+    end
+  endtask
+
+  task automatic cancel_pin_cycles();
+    stop_part("cancelled_stop_by_pin_cycle", 20000);
+    for (int offset = -3; offset <= 0; offset++) cancel_pin_point("cancelled_stop_by_pin_cycle", offset);
+    stop_part("cancelled_stop_after_pin_cycle", 20000);
+    for (int offset = 1; offset <= 3; offset++) cancel_pin_point("cancelled_stop_after_pin_cycle", offset);
+  endtask
+
+  // ==========================================================================
+  // Capture that completes or fails with the STOP (capture run)
+  // ==========================================================================
+  // The ports do not show the cycle in which a capture completes, only that
+  // it follows the write of the last transfer, one cycle after that
+  // transfer's pin cycle. With the reference in step with the loopback, the
+  // STOP is acted on from the last pin cycle to five cycles after it, which
+  // takes in the completion, and every one of these finds the snapshot
+  // started.
+  task automatic cancel_none_complete();
+    string       what;
+    string       where;
+    longint      acting;
+    longint      pin;
+    logic [31:0] status;
+    what = "cancelled_none_capture_complete";
+    stop_part(what, 20000);
+    for (int offset = 0; offset <= 5; offset++) begin
+      where = $sformatf("%s, STOP %0d cycles after the last transfer", what, offset);
+      cancel_prepare(32'd0, IRQ_CANCELLED);
+      reg_write(REG_REF_DELAY, 32'd2047);
+      start_window();
+      load_pattern(2);
+      to_sample_point();
+      acting = cycle + 300;
+      pin    = acting - offset - (TRANSFERS - 1);
+      launch_snapshot(pin, TRANSFERS, 0);
+      irq_rose_at = -1;
+      post_stop(acting);
+      finish_stop(acting, where);
+      reg_read(REG_STATUS, status);
+      stop_expect(phase_pending(status, PHASE_CAPTURE, PHASE_POWER),
+                  $sformatf("%s: STATUS 0x%08h at the response, expected PHASE 1 or 2 with STOP_PENDING", where,
+                            status));
+      stop_expect_reg(REG_IRQ_STATUS, 32'd0, {where, ": IRQ_STATUS at the response"});
+      wait (capture_served == capture_posted);
+      wait_cycles(20);
+      stop_expect(pin_rose_at == pin, $sformatf("%s: pin cycle %0d, placed at %0d", where, pin_rose_at, pin));
+      reg_read(REG_STATUS, status);
+      stop_expect(phase_pending(status, PHASE_POWER, PHASE_ADAPT),
+                  $sformatf("%s: STATUS 0x%08h after the snapshot, expected PHASE 2 to 4 with STOP_PENDING", where,
+                            status));
+      stop_expect_reg(REG_IRQ_STATUS, 32'd0, {where, ": IRQ_STATUS after the snapshot"});
+      stop_expect(irq === 1'b0 && irq_rose_at < 0, {where, ": irq rose"});
+      pulse_reset(1'b1, 1'b0);
+    end
+  endtask
+
+  // lpb_valid falls after 200 transfers, and the capture fails two cycles
+  // after the first pin cycle with lpb_valid at 0. The STOP is acted on in
+  // that cycle and in the one before, in both modes. In the last point
+  // ref_valid falls one cycle after lpb_valid, so the reference's failure
+  // comes in the cycle in which continuous mode re-arms, and a STOP acted on
+  // then meets that failure instead of cancelling.
+  task automatic cancel_none_failed();
+    string       what;
+    string       where;
+    longint      acting;
+    longint      pin;
+    bit          continuous;
+    int          offset;
+    int          reference_length;
+    what = "cancelled_none_failed_capture";
+    stop_part(what, 20000);
+    for (int point = 0; point < 5; point++) begin
+      continuous       = point < 2 || point == 4;
+      offset           = (point < 4) ? point % 2 - 1 : 1;
+      reference_length = (point < 4) ? TRANSFERS : 200 - 4 + 1;
+      where = (point < 4) ? $sformatf("%s, %s mode, STOP %s the failing cycle", what,
+                                      continuous ? "continuous" : "single", (offset < 0) ? "one cycle before" : "in")
+                          : {what, ", continuous mode, STOP in the failing cycle of the reference"};
+      cancel_prepare(continuous ? CTRL_CONTINUOUS : 32'd0, IRQ_CANCELLED);
+      start_window();
+      load_pattern(3);
+      to_sample_point();
+      acting = cycle + 300;
+      pin    = acting - offset - FAIL_AFTER_FALL - 200;
+      launch_capture(int'(pin - cycle) - 1, int'(pin - cycle) + 3, 1, 0, 200, reference_length, 1'b0);
+      irq_rose_at = -1;
+      post_stop(acting);
+      finish_stop(acting, where);
+      stop_expect(pin_fell_at == pin + 200, $sformatf("%s: lpb_valid fell in pin cycle %0d, placed at %0d", where,
+                                                      pin_fell_at, pin + 200));
+      stop_expect_reg(REG_STATUS, 32'd0, {where, ": STATUS at the response"});
+      stop_expect_reg(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR, {where, ": IRQ_STATUS at the response"});
+      wait (capture_served == capture_posted);
+      wait_cycles(20);
+      stop_expect_reg(REG_STATUS, 32'd0, {where, ": STATUS after the snapshot"});
+      stop_expect_reg(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR, {where, ": IRQ_STATUS after the snapshot"});
+      stop_expect(irq === 1'b0 && irq_rose_at < 0, {where, ": irq rose"});
+    end
+  endtask
+
+  task automatic test_cancel_capture();
+    cancel_set();
+    cancel_clear();
+    cancel_irq();
+    cancel_pin_cycles();
+    cancel_none_complete();
+    cancel_none_failed();
+    stop_part_end();
+  endtask
+
+  // ==========================================================================
+  // Register reads and writes (axi run)
+  // ==========================================================================
+  task automatic cancel_registers();
+    string       what;
+    longint      acting;
+    logic [31:0] patterns [5];
+    what = "cancelled_registers";
+    stop_part(what, 20000);
+    cancel_prepare(32'd0, 32'd0);
+
+    // IRQ_ENABLE bit 4 read and written, bits 31 to 5 at 0
+    patterns = '{IRQ_CANCELLED, 32'hFFFF_FFEF, 32'hFFFF_FFFF, 32'hFFFF_FFE0, 32'd0};
+    foreach (patterns[k]) begin
+      reg_write(REG_IRQ_ENABLE, patterns[k]);
+      stop_expect_reg(REG_IRQ_ENABLE, patterns[k] & 32'h1F, $sformatf("%s: IRQ_ENABLE after a write of 0x%08h",
+                                                                      what, patterns[k]));
+    end
+
+    // Ones written to IRQ_STATUS set nothing
+    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    stop_expect_reg(REG_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS after a write of all ones"});
+
+    // CANCELLED beside another event, each cleared by its own bit
+    cancel_capture(what, acting);
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_CANCELLED, {what, ": IRQ_STATUS after a cancel"});
+    reg_write(REG_CMD, CMD_START | CMD_CLEAR);
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_CANCELLED | IRQ_REFUSED, {what, ": IRQ_STATUS after a refusal"});
+    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFEF);
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_CANCELLED, {what, ": IRQ_STATUS after a write of all ones but bit 4"});
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    stop_expect_reg(REG_IRQ_ENABLE, 32'h1F, {what, ": IRQ_ENABLE with CANCELLED set"});
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_CANCELLED, {what, ": IRQ_STATUS after an IRQ_ENABLE write"});
+    reg_write(REG_IRQ_STATUS, IRQ_CANCELLED);
+    stop_expect_reg(REG_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS after the clear"});
+    stop_expect_reg(REG_REFUSED, REF_CMD, {what, ": REFUSED"});
+    reg_write(REG_REFUSED, 32'h3F);
+    reg_write(REG_IRQ_ENABLE, 32'd0);
+  endtask
+
+  task automatic test_cancel_registers();
+    cancel_registers();
+    stop_part_end();
+  endtask
+
+  // ==========================================================================
+  // Resets (resets run)
+  // ==========================================================================
+  task automatic reset_begin(input bit core, output longint asserted);
+    quarter_after_edge();
+    assert_reset(core, !core);
+    asserted = cycle;
+  endtask
+
+  // Release at the minimum length. A read posted while the port is blocked
+  // must be taken in the first cycle after the port opens.
+  task automatic reset_end_read(input longint asserted, input string where, output logic [31:0] data);
+    logic [1:0] resp;
+    bit         aborted;
+    longint     release_edge;
+    while (cycle < asserted + RESET_CYCLES) @(posedge clk);
+    #(period_ns / 4.0);
+    release_reset();
+    release_edge = axi_cycle;
+    wait_read(data, resp, aborted);
+    stop_expect(!aborted && resp === RESP_OKAY, $sformatf("%s: first read after the reset answered %0b", where, resp));
+    stop_expect(ar_edge > release_edge && ar_edge <= release_edge + 5,
+                $sformatf("%s: first read after the reset taken %0d axi_clk edges after the release", where,
+                          ar_edge - release_edge));
+  endtask
+
+  // Core reset while a read of IRQ_STATUS holds its answer. The answer is
+  // still given, and every register holds its reset value after it.
+  task automatic cancel_core_reset();
+    string       what;
+    longint      acting;
+    longint      asserted;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          aborted;
+    what = "cancelled_core_reset";
+    stop_part(what, 20000);
+    cancel_prepare(32'd0, IRQ_CANCELLED);
+    cancel_capture(what, acting);
+    wait_cycles(4);
+    stop_expect(irq === 1'b1, {what, ": irq before the reset"});
+
+    post_read(REG_IRQ_STATUS, 0, 8);
+    while (s_axi_rvalid !== 1'b1) @(negedge clk);
+    reset_begin(1'b1, asserted);
+    wait_read(data, resp, aborted);
+    stop_expect(!aborted && ((resp === RESP_OKAY && data === IRQ_CANCELLED) || (resp === RESP_SLVERR && data === 32'd0)),
+                $sformatf("%s: read in the reset answered %0b with 0x%08h", what, resp, data));
+    post_read(REG_IRQ_STATUS, 0, 0);
+    reset_end_read(asserted, what, data);
+    stop_expect(data === 32'd0, $sformatf("%s: IRQ_STATUS 0x%08h after the reset", what, data));
+    stop_expect_reg(REG_IRQ_ENABLE, 32'd0, {what, ": IRQ_ENABLE after the reset"});
+    stop_expect(irq === 1'b0, {what, ": irq after the reset"});
+
+    // Set again once the reset is over
+    cancel_prepare(32'd0, IRQ_CANCELLED);
+    cancel_capture(what, acting);
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_CANCELLED, {what, ": IRQ_STATUS after a cancel following the reset"});
+    stop_expect(irq_rose_at == acting + 3, $sformatf("%s: irq rose at edge %0d, expected %0d", what, irq_rose_at,
+                                                     acting + 3));
+    reg_write(REG_IRQ_STATUS, IRQ_CANCELLED);
+    reg_write(REG_IRQ_ENABLE, 32'd0);
+  endtask
+
+  // Register reset with a write of IRQ_ENABLE in flight. The write carries
+  // the value already held, so whether it took effect changes nothing.
+  task automatic cancel_register_reset();
+    string       what;
+    longint      acting;
+    longint      asserted;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          aborted;
+    what = "cancelled_register_reset";
+    stop_part(what, 20000);
+    cancel_prepare(CTRL_CONTINUOUS, IRQ_CANCELLED);
+    cancel_capture(what, acting);
+    wait_cycles(4);
+    stop_expect(irq === 1'b1, {what, ": irq before the reset"});
+
+    post_write(REG_IRQ_ENABLE, IRQ_CANCELLED, 0, 0, 4, 4'hF);
+    wait_cycles(3);
+    reset_begin(1'b0, asserted);
+    wait_write(resp, aborted);
+    stop_expect(aborted, {what, ": write answered across the register reset"});
+    post_read(REG_IRQ_STATUS, 0, 0);
+    reset_end_read(asserted, what, data);
+    stop_expect(data === IRQ_CANCELLED, $sformatf("%s: IRQ_STATUS 0x%08h after the reset", what, data));
+    stop_expect_reg(REG_IRQ_ENABLE, IRQ_CANCELLED, {what, ": IRQ_ENABLE after the reset"});
+    stop_expect_reg(REG_CTRL, CTRL_CONTINUOUS, {what, ": CTRL after the reset"});
+    stop_expect(irq === 1'b1, {what, ": irq after the reset"});
+    reg_write(REG_IRQ_STATUS, IRQ_CANCELLED);
+    stop_expect_reg(REG_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS after the clear"});
+    stop_expect(irq === 1'b0, {what, ": irq after the clear"});
+    reg_write(REG_IRQ_ENABLE, 32'd0);
+    reg_write(REG_CTRL, 32'd0);
+  endtask
+
+  // Register reset while a read of IRQ_STATUS holds its answer. The answer
+  // is dropped, and the next read, of STATUS with bit 4 at 0, returns its
+  // own data.
+  task automatic cancel_held_read_reset();
+    string       what;
+    longint      acting;
+    longint      asserted;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          aborted;
+    what = "cancelled_held_read_reset";
+    stop_part(what, 20000);
+    cancel_prepare(32'd0, IRQ_CANCELLED);
+    cancel_capture(what, acting);
+
+    post_read(REG_IRQ_STATUS, 0, 40);
+    while (s_axi_rvalid !== 1'b1) @(negedge clk);
+    wait_cycles(4);
+    stop_expect(s_axi_rvalid === 1'b1 && s_axi_rdata === IRQ_CANCELLED,
+                $sformatf("%s: held answer RVALID %b, RDATA 0x%08h", what, s_axi_rvalid, s_axi_rdata));
+    reset_begin(1'b0, asserted);
+    wait_read(data, resp, aborted);
+    stop_expect(aborted, {what, ": held read answered across the register reset"});
+    post_read(REG_STATUS, 0, 0);
+    reset_end_read(asserted, what, data);
+    stop_expect(data === 32'd0, $sformatf("%s: STATUS 0x%08h in the first read after the reset", what, data));
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_CANCELLED, {what, ": IRQ_STATUS after the reset"});
+    stop_expect_reg(REG_REFUSED, 32'd0, {what, ": REFUSED after the reset"});
+    stop_expect(irq === 1'b1, {what, ": irq after the reset"});
+    reg_write(REG_IRQ_STATUS, IRQ_CANCELLED);
+    reg_write(REG_IRQ_ENABLE, 32'd0);
+  endtask
+
+  task automatic test_cancel_resets();
+    cancel_core_reset();
+    cancel_register_reset();
+    cancel_held_read_reset();
+    stop_part_end();
+  endtask
