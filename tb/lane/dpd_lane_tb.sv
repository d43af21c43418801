// ============================================================================
// dpd_lane_tb.sv : self-checking testbench of the lane partition
// ============================================================================
module dpd_lane_tb;

  // ==========================================================================
  // Lane rules
  // ==========================================================================
  localparam int GROUPS          = 32;
  localparam int TAPS            = 128;
  localparam int BEATS           = 33;
  localparam int PASS_CYCLES     = 44;
  localparam int MAX_PASSES      = 2048;
  localparam int REF_WORDS       = 256;
  localparam int DELAYS          = 32;
  localparam int START_LEAD      = 2;
  localparam int READ_LATENCY    = 4;
  localparam int WRITE_TO_READ   = 4;
  localparam int CLEAR_CYCLES    = 40;
  localparam int RESET_CYCLES    = 16;
  localparam logic [22:0] TAP_MAX = 23'h3FFFFF;
  localparam logic [22:0] TAP_MIN = 23'h400001;

  // Bench limits. Errors come in pass order with no stated latency, so each
  // one is allowed up to one pass period after the last beat of its pass.
  localparam int ERROR_WINDOW    = PASS_CYCLES;
  localparam int RESET_SETTLE    = 2;
  localparam int MAX_FAILURES    = 8;
  localparam int WATCHDOG_CYCLES = 500000;

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================
  logic    clk;
  real     period_ns;
  longint  cycle;

  initial begin
    clk       = 1'b0;
    cycle     = 0;
    period_ns = 0.9846;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        smp_valid;
  logic        smp_first;
  logic [31:0] smp_data;
  logic        ctl_start;
  logic        ctl_clear;
  logic [15:0] ctl_step_mant;
  logic [4:0]  ctl_step_shift;
  logic [10:0] ctl_ref_delay;
  logic        ref_wen;
  logic [7:0]  ref_addr;
  logic [63:0] ref_wdata;
  logic        tap_rd_req;
  logic [4:0]  tap_rd_group;
  logic        tap_rd_valid;
  logic [91:0] tap_rd_data;
  logic        tap_wr_en;
  logic [6:0]  tap_wr_index;
  logic [22:0] tap_wr_data;
  logic        err_valid;
  logic [11:0] err_data;

  dpd_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data),
    .ctl_start      (ctl_start),
    .ctl_clear      (ctl_clear),
    .ctl_step_mant  (ctl_step_mant),
    .ctl_step_shift (ctl_step_shift),
    .ctl_ref_delay  (ctl_ref_delay),
    .ref_wen        (ref_wen),
    .ref_addr       (ref_addr),
    .ref_wdata      (ref_wdata),
    .tap_rd_req     (tap_rd_req),
    .tap_rd_group   (tap_rd_group),
    .tap_rd_valid   (tap_rd_valid),
    .tap_rd_data    (tap_rd_data),
    .tap_wr_en      (tap_wr_en),
    .tap_wr_index   (tap_wr_index),
    .tap_wr_data    (tap_wr_data),
    .err_valid      (err_valid),
    .err_data       (err_data)
  );

  // ==========================================================================
  // Run state and failure report
  // ==========================================================================
  string test_name;
  string case_name;
  string case_root;
  int    failures;

  task automatic finish_run();
    if (failures == 0) begin
      $display("test %s, case %s: %0d cycles, no failure", test_name, case_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s case=%s: %0d failures", test_name, case_name, failures);
      $error("lane bench failed");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL test=%s case=%s cycle %0d: %s", test_name, case_name, cycle, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL test=%s case=%s: run stopped after %0d failures", test_name, case_name, failures);
      $error("lane bench failed");
      $finish;
    end
  endfunction

  // Bench faults end the run at once, because every later check would rest on them
  function automatic void bench_fault(string message);
    $display("BENCH FAIL test=%s case=%s: %s", test_name, case_name, message);
    $error("lane bench fault");
    $finish;
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // ==========================================================================
  // Case data
  // ==========================================================================
  // Every array is filled with a code wider than its data before it is read,
  // so a missing, short or long file shows up as a leftover or an overwritten
  // marker.
  localparam logic [35:0] WORD_MARK = {4'hF, 32'h0};
  localparam logic [67:0] REF_MARK  = {4'hF, 64'h0};
  localparam logic [23:0] TAP_MARK  = {1'b1, 23'h0};
  localparam logic [15:0] ERR_MARK  = {4'hF, 12'h0};

  logic [35:0] cfg_lines        [0:5];
  logic [35:0] sample_lines     [0:MAX_PASSES];
  logic [67:0] ref_lines        [0:REF_WORDS-1];
  logic [23:0] taps_init_lines  [0:TAPS-1];
  logic [15:0] error_lines      [0:MAX_PASSES];
  logic [23:0] taps_final_lines [0:TAPS-1];

  int passes;
  int ref_delay;
  int step_mant;
  int step_shift;
  int first_error_pass;
  int error_total;

  function automatic string case_file(string name);
    return {case_root, "/", case_name, "/", name};
  endfunction

  function automatic void check_taps(string name, ref logic [23:0] lines [0:TAPS-1]);
    for (int index = 0; index < TAPS; index++) begin
      if (lines[index][23]) begin
        bench_fault($sformatf("%s: line %0d missing or wider than 23 bits", case_file(name), index));
      end
      if (lines[index][22:0] == 23'h400000) begin
        bench_fault($sformatf("%s: line %0d holds the code -2^22", case_file(name), index));
      end
    end
  endfunction

  task automatic load_case();
    foreach (cfg_lines[line])        cfg_lines[line]        = WORD_MARK;
    foreach (sample_lines[line])     sample_lines[line]     = WORD_MARK;
    foreach (ref_lines[line])        ref_lines[line]        = REF_MARK;
    foreach (taps_init_lines[line])  taps_init_lines[line]  = TAP_MARK;
    foreach (error_lines[line])      error_lines[line]      = ERR_MARK;
    foreach (taps_final_lines[line]) taps_final_lines[line] = TAP_MARK;

    $readmemh(case_file("cfg.hex"), cfg_lines);
    $readmemh(case_file("x.hex"), sample_lines);
    $readmemh(case_file("ref.hex"), ref_lines);
    $readmemh(case_file("taps_init.hex"), taps_init_lines);
    $readmemh(case_file("err.hex"), error_lines);
    $readmemh(case_file("taps_final.hex"), taps_final_lines);

    // Configuration
    foreach (cfg_lines[line]) begin
      if (cfg_lines[line][35:32] != 4'h0) begin
        bench_fault($sformatf("%s: line %0d missing", case_file("cfg.hex"), line));
      end
    end
    passes     = int'(cfg_lines[0][31:0]);
    ref_delay  = int'(cfg_lines[1][31:0]);
    step_mant  = int'(cfg_lines[2][31:0]);
    step_shift = int'(cfg_lines[3][31:0]);
    if (passes < 1 || passes > MAX_PASSES || ref_delay > MAX_PASSES - 1 || step_mant > 16'hFFFF || step_shift > 31) begin
      bench_fault($sformatf("%s: passes %0d, D %0d, mant 0x%0h, shift %0d out of range",
                            case_file("cfg.hex"), passes, ref_delay, step_mant, step_shift));
    end
    first_error_pass = (ref_delay > DELAYS - 1) ? ref_delay : DELAYS - 1;
    error_total      = (passes > first_error_pass) ? passes - first_error_pass : 0;

    // Line counts
    for (int line = 0; line < passes; line++) begin
      if (sample_lines[line][35:32] != 4'h0) begin
        bench_fault($sformatf("%s: line %0d missing", case_file("x.hex"), line));
      end
    end
    if (sample_lines[passes] != WORD_MARK) begin
      bench_fault($sformatf("%s: more than %0d lines", case_file("x.hex"), passes));
    end
    foreach (ref_lines[line]) begin
      if (ref_lines[line][67:64] != 4'h0) begin
        bench_fault($sformatf("%s: line %0d missing", case_file("ref.hex"), line));
      end
    end
    for (int line = 0; line < error_total; line++) begin
      if (error_lines[line][15:12] != 4'h0) begin
        bench_fault($sformatf("%s: line %0d missing", case_file("err.hex"), line));
      end
    end
    if (error_lines[error_total] != ERR_MARK) begin
      bench_fault($sformatf("%s: more than %0d lines (passes %0d, first statistics pass %0d)",
                            case_file("err.hex"), error_total, passes, first_error_pass));
    end
    check_taps("taps_init.hex", taps_init_lines);
    check_taps("taps_final.hex", taps_final_lines);

    $display("case %s: %0d passes, D %0d, mant 0x%04h, shift %0d, %0d errors",
             case_name, passes, ref_delay, step_mant, step_shift, error_total);
  endtask

  // ==========================================================================
  // Expected outputs
  // ==========================================================================
  typedef struct {
    longint      due;
    int          group;
    logic [91:0] data;
  } tap_read_t;

  tap_read_t   tap_reads [$];
  logic [22:0] tap_image [0:TAPS-1];
  bit          tap_known [0:TAPS-1];
  longint      group_written [0:GROUPS-1];
  longint      group_read    [0:GROUPS-1];

  bit          judging;
  longint      settle_until;
  bit          window_open;
  int          errors_seen;
  int          passes_sent;
  longint      last_beat [0:MAX_PASSES-1];

  function automatic logic [91:0] image_group(int group);
    return {tap_image[4*group+3], tap_image[4*group+2], tap_image[4*group+1], tap_image[4*group]};
  endfunction

  function automatic string group_difference(logic [91:0] expected, logic [91:0] got);
    string text;
    text = "";
    for (int input_index = 0; input_index < 4; input_index++) begin
      if (got[23*input_index +: 23] !== expected[23*input_index +: 23]) begin
        text = {text, $sformatf(" w[%0d]: expected 0x%06h got 0x%06h", input_index,
                                expected[23*input_index +: 23], got[23*input_index +: 23])};
      end
    end
    return text;
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  // Outputs are sampled on the falling edge. From the first reset on they are
  // judged in every cycle, except in the two cycles after rst_n falls, which
  // still show the pin and output registers of the traffic before it.
  always @(negedge clk) begin
    if (judging && cycle > settle_until) begin

      // Tap read port
      if ($isunknown(tap_rd_valid)) begin
        fail("tap_rd_valid is unknown");
      end else if (tap_rd_valid) begin
        if (tap_reads.size() == 0) begin
          fail("tap_rd_valid without a read request 4 cycles before");
        end else if (tap_reads[0].due != cycle) begin
          fail($sformatf("tap_rd_valid early: the next read (group %0d) is due at cycle %0d",
                         tap_reads[0].group, tap_reads[0].due));
        end else begin
          if (tap_rd_data !== tap_reads[0].data) begin
            fail($sformatf("tap read of group %0d: expected 0x%023h got 0x%023h:%s", tap_reads[0].group,
                           tap_reads[0].data, tap_rd_data, group_difference(tap_reads[0].data, tap_rd_data)));
          end
          void'(tap_reads.pop_front());
        end
      end else if (tap_reads.size() != 0 && tap_reads[0].due <= cycle) begin
        fail($sformatf("tap read of group %0d: no tap_rd_valid at cycle %0d, 4 cycles after the request",
                       tap_reads[0].group, tap_reads[0].due));
        void'(tap_reads.pop_front());
      end

      // Error output
      if ($isunknown(err_valid)) begin
        fail("err_valid is unknown");
      end else if (err_valid) begin
        if (!window_open) begin
          fail($sformatf("err_valid outside a window (err_data 0x%03h)", err_data));
        end else if (errors_seen >= error_total) begin
          fail($sformatf("err_valid after all %0d errors of the window (err_data 0x%03h)", error_total, err_data));
        end else if (first_error_pass + errors_seen >= passes_sent || cycle <= last_beat[first_error_pass + errors_seen]) begin
          fail($sformatf("error %0d (pass %0d) before the last beat of its pass (err_data 0x%03h)",
                         errors_seen, first_error_pass + errors_seen, err_data));
          errors_seen++;
        end else begin
          if (err_data !== error_lines[errors_seen][11:0]) begin
            fail($sformatf("error %0d (pass %0d): expected 0x%03h got 0x%03h", errors_seen,
                           first_error_pass + errors_seen, error_lines[errors_seen][11:0], err_data));
          end
          errors_seen++;
        end
      end else if (window_open && errors_seen < error_total && first_error_pass + errors_seen < passes_sent) begin
        if (cycle > last_beat[first_error_pass + errors_seen] + ERROR_WINDOW) begin
          fail($sformatf("error %0d (pass %0d) missing: no err_valid within %0d cycles of the pass's last beat",
                         errors_seen, first_error_pass + errors_seen, ERROR_WINDOW));
          errors_seen++;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change on the falling edge. Data inputs carry random values in
  // every cycle in which their strobe is low, since the lane must ignore them.
  task automatic next_cycle();
    @(negedge clk);
    smp_valid    = 1'b0;
    smp_first    = 1'b0;
    smp_data     = $urandom();
    ctl_start    = 1'b0;
    ctl_clear    = 1'b0;
    ref_wen      = 1'b0;
    ref_addr     = 8'($urandom());
    ref_wdata    = {$urandom(), $urandom()};
    tap_rd_req   = 1'b0;
    tap_rd_group = 5'($urandom());
    tap_wr_en    = 1'b0;
    tap_wr_index = 7'($urandom());
    tap_wr_data  = 23'($urandom());
  endtask

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic randomize_controls();
    ctl_step_mant  = 16'($urandom());
    ctl_step_shift = 5'($urandom());
    ctl_ref_delay  = 11'($urandom());
  endtask

  // Reset. Cycles are counted at the pins: rst_n is low in the cycle in which
  // it falls and in the 15 after it, and the cycle after those is the first
  // one out of reset.
  function automatic void reset_falls();
    rst_n        = 1'b0;
    judging      = 1'b1;
    settle_until = cycle + RESET_SETTLE;
    window_open  = 1'b0;
    tap_reads.delete();
  endfunction

  task automatic hold_reset();
    next_cycle();
    reset_falls();
    idle(RESET_CYCLES - 1);
  endtask

  task automatic reset_lane();
    hold_reset();
    next_cycle();
    rst_n = 1'b1;
  endtask

  // Tap port, driven in the current cycle. The bench writes no group within
  // 4 cycles of a read of it, because the order of the two is not specified.
  function automatic void issue_write(int index, logic [22:0] value);
    if (cycle - group_read[index/4] < READ_LATENCY) begin
      bench_fault($sformatf("write of group %0d only %0d cycles after its read", index/4, cycle - group_read[index/4]));
    end
    tap_wr_en              = 1'b1;
    tap_wr_index           = 7'(index);
    tap_wr_data            = value;
    tap_image[index]       = value;
    tap_known[index]       = 1'b1;
    group_written[index/4] = cycle;
  endfunction

  function automatic void issue_read(int group);
    tap_read_t read;
    for (int input_index = 0; input_index < 4; input_index++) begin
      if (!tap_known[4*group+input_index]) begin
        bench_fault($sformatf("read of group %0d, whose taps the bench does not know", group));
      end
    end
    if (cycle - group_written[group] < WRITE_TO_READ) begin
      bench_fault($sformatf("read of group %0d only %0d cycles after its write", group, cycle - group_written[group]));
    end
    tap_rd_req          = 1'b1;
    tap_rd_group        = 5'(group);
    group_read[group]   = cycle;
    read.due     = cycle + READ_LATENCY;
    read.group   = group;
    read.data    = image_group(group);
    tap_reads.push_back(read);
  endfunction

  task automatic write_tap(int index, logic [22:0] value);
    while (cycle + 1 - group_read[index/4] < READ_LATENCY) next_cycle();
    next_cycle();
    issue_write(index, value);
  endtask

  task automatic read_group(int group);
    next_cycle();
    issue_read(group);
  endtask

  task automatic read_all_groups();
    for (int group = 0; group < GROUPS; group++) begin
      read_group(group);
    end
  endtask

  task automatic wait_reads();
    while (tap_reads.size() != 0) next_cycle();
  endtask

  function automatic void issue_clear();
    ctl_clear = 1'b1;
    for (int index = 0; index < TAPS; index++) begin
      tap_image[index] = '0;
      tap_known[index] = 1'b1;
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_written[group] = cycle + CLEAR_CYCLES - WRITE_TO_READ;
    end
  endfunction

  task automatic clear_taps();
    next_cycle();
    issue_clear();
  endtask

  function automatic void forget_taps();
    for (int index = 0; index < TAPS; index++) begin
      tap_known[index] = 1'b0;
    end
  endfunction

  // Case memories, the taps in a random order
  task automatic write_initial_taps();
    int order [TAPS];
    foreach (order[index]) order[index] = index;
    order.shuffle();
    foreach (order[position]) begin
      write_tap(order[position], taps_init_lines[order[position]][22:0]);
    end
  endtask

  task automatic write_reference();
    for (int word = 0; word < REF_WORDS; word++) begin
      next_cycle();
      ref_wen   = 1'b1;
      ref_addr  = 8'(word);
      ref_wdata = ref_lines[word][63:0];
    end
  endtask

  // ==========================================================================
  // Window
  // ==========================================================================
  // Streams passes 0 to last_pass, 44 cycles apart, after ctl_start and
  // lead - 1 idle cycles, and returns after the last beat. With from_reset set,
  // ctl_start comes in the first cycle out of reset. With reset_beat of zero or
  // more, rst_n falls at that beat of the last pass and the pass runs on to its
  // end inside the reset, together with reference writes of random data to the
  // words that the window reads. The lane must take none of them.
  task automatic stream_window(int lead, int last_pass, int reset_beat, bit from_reset);
    int first_word;
    int last_word;
    first_word = (first_error_pass - ref_delay) / 8;
    last_word  = (passes - 1 - ref_delay) / 8;
    next_cycle();
    if (from_reset) begin
      rst_n = 1'b1;
    end
    ctl_start      = 1'b1;
    ctl_step_mant  = 16'(step_mant);
    ctl_step_shift = 5'(step_shift);
    ctl_ref_delay  = 11'(ref_delay);
    window_open    = 1'b1;
    errors_seen    = 0;
    passes_sent    = 0;
    idle(lead - 1);

    for (int pass = 0; pass <= last_pass; pass++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        next_cycle();
        if (pass == last_pass && beat == reset_beat) begin
          reset_falls();
        end
        smp_valid = 1'b1;
        smp_first = (beat == 0);
        smp_data  = (pass >= beat) ? sample_lines[pass-beat][31:0] : 32'h0;
        if (pass == last_pass && reset_beat >= 0 && beat > reset_beat) begin
          ref_wen  = 1'b1;
          ref_addr = 8'($urandom_range(first_word, last_word));
        end
        if (beat == BEATS - 1) begin
          last_beat[pass] = cycle;
          passes_sent     = pass + 1;
        end
      end
      if (pass != last_pass) begin
        idle(PASS_CYCLES - BEATS);
      end
    end
  endtask

  // Passes 0 to last_pass of a window that starts at the shortest lead, in the
  // pass slot after the last pass just streamed. No pass of it follows an
  // error, so it must change no tap. Beats from before its start carry the
  // samples that precede them in the stream, not zero, so that a tap write in
  // a pass without update would not just write back the value read.
  task automatic stream_next_window(int last_pass);
    if (passes < BEATS) begin
      bench_fault($sformatf("case %s has %0d passes, fewer than the %0d beats of a pass", case_name, passes, BEATS));
    end
    idle(PASS_CYCLES - BEATS - START_LEAD);
    next_cycle();
    ctl_start = 1'b1;
    idle(START_LEAD - 1);
    for (int pass = 0; pass <= last_pass; pass++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        next_cycle();
        smp_valid = 1'b1;
        smp_first = (beat == 0);
        smp_data  = (pass >= beat) ? sample_lines[pass-beat][31:0] : sample_lines[passes+pass-beat][31:0];
      end
      idle(PASS_CYCLES - BEATS);
    end
  endtask

  // A window is over 44 cycles after its last pass started, when the next pass
  // would start. Its taps are then read back at once, while its last error may
  // still be on its way.
  task automatic finish_window();
    for (int index = 0; index < TAPS; index++) begin
      tap_image[index] = taps_final_lines[index][22:0];
      tap_known[index] = 1'b1;
    end
    read_all_groups();
    while (errors_seen < error_total) next_cycle();
    randomize_controls();
    wait_reads();
  endtask

  task automatic run_window(int lead, bit from_reset);
    stream_window(lead, passes - 1, -1, from_reset);
    idle(PASS_CYCLES - BEATS);
    finish_window();
  endtask

  task automatic prepare_case();
    load_case();
    reset_lane();
    forget_taps();
    write_initial_taps();
    write_reference();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // One window of a generated case from reset
  task automatic test_case(int lead);
    prepare_case();
    run_window(lead, 1'b0);
  endtask

  // Two windows in a row, the taps written again between them and the
  // reference left as captured. The first is followed at once by two passes
  // of another window, which must not apply its last update.
  task automatic test_case_twice();
    prepare_case();
    stream_window(START_LEAD, passes - 1, -1, 1'b0);
    stream_next_window(1);
    finish_window();
    idle(7);
    write_initial_taps();
    run_window(START_LEAD + 3, 1'b0);
  endtask

  // A reset in the middle of a pass, then a fresh window from the same taps
  // and the reference as captured before the reset
  task automatic test_reset_mid_pass();
    int reset_pass;
    prepare_case();
    reset_pass = first_error_pass + 3;
    if (reset_pass > passes - 1) begin
      reset_pass = passes - 1;
    end
    stream_window(START_LEAD, reset_pass, BEATS - RESET_CYCLES, 1'b0);
    next_cycle();
    rst_n = 1'b1;
    forget_taps();
    write_initial_taps();
    run_window(START_LEAD, 1'b0);
  endtask

  // Tap port: clear, single writes with their neighbours, latency, reset
  task automatic test_tap_port();
    int          index;
    int          group;
    int          other;
    int          order [TAPS];
    logic [22:0] value;

    reset_lane();
    forget_taps();

    // Clear, then every group reads zero from 40 cycles on
    clear_taps();
    idle(CLEAR_CYCLES - 1);
    read_all_groups();
    wait_reads();

    // Every tap to a nonzero value, the limits among them
    foreach (order[position]) order[position] = position;
    order.shuffle();
    foreach (order[position]) begin
      index = order[position];
      case (position)
        0:       value = TAP_MAX;
        1:       value = TAP_MIN;
        2:       value = 23'h000001;
        3:       value = 23'h7FFFFF;
        default: value = 23'($urandom_range(1, 23'h3FFFFF)) ^ (($urandom() & 1) ? 23'h7FFFFF : 23'h0);
      endcase
      if (value == 23'h400000 || value == 23'h0) begin
        value = 23'h2AAAAA;
      end
      write_tap(index, value);
    end
    idle(WRITE_TO_READ - 1);
    read_all_groups();
    wait_reads();

    // One tap at a time, read back exactly 4 cycles later with its three
    // neighbours, and a read of another group in the cycle of the write
    order.shuffle();
    foreach (order[position]) begin
      index = order[position];
      group = index / 4;
      value = ~tap_image[index];
      if (value == 23'h400000) begin
        value = TAP_MAX;
      end
      write_tap(index, value);
      other = (group + 1 + int'($urandom_range(0, GROUPS - 2))) % GROUPS;
      if (cycle - group_written[other] >= WRITE_TO_READ) begin
        issue_read(other);
      end
      idle(WRITE_TO_READ - 1);
      read_group(group);
    end
    wait_reads();

    // Four writes to one group in consecutive cycles
    for (int round = 0; round < 3; round++) begin
      group = int'($urandom_range(0, GROUPS - 1));
      for (int input_index = 0; input_index < 4; input_index++) begin
        write_tap(4*group + input_index, 23'($urandom_range(0, 23'h3FFFFF)));
      end
      idle(WRITE_TO_READ - 1);
      read_group(group);
      read_group((group + 1) % GROUPS);
      wait_reads();
    end

    // Reads spaced out and in random order
    order.shuffle();
    for (int position = 0; position < GROUPS; position++) begin
      read_group(order[position] % GROUPS);
      idle(int'($urandom_range(0, 5)));
    end
    wait_reads();

    // Accesses inside a reset are not taken, and the taps stay
    hold_reset_with({1'b0, {(RESET_CYCLES-2){1'b1}}, 1'b0}, 1, 0);
    next_cycle();
    rst_n = 1'b1;
    idle(CLEAR_CYCLES);
    read_all_groups();
    wait_reads();

    // Clear of nonzero taps, with a read and a write at 40 cycles
    clear_taps();
    idle(CLEAR_CYCLES - 1);
    next_cycle();
    issue_read(0);
    issue_write(4*9 + 2, 23'h0F0F0F);
    idle(WRITE_TO_READ - 1);
    read_all_groups();
    wait_reads();

    // A clear cut short by a reset, then a full clear
    for (int position = 0; position < TAPS; position++) begin
      write_tap(position, 23'($urandom_range(1, 23'h3FFFFF)));
    end
    clear_taps();
    idle(9);
    reset_lane();
    forget_taps();
    clear_taps();
    idle(CLEAR_CYCLES - 1);
    read_all_groups();
    wait_reads();
  endtask

  // A reset held for 16 cycles, with a tap write, a tap read and, in every
  // third cycle, a clear in each reset cycle that accesses marks (bit 0 is
  // the cycle in which rst_n falls), together with a reference write of
  // random data to a word from word_low to word_high, if any. None may be
  // taken.
  task automatic hold_reset_with(logic [RESET_CYCLES-1:0] accesses, int word_low, int word_high);
    for (int reset_cycle = 0; reset_cycle < RESET_CYCLES; reset_cycle++) begin
      next_cycle();
      if (reset_cycle == 0) begin
        reset_falls();
      end
      if (accesses[reset_cycle]) begin
        tap_wr_en  = 1'b1;
        tap_rd_req = 1'b1;
        ctl_clear  = (reset_cycle % 3 == 0);
        if (word_low <= word_high) begin
          ref_wen  = 1'b1;
          ref_addr = 8'($urandom_range(word_low, word_high));
        end
      end
    end
  endtask

  // Accesses in the first and last cycle of a reset and in the first cycle
  // after it, with reads in flight when it falls
  task automatic test_reset_edges();
    int          word;
    logic [22:0] value;

    prepare_case();
    word = (first_error_pass - ref_delay) / 8;

    // Tap 1 and the first reference word that the window reads hold wrong
    // values, which only writes in the first cycle out of reset put right
    value = ~taps_init_lines[1][22:0];
    if (value == 23'h400000) begin
      value = TAP_MAX;
    end
    write_tap(1, value);
    next_cycle();
    ref_wen   = 1'b1;
    ref_addr  = 8'(word);
    ref_wdata = ~ref_lines[word][63:0];
    idle(WRITE_TO_READ);

    // Reads in flight at the reset are dropped
    read_group(5);
    read_group(6);
    read_group(7);

    // First and last cycle of the reset
    hold_reset_with({1'b1, {(RESET_CYCLES-2){1'b0}}, 1'b1}, word + 1, (passes - 1 - ref_delay) / 8);

    // First cycle out of reset: a read, a tap write and a reference write
    next_cycle();
    rst_n     = 1'b1;
    issue_read(5);
    issue_write(1, taps_init_lines[1][22:0]);
    ref_wen   = 1'b1;
    ref_addr  = 8'(word);
    ref_wdata = ref_lines[word][63:0];
    idle(WRITE_TO_READ - 1);
    read_all_groups();
    wait_reads();

    // ctl_start in the first cycle out of reset
    hold_reset();
    run_window(START_LEAD, 1'b1);

    // ctl_clear in the first cycle out of reset
    hold_reset();
    next_cycle();
    rst_n = 1'b1;
    issue_clear();
    idle(CLEAR_CYCLES - 1);
    read_all_groups();
    wait_reads();
  endtask

  // Taps on a grid of 2^16 LSB put the row sum of about half the passes
  // exactly on a rounding edge of the error, where a filter product that is
  // a few LSB too large already lowers the error by one. A step mantissa of
  // zero keeps the taps, so the bench works out every error itself.
  localparam int     EDGE_PASSES = 240;
  localparam int     EDGE_GRID   = 1 << 16;
  localparam longint ROUND_HALF  = 64'sd1 <<< 16;
  localparam longint ROUND_STEP  = 64'sd1 <<< 17;

  function automatic longint edge_row_sum(int pass);
    longint acc;
    acc = 0;
    for (int index = 0; index < TAPS; index++) begin
      if (pass >= index / 4) begin
        acc += longint'($signed(taps_init_lines[index][22:0]))
             * longint'($signed(sample_lines[pass - index / 4][8 * (index % 4) +: 8]));
      end
    end
    return acc;
  endfunction

  function automatic logic [11:0] edge_error(int pass, longint acc);
    longint difference;
    longint error;
    int     sample;
    sample     = pass - ref_delay;
    difference = (longint'($signed(ref_lines[sample / 8][8 * (sample % 8) +: 8])) <<< 20) - acc;
    error      = (difference + ROUND_HALF) >>> 17;
    if (error > 2047) begin
      error = 2047;
    end else if (error < -2048) begin
      error = -2048;
    end
    return 12'(error);
  endfunction

  task automatic test_rounding_edge();
    int     grid_steps;
    int     edges;
    longint acc;

    // Window settings, taps of -2 to 2 grid steps, random samples and reference
    passes           = EDGE_PASSES;
    ref_delay        = int'($urandom_range(0, 40));
    step_mant        = 0;
    step_shift       = int'($urandom_range(0, 31));
    first_error_pass = (ref_delay > DELAYS - 1) ? ref_delay : DELAYS - 1;
    error_total      = passes - first_error_pass;
    foreach (taps_init_lines[index]) begin
      grid_steps              = int'($urandom_range(0, 4)) - 2;
      taps_init_lines[index]  = {1'b0, 23'(grid_steps * EDGE_GRID)};
      taps_final_lines[index] = taps_init_lines[index];
    end
    for (int pass = 0; pass < passes; pass++) begin
      sample_lines[pass] = {4'h0, $urandom()};
    end
    foreach (ref_lines[word]) begin
      ref_lines[word] = {4'h0, $urandom(), $urandom()};
    end

    // Expected errors, and how many lie on an edge
    edges = 0;
    for (int pass = first_error_pass; pass < passes; pass++) begin
      acc                                  = edge_row_sum(pass);
      error_lines[pass - first_error_pass] = {4'h0, edge_error(pass, acc)};
      if ((ROUND_HALF - acc) % ROUND_STEP == 0) begin
        edges++;
      end
    end
    $display("rounding edge: D %0d, shift %0d, %0d errors, %0d of them on an edge", ref_delay, step_shift,
             error_total, edges);

    reset_lane();
    forget_taps();
    write_initial_taps();
    write_reference();
    run_window(START_LEAD, 1'b0);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    rst_n          = 1'b1;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = 4'h0;
    smp_valid      = 1'b0;
    smp_first      = 1'b0;
    smp_data       = '0;
    ctl_start      = 1'b0;
    ctl_clear      = 1'b0;
    ref_wen        = 1'b0;
    ref_addr       = '0;
    ref_wdata      = '0;
    tap_rd_req     = 1'b0;
    tap_rd_group   = '0;
    tap_wr_en      = 1'b0;
    tap_wr_index   = '0;
    tap_wr_data    = '0;
    failures       = 0;
    judging        = 1'b0;
    settle_until   = 0;
    window_open    = 1'b0;
    errors_seen    = 0;
    passes_sent    = 0;
    error_total    = 0;
    first_error_pass = DELAYS - 1;
    tap_reads.delete();
    foreach (tap_image[index]) tap_image[index] = '0;
    foreach (tap_known[index]) tap_known[index] = 1'b0;
    foreach (group_written[group]) group_written[group] = -WRITE_TO_READ;
    foreach (group_read[group]) group_read[group] = -READ_LATENCY;
    foreach (last_beat[pass]) last_beat[pass] = 0;
    randomize_controls();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "reset_mid":    case_name = "basic";
        "reset_edges":  case_name = "delay40";
        "random_start": case_name = "delay40";
        default:        case_name = test_name;
      endcase
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases/lane";
    end

    // A few idle cycles before the first reset, with the lane in its start state
    idle(3);

    case (test_name)
      "basic":        test_case(START_LEAD);
      "delay0":       test_case(START_LEAD + 1);
      "delay40":      test_case(START_LEAD + 4);
      "saturate":     test_case(START_LEAD);
      "bigstep":      test_case_twice();
      "random_start": test_case(START_LEAD);
      "reset_mid":    test_reset_mid_pass();
      "reset_edges":  test_reset_edges();
      "tap_port": begin
        case_name = "none";
        test_tap_port();
      end
      "rounding": begin
        case_name = "none";
        test_rounding_edge();
      end
      default:        bench_fault($sformatf("unknown test %s", test_name));
    endcase

    // Quiet tail: no output may pulse
    idle(2 * PASS_CYCLES);
    finish_run();
  end

endmodule
