# ============================================================================
# tb.patch : ECO1 bench runs of a STOP that cancels an armed capture
# ============================================================================
diff --git a/tb/top/dpd_ident_tb.sv b/tb/top/dpd_ident_tb.sv
index e615f0a..8ed230e 100644
--- a/tb/top/dpd_ident_tb.sv
+++ b/tb/top/dpd_ident_tb.sv
@@ -1083,15 +1083,18 @@ module dpd_ident_tb;
         wait_phase(PHASE_CAPTURE, 400, $sformatf("continuous window %0d", k));
         refuse_command($sformatf("continuous window %0d capture, EXPORT", k), CMD_EXPORT, REF_EXPORT);
       end
+      if (auto_export) expect_export(1);
+
+      // Snapshots with the reference five cycles behind the loopback
+      play_capture(2, 7, 1, 0, TRANSFERS, TRANSFERS, 1'b0);
+
+      // A STOP before the snapshot start would cancel the capture, so the
+      // last window is stopped once its snapshot is taken
       if (continuous && k == windows - 1) begin
         reg_write(REG_CMD, CMD_STOP);
         reg_read(REG_STATUS, data);
         if (data[9] !== 1'b1) fail($sformatf("STATUS 0x%08h: STOP_PENDING not set after STOP", data));
       end
-      if (auto_export) expect_export(1);
-
-      // Snapshots with the reference five cycles behind the loopback
-      play_capture(2, 7, 1, 0, TRANSFERS, TRANSFERS, 1'b0);
 
       // Register writes during adaptation
       if (rewrite) begin
@@ -1752,15 +1755,16 @@ module dpd_ident_tb;
     reg_check(REG_PASSES, 32'd2048, "continuous window: PASSES");
     reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
 
-    // With a stop pending, a failed capture ends the loop and keeps the results
+    // A STOP while the capture waits for its snapshot cancels it at once.
+    // The results stay, no event is raised, and a later snapshot is ignored.
     reg_write(REG_CMD, CMD_STOP);
-    reg_check(REG_STATUS, 32'h0000_0301, "STOP during a continuous capture: STATUS");
+    reg_check(REG_STATUS, 32'd0, "STOP during a continuous capture: STATUS");
     play_capture(2, -1, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
-    wait_irq(1500, "continuous mode, no reference, stop pending");
-    reg_check(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR, "stop pending, no reference: IRQ_STATUS");
-    reg_check(REG_STATUS, 32'd0, "stop pending, no reference: STATUS");
-    check_results(32'(model.power), step, mse, "after the failed capture");
-    reg_check(REG_WINDOWS, 32'd1, "after the failed capture: WINDOWS");
+    wait_cycles(300);
+    reg_check(REG_IRQ_STATUS, 32'd0, "cancelled capture: IRQ_STATUS");
+    reg_check(REG_STATUS, 32'd0, "cancelled capture: STATUS");
+    check_results(32'(model.power), step, mse, "after the cancelled capture");
+    reg_check(REG_WINDOWS, 32'd1, "after the cancelled capture: WINDOWS");
     reg_write(REG_IRQ_STATUS, 32'hF);
     reg_write(REG_CTRL, 32'd0);
 
@@ -2187,6 +2191,8 @@ module dpd_ident_tb;
     reg_check(REG_POWER, 32'(pattern_power(0)), "POWER after a random start");
   endtask
 
+  `include "eco1_stop_tests.svh"
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2225,12 +2231,14 @@ module dpd_ident_tb;
   initial begin : run_export
     wait (test_number == 4);
     test_export();
+    test_stop_window_end();
     tests_done++;
   end
 
   initial begin : run_refusals
     wait (test_number == 5);
     test_refusals();
+    test_stop_commands();
     tests_done++;
   end
 
@@ -2243,12 +2251,14 @@ module dpd_ident_tb;
   initial begin : run_capture
     wait (test_number == 7);
     test_capture();
+    test_stop_capture();
     tests_done++;
   end
 
   initial begin : run_resets
     wait (test_number == 8);
     test_resets();
+    test_stop_resets();
     tests_done++;
   end
 
diff --git a/tb/top/eco1_stop_tests.svh b/tb/top/eco1_stop_tests.svh
new file mode 100644
index 0000000..b3cdb7b
--- /dev/null
+++ b/tb/top/eco1_stop_tests.svh
@@ -0,0 +1,774 @@
+// ============================================================================
+// eco1_stop_tests.svh : STOP against armed captures and window ends
+// ============================================================================
+
+  // ==========================================================================
+  // Parts and check counts
+  // ==========================================================================
+  string  stop_part_name   = "";
+  int     stop_part_checks = 0;
+  int     stop_part_errors = 0;
+  longint stop_part_start  = 0;
+  int     stop_checks      = 0;
+
+  function automatic void stop_expect(input bit ok, input string message);
+    stop_checks++;
+    if (!ok) fail(message);
+  endfunction
+
+  task automatic stop_expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    reg_read(address, data);
+    stop_expect(data === expected, $sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address,
+                                             data, expected));
+  endtask
+
+  task automatic stop_part_end();
+    if (stop_part_name == "") return;
+    note($sformatf("part %s: %0d checks, %0d errors, %0d cycles", stop_part_name, stop_checks - stop_part_checks,
+                   errors - stop_part_errors, cycle - stop_part_start));
+    stop_part_name = "";
+    watchdog       = cycle + 2000;
+  endtask
+
+  task automatic stop_part_switch(input string name, input int cycles);
+    stop_part_end();
+    stop_part_name   = name;
+    stop_part_checks = stop_checks;
+    stop_part_errors = errors;
+    stop_part_start  = cycle;
+    watchdog         = cycle + cycles;
+  endtask
+
+  // A part starts idle. A part that failed can leave a capture armed or an
+  // export expected, so a core reset and the receiver's counts start the
+  // next part afresh.
+  task automatic stop_part(input string name, input int cycles);
+    logic [31:0] status;
+    stop_part_switch(name, cycles);
+    wait (capture_served == capture_posted);
+    tex_ready_mode = READY_HIGH;
+    tex_stall_at   = -1;
+    reg_read(REG_STATUS, status);
+    if (status[2:0] != 3'd0 || tex_bursts_started != tex_bursts_allowed) begin
+      note($sformatf("part %s starts with STATUS 0x%08h, %0d exports started of %0d expected: core reset", name,
+                     status, tex_bursts_started, tex_bursts_allowed));
+      pulse_reset(1'b1, 1'b0);
+      tex_bursts_allowed = tex_bursts_started;
+      tex_done_target    = tex_bursts_done;
+    end
+  endtask
+
+  // ==========================================================================
+  // Port timing
+  // ==========================================================================
+  // Cycle n begins at rising clk edge n, the count in cycle. Handshakes are
+  // taken at rising axi_clk edges, which are the odd clk edges, so the
+  // bench's sample points lie in even cycles.
+  longint aw_taken_at    = -1;
+  longint w_taken_at     = -1;
+  longint ar_taken_at    = -1;
+  longint b_taken_at     = -1;
+  longint bvalid_rose_at = -1;
+  bit     bvalid_seen    = 1'b0;
+
+  always @(negedge clk) begin
+    if (axi_clk === 1'b0) begin
+      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_taken_at = cycle + 1;
+      if (s_axi_wvalid && s_axi_wready === 1'b1) w_taken_at = cycle + 1;
+      if (s_axi_arvalid && s_axi_arready === 1'b1) ar_taken_at = cycle + 1;
+      if (s_axi_bready && s_axi_bvalid === 1'b1) b_taken_at = cycle + 1;
+    end
+    if (s_axi_bvalid === 1'b1 && !bvalid_seen) bvalid_rose_at = cycle;
+    bvalid_seen = s_axi_bvalid === 1'b1;
+  end
+
+  // Capture and export pins as the block samples them at each rising edge
+  logic   lpb_sampled      = 1'b0;
+  logic   tex_took         = 1'b0;
+  bit     lpb_sampled_last = 1'b0;
+  bit     tex_valid_last   = 1'b0;
+  int     tex_took_count   = 0;
+  longint pin_rose_at      = -1;
+  longint pin_fell_at      = -1;
+  longint tex_rose_at      = -1;
+  longint tex_last_at      = -1;
+
+  always @(posedge clk) begin
+    lpb_sampled <= lpb_valid;
+    tex_took    <= tex_valid === 1'b1 && tex_ready === 1'b1;
+  end
+
+  // Pin cycles of lpb_valid, the first cycle of each export burst, and the
+  // cycle that begins at the edge taking transfer 31
+  always @(negedge clk) begin
+    if (lpb_sampled && !lpb_sampled_last) pin_rose_at = cycle - 1;
+    if (!lpb_sampled && lpb_sampled_last) pin_fell_at = cycle - 1;
+    lpb_sampled_last = lpb_sampled;
+    if (tex_took) begin
+      tex_took_count++;
+      if (tex_took_count == DELAYS) tex_last_at = cycle;
+    end
+    if (tex_valid === 1'b1 && !tex_valid_last) begin
+      tex_rose_at    = cycle;
+      tex_took_count = 0;
+    end
+    tex_valid_last = tex_valid === 1'b1;
+  end
+
+  // ==========================================================================
+  // Placement
+  // ==========================================================================
+  // An access whose later handshake is taken at edge E is acted on by the
+  // register file in cycle E + 2 and by the sequencer in cycle E + 3, and
+  // BVALID rises at edge E + 4. The write server takes a write posted at the
+  // sample point of cycle c at edge c + 3.
+  localparam int READ_SAMPLE = 2;
+  localparam int STOP_ACTS   = 3;
+  localparam int STOP_POST   = 6;
+
+  // The ports do not show the following cycles, so they were measured on the
+  // RTL: tex_valid rises 9 cycles after the last cycle of PHASE 4, a capture
+  // fails 2 cycles after the first pin cycle with lpb_valid 0 in its
+  // snapshot, and the last cycle of PHASE 5 begins at the edge that takes
+  // transfer 31.
+  localparam int EXPORT_AFTER_ADAPT = 9;
+  localparam int FAIL_AFTER_FALL    = 2;
+
+  longint window_cycles = 0;
+
+  // A caller that is already in the low half of the target cycle, as an
+  // access that has just ended is, posts from there.
+  task automatic wait_sample_point(input longint target);
+    if (target == cycle && clk === 1'b0 && target % 2 == 0) return;
+    if (target <= cycle || target % 2 != 0) begin
+      fail($sformatf("%s: bench cannot reach the sample point of cycle %0d from cycle %0d", stop_part_name,
+                     target, cycle));
+      return;
+    end
+    do @(negedge clk); while (cycle < target);
+  endtask
+
+  task automatic post_stop(input longint acting);
+    wait_sample_point(acting - STOP_POST);
+    post_write(REG_CMD, CMD_STOP, 0, 0, 0, 4'hF);
+  endtask
+
+  // Response of the STOP, with its handshake and BVALID at the stated edges
+  task automatic finish_stop(input longint acting, input string what);
+    logic [1:0] resp;
+    bit         aborted;
+    wait_write(resp, aborted);
+    stop_expect(!aborted && resp === RESP_OKAY, $sformatf("%s: STOP answered %0b", what, resp));
+    stop_expect(aw_taken_at == acting - STOP_ACTS && w_taken_at == acting - STOP_ACTS,
+                $sformatf("%s: STOP taken at edges %0d and %0d, placed for %0d", what, aw_taken_at, w_taken_at,
+                          acting - STOP_ACTS));
+    stop_expect(bvalid_rose_at == acting + 1,
+                $sformatf("%s: BVALID rose at edge %0d, %0d after the handshake", what, bvalid_rose_at,
+                          bvalid_rose_at - aw_taken_at));
+  endtask
+
+  // STATUS read that takes its value in cycle sample, which must be odd
+  task automatic read_status_at(input longint sample, output logic [31:0] status);
+    wait_sample_point(sample - READ_SAMPLE - 3);
+    reg_read(REG_STATUS, status);
+    stop_expect(ar_taken_at == sample - READ_SAMPLE, $sformatf("%s: STATUS read taken at edge %0d, placed for %0d",
+                                                               stop_part_name, ar_taken_at, sample - READ_SAMPLE));
+    stop_expect(!(status[2:0] == 3'd0 && status[9]), $sformatf("%s: STATUS 0x%08h in cycle %0d, PHASE 0 with STOP_PENDING",
+                                                              stop_part_name, status, sample));
+  endtask
+
+  // Snapshot k of the capture patterns on both buses
+  task automatic load_pattern(input int k);
+    for (int t = 0; t < TRANSFERS; t++) begin
+      lpb_words[t] = pattern_word(k, t, 1'b0);
+      ref_words[t] = pattern_word(k, t, 1'b1);
+    end
+  endtask
+
+  // Snapshot whose loopback pin cycle is pin, posted at a falling edge, with
+  // the reference lag cycles behind
+  task automatic launch_snapshot(input longint pin, input int lpb_length, input int lag);
+    int start;
+    start = int'(pin - cycle) - 1;
+    if (start < 0 || capture_served != capture_posted) begin
+      fail($sformatf("%s: bench cannot place a snapshot at cycle %0d from cycle %0d", stop_part_name, pin, cycle));
+      return;
+    end
+    launch_capture(start, start + lag, 1, 0, lpb_length, TRANSFERS, 1'b0);
+  endtask
+
+  // ==========================================================================
+  // Results kept by a cancel
+  // ==========================================================================
+  logic [11:0] kept_address [8];
+  logic [31:0] kept_value   [8];
+  logic [31:0] kept_tap     [8];
+
+  function automatic int kept_tap_index(input int k);
+    return (k * 37 + 3) % TAPS;
+  endfunction
+
+  task automatic keep_results();
+    kept_address = '{REG_POWER, REG_STEP, REG_MSE0, REG_MSE0 + 12'd4, REG_MSE0 + 12'd8, REG_MSE0 + 12'd12,
+                     REG_WINDOWS, REG_REF_OFFSET};
+    foreach (kept_address[k]) reg_read(kept_address[k], kept_value[k]);
+    for (int k = 0; k < 8; k++) tap_read(k % LANES, kept_tap_index(k), kept_tap[k]);
+  endtask
+
+  task automatic expect_results_kept(input string what);
+    logic [31:0] value;
+    foreach (kept_address[k]) stop_expect_reg(kept_address[k], kept_value[k], what);
+    for (int k = 0; k < 8; k++) begin
+      tap_read(k % LANES, kept_tap_index(k), value);
+      stop_expect(value === kept_tap[k], $sformatf("%s: tap lane %0d index %0d reads 0x%08h, expected 0x%08h",
+                                                   what, k % LANES, kept_tap_index(k), value, kept_tap[k]));
+    end
+  endtask
+
+  // IRQ_STATUS holds only the given events, REFUSED is clear, and irq follows
+  task automatic expect_events(input logic [31:0] events, input string what);
+    stop_expect_reg(REG_IRQ_STATUS, events, {what, ": IRQ_STATUS"});
+    stop_expect_reg(REG_REFUSED, 32'd0, {what, ": REFUSED"});
+    stop_expect(irq === (events != 0), $sformatf("%s: irq %b", what, irq));
+  endtask
+
+  task automatic prepare_part(input logic [31:0] control);
+    reg_write(REG_CTRL, control);
+    reg_write(REG_IRQ_ENABLE, 32'hF);
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    reg_write(REG_REFUSED, 32'h3F);
+  endtask
+
+  function automatic string offset_name(input int offset);
+    return (offset < 0) ? "cycle_before" : ((offset == 0) ? "in" : "cycle_after");
+  endfunction
+
+  // ==========================================================================
+  // Armed captures (capture run)
+  // ==========================================================================
+  task automatic stop_armed(input bit continuous);
+    string  what;
+    longint acting;
+    what = continuous ? "stop_armed_continuous" : "stop_armed_single";
+    stop_part(what, 20000);
+    prepare_part(continuous ? CTRL_CONTINUOUS : 32'd0);
+    keep_results();
+    start_window();
+
+    to_sample_point();
+    acting = cycle + 40;
+    post_stop(acting);
+    finish_stop(acting, what);
+    stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS at the response"});
+    expect_events(32'd0, what);
+    expect_results_kept(what);
+
+    // A later snapshot finds no capture armed
+    load_pattern(1);
+    to_sample_point();
+    launch_snapshot(cycle + 4, TRANSFERS, 4);
+    wait (capture_served == capture_posted);
+    wait_cycles(20);
+    stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS after a later snapshot"});
+    expect_events(32'd0, {what, ", later snapshot"});
+    expect_results_kept({what, ", later snapshot"});
+  endtask
+
+  // STOP acted on one cycle before, in, or one cycle after the snapshot start
+  task automatic stop_pin_cycle(input int offset);
+    string       what;
+    longint      acting;
+    longint      pin;
+    logic [31:0] status;
+    what = {"stop_", offset_name(offset), "_snapshot_start"};
+    stop_part(what, 20000);
+
+    // Taps stay as they are, because a window with D 2047 updates none
+    prepare_part(CTRL_CONTINUOUS);
+    reg_write(REG_REF_DELAY, 32'd2047);
+    keep_results();
+    start_window();
+
+    load_pattern(2);
+    to_sample_point();
+    acting = cycle + STOP_POST + 2;
+    pin    = acting - 1 - offset;
+    launch_snapshot(pin, TRANSFERS, 4);
+    post_stop(acting);
+    finish_stop(acting, what);
+    stop_expect(pin_rose_at == pin, $sformatf("%s: pin cycle %0d, placed at %0d", what, pin_rose_at, pin));
+
+    if (offset < 0) begin
+      stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS at the response"});
+      wait (capture_served == capture_posted);
+      wait_cycles(20);
+      stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS after the snapshot"});
+      expect_events(32'd0, what);
+      expect_results_kept(what);
+    end else begin
+      stop_expect_reg(REG_STATUS, 32'h0000_0301, {what, ": STATUS at the response"});
+      wait_phase(PHASE_ADAPT, 3000, what);
+      stop_expect_reg(REG_STATUS, 32'h0000_0304, {what, ": STATUS in adaptation"});
+      stop_expect_reg(REG_POWER, 32'(pattern_power(2)), {what, ": POWER"});
+      stop_expect_reg(REG_REF_OFFSET, 32'd4, {what, ": REF_OFFSET"});
+      expect_events(32'd0, what);
+      pulse_reset(1'b1, 1'b0);
+      stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS after the abort"});
+    end
+  endtask
+
+  // STOP one cycle before, in, or one cycle after the cycle of a failed
+  // capture in continuous mode
+  task automatic stop_failed_capture(input int offset);
+    string  what;
+    longint acting;
+    longint pin;
+    what = {"stop_", offset_name(offset), "_failed_capture"};
+    stop_part(what, 20000);
+    prepare_part(CTRL_CONTINUOUS);
+    keep_results();
+    start_window();
+
+    // lpb_valid falls after 200 transfers
+    load_pattern(3);
+    to_sample_point();
+    acting = cycle + 300;
+    pin    = acting - offset - FAIL_AFTER_FALL - 200;
+    launch_snapshot(pin, 200, 4);
+    post_stop(acting);
+    finish_stop(acting, what);
+    stop_expect(pin_fell_at == pin + 200, $sformatf("%s: lpb_valid fell in pin cycle %0d, placed at %0d", what,
+                                                    pin_fell_at, pin + 200));
+    stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS at the response"});
+    expect_events(IRQ_CAPTURE_ERROR, what);
+
+    // The reference snapshot had started, so REF_OFFSET is the failed capture's
+    kept_value[7] = 32'd4;
+    expect_results_kept(what);
+
+    // No further window
+    load_pattern(4);
+    to_sample_point();
+    launch_snapshot(cycle + 4, TRANSFERS, 4);
+    wait (capture_served == capture_posted);
+    wait_cycles(20);
+    stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS after a later snapshot"});
+    expect_events(IRQ_CAPTURE_ERROR, {what, ", later snapshot"});
+    expect_results_kept({what, ", later snapshot"});
+  endtask
+
+  // ==========================================================================
+  // STATUS across ends with a stop pending (capture run)
+  // ==========================================================================
+  // Reads take their value in odd cycles, eight cycles apart. Four trains
+  // started two cycles apart read every odd cycle around the end, and ends
+  // that can be moved by a cycle are also read with the other parity.
+  localparam int READ_TRAIN = 4;
+
+  task automatic read_train(input longint end_cycle, input int start, input logic [31:0] busy,
+                            input string what);
+    logic [31:0] status;
+    longint      sample;
+    for (int k = 0; k < READ_TRAIN; k++) begin
+      sample = end_cycle - 13 + start + 8 * k;
+      if (sample % 2 == 0) sample++;
+      read_status_at(sample, status);
+      stop_expect(status === ((sample < end_cycle) ? busy : 32'd0),
+                  $sformatf("%s: STATUS 0x%08h in cycle %0d, %0d from the first idle cycle", what, status,
+                            sample, sample - end_cycle));
+    end
+  endtask
+
+  task automatic stop_reads_clear();
+    longint acting;
+    stop_part("stop_status_clear_end", 20000);
+    prepare_part(32'd0);
+    for (int start = 0; start < 8; start += 2) begin
+      to_sample_point();
+      acting = cycle + STOP_POST + 2;
+      wait_sample_point(acting - STOP_POST);
+      reg_write(REG_CMD, CMD_CLEAR);
+      reg_write(REG_CMD, CMD_STOP);
+      read_train(acting + 41, start, 32'h0000_0306, "clear");
+    end
+    expect_events(32'd0, "clear");
+  endtask
+
+  task automatic stop_reads_export();
+    longint first;
+    longint end_cycle;
+    stop_part("stop_status_export_end", 20000);
+    prepare_part(32'd0);
+    clear_taps();
+    write_probe_taps();
+    model.clear_taps();
+    model.w[0][0]   = 32'h0001_1111;
+    model.w[1][77]  = 32'hFFFE_2222;
+    model.w[2][127] = 32'h0003_3333;
+    model.w[3][64]  = 32'hFFFC_4444;
+    model_export();
+    for (int parity = 0; parity < 2; parity++) begin
+      for (int start = 0; start < 8; start += 2) begin
+        tex_ready_mode = READY_LOW;
+        expect_export(1);
+        to_sample_point();
+        first = cycle;
+        reg_write(REG_CMD, CMD_EXPORT);
+        reg_write(REG_CMD, CMD_STOP);
+        while (tex_rose_at < first) @(negedge clk);
+
+        // Transfer 0 is taken at edge release + 1, transfer 31 at release + 32
+        end_cycle = cycle + 2 + 33;
+        if (end_cycle % 2 != parity) end_cycle++;
+        while (cycle < end_cycle - 34) @(negedge clk);
+        @(posedge clk);
+        tex_ready_mode = READY_HIGH;
+        read_train(end_cycle, start, 32'h0000_0305, $sformatf("export, end in an %s cycle",
+                                                              parity ? "odd" : "even"));
+        stop_expect(tex_last_at == end_cycle - 1, $sformatf("transfer 31 taken at edge %0d, placed for %0d",
+                                                            tex_last_at, end_cycle - 1));
+        wait_export_done(200, "export with a stop pending");
+        reg_write(REG_IRQ_STATUS, IRQ_EXPORT_DONE);
+      end
+    end
+    expect_events(32'd0, "export");
+  endtask
+
+  task automatic stop_reads_failed();
+    longint pin;
+    longint acting;
+    longint end_cycle;
+    stop_part("stop_status_failed_end", 30000);
+    prepare_part(CTRL_CONTINUOUS);
+    load_pattern(5);
+    for (int parity = 0; parity < 2; parity++) begin
+      for (int start = 0; start < 8; start += 2) begin
+        start_window();
+        to_sample_point();
+        pin       = cycle + 4 + parity;
+        acting    = cycle + 20;
+        end_cycle = pin + 200 + FAIL_AFTER_FALL + 1;
+        launch_snapshot(pin, 200, 4);
+        post_stop(acting);
+        finish_stop(acting, "STOP after the snapshot start");
+        read_train(end_cycle, start, 32'h0000_0301, $sformatf("failed capture, end in an %s cycle",
+                                                              (end_cycle % 2) ? "odd" : "even"));
+        wait (capture_served == capture_posted);
+        reg_write(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR);
+      end
+    end
+    stop_expect_reg(REG_STATUS, 32'd0, "failed capture: STATUS at the end");
+  endtask
+
+  task automatic test_stop_capture();
+    stop_armed(1'b0);
+    stop_armed(1'b1);
+    for (int offset = -1; offset <= 1; offset++) stop_pin_cycle(offset);
+    for (int offset = -1; offset <= 1; offset++) stop_failed_capture(offset);
+    stop_reads_clear();
+    stop_reads_export();
+    stop_reads_failed();
+    stop_part_end();
+  endtask
+
+  // ==========================================================================
+  // Window ends (export run)
+  // ==========================================================================
+  // Every window starts from cleared taps on snapshot 6 with the same MU and
+  // D, so all give the model's results and take equally long. The first
+  // window's export measures the cycles from the pin cycle to the last
+  // cycle of PHASE 4, which place the STOPs of the later windows.
+  localparam logic [31:0] STOP_MU    = 32'h0000_2000;
+  localparam logic [31:0] STOP_DELAY = 32'd24;
+
+  logic [31:0] windows_before = '0;
+
+  task automatic start_stop_window(input logic [31:0] control, input int last_parity, output longint pin);
+    clear_taps();
+    prepare_part(control);
+    reg_write(REG_MU, STOP_MU);
+    reg_write(REG_REF_DELAY, STOP_DELAY);
+    reg_read(REG_WINDOWS, windows_before);
+    load_pattern(6);
+    start_window();
+    to_sample_point();
+    pin = cycle + 4;
+    if (window_cycles > 0 && (pin + window_cycles) % 2 != last_parity) pin++;
+    launch_snapshot(pin, TRANSFERS, 4);
+  endtask
+
+  task automatic expect_window(input logic [31:0] events, input string what);
+    stop_expect_reg(REG_IRQ_STATUS, events, {what, ": IRQ_STATUS"});
+    stop_expect_reg(REG_WINDOWS, windows_before + 32'd1, {what, ": WINDOWS"});
+    stop_expect_reg(REG_POWER, 32'(model.power), {what, ": POWER"});
+    stop_expect_reg(REG_STEP, {11'd0, model.shift[4:0], model.mant[15:0]}, {what, ": STEP"});
+    for (int l = 0; l < LANES; l++) begin
+      stop_expect_reg(REG_MSE0 + 12'(4 * l), model.mse[l][31:0], $sformatf("%s: MSE%0d", what, l));
+    end
+    stop_expect_reg(REG_REF_OFFSET, 32'd4, {what, ": REF_OFFSET"});
+  endtask
+
+  // No further window or export follows
+  task automatic expect_no_window(input string what);
+    int bursts;
+    bursts = tex_bursts_started;
+    wait_cycles(400);
+    stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS after the window"});
+    stop_expect(tex_bursts_started == bursts && tex_valid !== 1'b1, {what, ": export after the window"});
+  endtask
+
+  task automatic wait_export_start(input longint after, input string what);
+    while (tex_rose_at < after) begin
+      if (cycle - after > 100000) begin
+        fail({what, ": no export"});
+        return;
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // STOP one cycle before, in, or one cycle after the last cycle of an
+  // automatic export in continuous mode, placed by holding transfer 0
+  task automatic stop_export_window(input int offset);
+    string  what;
+    longint pin;
+    longint release_edge;
+    longint acting;
+    longint adapt_last;
+    what = {"stop_", offset_name(offset), "_export_done"};
+    stop_part(what, 120000);
+    model_export();
+    tex_ready_mode = READY_LOW;
+    expect_export(1);
+    start_stop_window(CTRL_CONTINUOUS | CTRL_AUTO_EXPORT, 0, pin);
+
+    wait_export_start(pin, what);
+    adapt_last = tex_rose_at - EXPORT_AFTER_ADAPT;
+    if (window_cycles == 0) begin
+      window_cycles = adapt_last - pin;
+      note($sformatf("%s: last cycle of PHASE 4 is %0d cycles after the pin cycle", what, window_cycles));
+    end
+    stop_expect(adapt_last - pin == window_cycles,
+                $sformatf("%s: export began %0d cycles after the pin cycle, expected %0d", what,
+                          tex_rose_at - pin, window_cycles + EXPORT_AFTER_ADAPT));
+
+    release_edge = cycle + 2;
+    if ((release_edge + 32 + offset) % 2 != 0) release_edge++;
+    acting = release_edge + 32 + offset;
+    while (cycle < release_edge - 1) @(negedge clk);
+    @(posedge clk);
+    tex_ready_mode = READY_HIGH;
+    post_stop(acting);
+    finish_stop(acting, what);
+    stop_expect(tex_last_at == release_edge + 32, $sformatf("%s: transfer 31 taken at edge %0d, placed for %0d",
+                                                            what, tex_last_at, release_edge + 32));
+    stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS at the response"});
+    wait_export_done(200, what);
+    expect_window(IRQ_WINDOW_DONE | IRQ_EXPORT_DONE, what);
+    expect_no_window(what);
+  endtask
+
+  // STOP one cycle before, in, or one cycle after the last cycle of PHASE 4
+  // in continuous mode, and in that cycle with AUTO_EXPORT
+  task automatic stop_adapt_window(input int offset, input bit auto_export);
+    string  what;
+    longint pin;
+    longint acting;
+    longint adapt_last;
+    what = {"stop_", offset_name(offset), "_adapt_done", auto_export ? "_auto_export" : ""};
+    stop_part(what, 120000);
+    if (window_cycles == 0) begin
+      fail({what, ": window length not measured"});
+      return;
+    end
+    if (auto_export) begin
+      model_export();
+      expect_export(1);
+    end
+    start_stop_window(CTRL_CONTINUOUS | (auto_export ? CTRL_AUTO_EXPORT : 32'd0), (offset < 0) ? -offset : offset,
+                      pin);
+    adapt_last = pin + window_cycles;
+    acting     = adapt_last + offset;
+    post_stop(acting);
+    finish_stop(acting, what);
+    if (auto_export) begin
+      stop_expect_reg(REG_STATUS, 32'h0000_0305, {what, ": STATUS at the response"});
+      wait_export_done(500, what);
+      stop_expect(tex_rose_at == adapt_last + EXPORT_AFTER_ADAPT,
+                  $sformatf("%s: export began in cycle %0d, expected %0d", what, tex_rose_at,
+                            adapt_last + EXPORT_AFTER_ADAPT));
+      wait_phase(PHASE_IDLE, 100, what);
+      expect_window(IRQ_WINDOW_DONE | IRQ_EXPORT_DONE, what);
+    end else begin
+      stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS at the response"});
+      expect_window(IRQ_WINDOW_DONE, what);
+    end
+    expect_no_window(what);
+  endtask
+
+  // STOP after the snapshot start, then STATUS read across the window's end
+  task automatic stop_after_start();
+    longint      pin;
+    longint      acting;
+    longint      adapt_last;
+    stop_part("stop_during_capture", 120000);
+    if (window_cycles == 0) begin
+      fail("window length not measured");
+      return;
+    end
+    start_stop_window(CTRL_CONTINUOUS, 0, pin);
+    adapt_last = pin + window_cycles;
+    acting     = pin + 100 + (pin % 2);
+    post_stop(acting);
+    finish_stop(acting, "STOP after the snapshot start");
+    stop_expect_reg(REG_STATUS, 32'h0000_0301, "STATUS at the response");
+
+    stop_part_switch("stop_status_window_end", 120000);
+    read_train(adapt_last + 1, 4, 32'h0000_0304, "window end");
+    expect_window(IRQ_WINDOW_DONE, "window with a stop pending");
+    expect_no_window("window with a stop pending");
+  endtask
+
+  task automatic test_stop_window_end();
+    load_pattern(6);
+    model.load(lpb_words, ref_words);
+    model.clear_taps();
+    model.adapt(int'(STOP_MU), int'(STOP_DELAY), WINDOW);
+    for (int offset = -1; offset <= 1; offset++) stop_export_window(offset);
+    stop_adapt_window(0, 1'b1);
+    for (int offset = -1; offset <= 1; offset++) stop_adapt_window(offset, 1'b0);
+    stop_after_start();
+    stop_part_end();
+  endtask
+
+  // ==========================================================================
+  // Commands straight after the response (refusals run)
+  // ==========================================================================
+  task automatic stop_then_command(input logic [31:0] command, input string name);
+    string       what;
+    longint      acting;
+    logic [1:0]  resp;
+    bit          aborted;
+    logic [31:0] value;
+    longint      response_edge;
+    what = {"stop_then_", name};
+    stop_part(what, 20000);
+    prepare_part(CTRL_CONTINUOUS);
+    if (command == CMD_EXPORT) begin
+      model_export();
+      expect_export(1);
+    end
+    start_window();
+
+    to_sample_point();
+    acting = cycle + STOP_POST + 2;
+    post_stop(acting);
+    finish_stop(acting, what);
+
+    // The monitor may record the response after the write server has seen
+    // it, so the edge is read a quarter period later, still before the next
+    // drive point
+    #(period_ns / 4.0);
+    response_edge = b_taken_at;
+    post_write(REG_CMD, command, 0, 0, 0, 4'hF);
+    wait_write(resp, aborted);
+    stop_expect(aw_taken_at == response_edge + 2 && w_taken_at == response_edge + 2,
+                $sformatf("%s: command taken at edge %0d, the STOP's response at %0d", what, aw_taken_at,
+                          response_edge));
+    stop_expect(!aborted && resp === RESP_OKAY, $sformatf("%s: command answered %0b", what, resp));
+
+    case (command)
+      CMD_START: begin
+        stop_expect_reg(REG_STATUS, 32'h0000_0101, {what, ": STATUS"});
+        expect_events(32'd0, what);
+        reg_write(REG_CMD, CMD_STOP);
+        stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS after a second STOP"});
+      end
+      CMD_EXPORT: begin
+        wait_export_done(500, what);
+        stop_expect_reg(REG_STATUS, 32'd0, {what, ": STATUS"});
+        expect_events(IRQ_EXPORT_DONE, what);
+      end
+      default: begin
+        stop_expect_reg(REG_STATUS, 32'h0000_0106, {what, ": STATUS"});
+        wait_phase(PHASE_IDLE, 200, what);
+        expect_events(32'd0, what);
+        for (int k = 0; k < 8; k++) begin
+          tap_read(k % LANES, kept_tap_index(k), value);
+          stop_expect(value === 32'd0, $sformatf("%s: tap lane %0d index %0d reads 0x%08h after the clear", what,
+                                                 k % LANES, kept_tap_index(k), value));
+        end
+      end
+    endcase
+  endtask
+
+  task automatic test_stop_commands();
+    clear_taps();
+    write_probe_taps();
+    model.clear_taps();
+    model.w[0][0]   = 32'h0001_1111;
+    model.w[1][77]  = 32'hFFFE_2222;
+    model.w[2][127] = 32'h0003_3333;
+    model.w[3][64]  = 32'hFFFC_4444;
+    stop_then_command(CMD_START, "start");
+    stop_then_command(CMD_EXPORT, "export");
+    stop_then_command(CMD_CLEAR, "clear");
+    stop_part_end();
+  endtask
+
+  // ==========================================================================
+  // Resets during the cancel (resets run)
+  // ==========================================================================
+  // Each reset alone, asserted a quarter period after an edge from two
+  // cycles before to two cycles after the STOP's acting cycle. A register
+  // reset drops the write; the STOP took effect only if the clk side acted
+  // on it first, so PHASE is 0 or the capture is still armed.
+  task automatic stop_reset(input bit core);
+    string       what;
+    string       where;
+    longint      acting;
+    logic [1:0]  resp;
+    bit          aborted;
+    logic [31:0] status;
+    what = core ? "stop_core_reset" : "stop_register_reset";
+    stop_part(what, 20000);
+    for (int offset = -2; offset <= 2; offset++) begin
+      where = $sformatf("%s %0d cycles from the acting cycle", what, offset);
+      prepare_part(CTRL_CONTINUOUS);
+      start_window();
+      to_sample_point();
+      acting = cycle + STOP_POST + 2;
+      post_stop(acting);
+      while (cycle < acting + offset - 1) @(negedge clk);
+      pulse_reset(core, !core);
+      wait_write(resp, aborted);
+
+      // The first access after the reset
+      reg_read(REG_ID, status);
+      stop_expect(status === ID_VALUE, $sformatf("%s: first read returns 0x%08h", where, status));
+      reg_read(REG_STATUS, status);
+      if (core) begin
+        stop_expect(!aborted && (resp === RESP_OKAY || resp === RESP_SLVERR),
+                    $sformatf("%s: STOP answered %0b", where, resp));
+        stop_expect(status === 32'd0, $sformatf("%s: STATUS 0x%08h", where, status));
+        stop_expect_reg(REG_CTRL, 32'd0, {where, ": CTRL"});
+      end else begin
+        stop_expect(aborted, $sformatf("%s: STOP answered across the register reset", where));
+        stop_expect(status === 32'd0 || status === 32'h0000_0101, $sformatf("%s: STATUS 0x%08h", where, status));
+        stop_expect_reg(REG_CTRL, CTRL_CONTINUOUS, {where, ": CTRL"});
+        if (status !== 32'd0) begin
+          reg_write(REG_CMD, CMD_STOP);
+          stop_expect_reg(REG_STATUS, 32'd0, {where, ": STATUS after a second STOP"});
+        end
+      end
+      stop_expect_reg(REG_IRQ_STATUS, 32'd0, {where, ": IRQ_STATUS"});
+      stop_expect_reg(REG_REFUSED, 32'd0, {where, ": REFUSED"});
+    end
+  endtask
+
+  task automatic test_stop_resets();
+    stop_reset(1'b1);
+    stop_reset(1'b0);
+    stop_part_end();
+  endtask
