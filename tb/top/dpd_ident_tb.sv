// ============================================================================
// dpd_ident_tb.sv : self-checking testbench of the identifier top
// ============================================================================
module dpd_ident_tb;
  import dpd_ident_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic axi_rst_n = 1'b1;
  real  period_ns = 0.9846;

  logic          scan_en   = 1'b0;
  logic          test_mode = 1'b0;
  logic [19:0]   scan_in   = '0;
  wire  [19:0]   scan_out;

  logic          lpb_valid = 1'b0;
  logic [255:0]  lpb_data  = '0;
  logic          ref_valid = 1'b0;
  logic [255:0]  ref_data  = '0;
  wire           tex_valid;
  logic          tex_ready = 1'b0;
  wire  [255:0]  tex_data;

  logic          s_axi_awvalid = 1'b0;
  wire           s_axi_awready;
  logic [11:0]   s_axi_awaddr  = '0;
  logic [2:0]    s_axi_awprot  = '0;
  logic          s_axi_wvalid  = 1'b0;
  wire           s_axi_wready;
  logic [31:0]   s_axi_wdata   = '0;
  logic [3:0]    s_axi_wstrb   = '0;
  wire           s_axi_bvalid;
  logic          s_axi_bready  = 1'b0;
  wire  [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  wire           s_axi_arready;
  logic [11:0]   s_axi_araddr  = '0;
  logic [2:0]    s_axi_arprot  = '0;
  wire           s_axi_rvalid;
  logic          s_axi_rready  = 1'b0;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;
  wire           irq;

  dpd_ident dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lpb_valid     (lpb_valid),
    .lpb_data      (lpb_data),
    .ref_valid     (ref_valid),
    .ref_data      (ref_data),
    .tex_valid     (tex_valid),
    .tex_ready     (tex_ready),
    .tex_data      (tex_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================
  string  test_name  = "workload";
  int     errors     = 0;
  int     max_errors = 5;
  longint cycle      = 0;
  longint axi_cycle  = 0;
  longint watchdog   = 200000;
  bit     outputs_defined = 1'b0;

  // The verdict is printed once and stays the last line, although the calling
  // process runs on to the end of the time step after $finish.
  bit finished = 1'b0;

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= max_errors) finish_bench();
  endfunction

  function automatic void note(input string message);
    if (finished) return;
    $display("NOTE  at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Bench random numbers, the same in every simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Clock generation
  // ==========================================================================
  // Both clocks change in one process, so axi_clk rises in the same time step
  // as clk and no delta cycle separates the two domains.
  initial begin
    real half_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns - half_ns);
      clk     = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog));
      finish_bench();
    end
  end

  always @(posedge axi_clk) begin
    axi_cycle = axi_cycle + 1;
  end

  // Bench drives and samples on falling clk edges, away from every active edge.
  // The sample point is the falling edge before a rising axi_clk edge and the
  // drive point the falling edge after it.
  task automatic to_sample_point();
    @(negedge clk);
    while (axi_clk !== 1'b0) @(negedge clk);
  endtask

  task automatic to_drive_point();
    @(negedge clk);
    while (axi_clk !== 1'b1) @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  localparam int RESET_CYCLES = 16;

  int core_reset_clk_edges = 0;
  int core_reset_axi_edges = 0;
  int axi_reset_axi_edges  = 0;
  int core_resets          = 0;

  always @(posedge clk) begin
    core_reset_clk_edges = rst_n ? 0 : core_reset_clk_edges + 1;
  end

  always @(posedge axi_clk) begin
    core_reset_axi_edges = rst_n ? 0 : core_reset_axi_edges + 1;
    axi_reset_axi_edges  = axi_rst_n ? 0 : axi_reset_axi_edges + 1;
  end

  // Resets change a quarter period after a rising clk edge, apart from the
  // bench's own drive and sample points.
  task automatic quarter_after_edge();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic assert_reset(input bit core, input bit regs);
    if (core) begin
      rst_n = 1'b0;
      core_resets++;
    end
    if (regs) axi_rst_n = 1'b0;
  endtask

  task automatic release_reset();
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // A reset of exactly the minimum length, asserted at the next quarter point
  task automatic pulse_reset(input bit core, input bit regs);
    quarter_after_edge();
    assert_reset(core, regs);
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    release_reset();
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  localparam int AXI_TIMEOUT = 3000;

  int     aw_count = 0;
  int     w_count  = 0;
  int     b_count  = 0;
  int     ar_count = 0;
  int     r_count  = 0;
  longint aw_edge  = 0;
  longint w_edge   = 0;
  longint b_edge   = 0;
  longint ar_edge  = 0;
  longint r_edge   = 0;

  // The write and read channels each run in one server process. Test code
  // posts a request and waits for it, so every call site stays small.
  logic [11:0] write_address = '0;
  logic [31:0] write_data    = '0;
  logic [3:0]  write_strobe  = '0;
  int          write_aw_lag  = 0;
  int          write_w_lag   = 0;
  int          write_b_lag   = 0;
  logic [1:0]  write_resp    = '0;
  bit          write_aborted = 1'b0;
  bit          write_check   = 1'b0;
  int          write_posted  = 0;
  int          write_served  = 0;

  logic [11:0] read_address  = '0;
  logic [31:0] read_data     = '0;
  int          read_ar_lag   = 0;
  int          read_r_lag    = 0;
  logic [1:0]  read_resp     = '0;
  bit          read_aborted  = 1'b0;
  int          read_check    = 0;
  logic [31:0] read_expected = '0;
  string       read_what     = "";
  int          read_posted   = 0;
  int          read_served   = 0;

  // Write server: AW, W and BREADY with their lags, in axi_clk cycles
  initial begin : write_server
    bit aw_done;
    bit w_done;
    int count;
    forever begin
      wait (write_posted != write_served);
      aw_done       = 1'b0;
      w_done        = 1'b0;
      count         = 0;
      write_resp    = 2'b11;
      write_aborted = 1'b0;
      to_drive_point();
      while (!axi_rst_n) to_drive_point();
      forever begin
        s_axi_awaddr  = write_address;
        s_axi_awprot  = 3'b000;
        s_axi_wdata   = write_data;
        s_axi_wstrb   = write_strobe;
        s_axi_awvalid = !aw_done && count >= write_aw_lag;
        s_axi_wvalid  = !w_done && count >= write_w_lag;
        s_axi_bready  = count >= write_b_lag;
        to_sample_point();
        if (!axi_rst_n) begin
          write_aborted = 1'b1;
          break;
        end
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          aw_done = 1'b1;
          aw_edge = axi_cycle + 1;
        end
        if (s_axi_wvalid && s_axi_wready === 1'b1) begin
          w_done = 1'b1;
          w_edge = axi_cycle + 1;
        end
        if (s_axi_bready && s_axi_bvalid === 1'b1) begin
          write_resp = s_axi_bresp;
          b_edge     = axi_cycle + 1;
          break;
        end
        count++;
        if (count > AXI_TIMEOUT) begin
          fail($sformatf("AXI write to 0x%03h: no %s after %0d axi_clk cycles", write_address,
                         !aw_done ? "AWREADY" : (!w_done ? "WREADY" : "BVALID"), AXI_TIMEOUT));
          finish_bench();
        end
        to_drive_point();
        if (!axi_rst_n) begin
          write_aborted = 1'b1;
          break;
        end
      end
      if (write_aborted) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
      end else if (write_check && write_resp !== RESP_OKAY) begin
        fail($sformatf("write 0x%08h to 0x%03h: response %0b, expected OKAY", write_data, write_address, write_resp));
      end
      write_served++;
    end
  end

  // Read server: AR and RREADY with their lags
  initial begin : read_server
    bit ar_done;
    int count;
    forever begin
      wait (read_posted != read_served);
      ar_done      = 1'b0;
      count        = 0;
      read_data    = '0;
      read_resp    = 2'b11;
      read_aborted = 1'b0;
      to_drive_point();
      while (!axi_rst_n) to_drive_point();
      forever begin
        s_axi_araddr  = read_address;
        s_axi_arprot  = 3'b000;
        s_axi_arvalid = !ar_done && count >= read_ar_lag;
        s_axi_rready  = count >= read_r_lag;
        to_sample_point();
        if (!axi_rst_n) begin
          read_aborted = 1'b1;
          break;
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          ar_done = 1'b1;
          ar_edge = axi_cycle + 1;
        end
        if (s_axi_rready && s_axi_rvalid === 1'b1) begin
          read_data = s_axi_rdata;
          read_resp = s_axi_rresp;
          r_edge    = axi_cycle + 1;
          break;
        end
        count++;
        if (count > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of 0x%03h: no %s after %0d axi_clk cycles", read_address,
                         !ar_done ? "ARREADY" : "RVALID", AXI_TIMEOUT));
          finish_bench();
        end
        to_drive_point();
        if (!axi_rst_n) begin
          read_aborted = 1'b1;
          break;
        end
      end
      if (read_aborted) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
      end else if (read_check > 0 && read_resp !== RESP_OKAY) begin
        fail($sformatf("read of 0x%03h: response %0b, expected OKAY", read_address, read_resp));
      end else if (read_check > 1 && read_data !== read_expected) begin
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", read_what, read_address, read_data,
                       read_expected));
      end
      read_served++;
    end
  end

  // A posted access runs on while the caller goes on, until it is waited for
  task automatic post_write(input logic [11:0] address, input logic [31:0] data,
                            input int aw_lag, input int w_lag, input int b_lag, input logic [3:0] strobe);
    wait (write_served == write_posted);
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_aw_lag  = aw_lag;
    write_w_lag   = w_lag;
    write_b_lag   = b_lag;
    write_check   = 1'b0;
    write_posted++;
  endtask

  task automatic wait_write(output logic [1:0] resp, output bit aborted);
    wait (write_served == write_posted);
    resp    = write_resp;
    aborted = write_aborted;
  endtask

  task automatic post_read(input logic [11:0] address, input int ar_lag, input int r_lag);
    wait (read_served == read_posted);
    read_address = address;
    read_ar_lag  = ar_lag;
    read_r_lag   = r_lag;
    read_check   = 0;
    read_posted++;
  endtask

  task automatic wait_read(output logic [31:0] data, output logic [1:0] resp, output bit aborted);
    wait (read_served == read_posted);
    data    = read_data;
    resp    = read_resp;
    aborted = read_aborted;
  endtask

  task automatic axi_write_full(input logic [11:0] address, input logic [31:0] data,
                                output logic [1:0] resp, output bit aborted,
                                input int aw_lag, input int w_lag, input int b_lag,
                                input logic [3:0] strobe);
    post_write(address, data, aw_lag, w_lag, b_lag, strobe);
    wait_write(resp, aborted);
  endtask

  task automatic axi_read_full(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] resp, output bit aborted,
                               input int ar_lag, input int r_lag);
    post_read(address, ar_lag, r_lag);
    wait_read(data, resp, aborted);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    bit aborted;
    axi_write_full(address, data, resp, aborted, 0, 0, 0, 4'hF);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    bit aborted;
    axi_read_full(address, data, resp, aborted, 0, 0);
  endtask

  // Register accesses checked by the servers
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    write_address = address;
    write_data    = data;
    write_strobe  = 4'hF;
    write_aw_lag  = 0;
    write_w_lag   = 0;
    write_b_lag   = 0;
    write_check   = 1'b1;
    write_posted++;
    wait (write_served == write_posted);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    read_address = address;
    read_ar_lag  = 0;
    read_r_lag   = 0;
    read_check   = 1;
    read_posted++;
    wait (read_served == read_posted);
    data = read_data;
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    read_address  = address;
    read_ar_lag   = 0;
    read_r_lag    = 0;
    read_check    = 2;
    read_expected = expected;
    read_what     = what;
    read_posted++;
    wait (read_served == read_posted);
  endtask

  task automatic tap_write(input int lane, input int index, input logic [31:0] value);
    reg_write(REG_TAP_ADDR, {22'd0, lane[1:0], 1'b0, index[6:0]});
    reg_write(REG_TAP_DATA, value);
  endtask

  task automatic tap_read(input int lane, input int index, output logic [31:0] value);
    reg_write(REG_TAP_ADDR, {22'd0, lane[1:0], 1'b0, index[6:0]});
    reg_read(REG_TAP_DATA, value);
  endtask

  task automatic read_phase(output int phase);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    phase = int'(status[2:0]);
    if (status[8] !== (status[2:0] != 3'd0)) begin
      fail($sformatf("STATUS 0x%08h: BUSY does not match PHASE", status));
    end
  endtask

  task automatic wait_phase(input int phase, input int limit, input string what);
    int     now;
    longint start;
    start = cycle;
    read_phase(now);
    while (now != phase) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: PHASE %0d after %0d cycles, waiting for %0d", what, now, limit, phase));
        return;
      end
      read_phase(now);
    end
  endtask

  task automatic wait_irq(input int limit, input string what);
    longint start;
    start = cycle;
    to_sample_point();
    while (irq !== 1'b1) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: no irq within %0d cycles", what, limit));
        return;
      end
      to_sample_point();
    end
  endtask

  // ==========================================================================
  // AXI4-Lite protocol monitor
  // ==========================================================================
  bit          read_held    = 1'b0;
  bit          b_stall      = 1'b0;
  bit          r_stall      = 1'b0;
  logic [1:0]  b_stall_resp = '0;
  logic [1:0]  r_stall_resp = '0;
  logic [31:0] r_stall_data = '0;

  always @(negedge clk) begin
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    if (axi_clk === 1'b0) begin
      aw_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
      w_handshake  = s_axi_wvalid && s_axi_wready === 1'b1;
      b_handshake  = s_axi_bready && s_axi_bvalid === 1'b1;
      ar_handshake = s_axi_arvalid && s_axi_arready === 1'b1;
      r_handshake  = s_axi_rready && s_axi_rvalid === 1'b1;

      // Known outputs once the first reset has acted
      if (outputs_defined && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                                         s_axi_rvalid, irq})) begin
        fail("AXI4-Lite output or irq unknown");
      end

      // Ports blocked from the first edge after a reset asserts
      if ((core_reset_axi_edges >= 1 || axi_reset_axi_edges >= 1) &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
        fail("AWREADY, WREADY or ARREADY high while a reset is asserted");
      end
      // irq comes straight from a flop, so it clears one edge after the blocked outputs
      if (axi_reset_axi_edges >= 1 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0 ||
                                       (axi_reset_axi_edges >= 2 && irq !== 1'b0))) begin
        fail($sformatf("BVALID %b, RVALID %b, irq %b during the register reset, %0d axi_clk edges after it fell",
                       s_axi_bvalid, s_axi_rvalid, irq, axi_reset_axi_edges));
      end
      if (core_reset_axi_edges >= 3 && irq !== 1'b0) fail("irq high after the core reset cleared IRQ_STATUS");

      if (!axi_rst_n) begin
        // The master is reset with the port, so every count restarts
        aw_count = 0;
        w_count  = 0;
        b_count  = 0;
        ar_count = 0;
        r_count  = 0;
        b_stall   = 1'b0;
        r_stall   = 1'b0;
        read_held = 1'b0;
      end else if (axi_reset_axi_edges == 0 && outputs_defined) begin

        // Responses only to accepted requests
        if (s_axi_bvalid === 1'b1 && !(aw_count > b_count && w_count > b_count)) begin
          fail("BVALID without an accepted write");
        end
        if (s_axi_rvalid === 1'b1 && !(ar_count > r_count)) begin
          fail("RVALID without an accepted read");
        end

        // One access at a time; a read taken with a write is held behind it
        if (ar_handshake && (aw_count > b_count || w_count > b_count || ar_count > r_count)) begin
          fail("read address accepted while another access is outstanding");
        end
        if (aw_handshake && (aw_count > b_count || (ar_count > r_count && !read_held))) begin
          fail("write address accepted while another access is outstanding");
        end
        if (w_handshake && (w_count > b_count || (ar_count > r_count && !read_held))) begin
          fail("write data accepted while another access is outstanding");
        end
        if (s_axi_rvalid === 1'b1 && read_held && (aw_count > b_count || w_count > b_count)) begin
          fail("read taken with a write answered before the write's response was taken");
        end
        if (ar_handshake && (aw_handshake || w_handshake)) read_held = 1'b1;
        if (r_handshake) read_held = 1'b0;

        // A response stays until taken
        if (b_stall && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_stall_resp)) begin
          fail("BVALID or BRESP changed before BREADY");
        end
        if (r_stall && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_stall_resp || s_axi_rdata !== r_stall_data)) begin
          fail("RVALID, RRESP or RDATA changed before RREADY");
        end
        b_stall      = s_axi_bvalid === 1'b1 && !s_axi_bready;
        r_stall      = s_axi_rvalid === 1'b1 && !s_axi_rready;
        b_stall_resp = s_axi_bresp;
        r_stall_resp = s_axi_rresp;
        r_stall_data = s_axi_rdata;

        // Counts
        if (aw_handshake) aw_count++;
        if (w_handshake) w_count++;
        if (b_handshake) b_count++;
        if (ar_handshake) ar_count++;
        if (r_handshake) r_count++;
      end
    end
  end

  // ==========================================================================
  // Capture driver
  // ==========================================================================
  logic [255:0] lpb_words [TRANSFERS];
  logic [255:0] ref_words [TRANSFERS];

  // Patterned snapshots carry a different sum of squares each
  function automatic logic [255:0] pattern_word(input int snapshot, input int t, input bit reference);
    logic [255:0] word;
    int           value;
    for (int s = 0; s < 8; s++) begin
      for (int l = 0; l < LANES; l++) begin
        value = ((snapshot * 37 + t * 5 + s * 3 + l * 11 + (reference ? 17 : 0)) % 200) - 100;
        if (t < 64) value = value / (snapshot + 1);
        word[32 * s + 8 * l +: 8] = value[7:0];
      end
    end
    return word;
  endfunction

  function automatic longint pattern_power(input int snapshot);
    longint sum;
    logic [255:0] word;
    int value;
    sum = 0;
    for (int t = 0; t < TRANSFERS; t++) begin
      word = pattern_word(snapshot, t, 1'b0);
      for (int b = 0; b < 32; b++) begin
        value = int'(signed'(word[8 * b +: 8]));
        sum += value * value;
      end
    end
    return sum;
  endfunction

  // Snapshot j of each bus starts at its start cycle plus j periods; a start
  // below zero leaves that bus idle. Data between snapshots is noise.
  int capture_lpb_start  = 0;
  int capture_ref_start  = 0;
  int capture_count      = 0;
  int capture_period     = 0;
  int capture_lpb_length = 0;
  int capture_ref_length = 0;
  bit capture_patterned  = 1'b0;
  int capture_posted     = 0;
  int capture_served     = 0;

  initial begin : capture_server
    int last;
    int offset;
    int snapshot;
    int t;
    forever begin
      wait (capture_posted != capture_served);
      last = ((capture_lpb_start > capture_ref_start) ? capture_lpb_start : capture_ref_start) +
             (capture_count - 1) * capture_period + TRANSFERS + 1;
      for (int c = 0; c <= last; c++) begin
        @(negedge clk);
        lpb_valid = 1'b0;
        lpb_data  = {8{random_word()}};
        ref_valid = 1'b0;
        ref_data  = {8{random_word()}};
        if (capture_lpb_start >= 0 && c >= capture_lpb_start) begin
          offset   = c - capture_lpb_start;
          snapshot = (capture_period > 0) ? offset / capture_period : 0;
          t        = (capture_period > 0) ? offset % capture_period : offset;
          if (snapshot < capture_count && t < capture_lpb_length) begin
            lpb_valid = 1'b1;
            lpb_data  = capture_patterned ? pattern_word(snapshot, t, 1'b0) : lpb_words[t];
          end
        end
        if (capture_ref_start >= 0 && c >= capture_ref_start) begin
          offset   = c - capture_ref_start;
          snapshot = (capture_period > 0) ? offset / capture_period : 0;
          t        = (capture_period > 0) ? offset % capture_period : offset;
          if (snapshot < capture_count && t < capture_ref_length) begin
            ref_valid = 1'b1;
            ref_data  = capture_patterned ? pattern_word(snapshot, t, 1'b1) : ref_words[t];
          end
        end
      end
      @(negedge clk);
      lpb_valid = 1'b0;
      ref_valid = 1'b0;
      capture_served++;
    end
  end

  task automatic launch_capture(input int lpb_start, input int ref_start, input int count, input int period,
                                input int lpb_length, input int ref_length, input bit patterned);
    wait (capture_served == capture_posted);
    capture_lpb_start  = lpb_start;
    capture_ref_start  = ref_start;
    capture_count      = count;
    capture_period     = period;
    capture_lpb_length = lpb_length;
    capture_ref_length = ref_length;
    capture_patterned  = patterned;
    capture_posted++;
  endtask

  task automatic play_capture(input int lpb_start, input int ref_start, input int count, input int period,
                              input int lpb_length, input int ref_length, input bit patterned);
    launch_capture(lpb_start, ref_start, count, period, lpb_length, ref_length, patterned);
    wait (capture_served == capture_posted);
  endtask

  // ==========================================================================
  // Export receiver
  // ==========================================================================
  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_TOGGLE = 2;

  logic [255:0] tex_expected [DELAYS];
  int           tex_ready_mode     = READY_HIGH;
  int           tex_stall_at       = -1;
  int           tex_bursts_allowed = 0;
  int           tex_bursts_started = 0;
  int           tex_bursts_done    = 0;
  int           tex_bursts_dropped = 0;
  int           tex_count          = 0;
  bit           tex_active         = 1'b0;
  bit           tex_reset_seen     = 1'b0;
  bit           tex_prev_valid     = 1'b0;
  bit           tex_prev_stall     = 1'b0;
  logic [255:0] tex_prev_data      = '0;

  function automatic string tex_difference(input logic [255:0] got, input logic [255:0] expected);
    for (int i = 0; i < INPUTS; i++) begin
      for (int l = 0; l < LANES; l++) begin
        if (got[64 * i + 16 * l +: 16] !== expected[64 * i + 16 * l +: 16]) begin
          return $sformatf("lane %0d input %0d: got 0x%04h, expected 0x%04h", l, i,
                           got[64 * i + 16 * l +: 16], expected[64 * i + 16 * l +: 16]);
        end
      end
    end
    return "no field differs";
  endfunction

  always @(negedge clk) begin
    bit           valid;
    bit           ready;
    logic [255:0] data;
    valid = tex_valid === 1'b1;
    data  = tex_data;

    if (outputs_defined && $isunknown(tex_valid)) fail("tex_valid unknown");
    if (core_reset_clk_edges >= 1 && tex_valid !== 1'b0) fail("tex_valid high during the core reset");
    if (!rst_n && tex_active) tex_reset_seen = 1'b1;

    // A stalled transfer holds
    if (tex_prev_stall) begin
      if (!valid) begin
        if (!tex_reset_seen) fail($sformatf("tex_valid fell at transfer %0d before it was taken", tex_count));
      end else if (data !== tex_prev_data) begin
        fail($sformatf("tex_data changed while transfer %0d was stalled", tex_count));
      end
    end

    // Burst framing
    if (valid && !tex_prev_valid) begin
      if (tex_bursts_started >= tex_bursts_allowed) fail("export burst that no command or window asked for");
      tex_bursts_started++;
      tex_active     = 1'b1;
      tex_count      = 0;
      tex_reset_seen = !rst_n;
    end
    if (!valid && tex_prev_valid && tex_active) begin
      if (!tex_reset_seen) fail($sformatf("tex_valid fell after %0d of 32 transfers", tex_count));
      tex_active = 1'b0;
      tex_bursts_dropped++;
    end
    if (valid && tex_prev_valid && !tex_active) fail("tex_valid still high after transfer 31");

    // Ready for the coming edge
    case (tex_ready_mode)
      READY_LOW:  ready = 1'b0;
      READY_HIGH: ready = 1'b1;
      default:    ready = random_word() > 32'h8000_0000;
    endcase
    if (tex_active && tex_count == tex_stall_at) ready = 1'b0;
    tex_ready = ready;

    // Transfer at the coming edge
    if (valid && ready && tex_active) begin
      if (data !== tex_expected[tex_count]) begin
        fail($sformatf("export transfer %0d: %s", tex_count, tex_difference(data, tex_expected[tex_count])));
      end
      tex_count++;
      if (tex_count == DELAYS) begin
        tex_active = 1'b0;
        tex_bursts_done++;
      end
    end

    tex_prev_valid = valid;
    tex_prev_stall = valid && !ready;
    tex_prev_data  = data;
  end

  int tex_done_target = 0;

  task automatic expect_export(input int bursts);
    tex_bursts_allowed = tex_bursts_started + bursts;
    tex_done_target    = tex_bursts_done + bursts;
  endtask

  task automatic wait_export_done(input int limit, input string what);
    longint start;
    start = cycle;
    while (tex_bursts_done < tex_done_target) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: export not complete after %0d cycles (%0d transfers)", what, limit, tex_count));
        return;
      end
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Case vectors
  // ==========================================================================
  localparam logic [31:0]  MISSING32  = 32'hBAD0_BAD0;
  localparam logic [255:0] MISSING256 = {8{32'hBAD0_BAD0}};

  logic [31:0]  case_cfg  [16];
  logic [255:0] case_lpb  [TRANSFERS];
  logic [255:0] case_ref  [TRANSFERS];
  logic [31:0]  case_exp  [8];
  logic [255:0] case_tex  [DELAYS];
  logic [31:0]  case_taps [LANES * TAPS];
  bit           case_has_tex;

  window_model model = new();

  task automatic load_config(input string name);
    string path;
    path = {"tests/cases/top/", name, "/cfg.hex"};
    for (int k = 0; k < 16; k++) case_cfg[k] = MISSING32;
    $readmemh(path, case_cfg);
    if (case_cfg[3] === MISSING32) begin
      fail($sformatf("case file %s missing or short", path));
      finish_bench();
    end
  endtask

  task automatic load_window(input string name, input int k);
    string folder;
    folder = {"tests/cases/top/", name, "/"};
    for (int t = 0; t < TRANSFERS; t++) begin
      case_lpb[t] = MISSING256;
      case_ref[t] = MISSING256;
    end
    for (int t = 0; t < 8; t++) case_exp[t] = MISSING32;
    for (int t = 0; t < DELAYS; t++) case_tex[t] = MISSING256;
    for (int t = 0; t < LANES * TAPS; t++) case_taps[t] = MISSING32;
    $readmemh($sformatf("%slpb%0d.hex", folder, k), case_lpb);
    $readmemh($sformatf("%sref%0d.hex", folder, k), case_ref);
    $readmemh($sformatf("%sexp%0d.hex", folder, k), case_exp);
    $readmemh($sformatf("%staps%0d.hex", folder, k), case_taps);
    if (case_lpb[TRANSFERS - 1] === MISSING256 || case_ref[TRANSFERS - 1] === MISSING256 ||
        case_exp[5] === MISSING32 || case_taps[LANES * TAPS - 1] === MISSING32) begin
      fail($sformatf("case %s window %0d: lpb, ref, exp or taps file missing or short", name, k));
      finish_bench();
    end
    $readmemh($sformatf("%stex%0d.hex", folder, k), case_tex);
    case_has_tex = case_tex[DELAYS - 1] !== MISSING256;
    for (int t = 0; t < TRANSFERS; t++) begin
      lpb_words[t] = case_lpb[t];
      ref_words[t] = case_ref[t];
    end
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================
  // Both resets fall before the first clock edge, so the synchronizers clear
  // on that edge and every blocking check holds from the first cycle.
  task automatic power_on_reset();
    #(period_ns / 8.0);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    release_reset();
    outputs_defined = 1'b1;
  endtask

  task automatic clear_taps();
    reg_write(REG_CMD, CMD_CLEAR);
    wait_phase(PHASE_IDLE, 400, "clear");
  endtask

  task automatic start_window();
    reg_write(REG_CMD, CMD_START);
    wait_phase(PHASE_CAPTURE, 200, "window start");
  endtask

  // Reads of the window's results against the expected register values
  task automatic check_results(input logic [31:0] power, input logic [31:0] step, input longint mse [LANES],
                               input string what);
    reg_check(REG_POWER, power, {what, " POWER"});
    reg_check(REG_STEP, step, {what, " STEP"});
    for (int l = 0; l < LANES; l++) begin
      reg_check(REG_MSE0 + 12'(4 * l), mse[l][31:0], $sformatf("%s MSE%0d", what, l));
    end
  endtask

  task automatic model_export();
    for (int t = 0; t < DELAYS; t++) tex_expected[t] = model.export_transfer(t);
  endtask

  task automatic check_taps(input int lane, input int index, input int expected, input string what);
    logic [31:0] value;
    tap_read(lane, index, value);
    if (value !== 32'(expected)) begin
      fail($sformatf("%s: tap lane %0d index %0d reads 0x%08h, expected 0x%08h", what, lane, index,
                     value, 32'(expected)));
    end
  endtask

  // Refusal status: the one REFUSED bit and IRQ_STATUS.REFUSED, then cleared
  task automatic check_refusal(input string what, input logic [31:0] bit_mask);
    logic [31:0] data;
    reg_check(REG_REFUSED, bit_mask, {what, ": REFUSED"});
    reg_read(REG_IRQ_STATUS, data);
    if (data[3] !== 1'b1) fail($sformatf("%s: IRQ_STATUS.REFUSED not set (0x%02h)", what, data));
    reg_write(REG_REFUSED, 32'h3F);
    reg_write(REG_IRQ_STATUS, IRQ_REFUSED);
    reg_check(REG_REFUSED, 32'd0, {what, ": REFUSED after clearing"});
  endtask

  task automatic refuse_command(input string what, input logic [31:0] command, input logic [31:0] bit_mask);
    logic [1:0] resp;
    axi_write(REG_CMD, command, resp);
    if (resp !== RESP_OKAY) fail($sformatf("%s: refused command answered %0b, expected OKAY", what, resp));
    check_refusal(what, bit_mask);
  endtask

  task automatic refuse_tap_read(input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(REG_TAP_DATA, data, resp);
    if (resp !== RESP_SLVERR || data !== 32'd0) begin
      fail($sformatf("%s: refused tap read answered %0b with 0x%08h, expected SLVERR and 0", what, resp, data));
    end
    check_refusal(what, REF_TAP_READ);
  endtask

  task automatic refuse_tap_write(input string what);
    logic [1:0] resp;
    axi_write(REG_TAP_DATA, 32'h0012_3456, resp);
    if (resp !== RESP_SLVERR) fail($sformatf("%s: refused tap write answered %0b, expected SLVERR", what, resp));
    check_refusal(what, REF_TAP_WRITE);
  endtask

  // Every request of the reserved period, in one window phase
  task automatic refuse_all(input string what);
    refuse_command({what, ", START"}, CMD_START, REF_START);
    refuse_command({what, ", EXPORT"}, CMD_EXPORT, REF_EXPORT);
    refuse_command({what, ", CLEAR"}, CMD_CLEAR, REF_CLEAR);
    refuse_tap_read({what, ", TAP_DATA read"});
    refuse_tap_write({what, ", TAP_DATA write"});
  endtask

  // ==========================================================================
  // Case runner: every window of a generated case
  // ==========================================================================
  localparam logic [31:0] REWRITE_MU    = 32'h0000_3C3C;
  localparam logic [31:0] REWRITE_DELAY = 32'd37;

  // With rewrite set, other MU and REF_DELAY values are written while each
  // window adapts, and the window must still give the case's results. A
  // control value of -1 keeps the case's CTRL.
  task automatic run_case(input string name, input bit measure, input bit rewrite, input int control_value);
    int          windows;
    logic [31:0] mu;
    logic [31:0] delay;
    logic [31:0] control;
    bit          continuous;
    bit          auto_export;
    logic [31:0] data;
    longint      mse [LANES];
    longint      first_cycle;
    longint      second_cycle;
    logic [31:0] windows_before;
    int          passes;
    logic [31:0] first_passes;
    logic [31:0] second_passes;

    load_config(name);
    windows     = int'(case_cfg[0]);
    mu          = case_cfg[1];
    delay       = case_cfg[2];
    control     = (control_value < 0) ? case_cfg[3] : 32'(control_value);
    continuous  = control[0];
    auto_export = control[1];
    note($sformatf("case %s: %0d windows, MU 0x%04h, D %0d, CTRL 0x%0h", name, windows, mu, delay, control));

    clear_taps();
    model.clear_taps();
    reg_read(REG_WINDOWS, windows_before);
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_REFUSED, 32'h3F);
    reg_write(REG_MU, mu);
    reg_write(REG_REF_DELAY, delay);
    reg_write(REG_CTRL, control);
    reg_write(REG_IRQ_ENABLE, IRQ_WINDOW_DONE | IRQ_EXPORT_DONE | IRQ_CAPTURE_ERROR);
    tex_ready_mode = READY_TOGGLE;

    for (int k = 0; k < windows; k++) begin
      load_window(name, k);

      // Bench model against the case, from the same taps
      model.load(case_lpb, case_ref);
      model.adapt(int'(mu), int'(delay), WINDOW);
      if (model.power != longint'(case_exp[0]) || {model.shift[4:0], model.mant[15:0]} != case_exp[1][20:0]) begin
        fail($sformatf("case %s window %0d: bench model gives POWER %0d STEP 0x%06h, vectors %0d 0x%06h",
                       name, k, model.power, {model.shift[4:0], model.mant[15:0]}, case_exp[0], case_exp[1]));
      end
      for (int l = 0; l < LANES; l++) begin
        mse[l] = longint'(case_exp[2 + l]);
        if (model.mse[l] != mse[l]) begin
          fail($sformatf("case %s window %0d: bench model gives MSE%0d %0d, vectors %0d", name, k, l,
                         model.mse[l], mse[l]));
        end
        for (int t = 0; t < TAPS; t++) begin
          if (model.w[l][t] != int'(signed'(case_taps[TAPS * l + t][22:0]))) begin
            fail($sformatf("case %s window %0d: bench model tap lane %0d index %0d is %0d, vectors %0d", name, k,
                           l, t, model.w[l][t], int'(signed'(case_taps[TAPS * l + t][22:0]))));
            break;
          end
        end
      end
      for (int t = 0; t < DELAYS; t++) begin
        tex_expected[t] = case_has_tex ? case_tex[t] : model.export_transfer(t);
        if (case_has_tex && case_tex[t] !== model.export_transfer(t)) begin
          fail($sformatf("case %s window %0d: export transfer %0d of the vectors differs from the bench model",
                         name, k, t));
        end
      end

      // Start, or the loop re-arms by itself
      if (k == 0 || !continuous) begin
        start_window();
      end else begin
        wait_phase(PHASE_CAPTURE, 400, $sformatf("continuous window %0d", k));
        refuse_command($sformatf("continuous window %0d capture, EXPORT", k), CMD_EXPORT, REF_EXPORT);
      end
      if (continuous && k == windows - 1) begin
        reg_write(REG_CMD, CMD_STOP);
        reg_read(REG_STATUS, data);
        if (data[9] !== 1'b1) fail($sformatf("STATUS 0x%08h: STOP_PENDING not set after STOP", data));
      end
      if (auto_export) expect_export(1);

      // Snapshots with the reference five cycles behind the loopback
      play_capture(2, 7, 1, 0, TRANSFERS, TRANSFERS, 1'b0);

      // Register writes during adaptation
      if (rewrite) begin
        wait_phase(PHASE_ADAPT, 3000, $sformatf("window %0d adaptation before the rewrite", k));
        reg_write(REG_MU, mu ^ REWRITE_MU);
        reg_write(REG_REF_DELAY, (delay + REWRITE_DELAY) & 32'h7FF);
      end

      // Throughput from two reads of PASSES far apart
      if (measure) begin
        wait_phase(PHASE_ADAPT, 3000, "adaptation start");
        wait_cycles(2000);
        reg_read(REG_PASSES, first_passes);
        first_cycle = cycle;
        wait_cycles(60000);
        reg_read(REG_PASSES, second_passes);
        second_cycle = cycle;
        if (first_passes[16] !== 1'b1 || second_passes[16] !== 1'b1) begin
          fail($sformatf("PASSES 0x%08h, 0x%08h: ADAPTING not set during adaptation", first_passes, second_passes));
        end
        passes = int'(second_passes[11:0]) - int'(first_passes[11:0]);
        if (passes <= 0) begin
          fail($sformatf("PASSES did not advance: %0d then %0d", first_passes[11:0], second_passes[11:0]));
        end else if (!finished) begin
          $display("FIGURE cycles_per_update %0d", (int'(second_cycle - first_cycle) + passes / 2) / passes);
        end
      end

      // Window end
      wait_irq(120000, $sformatf("window %0d", k));
      reg_read(REG_IRQ_STATUS, data);
      if (data[0] !== 1'b1 || data[2] !== 1'b0) begin
        fail($sformatf("window %0d: IRQ_STATUS 0x%02h, expected WINDOW_DONE without CAPTURE_ERROR", k, data));
      end
      reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);
      if (rewrite) begin
        reg_check(REG_MU, mu ^ REWRITE_MU, "MU written during adaptation");
        reg_check(REG_REF_DELAY, (delay + REWRITE_DELAY) & 32'h7FF, "REF_DELAY written during adaptation");
        reg_write(REG_MU, mu);
        reg_write(REG_REF_DELAY, delay);
      end
      check_results(case_exp[0], case_exp[1], mse, $sformatf("case %s window %0d", name, k));
      reg_check(REG_WINDOWS, windows_before + 32'(k + 1), "WINDOWS");
      reg_check(REG_REF_OFFSET, 32'd5, "REF_OFFSET");
      reg_read(REG_PASSES, data);
      if (data[11:0] !== 12'd2048) fail($sformatf("PASSES reads %0d after the window, expected 2048", data[11:0]));

      // Export, by itself or by command
      if (auto_export) begin
        wait_export_done(4000, $sformatf("window %0d export", k));
      end else if (!continuous || k == windows - 1) begin
        if (continuous) wait_phase(PHASE_IDLE, 400, "end of the loop");
        expect_export(1);
        reg_write(REG_CMD, CMD_EXPORT);
        wait_export_done(4000, $sformatf("window %0d export", k));
      end
      if (auto_export || !continuous || k == windows - 1) begin
        reg_read(REG_IRQ_STATUS, data);
        if (data[1] !== 1'b1) fail($sformatf("window %0d: IRQ_STATUS 0x%02h without EXPORT_DONE", k, data));
        reg_write(REG_IRQ_STATUS, IRQ_EXPORT_DONE);
      end
      if (!continuous || k == windows - 1) begin
        wait_phase(PHASE_IDLE, 2000, "idle after the window");
        for (int j = 0; j < 24; j++) begin
          int l;
          int t;
          l = j % LANES;
          t = (j * 37 + 5) % TAPS;
          check_taps(l, t, int'(signed'(case_taps[TAPS * l + t][22:0])), $sformatf("case %s window %0d", name, k));
        end
      end
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    logic [31:0] data;
    run_case("window", 1'b1, 1'b1, -1);

    // The reserved period ends with the export: a stalled export still refuses
    tex_stall_at   = 10;
    tex_ready_mode = READY_TOGGLE;
    expect_export(1);
    reg_write(REG_CMD, CMD_EXPORT);
    wait_cycles(200);
    reg_read(REG_STATUS, data);
    if (data[2:0] !== 3'(PHASE_EXPORT)) fail($sformatf("stalled export: STATUS 0x%08h, expected PHASE 5", data));
    refuse_tap_read("stalled export, TAP_DATA read");
    refuse_command("stalled export, START", CMD_START, REF_START);
    tex_stall_at = -1;
    wait_export_done(2000, "export after the stall");
    reg_read(REG_IRQ_STATUS, data);
    if (data[1] !== 1'b1) fail($sformatf("IRQ_STATUS 0x%02h: EXPORT_DONE not set", data));
  endtask

  // ==========================================================================
  // Test: bus maps of the capture and export ports
  // ==========================================================================
  localparam int BUSMAP_MU     = 32'h0400;
  localparam int BUSMAP_DELAY  = 31;
  localparam int BUSMAP_PASSES = 120;

  task automatic test_busmap();
    int          frozen [LANES][TAPS];
    logic [31:0] data;
    logic [31:0] value;

    // One-hot codes: over transfers 0..7 each byte of both buses sets each of its bits once
    for (int t = 0; t < TRANSFERS; t++) begin
      lpb_words[t] = '0;
      ref_words[t] = '0;
      if (t < 8) begin
        for (int s = 0; s < 8; s++) begin
          for (int l = 0; l < LANES; l++) begin
            lpb_words[t][32 * s + 8 * l + (t + s + 2 * l) % 8] = 1'b1;
            ref_words[t][32 * s + 8 * l + (t + 3 * s + 5 * l + 1) % 8] = 1'b1;
          end
        end
      end
    end

    // Expected taps, which stop changing once both codes have left the regressor
    model.load(lpb_words, ref_words);
    model.clear_taps();
    model.adapt(BUSMAP_MU, BUSMAP_DELAY, BUSMAP_PASSES - 20);
    frozen = model.w;
    model.clear_taps();
    model.adapt(BUSMAP_MU, BUSMAP_DELAY, BUSMAP_PASSES);
    if (frozen != model.w) begin
      fail("bench model: busmap taps still change at the abort");
      return;
    end

    clear_taps();
    reg_write(REG_MU, BUSMAP_MU);
    reg_write(REG_REF_DELAY, BUSMAP_DELAY);
    start_window();
    play_capture(3, 6, 1, 0, TRANSFERS, TRANSFERS, 1'b0);
    wait_phase(PHASE_ADAPT, 3000, "busmap adaptation");
    reg_check(REG_POWER, 32'(model.power), "busmap POWER");
    reg_check(REG_STEP, {11'd0, model.shift[4:0], model.mant[15:0]}, "busmap STEP");
    reg_check(REG_REF_OFFSET, 32'd3, "busmap REF_OFFSET");

    // Abort by a core reset once the taps are frozen
    reg_read(REG_PASSES, data);
    while (data[11:0] < 12'(BUSMAP_PASSES)) begin
      wait_cycles(200);
      reg_read(REG_PASSES, data);
    end
    pulse_reset(1'b1, 1'b0);
    reg_check(REG_STATUS, 32'd0, "STATUS after the abort");

    // Rounded taps through the export, raw taps through the register port
    model_export();
    tex_ready_mode = READY_TOGGLE;
    expect_export(1);
    reg_write(REG_CMD, CMD_EXPORT);
    wait_export_done(2000, "busmap export");
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < TAPS; t++) begin
        reg_write(REG_TAP_ADDR, {22'd0, 2'(l), 1'b0, 7'(t)});
        reg_read(REG_TAP_DATA, value);
        if (value !== 32'(model.w[l][t])) begin
          fail($sformatf("busmap: tap lane %0d index %0d (input %0d delay %0d) reads 0x%08h, expected 0x%08h",
                         l, t, t % 4, t / 4, value, 32'(model.w[l][t])));
        end
      end
    end
  endtask

  // ==========================================================================
  // Test: export framing after core resets, export rounding
  // ==========================================================================
  logic [31:0] saturation [64];
  int          saturation_count;

  // Write k of the saturation vectors goes to an even delay, the distinct
  // field codes to odd delays.
  function automatic int saturation_tap(input int k);
    return TAPS * (k % LANES) + 4 * (2 * k) + (k / 4 + k) % INPUTS;
  endfunction

  function automatic int field_tap(input int l, input int i);
    return 4 * (2 * ((l * 4 + i) % 16) + 1) + i;
  endfunction

  // Rounding and saturation codes, checked at the register port and the export
  task automatic test_export_sat();
    int tap;

    // Count, then TAP_DATA written, TAP_DATA read and exported field of each write
    for (int k = 0; k < 64; k++) saturation[k] = MISSING32;
    $readmemh("tests/cases/top/export_sat/writes.hex", saturation);
    saturation_count = int'(saturation[0]);
    if (saturation[0] === MISSING32 || saturation_count > 16 || saturation[3 * saturation_count] === MISSING32) begin
      fail("case export_sat: writes.hex missing or short");
      finish_bench();
    end

    clear_taps();
    model.clear_taps();
    for (int k = 0; k < saturation_count; k++) begin
      tap = saturation_tap(k);
      tap_write(tap / TAPS, tap % TAPS, saturation[3 * k + 1]);
      model.w[tap / TAPS][tap % TAPS] = tap_from_register(saturation[3 * k + 1]);
      if (32'(model.w[tap / TAPS][tap % TAPS]) !== saturation[3 * k + 2] ||
          16'(export_tap(model.w[tap / TAPS][tap % TAPS])) !== saturation[3 * k + 3][15:0]) begin
        fail($sformatf("export_sat write %0d: bench model and vectors disagree", k));
      end
    end
    for (int k = 0; k < saturation_count; k++) begin
      tap = saturation_tap(k);
      check_taps(tap / TAPS, tap % TAPS, int'(saturation[3 * k + 2]),
                 $sformatf("TAP_DATA write of 0x%08h", saturation[3 * k + 1]));
    end
    model_export();
    tex_ready_mode = READY_TOGGLE;
    expect_export(1);
    reg_write(REG_CMD, CMD_EXPORT);
    wait_export_done(2000, "export of the rounding codes");

    // Taps at both rails after a window
    run_case("export_sat", 1'b0, 1'b0, -1);
  endtask

  task automatic test_export();
    logic [31:0] data;
    int          value;

    // A distinct code in every field
    clear_taps();
    model.clear_taps();
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < INPUTS; i++) begin
        value = ((l * 4 + i + 1) * 12345 + 777) * ((i % 2 == 1) ? -1 : 1);
        tap_write(l, field_tap(l, i), 32'(value));
        model.w[l][field_tap(l, i)] = value;
        tap_write(l, 4 * (2 * ((l * 4 + i) % 16)) + i, 32'(-value / 3));
        model.w[l][4 * (2 * ((l * 4 + i) % 16)) + i] = -value / 3;
      end
    end
    model_export();

    // A whole export first
    reg_write(REG_IRQ_ENABLE, IRQ_EXPORT_DONE);
    tex_ready_mode = READY_TOGGLE;
    expect_export(1);
    reg_write(REG_CMD, CMD_EXPORT);
    wait_export_done(2000, "first export");
    wait_irq(200, "EXPORT_DONE");

    // A core reset at every transfer, with tex_ready held low or toggling
    for (int t = 0; t < DELAYS; t++) begin
      for (int mode = 0; mode < 2; mode++) begin
        int dropped;
        dropped        = tex_bursts_dropped;
        tex_ready_mode = READY_TOGGLE;
        tex_stall_at   = (mode == 0) ? t : -1;
        expect_export(1);
        reg_write(REG_CMD, CMD_EXPORT);
        while (!(tex_active && tex_count >= t)) @(negedge clk);
        if (mode == 0) wait_cycles(3);
        pulse_reset(1'b1, 1'b0);
        tex_stall_at = -1;
        wait_cycles(2);
        if (tex_bursts_dropped != dropped + 1 && tex_count != DELAYS) begin
          fail($sformatf("core reset at transfer %0d: the export was not abandoned", t));
        end

        // An abandoned burst sets no EXPORT_DONE; the next export starts at transfer 0
        reg_check(REG_IRQ_STATUS, 32'd0, $sformatf("IRQ_STATUS after a core reset at transfer %0d", t));
        expect_export(1);
        reg_write(REG_CMD, CMD_EXPORT);
        wait_export_done(2000, $sformatf("export after a core reset at transfer %0d", t));
      end
    end
    reg_check(REG_IRQ_STATUS, IRQ_EXPORT_DONE, "IRQ_STATUS after the last export");
    reg_read(REG_STATUS, data);
    if (data[2:0] !== 3'(PHASE_IDLE)) fail($sformatf("STATUS 0x%08h after the exports", data));
  endtask

  // ==========================================================================
  // Test: refusals in every phase
  // ==========================================================================
  task automatic write_probe_taps();
    tap_write(0, 0, 32'h0001_1111);
    tap_write(1, 77, 32'hFFFE_2222);
    tap_write(2, 127, 32'h0003_3333);
    tap_write(3, 64, 32'hFFFC_4444);
    reg_write(REG_TAP_ADDR, 32'd0);
  endtask

  task automatic check_probe_taps(input string what);
    check_taps(0, 0, 32'h0001_1111, what);
    check_taps(1, 77, 32'hFFFE_2222, what);
    check_taps(2, 127, 32'h0003_3333, what);
    check_taps(3, 64, 32'hFFFC_4444, what);
  endtask

  task automatic test_refusals();
    logic [31:0] data;
    logic [1:0]  resp;
    int          phase;
    bit          seen_step;

    reg_write(REG_IRQ_ENABLE, IRQ_REFUSED | IRQ_CAPTURE_ERROR);

    // Several command bits at once, while idle
    refuse_command("idle, START with CLEAR", CMD_START | CMD_CLEAR, REF_CMD);
    reg_check(REG_STATUS, 32'd0, "STATUS after a refused double command");
    reg_write(REG_CMD, CMD_STOP);
    reg_check(REG_REFUSED, 32'd0, "REFUSED after STOP while idle");

    // During a clear, which lasts 40 cycles
    reg_write(REG_CMD, CMD_CLEAR);
    refuse_command("clear, START", CMD_START, REF_START);
    wait_phase(PHASE_IDLE, 400, "end of the clear");

    // Window with D 2047, so its adaptation never updates the taps
    write_probe_taps();
    reg_write(REG_REF_DELAY, 32'd2047);
    start_window();
    refuse_all("capture");
    wait_cycles(100);
    read_phase(phase);
    if (phase != PHASE_CAPTURE) fail($sformatf("capture waits for a snapshot, PHASE %0d", phase));

    launch_capture(1, 4, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
    wait_phase(PHASE_POWER, 1000, "power phase");
    refuse_all("power");

    // The step phase is short: START is sent back to back until adaptation
    seen_step = 1'b0;
    read_phase(phase);
    while (phase != PHASE_ADAPT) begin
      refuse_command($sformatf("phase %0d, START", phase), CMD_START, REF_START);
      read_phase(phase);
      if (phase == PHASE_STEP) seen_step = 1'b1;
      if (phase < PHASE_POWER) begin
        fail($sformatf("window left the reserved period, PHASE %0d", phase));
        break;
      end
    end
    if (!seen_step) note("the step phase ended between two STATUS reads");
    refuse_all("adaptation");
    refuse_command("adaptation, STOP with EXPORT", CMD_STOP | CMD_EXPORT, REF_CMD);
    reg_write(REG_TAP_ADDR, CMD_STOP);
    reg_write(REG_MU, 32'h0000_4000 | CMD_STOP);
    reg_check(REG_STATUS, 32'h0000_0104, "STATUS after a refused STOP and writes of bit 1 elsewhere");
    reg_write(REG_CMD, CMD_STOP);
    reg_check(REG_REFUSED, 32'd0, "REFUSED after STOP during a window");
    reg_check(REG_POWER, 32'(pattern_power(0)), "POWER of the refusal window");
    reg_check(REG_STEP, {11'd0, step_of_power(16'h4000, 28'(pattern_power(0)))}, "STEP of the refusal window");

    // Abort; the taps kept their values
    pulse_reset(1'b1, 1'b0);
    reg_check(REG_STATUS, 32'd0, "STATUS after the abort");
    check_probe_taps("taps after refused writes and clears");

    // During an export stalled at transfer 10
    model.clear_taps();
    model.w[0][0]   = 32'h0001_1111;
    model.w[1][77]  = 32'hFFFE_2222;
    model.w[2][127] = 32'h0003_3333;
    model.w[3][64]  = 32'hFFFC_4444;
    model_export();
    reg_write(REG_IRQ_ENABLE, IRQ_REFUSED);
    tex_ready_mode = READY_HIGH;
    tex_stall_at   = 10;
    expect_export(1);
    reg_write(REG_CMD, CMD_EXPORT);
    wait_cycles(60);
    if (!(tex_active && tex_count == 10)) fail($sformatf("export not stalled at transfer 10 (%0d)", tex_count));
    wait_phase(PHASE_EXPORT, 100, "stalled export");
    refuse_all("stalled export");
    tex_stall_at = -1;
    wait_export_done(1000, "export after the refusals");
    check_probe_taps("taps after the export");

    // Accepted again once idle
    reg_write(REG_TAP_ADDR, 32'd0);
    axi_write(REG_TAP_DATA, 32'h0000_0123, resp);
    if (resp !== RESP_OKAY) fail("tap write after the export refused");
    check_taps(0, 0, 32'h0000_0123, "tap write after the export");
    reg_check(REG_REFUSED, 32'd0, "REFUSED at the end");
  endtask

  // ==========================================================================
  // Test: AXI4-Lite port and register map
  // ==========================================================================
  task automatic check_rw(input logic [11:0] address, input logic [31:0] mask, input string what);
    logic [31:0] patterns [4];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[k]) begin
      reg_write(address, patterns[k]);
      reg_check(address, patterns[k] & mask, what);
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    bit          aborted;
    bit          read_aborted;
    logic [11:0] unmapped [6];

    // Reset values, written by the first access after reset
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_CTRL, 32'd0, "CTRL reset value");
    reg_check(REG_CMD, 32'd0, "CMD reads 0");
    reg_check(REG_STATUS, 32'd0, "STATUS reset value");
    reg_check(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS reset value");
    reg_check(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset value");
    reg_check(REG_REFUSED, 32'd0, "REFUSED reset value");
    reg_check(REG_MU, MU_RESET, "MU reset value");
    reg_check(REG_REF_DELAY, REF_DELAY_RESET, "REF_DELAY reset value");
    reg_check(REG_STEP, 32'd0, "STEP reset value");
    reg_check(REG_POWER, 32'd0, "POWER reset value");
    reg_check(REG_WINDOWS, 32'd0, "WINDOWS reset value");
    reg_check(REG_REF_OFFSET, 32'd0, "REF_OFFSET reset value");
    reg_check(REG_TAP_ADDR, 32'd0, "TAP_ADDR reset value");
    reg_check(REG_PASSES, 32'd0, "PASSES reset value");
    for (int l = 0; l < LANES; l++) reg_check(REG_MSE0 + 12'(4 * l), 32'd0, "MSE reset value");

    // Read and write of every RW register
    check_rw(REG_CTRL, 32'h0000_0003, "CTRL");
    check_rw(REG_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE");
    check_rw(REG_MU, 32'h0000_FFFF, "MU");
    check_rw(REG_REF_DELAY, 32'h0000_07FF, "REF_DELAY");
    check_rw(REG_TAP_ADDR, 32'h0000_037F, "TAP_ADDR");
    reg_write(REG_CTRL, 32'd0);
    reg_write(REG_IRQ_ENABLE, 32'd0);

    // Tap data through every lane
    clear_taps();
    for (int l = 0; l < LANES; l++) begin
      tap_write(l, 4 * l + 1, 32'(-(l * 100003 + 7)));
      tap_write(l, 127 - l, 32'(l * 200003 + 11));
    end
    for (int l = 0; l < LANES; l++) begin
      check_taps(l, 4 * l + 1, -(l * 100003 + 7), "tap data");
      check_taps(l, 127 - l, l * 200003 + 11, "tap data");
      check_taps(l, 64, 0, "tap data after clear");
    end
    tap_write(2, 9, 32'hFFFF_FFFF);
    check_taps(2, 9, -1, "tap write of -1");
    tap_write(2, 9, 32'h00C0_0001);
    check_taps(2, 9, 32'hFFC0_0001, "tap write takes bits 22:0");

    // TAP_ADDR keeps its lane through reads and through writes elsewhere.
    // Each MU write carries another lane number in bits 9:8.
    for (int l = 0; l < LANES; l++) tap_write(l, 42, 32'(l * 70001 - 90001));
    for (int l = 1; l < LANES; l++) begin
      logic [31:0] address;
      logic [31:0] other;
      address = {22'd0, 2'(l), 1'b0, 7'd42};
      other   = {22'd0, 2'(l + 1), 8'h5A};
      reg_write(REG_TAP_ADDR, address);
      reg_write(REG_MU, other);
      reg_check(REG_TAP_ADDR, address, "TAP_ADDR after a MU write");
      reg_check(REG_MU, other, "MU with a lane number in bits 9:8");
      reg_check(REG_TAP_ADDR, address, "TAP_ADDR after reads of itself");
      reg_check(REG_ID, ID_VALUE, "ID between TAP_ADDR reads");
      reg_check(REG_TAP_DATA, 32'(l * 70001 - 90001), $sformatf("TAP_DATA of lane %0d after register reads", l));
      reg_write(REG_TAP_DATA, 32'(l * 1000 + 5));
      reg_check(REG_TAP_ADDR, address, "TAP_ADDR after TAP_DATA accesses");
    end
    for (int l = 0; l < LANES; l++) begin
      check_taps(l, 42, (l == 0) ? -90001 : l * 1000 + 5, "TAP_DATA write after reads of TAP_ADDR");
    end

    // Writes to read-only registers are ignored with OKAY
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STEP, 32'hFFFF_FFFF);
    reg_write(REG_POWER, 32'hFFFF_FFFF);
    reg_write(REG_WINDOWS, 32'hFFFF_FFFF);
    reg_write(REG_REF_OFFSET, 32'hFFFF_FFFF);
    reg_write(REG_PASSES, 32'hFFFF_FFFF);
    reg_write(REG_MSE0 + 12'd8, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STEP, 32'd0, "STEP after a write");
    reg_check(REG_POWER, 32'd0, "POWER after a write");
    reg_check(REG_WINDOWS, 32'd0, "WINDOWS after a write");
    reg_check(REG_REF_OFFSET, 32'd0, "REF_OFFSET after a write");
    reg_check(REG_PASSES, 32'd0, "PASSES after a write");
    reg_check(REG_MSE0 + 12'd8, 32'd0, "MSE2 after a write");
    reg_check(REG_STATUS, 32'd0, "STATUS after a write");

    // Write-one-to-clear registers and irq
    reg_write(REG_IRQ_ENABLE, 32'hF);
    reg_write(REG_CMD, CMD_EXPORT | CMD_CLEAR);
    reg_check(REG_REFUSED, REF_CMD, "REFUSED after a double command");
    reg_check(REG_IRQ_STATUS, IRQ_REFUSED, "IRQ_STATUS after a double command");
    wait_irq(100, "REFUSED interrupt");
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_check(REG_IRQ_STATUS, IRQ_REFUSED, "IRQ_STATUS after writing other bits");
    reg_write(REG_REFUSED, 32'h1F);
    reg_check(REG_REFUSED, REF_CMD, "REFUSED after writing other bits");
    reg_write(REG_REFUSED, REF_CMD);
    reg_check(REG_REFUSED, 32'd0, "REFUSED after clearing");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    wait_cycles(20);
    if (irq !== 1'b0) fail("irq high with its bit disabled");
    reg_write(REG_IRQ_ENABLE, 32'hF);
    wait_irq(100, "REFUSED interrupt enabled again");
    reg_write(REG_IRQ_STATUS, IRQ_REFUSED);
    reg_check(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after clearing");
    wait_cycles(20);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Address bits 1:0 are ignored
    reg_write(REG_MU | 12'h3, 32'h0000_0ABC);
    reg_check(REG_MU | 12'h2, 32'h0000_0ABC, "MU through address bits 1:0");

    // WSTRB is ignored
    axi_write_full(REG_MU, 32'h0000_1234, resp, aborted, 0, 0, 0, 4'b0000);
    reg_check(REG_MU, 32'h0000_1234, "MU after a write with WSTRB 0");

    // Unmapped addresses
    unmapped = '{12'h050, 12'h054, 12'h0FC, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      axi_read(unmapped[k], data, resp);
      if (resp !== RESP_SLVERR || data !== 32'd0) begin
        fail($sformatf("read of unmapped 0x%03h: response %0b data 0x%08h, expected SLVERR and 0", unmapped[k], resp, data));
      end
      axi_write(unmapped[k], 32'hFFFF_FFFF, resp);
      if (resp !== RESP_SLVERR) fail($sformatf("write to unmapped 0x%03h: response %0b, expected SLVERR", unmapped[k], resp));
    end
    reg_check(REG_MU, 32'h0000_1234, "MU after unmapped writes");
    reg_check(REG_CTRL, 32'd0, "CTRL after unmapped writes");

    // Address and data in either order and with lags
    axi_write_full(REG_MU, 32'h0000_2001, resp, aborted, 0, 5, 0, 4'hF);
    reg_check(REG_MU, 32'h0000_2001, "MU written with W after AW");
    axi_write_full(REG_MU, 32'h0000_2002, resp, aborted, 6, 0, 0, 4'hF);
    reg_check(REG_MU, 32'h0000_2002, "MU written with AW after W");
    axi_write_full(REG_MU, 32'h0000_2003, resp, aborted, 3, 3, 12, 4'hF);
    reg_check(REG_MU, 32'h0000_2003, "MU written with a late BREADY");
    axi_read_full(REG_MU, data, resp, aborted, 2, 9);
    if (data !== 32'h0000_2003 || resp !== RESP_OKAY) fail("read with a late RREADY");

    // One outstanding access: a read waits for an unanswered write
    post_write(REG_REF_DELAY, 32'd123, 0, 0, 20, 4'hF);
    to_drive_point();
    post_read(REG_REF_DELAY, 0, 0);
    wait_write(resp, aborted);
    wait_read(read_data, read_resp, read_aborted);
    if (read_data !== 32'd123 || ar_edge <= b_edge) begin
      fail($sformatf("read during a pending write: data %0d, AR at %0d, B at %0d", read_data, ar_edge, b_edge));
    end

    // and a write waits for an unanswered read
    post_read(REG_REF_DELAY, 0, 20);
    to_drive_point();
    post_write(REG_REF_DELAY, 32'd321, 0, 0, 0, 4'hF);
    wait_read(read_data, read_resp, read_aborted);
    wait_write(resp, aborted);
    if (read_data !== 32'd123 || aw_edge <= r_edge || w_edge <= r_edge) begin
      fail($sformatf("write during a pending read: data %0d, AW at %0d, R at %0d", read_data, aw_edge, r_edge));
    end
    reg_check(REG_REF_DELAY, 32'd321, "REF_DELAY after the queued write");

    // Write first when both arrive together at an idle slave
    for (int k = 0; k < 2; k++) begin
      post_write(REG_MU, 32'h0000_3000 + 32'(k), 0, 0, 0, 4'hF);
      post_read(REG_MU, 0, 0);
      wait_write(resp, aborted);
      wait_read(read_data, read_resp, read_aborted);
      if (read_data !== 32'h0000_3000 + 32'(k) || r_edge <= b_edge || resp !== RESP_OKAY) begin
        fail($sformatf("write and read together: read 0x%08h, AW at %0d, W at %0d, B at %0d, AR at %0d, R at %0d",
                       read_data, aw_edge, w_edge, b_edge, ar_edge, r_edge));
      end
      wait_cycles(2 * k + 1);
    end

    // Back-to-back accesses at full rate
    for (int k = 0; k < 16; k++) begin
      reg_write(REG_TAP_ADDR, 32'(k * 37 % 128));
      reg_check(REG_TAP_ADDR, 32'(k * 37 % 128), "TAP_ADDR back to back");
    end
  endtask

  // ==========================================================================
  // Test: capture framing
  // ==========================================================================
  task automatic expect_capture_error(input string what);
    logic [31:0] data;
    wait_irq(1500, what);
    reg_read(REG_IRQ_STATUS, data);
    if (data[2] !== 1'b1 || data[0] !== 1'b0) fail($sformatf("%s: IRQ_STATUS 0x%02h, expected CAPTURE_ERROR", what, data));
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_check(REG_STATUS, 32'd0, {what, ": STATUS"});
    reg_check(REG_PASSES, 32'd0, {what, ": PASSES"});
    reg_check(REG_WINDOWS, 32'd0, {what, ": WINDOWS"});
  endtask

  // Captured snapshot identified by its power, then the window is aborted
  task automatic expect_captured(input int snapshot, input int offset, input string what);
    wait_phase(PHASE_STEP, 4000, what);
    reg_check(REG_POWER, 32'(pattern_power(snapshot)), {what, ": POWER"});
    reg_check(REG_REF_OFFSET, 32'(offset), {what, ": REF_OFFSET"});
    pulse_reset(1'b1, 1'b0);
    reg_write(REG_MU, 32'd0);
    reg_write(REG_IRQ_ENABLE, IRQ_CAPTURE_ERROR | IRQ_WINDOW_DONE);
  endtask

  // Continuous mode without AUTO_EXPORT, with a failed capture on each side
  // of one whole window. MU and REF_DELAY are written while the capture is
  // armed, so this window takes them.
  localparam logic [31:0] LOOP_MU    = 32'h0000_2000;
  localparam logic [31:0] LOOP_DELAY = 32'd40;

  task automatic test_continuous_capture();
    logic [31:0] step;
    longint      mse [LANES];

    for (int t = 0; t < TRANSFERS; t++) begin
      lpb_words[t] = pattern_word(0, t, 1'b0);
      ref_words[t] = pattern_word(0, t, 1'b1);
    end
    model.load(lpb_words, ref_words);
    model.clear_taps();
    model.adapt(int'(LOOP_MU), int'(LOOP_DELAY), WINDOW);
    step = {11'd0, model.shift[4:0], model.mant[15:0]};
    for (int l = 0; l < LANES; l++) mse[l] = model.mse[l];

    clear_taps();
    reg_write(REG_MU, 32'd0);
    reg_write(REG_REF_DELAY, REF_DELAY_RESET);
    reg_write(REG_CTRL, CTRL_CONTINUOUS);
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_IRQ_ENABLE, IRQ_CAPTURE_ERROR | IRQ_WINDOW_DONE);
    start_window();

    // A failed capture arms the next one at once
    play_capture(2, 4, 1, 0, 200, TRANSFERS, 1'b1);
    wait_irq(1500, "continuous mode, short loopback snapshot");
    reg_check(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR, "continuous mode, short loopback snapshot: IRQ_STATUS");
    reg_check(REG_STATUS, 32'h0000_0101, "continuous mode, short loopback snapshot: STATUS");
    reg_write(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR);

    // The window ends in a new capture, without an export
    reg_write(REG_MU, LOOP_MU);
    reg_write(REG_REF_DELAY, LOOP_DELAY);
    play_capture(2, 4, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
    wait_irq(100000, "continuous window");
    reg_check(REG_IRQ_STATUS, IRQ_WINDOW_DONE, "continuous window: IRQ_STATUS");
    reg_check(REG_STATUS, 32'h0000_0101, "continuous window without AUTO_EXPORT: STATUS");
    check_results(32'(model.power), step, mse, "continuous window");
    reg_check(REG_WINDOWS, 32'd1, "continuous window: WINDOWS");
    reg_check(REG_REF_OFFSET, 32'd2, "continuous window: REF_OFFSET");
    reg_check(REG_PASSES, 32'd2048, "continuous window: PASSES");
    reg_write(REG_IRQ_STATUS, IRQ_WINDOW_DONE);

    // With a stop pending, a failed capture ends the loop and keeps the results
    reg_write(REG_CMD, CMD_STOP);
    reg_check(REG_STATUS, 32'h0000_0301, "STOP during a continuous capture: STATUS");
    play_capture(2, -1, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
    wait_irq(1500, "continuous mode, no reference, stop pending");
    reg_check(REG_IRQ_STATUS, IRQ_CAPTURE_ERROR, "stop pending, no reference: IRQ_STATUS");
    reg_check(REG_STATUS, 32'd0, "stop pending, no reference: STATUS");
    check_results(32'(model.power), step, mse, "after the failed capture");
    reg_check(REG_WINDOWS, 32'd1, "after the failed capture: WINDOWS");
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_CTRL, 32'd0);

    // Taps of the window through the export
    model_export();
    tex_ready_mode = READY_TOGGLE;
    expect_export(1);
    reg_write(REG_CMD, CMD_EXPORT);
    wait_export_done(2000, "export after the continuous window");
  endtask

  task automatic test_capture();
    reg_write(REG_MU, 32'd0);
    reg_write(REG_IRQ_ENABLE, IRQ_CAPTURE_ERROR | IRQ_WINDOW_DONE);

    // Snapshots before arming are ignored; arming between snapshots
    launch_capture(0, 5, 3, 320, TRANSFERS, TRANSFERS, 1'b1);
    wait_cycles(300);
    reg_write(REG_CMD, CMD_START);
    expect_captured(1, 5, "armed between snapshots");
    wait_cycles(1000);

    // Armed in the middle of a snapshot: the next one is taken whole
    launch_capture(0, 5, 3, 320, TRANSFERS, TRANSFERS, 1'b1);
    wait_cycles(80);
    reg_write(REG_CMD, CMD_START);
    reg_check(REG_STATUS, 32'h0000_0101, "armed in mid-snapshot");
    expect_captured(1, 5, "armed in mid-snapshot");
    wait_cycles(1000);

    // Reference in the same cycle and at the last allowed distance
    start_window();
    play_capture(2, 2, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
    expect_captured(0, 0, "reference with the loopback");
    start_window();
    play_capture(2, 257, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
    expect_captured(0, 255, "reference 255 cycles late");

    // Reference too late, never, or before the loopback
    start_window();
    play_capture(2, 258, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
    expect_capture_error("reference 256 cycles late");
    start_window();
    play_capture(2, -1, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
    expect_capture_error("no reference");
    start_window();
    play_capture(5, 2, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
    expect_capture_error("reference before the loopback");

    // Valid falls before 256 transfers
    start_window();
    play_capture(2, 4, 1, 0, 200, TRANSFERS, 1'b1);
    expect_capture_error("short loopback snapshot");
    start_window();
    play_capture(2, 4, 1, 0, TRANSFERS, 255, 1'b1);
    expect_capture_error("short reference snapshot");

    test_continuous_capture();
  endtask

  // ==========================================================================
  // Test: each reset alone in mid-traffic
  // ==========================================================================
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    int          dropped;

    clear_taps();
    write_probe_taps();
    reg_write(REG_MU, 32'h0000_0123);
    reg_write(REG_REF_DELAY, 32'd2047);
    reg_write(REG_CTRL, CTRL_AUTO_EXPORT);
    reg_write(REG_IRQ_ENABLE, 32'hF);

    // Core reset during adaptation, with a snapshot offered in the reset
    start_window();
    play_capture(1, 1, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
    wait_phase(PHASE_ADAPT, 3000, "adaptation before the core reset");
    wait_cycles(500);
    launch_capture(8, 8, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
    pulse_reset(1'b1, 1'b0);
    reg_check(REG_STATUS, 32'd0, "core reset in adaptation: first access after the reset");
    reg_check(REG_MU, MU_RESET, "core reset: MU");
    reg_check(REG_REF_DELAY, REF_DELAY_RESET, "core reset: REF_DELAY");
    reg_check(REG_CTRL, 32'd0, "core reset: CTRL");
    reg_check(REG_IRQ_ENABLE, 32'd0, "core reset: IRQ_ENABLE");
    reg_check(REG_PASSES, 32'd0, "core reset: PASSES");
    reg_check(REG_WINDOWS, 32'd0, "core reset: WINDOWS");
    check_probe_taps("core reset keeps the taps");
    wait_cycles(300);
    start_window();
    wait_cycles(600);
    reg_check(REG_STATUS, 32'h0000_0101, "snapshot during the core reset was not captured");
    pulse_reset(1'b1, 1'b0);

    // Core reset during a write and a read, with the master not reset
    reg_write(REG_MU, 32'h0000_1357);
    post_write(REG_MU, 32'h0000_2468, 0, 0, 0, 4'hF);
    wait_cycles(3);
    pulse_reset(1'b1, 1'b0);
    wait_write(resp, aborted);
    reg_read(REG_MU, data);
    if (!(data === MU_RESET || (data === 32'h0000_2468 && resp === RESP_OKAY))) begin
      fail($sformatf("core reset during a write: response %0b, MU 0x%08h", resp, data));
    end
    reg_write(REG_MU, 32'h0000_1357);
    post_read(REG_TAP_DATA, 0, 0);
    wait_cycles(5);
    pulse_reset(1'b1, 1'b0);
    wait_read(data, resp, aborted);
    if (!(resp === RESP_OKAY && data === 32'h0001_1111) && !(resp === RESP_SLVERR && data === 32'd0)) begin
      fail($sformatf("core reset during a tap read: answered %0b with 0x%08h", resp, data));
    end
    reg_check(REG_ID, ID_VALUE, "access after a core reset");

    // Core reset during a stalled export, then a whole export
    model.clear_taps();
    model.w[0][0]   = 32'h0001_1111;
    model.w[1][77]  = 32'hFFFE_2222;
    model.w[2][127] = 32'h0003_3333;
    model.w[3][64]  = 32'hFFFC_4444;
    model_export();
    dropped        = tex_bursts_dropped;
    tex_ready_mode = READY_LOW;
    expect_export(1);
    reg_write(REG_CMD, CMD_EXPORT);
    wait_cycles(40);
    pulse_reset(1'b1, 1'b0);
    if (tex_bursts_dropped != dropped + 1) fail("core reset during a stalled export: burst not dropped");
    tex_ready_mode = READY_TOGGLE;
    expect_export(1);
    reg_write(REG_CMD, CMD_EXPORT);
    wait_export_done(2000, "export after the core reset");

    // Register reset during an export: the export goes on and sets EXPORT_DONE
    reg_write(REG_CTRL, CTRL_CONTINUOUS);
    reg_write(REG_MU, 32'h0000_0777);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0007);
    tex_ready_mode = READY_TOGGLE;
    expect_export(1);
    reg_write(REG_CMD, CMD_EXPORT);
    wait_cycles(20);
    pulse_reset(1'b0, 1'b1);
    wait_export_done(2000, "export across a register reset");
    wait_irq(100, "EXPORT_DONE after a register reset");
    reg_check(REG_IRQ_STATUS, IRQ_EXPORT_DONE, "register reset: EXPORT_DONE of the export");
    reg_write(REG_IRQ_STATUS, IRQ_EXPORT_DONE);
    reg_check(REG_CTRL, CTRL_CONTINUOUS, "register reset: CTRL kept");
    reg_check(REG_MU, 32'h0000_0777, "register reset: MU kept");
    reg_check(REG_IRQ_ENABLE, 32'h0000_0007, "register reset: IRQ_ENABLE kept");
    reg_write(REG_CTRL, 32'd0);

    // Core reset in the middle of a capture: abandoned without CAPTURE_ERROR
    reg_write(REG_IRQ_ENABLE, 32'hF);
    start_window();
    launch_capture(2, 4, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
    wait_cycles(120);
    pulse_reset(1'b1, 1'b0);
    reg_check(REG_STATUS, 32'd0, "core reset during capture: STATUS");
    wait_cycles(400);
    reg_check(REG_IRQ_STATUS, 32'd0, "core reset during capture: IRQ_STATUS");

    // Register reset during capture and power: the window goes on
    reg_write(REG_REF_DELAY, 32'd2047);
    start_window();
    launch_capture(30, 30, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
    pulse_reset(1'b0, 1'b1);
    wait_phase(PHASE_POWER, 600, "window across a register reset");
    pulse_reset(1'b0, 1'b1);
    wait_phase(PHASE_ADAPT, 3000, "window across two register resets");
    reg_check(REG_POWER, 32'(pattern_power(0)), "POWER of a window across register resets");
    pulse_reset(1'b1, 1'b0);

    // Register reset with a tap read in flight: later reads return their own data
    write_probe_taps();
    for (int lag = 0; lag < 12; lag++) begin
      post_read(REG_TAP_DATA, 0, 0);
      wait_cycles(lag);
      pulse_reset(1'b0, 1'b1);
      wait_read(data, resp, aborted);
      reg_check(REG_ID, ID_VALUE, $sformatf("first read after a register reset %0d cycles into a tap read", lag));
      reg_check(REG_STATUS, 32'd0, "second read after the register reset");
      reg_check(REG_TAP_DATA, 32'h0001_1111, "tap read after the register reset");
    end

    // Both resets together
    reg_write(REG_MU, 32'h0000_0999);
    pulse_reset(1'b1, 1'b1);
    reg_check(REG_MU, MU_RESET, "both resets: MU");
    check_probe_taps("both resets keep the taps");
  endtask

  // ==========================================================================
  // Test: reset assertion swept over every clk cycle of an access
  // ==========================================================================
  localparam logic [31:0] SWEEP_OLD = 32'h0000_1357;
  localparam logic [31:0] SWEEP_NEW = 32'h0000_2468;
  localparam logic [31:0] SWEEP_TAP = 32'h0005_5AA5;
  localparam logic [31:0] SWEEP_TAP_NEW = 32'hFFFA_A55A;
  localparam int          SWEEP_LEAD    = 4;

  // Access kinds: 0 write MU, 1 read MU, 2 read TAP_DATA, 3 write TAP_DATA,
  // 4 write MU with the data three cycles behind the address
  localparam int SWEEP_ACCESSES = 5;

  function automatic string access_name(input int access);
    case (access)
      0:       return "a MU write";
      1:       return "a MU read";
      2:       return "a tap read";
      3:       return "a tap write";
      default: return "a MU write with late data";
    endcase
  endfunction

  task automatic post_access(input int access);
    case (access)
      0: post_write(REG_MU, SWEEP_NEW, 0, 0, 0, 4'hF);
      1: post_read(REG_MU, 0, 0);
      2: post_read(REG_TAP_DATA, 0, 0);
      3: post_write(REG_TAP_DATA, SWEEP_TAP_NEW, 0, 0, 0, 4'hF);
      default: post_write(REG_MU, SWEEP_NEW, 0, 3, 0, 4'hF);
    endcase
  endtask

  task automatic wait_access(input int access, output logic [31:0] data, output logic [1:0] resp,
                             output bit aborted);
    data = '0;
    if (access == 1 || access == 2) begin
      wait_read(data, resp, aborted);
    end else begin
      wait_write(resp, aborted);
    end
  endtask

  task automatic sweep_prepare();
    reg_write(REG_TAP_ADDR, 32'd0);
    reg_write(REG_TAP_DATA, SWEEP_TAP);
    reg_write(REG_MU, SWEEP_OLD);
  endtask

  task automatic sweep_point(input int kind, input int access, input int offset);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    bit          core;
    bit          regs;
    bit          write;
    bit          after;
    bit          split;
    logic [31:0] mu;
    logic [31:0] tap;
    longint      release_edge;
    longint      request_edge;
    longint      posted_edge;
    string       where;

    core  = kind != 1;
    regs  = kind != 0;
    write = access == 0 || access == 3 || access == 4;
    where = $sformatf("%s reset at clk cycle %0d from the start of %s",
                      kind == 0 ? "core" : (kind == 1 ? "register" : "both"), offset, access_name(access));
    sweep_prepare();
    release_edge = 0;

    // Timeline in clk cycles: the access is posted at cycle SWEEP_LEAD, the
    // reset asserted a quarter period after rising edge offset + 1
    to_sample_point();
    for (int c = 1; c <= offset + 1 + RESET_CYCLES || c <= SWEEP_LEAD; c++) begin
      @(posedge clk);
      if (c == offset + 1) begin
        #(period_ns / 4.0);
        assert_reset(core, regs);
      end
      if (c == offset + 1 + RESET_CYCLES) begin
        #(period_ns / 4.0);
        release_reset();
        release_edge = axi_cycle;
      end
      @(negedge clk);
      if (c == SWEEP_LEAD) post_access(access);
    end
    wait_access(access, data, resp, aborted);

    // A request that waited through the reset is taken once the port opens
    request_edge = write ? ((aw_edge < w_edge) ? aw_edge : w_edge) : ar_edge;
    after        = !aborted && request_edge > release_edge;
    split        = access == 4 && !aborted && aw_edge <= release_edge && w_edge > release_edge;
    if (after && request_edge > release_edge + 5) begin
      fail($sformatf("%s: request taken at axi_clk edge %0d, %0d edges after the release", where,
                     request_edge, request_edge - release_edge));
    end

    // The access in the first cycle after the reset
    posted_edge = axi_cycle;
    reg_read(REG_ID, tap);
    if (tap !== ID_VALUE) fail($sformatf("%s: first read after the reset returns 0x%08h", where, tap));
    if (ar_edge > ((posted_edge > release_edge) ? posted_edge : release_edge) + 5) begin
      fail($sformatf("%s: first read after the reset taken %0d edges after the release", where,
                     ar_edge - release_edge));
    end
    reg_read(REG_MU, mu);
    reg_write(REG_TAP_ADDR, 32'd0);
    reg_read(REG_TAP_DATA, tap);

    // Outcomes the specification allows. An answered access was served whole
    // (OKAY), or refused by the core reset (SLVERR) when taken before it ended.
    if (!aborted && resp === RESP_OKAY) begin
      if (split) fail($sformatf("%s: write split by the reset answered OKAY", where));
      if (access == 1 && data !== ((core && after) ? MU_RESET : SWEEP_OLD)) begin
        fail($sformatf("%s: MU read returned 0x%08h", where, data));
      end
      if (access == 2 && data !== SWEEP_TAP) fail($sformatf("%s: tap read returned 0x%08h", where, data));
      if (access == 3 && tap !== SWEEP_TAP_NEW) fail($sformatf("%s: tap 0x%08h, the write was lost", where, tap));
    end else if (!aborted && !(resp === RESP_SLVERR && core && !after)) begin
      fail($sformatf("%s: answered %0b", where, resp));
    end else if (!aborted && !write && data !== 32'd0) begin
      fail($sformatf("%s: SLVERR with read data 0x%08h", where, data));
    end else if (access == 3 && tap !== SWEEP_TAP && tap !== SWEEP_TAP_NEW) begin
      fail($sformatf("%s: tap 0x%08h, neither the old nor the new value", where, tap));
    end
    if (access != 3 && tap !== SWEEP_TAP) fail($sformatf("%s: tap 0x%08h changed", where, tap));

    // Core reset clears MU unless the write came after it; a register reset alone keeps it
    if ((access == 0 || access == 4) && after) begin
      if (mu !== SWEEP_NEW) fail($sformatf("%s: MU 0x%08h after a write taken after the reset", where, mu));
    end else if (core) begin
      if (mu !== MU_RESET) fail($sformatf("%s: MU 0x%08h, expected the reset value", where, mu));
    end else if (access == 0 || access == 4) begin
      if (mu !== SWEEP_OLD && mu !== SWEEP_NEW) fail($sformatf("%s: MU 0x%08h, neither old nor new", where, mu));
      if (!aborted && mu !== SWEEP_NEW) fail($sformatf("%s: MU 0x%08h after an answered write", where, mu));
    end else if (mu !== SWEEP_OLD) begin
      fail($sformatf("%s: MU 0x%08h changed", where, mu));
    end
  endtask

  task automatic test_sweep();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    longint      start;
    int          length [SWEEP_ACCESSES];

    // Length of each access without a reset, in clk cycles
    for (int access = 0; access < SWEEP_ACCESSES; access++) begin
      sweep_prepare();
      to_sample_point();
      start = cycle;
      post_access(access);
      wait_access(access, data, resp, aborted);
      length[access] = int'(cycle - start);
      note($sformatf("%s takes %0d clk cycles", access_name(access), length[access]));
    end

    for (int kind = 0; kind < 3; kind++) begin
      for (int access = 0; access < SWEEP_ACCESSES; access++) begin
        for (int offset = 0; offset <= SWEEP_LEAD + length[access] + 2; offset++) begin
          sweep_point(kind, access, offset);
        end
      end
    end
  endtask

  // ==========================================================================
  // Test: resets from a random start state at the minimum length
  // ==========================================================================
  task automatic check_reset_values(input string what);
    reg_check(REG_ID, ID_VALUE, {what, ": ID"});
    reg_check(REG_CTRL, 32'd0, {what, ": CTRL"});
    reg_check(REG_STATUS, 32'd0, {what, ": STATUS"});
    reg_check(REG_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS"});
    reg_check(REG_IRQ_ENABLE, 32'd0, {what, ": IRQ_ENABLE"});
    reg_check(REG_REFUSED, 32'd0, {what, ": REFUSED"});
    reg_check(REG_MU, MU_RESET, {what, ": MU"});
    reg_check(REG_REF_DELAY, REF_DELAY_RESET, {what, ": REF_DELAY"});
    reg_check(REG_STEP, 32'd0, {what, ": STEP"});
    reg_check(REG_POWER, 32'd0, {what, ": POWER"});
    reg_check(REG_WINDOWS, 32'd0, {what, ": WINDOWS"});
    reg_check(REG_REF_OFFSET, 32'd0, {what, ": REF_OFFSET"});
    reg_check(REG_TAP_ADDR, 32'd0, {what, ": TAP_ADDR"});
    reg_check(REG_PASSES, 32'd0, {what, ": PASSES"});
    for (int l = 0; l < LANES; l++) reg_check(REG_MSE0 + 12'(4 * l), 32'd0, {what, ": MSE"});
    if (irq !== 1'b0 || tex_valid !== 1'b0) fail({what, ": irq or tex_valid high"});
  endtask

  task automatic test_random();
    check_reset_values("random start");
    clear_taps();
    write_probe_taps();
    reg_write(REG_MU, 32'h0000_0111);
    reg_write(REG_IRQ_ENABLE, 32'hF);

    pulse_reset(1'b1, 1'b0);
    check_reset_values("core reset alone");
    check_probe_taps("core reset alone");

    reg_write(REG_MU, 32'h0000_0222);
    reg_write(REG_CTRL, 32'h3);
    pulse_reset(1'b0, 1'b1);
    reg_check(REG_MU, 32'h0000_0222, "register reset alone: MU");
    reg_check(REG_CTRL, 32'h3, "register reset alone: CTRL");

    pulse_reset(1'b1, 1'b1);
    check_reset_values("both resets");
    check_probe_taps("both resets");

    // A short export and capture still work
    model.clear_taps();
    model.w[0][0]   = 32'h0001_1111;
    model.w[1][77]  = 32'hFFFE_2222;
    model.w[2][127] = 32'h0003_3333;
    model.w[3][64]  = 32'hFFFC_4444;
    model_export();
    tex_ready_mode = READY_TOGGLE;
    expect_export(1);
    reg_write(REG_CMD, CMD_EXPORT);
    wait_export_done(2000, "export after a random start");
    reg_write(REG_MU, 32'd0);
    start_window();
    play_capture(1, 1, 1, 0, TRANSFERS, TRANSFERS, 1'b1);
    wait_phase(PHASE_ADAPT, 3000, "window after a random start");
    reg_check(REG_POWER, 32'(pattern_power(0)), "POWER after a random start");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Each test body runs in a process of its own, which keeps the simulator's
  // generated code for any one process small.
  int test_number = -1;
  int selected    = -1;
  int tests_done  = 0;

  initial begin : run_workload
    wait (test_number == 0);
    test_workload();
    tests_done++;
  end

  initial begin : run_twowindow
    wait (test_number == 1);
    run_case("twowindow", 1'b0, 1'b1, -1);
    tests_done++;
  end

  initial begin : run_export_sat
    wait (test_number == 2);
    test_export_sat();
    tests_done++;
  end

  initial begin : run_busmap
    wait (test_number == 3);
    test_busmap();
    // Continuous without AUTO_EXPORT: the stop ends the loop with no export
    run_case("onehot", 1'b0, 1'b0, int'(CTRL_CONTINUOUS));
    tests_done++;
  end

  initial begin : run_export
    wait (test_number == 4);
    test_export();
    tests_done++;
  end

  initial begin : run_refusals
    wait (test_number == 5);
    test_refusals();
    tests_done++;
  end

  initial begin : run_axi
    wait (test_number == 6);
    test_axi();
    tests_done++;
  end

  initial begin : run_capture
    wait (test_number == 7);
    test_capture();
    tests_done++;
  end

  initial begin : run_resets
    wait (test_number == 8);
    test_resets();
    tests_done++;
  end

  initial begin : run_sweep
    wait (test_number == 9);
    test_sweep();
    tests_done++;
  end

  initial begin : run_random
    wait (test_number == 10);
    test_random();
    tests_done++;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    for (int t = 0; t < DELAYS; t++) tex_expected[t] = '0;
    case (test_name)
      "workload":  begin selected = 0; watchdog = 140000; end
      "twowindow": begin selected = 1; watchdog = 240000; end
      "export_sat": begin selected = 2; watchdog = 140000; end
      "busmap":    begin selected = 3; watchdog = 140000; end
      "export":    begin selected = 4; watchdog = 80000; end
      "refusals":  begin selected = 5; watchdog = 80000; end
      "axi":       begin selected = 6; watchdog = 80000; end
      "capture":   begin selected = 7; watchdog = 180000; end
      "resets":    begin selected = 8; watchdog = 80000; end
      "sweep":     begin selected = 9; watchdog = 80000; end
      "random":    begin selected = 10; watchdog = 80000; end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase

    // Every test starts after the minimum-length reset of both domains
    power_on_reset();
    test_number = selected;
    wait (tests_done == 1);
    wait_cycles(50);
    if (tex_bursts_started != tex_bursts_allowed || tex_active) begin
      fail($sformatf("exports: %0d started, %0d expected", tex_bursts_started, tex_bursts_allowed));
    end
    note($sformatf("test %s ran %0d clk cycles", test_name, cycle));
    finish_bench();
  end

endmodule
