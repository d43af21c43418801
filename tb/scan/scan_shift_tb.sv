// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================
`timescale 1ns/1ps

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 4
`endif

module scan_shift_tb;

  localparam int  CHAINS      = `SCAN_CHAINS;
  localparam real HALF_PERIOD = 5.0;

  // ==========================================================================
  // Chains
  // ==========================================================================
  // +lengthN is the flop count of chain N and +invertN the parity of its
  // inverting stages, as the driver script read them from the netlist
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned extra;
  int unsigned cycles;

  logic              clk       = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
`ifdef SCAN_TOP
  wire [255:0] tex_data;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_bresp;
  wire [1:0]   s_axi_rresp;
  wire         tex_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire         irq;

  // Both clocks shift at the same 10 ns period
  dpd_ident dut (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lpb_valid     (1'b0),
    .lpb_data      (256'd0),
    .ref_valid     (1'b0),
    .ref_data      (256'd0),
    .tex_valid     (tex_valid),
    .tex_ready     (1'b0),
    .tex_data      (tex_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq)
  );
`else
  wire        tap_rd_valid;
  wire [91:0] tap_rd_data;
  wire        err_valid;
  wire [11:0] err_data;

  dpd_lane dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_valid      (1'b0),
    .smp_first      (1'b0),
    .smp_data       (32'd0),
    .ctl_start      (1'b0),
    .ctl_clear      (1'b0),
    .ctl_step_mant  (16'd0),
    .ctl_step_shift (5'd0),
    .ctl_ref_delay  (11'd0),
    .ref_wen        (1'b0),
    .ref_addr       (8'd0),
    .ref_wdata      (64'd0),
    .tap_rd_req     (1'b0),
    .tap_rd_group   (5'd0),
    .tap_rd_valid   (tap_rd_valid),
    .tap_rd_data    (tap_rd_data),
    .tap_wr_en      (1'b0),
    .tap_wr_index   (7'd0),
    .tap_wr_data    (23'd0),
    .err_valid      (err_valid),
    .err_data       (err_data)
  );
`endif

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // One 32-bit LFSR a chain, seeded apart, so that neighbouring chains never
  // carry the same bits
  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  int unsigned mismatches [CHAINS];
  int unsigned checked    [CHAINS];
  int unsigned failures;

  initial begin
    string key;
    int    value;

    extra = 64;
    void'($value$plusargs("extra=%d", extra));
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value) || value <= 0) begin
        $error("no length for chain %0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
      length[chain] = value;
      key = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(key, value)) begin
        $error("no polarity for chain %0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
      invert[chain] = value[0];
      lfsr[chain]   = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    end

    cycles = extra;
    foreach (length[chain]) begin
      if (length[chain] + extra > cycles) begin
        cycles = length[chain] + extra;
      end
    end

    // Mid low phase after the given number of rising edges, the last flop of
    // a chain holds the bit that was driven that chain's length earlier
    for (int unsigned edges = 0; edges <= cycles; edges++) begin
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          logic expected;
          expected = sent[chain][edges - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", chain, edges,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      #(HALF_PERIOD / 2);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end

    // Verdict
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, length[chain],
               invert[chain] ? "inverted" : "true", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("%0d of %0d chains failed the shift", failures, CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
