// ============================================================================
// lane_xcheck_tb.sv : partition control outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module lane_xcheck_tb;

  localparam real PERIOD       = 0.9846;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 200;

  // ==========================================================================
  // Design, idle from the start
  // ==========================================================================
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  wire        tap_rd_valid;
  wire [91:0] tap_rd_data;
  wire        err_valid;
  wire [11:0] err_data;
  wire [3:0]  scan_out;

  dpd_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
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

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Checks
  // ==========================================================================
  int unsigned failures;

  task automatic expect_idle(string name, logic value, int cycle);
    if (value !== 1'b0) begin
      failures++;
      if (failures <= 10) begin
        $display("cycle %0d after reset: %s is %b, expected 0", cycle, name, value);
      end
    end
  endtask

  // Reset at its minimum length with no traffic, then every cycle checked
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      expect_idle("err_valid", err_valid, cycle);
      expect_idle("tap_rd_valid", tap_rd_valid, cycle);
    end

    $display("%0d cycles of reset, %0d cycles checked, %0d failures", RESET_CYCLES, CHECK_CYCLES,
             failures);
    if (failures != 0) begin
      $error("control outputs unknown or active after reset");
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
