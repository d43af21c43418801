# ============================================================================
# tb.patch : bench parts of the capture mend
# ============================================================================
diff --git a/tb/top/dpd_ident_tb.sv b/tb/top/dpd_ident_tb.sv
--- a/tb/top/dpd_ident_tb.sv
+++ b/tb/top/dpd_ident_tb.sv
@@ -2261,2 +2261,3 @@
     test_capture();
+    test_capture_mend();
     test_stop_capture();
@@ -2316,4 +2317,6 @@
     finish_bench();
   end
 
+  `include "capture_mend_tests.svh"
+
 endmodule
diff --git a/tb/top/capture_mend_tests.svh b/tb/top/capture_mend_tests.svh
new file mode 100644
--- /dev/null
+++ b/tb/top/capture_mend_tests.svh
@@ -0,0 +1,422 @@
+// ============================================================================
+// capture_mend_tests.svh : pulses of an ended capture against the next one
+// ============================================================================
+
+  // ==========================================================================
+  // Reference pin edges
+  // ==========================================================================
+  logic   reference_sampled      = 1'b0;
+  bit     reference_sampled_last = 1'b0;
+  longint reference_rose_at      = -1;
+  longint reference_fell_at      = -1;
+
+  always @(posedge clk) begin
+    reference_sampled <= ref_valid;
+  end
+
+  always @(negedge clk) begin
+    if (reference_sampled && !reference_sampled_last) reference_rose_at = cycle - 1;
+    if (!reference_sampled && reference_sampled_last) reference_fell_at = cycle - 1;
+    reference_sampled_last = reference_sampled;
+  end
+
+  // ==========================================================================
+  // Snapshot player
+  // ==========================================================================
+  // The capture server gives all snapshots of a bus one length. These cases
+  // need snapshots of different lengths, each placed by its own pin cycle.
+  // Bus 0 is the loopback and bus 1 the reference, and a value is driven at
+  // the falling edge of its pin cycle, as the capture server does.
+  localparam int PLAYER_SNAPSHOTS = 4;
+
+  longint player_first   [2][PLAYER_SNAPSHOTS];
+  int     player_length  [2][PLAYER_SNAPSHOTS];
+  int     player_pattern [2][PLAYER_SNAPSHOTS];
+  int     player_count   [2];
+  longint player_last    = 0;
+  int     player_posted  = 0;
+  int     player_served  = 0;
+
+  function automatic void player_clear();
+    player_count[0] = 0;
+    player_count[1] = 0;
+    player_last     = 0;
+  endfunction
+
+  function automatic void player_add(input int bus, input longint first, input int length, input int pattern);
+    int k;
+    k = player_count[bus];
+    if (k >= PLAYER_SNAPSHOTS) begin
+      fail($sformatf("%s: more than %0d snapshots on bus %0d", stop_part_name, PLAYER_SNAPSHOTS, bus));
+      return;
+    end
+    player_first[bus][k]   = first;
+    player_length[bus][k]  = length;
+    player_pattern[bus][k] = pattern;
+    player_count[bus]      = k + 1;
+    if (first + length > player_last) player_last = first + length;
+  endfunction
+
+  // The capture server drives the same pins, and the player starts only
+  // once it is idle
+  task automatic player_start();
+    longint first;
+    wait (capture_served == capture_posted);
+    first = player_last;
+    for (int bus = 0; bus < 2; bus++) begin
+      for (int k = 0; k < player_count[bus]; k++) begin
+        if (player_first[bus][k] < first) first = player_first[bus][k];
+      end
+    end
+    if (first <= cycle) begin
+      fail($sformatf("%s: bench cannot place a snapshot at cycle %0d from cycle %0d", stop_part_name, first, cycle));
+      player_clear();
+      return;
+    end
+    player_posted++;
+  endtask
+
+  task automatic player_wait();
+    wait (player_served == player_posted);
+  endtask
+
+  function automatic bit player_word(input int bus, input longint pin, output logic [255:0] word);
+    longint t;
+    for (int k = 0; k < player_count[bus]; k++) begin
+      t = pin - player_first[bus][k];
+      if (t >= 0 && t < player_length[bus][k]) begin
+        word = pattern_word(player_pattern[bus][k], int'(t), bus == 1);
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  initial begin : snapshot_player
+    logic [255:0] word;
+    forever begin
+      wait (player_posted != player_served);
+      while (cycle < player_last) begin
+        @(negedge clk);
+        lpb_valid = 1'b0;
+        lpb_data  = {8{random_word()}};
+        ref_valid = 1'b0;
+        ref_data  = {8{random_word()}};
+        if (player_word(0, cycle, word)) begin
+          lpb_valid = 1'b1;
+          lpb_data  = word;
+        end
+        if (player_word(1, cycle, word)) begin
+          ref_valid = 1'b1;
+          ref_data  = word;
+        end
+      end
+      @(negedge clk);
+      lpb_valid = 1'b0;
+      ref_valid = 1'b0;
+      player_clear();
+      player_served++;
+    end
+  end
+
+  // ==========================================================================
+  // Common steps
+  // ==========================================================================
+  localparam logic [31:0] CANCEL_EVENT = 32'h10;
+
+  bit cancel_event_present = 1'b0;
+
+  // IRQ_ENABLE bit 4 reads back only on a top with IRQ_STATUS.CANCELLED
+  // (release 1.4 and later). The cases expect that event where it does.
+  task automatic find_cancel_event();
+    logic [31:0] enable;
+    reg_write(REG_IRQ_STATUS, 32'h1F);
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
+    reg_read(REG_IRQ_ENABLE, enable);
+    reg_write(REG_IRQ_ENABLE, 32'd0);
+    cancel_event_present = enable[4];
+    note($sformatf("capture mend: IRQ_STATUS.CANCELLED %s", cancel_event_present ? "present" : "absent"));
+  endtask
+
+  // A part that failed can leave the player running
+  task automatic mend_part(input string name, input int cycles);
+    player_wait();
+    stop_part(name, cycles);
+  endtask
+
+  task automatic mend_prepare(input logic [31:0] control, input logic [31:0] enable);
+    reg_write(REG_CTRL, control);
+    reg_write(REG_IRQ_ENABLE, enable);
+    reg_write(REG_IRQ_STATUS, 32'h1F);
+    reg_write(REG_REFUSED, 32'h3F);
+  endtask
+
+  // ==========================================================================
+  // Done pulse of a failed capture (capture run)
+  // ==========================================================================
+  // Continuous mode from cleared taps. Snapshot A's loopback is short and
+  // the capture fails in cycle F. A's reference takes its last transfer in
+  // F - 1, and its done pulse comes in F + 1, the cycle in which the next
+  // capture is armed. Snapshot B rises in s2 = F + 4 with its reference 100
+  // cycles behind. The window must wait for all of B's reference and adapt
+  // on B alone.
+  localparam logic [31:0] MEND_MU    = 32'h0000_4000;
+  localparam logic [31:0] MEND_DELAY = 32'd16;
+
+  task automatic mend_stale_done(input int loopback_length, input int reference_lag, input string what);
+    longint      pin;
+    longint      failing;
+    longint      second;
+    longint      last_reference;
+    logic [31:0] windows;
+    logic [31:0] status;
+    logic [31:0] value;
+    int          lane;
+    int          index;
+    mend_part(what, 110000);
+
+    // Window on snapshot B
+    load_pattern(8);
+    model.load(lpb_words, ref_words);
+    model.clear_taps();
+    model.adapt(int'(MEND_MU), int'(MEND_DELAY), WINDOW);
+
+    clear_taps();
+    reg_write(REG_MU, MEND_MU);
+    reg_write(REG_REF_DELAY, MEND_DELAY);
+    mend_prepare(CTRL_CONTINUOUS, IRQ_WINDOW_DONE);
+    reg_read(REG_WINDOWS, windows);
+    start_window();
+
+    // F is even, because reads take their value in odd cycles
+    to_sample_point();
+    pin = cycle + 10;
+    if ((pin + loopback_length) % 2 != 0) pin++;
+    failing        = pin + loopback_length + FAIL_AFTER_FALL;
+    second         = failing + 4;
+    last_reference = second + 100 + TRANSFERS - 1;
+    player_add(0, pin, loopback_length, 7);
+    player_add(1, pin + reference_lag, TRANSFERS, 7);
+    player_add(0, second, TRANSFERS, 8);
+    player_add(1, second + 100, TRANSFERS, 8);
+    player_start();
+
+    // A fails and the next capture is armed
+    read_status_at(failing + 3, status);
+    stop_expect(status === 32'h0000_0101, $sformatf("%s: STATUS 0x%08h in cycle F + 3, expected 0x00000101", what,
+                                                    status));
+    stop_expect(pin_fell_at == pin + loopback_length && reference_rose_at == pin + reference_lag &&
+                reference_fell_at == pin + reference_lag + TRANSFERS,
+                $sformatf("%s: lpb_valid fell in %0d, ref_valid rose in %0d and fell in %0d, placed at %0d, %0d, %0d",
+                          what, pin_fell_at, reference_rose_at, reference_fell_at, pin + loopback_length,
+                          pin + reference_lag, pin + reference_lag + TRANSFERS));
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR, {what, ": IRQ_STATUS after A failed"});
+    reg_write(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR);
+
+    // PHASE 1 until B's reference has all 256 transfers
+    read_status_at(second + 291, status);
+    stop_expect(status === 32'h0000_0101,
+                $sformatf("%s: STATUS 0x%08h in cycle s2 + 291, with %0d transfers of B's reference to come", what,
+                          status, last_reference - second - 290));
+    read_status_at(last_reference, status);
+    stop_expect(status === 32'h0000_0101,
+                $sformatf("%s: STATUS 0x%08h in the pin cycle of B's last reference transfer", what, status));
+    stop_expect(pin_rose_at == second && reference_rose_at == second + 100,
+                $sformatf("%s: B's lpb_valid rose in pin cycle %0d and ref_valid in %0d, placed at %0d and %0d", what,
+                          pin_rose_at, reference_rose_at, second, second + 100));
+    stop_expect_reg(REG_STATUS, 32'h0000_0102, {what, ": STATUS after B's reference"});
+    reg_write(REG_CTRL, 32'd0);
+
+    // Results of B alone
+    wait_irq(100000, what);
+    player_wait();
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_WINDOW_DONE, {what, ": IRQ_STATUS after the window"});
+    stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS after the window"});
+    stop_expect_reg(REG_WINDOWS, windows + 32'd1, {what, ": WINDOWS"});
+    stop_expect_reg(REG_POWER, 32'(model.power), {what, ": POWER"});
+    stop_expect_reg(REG_STEP, {11'd0, model.shift[4:0], model.mant[15:0]}, {what, ": STEP"});
+    for (int l = 0; l < LANES; l++) begin
+      stop_expect_reg(REG_MSE0 + 12'(4 * l), model.mse[l][31:0], $sformatf("%s: MSE%0d", what, l));
+    end
+    stop_expect_reg(REG_REF_OFFSET, 32'd100, {what, ": REF_OFFSET"});
+    stop_expect_reg(REG_PASSES, 32'd2048, {what, ": PASSES"});
+    for (int k = 0; k < 32; k++) begin
+      lane  = k % LANES;
+      index = (k * 41 + 7) % TAPS;
+      tap_read(lane, index, value);
+      stop_expect(value === 32'(model.w[lane][index]),
+                  $sformatf("%s: tap lane %0d index %0d reads 0x%08h, expected 0x%08h", what, lane, index, value,
+                            32'(model.w[lane][index])));
+    end
+  endtask
+
+  // ==========================================================================
+  // Snapshot in the first armed cycle (capture run)
+  // ==========================================================================
+  // Snapshot A fails in cycle F with its loopback and reference falling one
+  // cycle apart. The error pulse of the bus that fell later comes in F + 1,
+  // the cycle in which continuous mode arms the next capture. Snapshot B
+  // rises in F + 1 with its reference 3 cycles behind, and C follows 400
+  // cycles later. A to C take patterns pattern to pattern + 2, and fall
+  // returns the pin cycle in which A's lpb_valid falls.
+  task automatic rearm_snapshots(input bit reference_first, input longint failing, input int pattern,
+                                 output longint fall);
+    longint start;
+    fall  = failing - FAIL_AFTER_FALL + (reference_first ? 1 : 0);
+    start = fall - 200;
+    player_add(0, start, 200, pattern);
+    if (reference_first) begin
+      player_add(1, start, 199, pattern);
+    end else begin
+      player_add(1, start + 1, 200, pattern);
+    end
+    player_add(0, failing + 1, TRANSFERS, pattern + 1);
+    player_add(1, failing + 4, TRANSFERS, pattern + 1);
+    player_add(0, failing + 401, TRANSFERS, pattern + 2);
+    player_add(1, failing + 404, TRANSFERS, pattern + 2);
+    player_start();
+  endtask
+
+  function automatic string order_name(input bit reference_first);
+    return reference_first ? "reference first" : "loopback first";
+  endfunction
+
+  task automatic mend_rearm_snapshot(input bit reference_first, input string what);
+    longint      failing;
+    longint      fall;
+    logic [31:0] status;
+    mend_part(what, 20000);
+    stop_expect(pattern_power(10) != pattern_power(11), {what, ": B and C have the same POWER"});
+    mend_prepare(CTRL_CONTINUOUS, 32'd0);
+    start_window();
+
+    // F is even, because reads take their value in odd cycles
+    to_sample_point();
+    failing = cycle + 240;
+    rearm_snapshots(reference_first, failing, 9, fall);
+
+    read_status_at(failing + 3, status);
+    stop_expect(status === 32'h0000_0101, $sformatf("%s: STATUS 0x%08h in cycle F + 3, expected 0x00000101", what,
+                                                    status));
+    stop_expect(pin_fell_at == fall && pin_rose_at == failing + 1 &&
+                reference_fell_at == fall + (reference_first ? -1 : 1),
+                $sformatf("%s: lpb_valid fell in %0d and rose in %0d, ref_valid fell in %0d, placed at %0d, %0d, %0d",
+                          what, pin_fell_at, pin_rose_at, reference_fell_at, fall, failing + 1,
+                          fall + (reference_first ? -1 : 1)));
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR, {what, ": IRQ_STATUS after A failed"});
+
+    // Power phase on B, long before C
+    read_status_at(failing + 301, status);
+    stop_expect(status === 32'h0000_0102,
+                $sformatf("%s: STATUS 0x%08h in cycle F + 301, expected the power phase on B", what, status));
+    stop_expect(reference_rose_at == failing + 4, $sformatf("%s: B's ref_valid rose in pin cycle %0d, placed at %0d",
+                                                            what, reference_rose_at, failing + 4));
+    wait_phase(PHASE_ADAPT, 4000, what);
+    stop_expect_reg(REG_POWER, 32'(pattern_power(10)), {what, ": POWER, expected snapshot B's"});
+    stop_expect_reg(REG_REF_OFFSET, 32'd3, {what, ": REF_OFFSET"});
+    stop_expect_reg(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR, {what, ": IRQ_STATUS in adaptation"});
+
+    player_wait();
+    pulse_reset(1'b1, 1'b0);
+    stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS after the abort"});
+  endtask
+
+  // A STOP acted on in F + 1 cancels the capture being armed. The failure
+  // in F has set CAPTURE_ERROR, and the cancel adds CANCELLED where the top
+  // has that bit. B and C find no capture armed.
+  task automatic mend_rearm_stop();
+    string       what;
+    string       where;
+    longint      acting;
+    longint      failing;
+    longint      fall;
+    logic [31:0] events;
+    what   = "mend_rearm_stop";
+    events = IRQ_CAPTURE_ERROR | (cancel_event_present ? CANCEL_EVENT : 32'd0);
+    mend_part(what, 20000);
+    for (int order = 0; order < 2; order++) begin
+      where = {what, ", ", order_name(order[0])};
+      mend_prepare(CTRL_CONTINUOUS, 32'd0);
+      keep_results();
+      start_window();
+
+      to_sample_point();
+      acting  = cycle + 300;
+      failing = acting - 1;
+      rearm_snapshots(order[0], failing, 9, fall);
+      post_stop(acting);
+      finish_stop(acting, where);
+      stop_expect(pin_fell_at == fall && pin_rose_at == failing + 1,
+                  $sformatf("%s: lpb_valid fell in pin cycle %0d and rose in %0d, placed at %0d and %0d", where,
+                            pin_fell_at, pin_rose_at, fall, failing + 1));
+      stop_expect_reg(REG_STATUS, 32'd0, {where, ": STATUS at the response"});
+      stop_expect_reg(REG_IRQ_STATUS, events, {where, ": IRQ_STATUS at the response"});
+
+      // REF_OFFSET is A's, whose reference had started
+      player_wait();
+      wait_cycles(20);
+      kept_value[7] = order[0] ? 32'd0 : 32'd1;
+      stop_expect_reg(REG_STATUS, 32'd0, {where, ": STATUS after B and C"});
+      stop_expect_reg(REG_IRQ_STATUS, events, {where, ": IRQ_STATUS after B and C"});
+      expect_results_kept(where);
+    end
+  endtask
+
+  // ==========================================================================
+  // START after a failed single capture (capture run)
+  // ==========================================================================
+  // Single mode. The loopback snapshot starts in s with 40 transfers and its
+  // reference in s + 5 with 34. The reference fails first, and the block is
+  // idle when the loopback's error pulse follows. A START 100 or 5,000
+  // cycles later must arm a capture with no event.
+  task automatic mend_start_after_failure();
+    string       what;
+    string       where;
+    longint      start;
+    int          gap;
+    what = "mend_start_after_failure";
+    mend_part(what, 20000);
+    load_pattern(12);
+    for (int point = 0; point < 2; point++) begin
+      gap   = point ? 5000 : 100;
+      where = $sformatf("%s, START %0d cycles after the failure", what, gap);
+      mend_prepare(32'd0, 32'd0);
+      start_window();
+
+      to_sample_point();
+      start = cycle + 10;
+      launch_capture(int'(start - cycle) - 1, int'(start - cycle) + 4, 1, 0, 40, 34, 1'b0);
+      // Failure and clear
+      wait (capture_served == capture_posted);
+      stop_expect(pin_fell_at == start + 40 && reference_rose_at == start + 5 && reference_fell_at == start + 39,
+                  $sformatf("%s: lpb_valid fell in %0d, ref_valid rose in %0d and fell in %0d, placed at %0d, %0d, %0d",
+                            where, pin_fell_at, reference_rose_at, reference_fell_at, start + 40, start + 5,
+                            start + 39));
+      stop_expect_reg(REG_STATUS, 32'd0, {where, ": STATUS after the failure"});
+      stop_expect_reg(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR, {where, ": IRQ_STATUS after the failure"});
+      reg_write(REG_IRQ_STATUS, 32'h1F);
+      stop_expect_reg(REG_IRQ_STATUS, 32'd0, {where, ": IRQ_STATUS after the clear"});
+
+      // START after the gap
+      while (cycle < start + 40 + gap) @(negedge clk);
+      reg_write(REG_CMD, CMD_START);
+      stop_expect_reg(REG_STATUS, 32'h0000_0101, {where, ": STATUS after START"});
+      stop_expect_reg(REG_IRQ_STATUS, 32'd0, {where, ": IRQ_STATUS after START"});
+
+      // STOP cancels the armed capture
+      reg_write(REG_CMD, CMD_STOP);
+      stop_expect_reg(REG_STATUS, 32'd0, {where, ": STATUS after STOP"});
+      stop_expect_reg(REG_IRQ_STATUS, cancel_event_present ? CANCEL_EVENT : 32'd0, {where, ": IRQ_STATUS after STOP"});
+    end
+  endtask
+
+  task automatic test_capture_mend();
+    find_cancel_event();
+    mend_stale_done(254, 0, "mend_stale_done_short_loopback");
+    mend_stale_done(255, 1, "mend_stale_done_late_reference");
+    mend_rearm_snapshot(1'b0, "mend_rearm_snapshot_loopback_first");
+    mend_rearm_snapshot(1'b1, "mend_rearm_snapshot_reference_first");
+    mend_rearm_stop();
+    mend_start_after_failure();
+    stop_part_end();
+  endtask
