// ============================================================================
// dpd_lane.sv : predistortion identifier partition, one butterfly row
// ============================================================================
module dpd_lane
  import dpd_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [3:0]                     scan_in,
  output logic [3:0]                     scan_out,

  input  logic                           smp_valid,
  input  logic                           smp_first,
  input  logic [INPUTS*SAMPLE_W-1:0]     smp_data,

  input  logic                           ctl_start,
  input  logic                           ctl_clear,
  input  logic [STEP_MANT_W-1:0]         ctl_step_mant,
  input  logic [STEP_SHIFT_W-1:0]        ctl_step_shift,
  input  logic [REF_DELAY_W-1:0]         ctl_ref_delay,

  input  logic                           ref_wen,
  input  logic [7:0]                     ref_addr,
  input  logic [63:0]                    ref_wdata,

  input  logic                           tap_rd_req,
  input  logic [4:0]                     tap_rd_group,
  output logic                           tap_rd_valid,
  output logic [TAPS_PER_CYCLE*TAP_W-1:0] tap_rd_data,
  input  logic                           tap_wr_en,
  input  logic [6:0]                     tap_wr_index,
  input  logic [TAP_W-1:0]               tap_wr_data,

  output logic                           err_valid,
  output logic [ERROR_W-1:0]             err_data
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  logic                           rst;
  logic                           smp_valid_q;
  logic                           smp_first_q;
  logic [INPUTS*SAMPLE_W-1:0]     smp_data_q;
  logic                           ctl_start_q;
  logic                           ctl_clear_q;
  logic [STEP_MANT_W-1:0]         ctl_step_mant_q;
  logic [STEP_SHIFT_W-1:0]        ctl_step_shift_q;
  logic [REF_DELAY_W-1:0]         ctl_ref_delay_q;
  logic                           ref_wen_q;
  logic [7:0]                     ref_addr_q;
  logic [63:0]                    ref_wdata_q;
  logic                           tap_rd_req_q;
  logic [4:0]                     tap_rd_group_q;
  logic                           tap_wr_en_q;
  logic [6:0]                     tap_wr_index_q;
  logic [TAP_W-1:0]               tap_wr_data_q;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // Strobes are qualified by the reset pin in the same cycle, so that no
  // access is taken while rst_n is low and none is lost in the first cycle
  // after it rises, when the registered reset is still active.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid_q  <= 1'b0;
      smp_first_q  <= 1'b0;
      ctl_start_q  <= 1'b0;
      ctl_clear_q  <= 1'b0;
      ref_wen_q    <= 1'b0;
      tap_rd_req_q <= 1'b0;
      tap_wr_en_q  <= 1'b0;
    end else begin
      smp_valid_q  <= smp_valid;
      smp_first_q  <= smp_first;
      ctl_start_q  <= ctl_start;
      ctl_clear_q  <= ctl_clear;
      ref_wen_q    <= ref_wen;
      tap_rd_req_q <= tap_rd_req;
      tap_wr_en_q  <= tap_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_q       <= smp_data;
    ctl_step_mant_q  <= ctl_step_mant;
    ctl_step_shift_q <= ctl_step_shift;
    ctl_ref_delay_q  <= ctl_ref_delay;
    ref_addr_q       <= ref_addr;
    ref_wdata_q      <= ref_wdata;
    tap_rd_group_q   <= tap_rd_group;
    tap_wr_index_q   <= tap_wr_index;
    tap_wr_data_q    <= tap_wr_data;
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  logic                   pass_active;
  logic                   engine_read_enable;
  logic [4:0]             engine_read_group;
  logic                   tap_add_active;
  logic [4:0]             tap_add_group;
  logic                   update_enable;
  logic                   engine_write_enable;
  logic [4:0]             engine_write_group;
  logic                   accumulate;
  logic                   accumulate_first;
  logic                   resolve;
  logic                   statistics;
  logic                   ref_read;
  logic [REF_DELAY_W-1:0] ref_index;
  logic                   clear_enable;
  logic [4:0]             clear_group;

  lane_ctrl u_lane_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .smp_valid           (smp_valid_q),
    .smp_first           (smp_first_q),
    .start               (ctl_start_q),
    .clear               (ctl_clear_q),
    .ref_delay           (ctl_ref_delay_q),
    .pass_active         (pass_active),
    .engine_read_enable  (engine_read_enable),
    .engine_read_group   (engine_read_group),
    .tap_add_active      (tap_add_active),
    .tap_add_group       (tap_add_group),
    .update_enable       (update_enable),
    .engine_write_enable (engine_write_enable),
    .engine_write_group  (engine_write_group),
    .accumulate          (accumulate),
    .accumulate_first    (accumulate_first),
    .resolve             (resolve),
    .statistics          (statistics),
    .ref_read            (ref_read),
    .ref_index           (ref_index),
    .clear_enable        (clear_enable),
    .clear_group         (clear_group)
  );

  // ==========================================================================
  // Tap engine and row sum
  // ==========================================================================
  logic                                     scaled_error_valid;
  logic [SCALED_W-1:0]                      scaled_error;
  logic [TAPS_PER_CYCLE*TAP_W-1:0]          engine_write_word;
  logic [TAPS_PER_CYCLE-1:0][PRODUCT_W-1:0] products;
  logic [1:0][2*TAP_W-1:0]                  tap_read_data;
  logic                                     row_sum_valid;
  logic [ROW_SUM_W-1:0]                     row_sum_value;

  tap_engine u_tap_engine (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .enable             (pass_active),
    .start              (ctl_start_q),
    .scaled_error_valid (scaled_error_valid),
    .scaled_error       (scaled_error),
    .beat               (smp_data_q),
    .tap_read_word      ({tap_read_data[1], tap_read_data[0]}),
    .tap_write_word     (engine_write_word),
    .products           (products)
  );

  row_sum u_row_sum (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .accumulate       (accumulate),
    .accumulate_first (accumulate_first),
    .resolve          (resolve),
    .products         (products),
    .row_sum_valid    (row_sum_valid),
    .row_sum          (row_sum_value)
  );

  // ==========================================================================
  // Error and reference
  // ==========================================================================
  logic [SAMPLE_W-1:0] reference;
  logic                ref_memory_enable;
  logic                ref_memory_write;
  logic [7:0]          ref_memory_address;
  logic [63:0]         ref_memory_write_data;
  logic [63:0]         ref_memory_read_data;

  error_unit u_error_unit (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .row_sum_valid      (row_sum_valid),
    .row_sum            (row_sum_value),
    .statistics         (statistics),
    .reference          (reference),
    .step_mantissa      (ctl_step_mant_q),
    .step_shift         (ctl_step_shift_q),
    .error_valid        (err_valid),
    .error              (err_data),
    .scaled_error_valid (scaled_error_valid),
    .scaled_error       (scaled_error)
  );

  ref_store u_ref_store (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .write_enable      (ref_wen_q),
    .write_address     (ref_addr_q),
    .write_data        (ref_wdata_q),
    .read_request      (ref_read),
    .read_index        (ref_index),
    .memory_enable     (ref_memory_enable),
    .memory_write      (ref_memory_write),
    .memory_address    (ref_memory_address),
    .memory_write_data (ref_memory_write_data),
    .memory_read_data  (ref_memory_read_data),
    .reference         (reference)
  );

  sram_256x64_1rw u_ref_mem (
    .clk   (clk),
    .ce    (ref_memory_enable),
    .we    (ref_memory_write),
    .addr  (ref_memory_address),
    .wdata (ref_memory_write_data),
    .rdata (ref_memory_read_data)
  );

  // ==========================================================================
  // Tap memories and port
  // ==========================================================================
  logic                    tap_read_enable;
  logic [4:0]              tap_read_address;
  logic [1:0]              tap_write_enable;
  logic [4:0]              tap_write_address;
  logic [1:0][2*TAP_W-1:0] tap_write_data;
  logic [1:0][2*TAP_W-1:0] tap_write_mask;

  tap_port u_tap_port (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .read_request         (tap_rd_req_q),
    .read_group           (tap_rd_group_q),
    .write_request        (tap_wr_en_q),
    .write_index          (tap_wr_index_q),
    .write_data           (tap_wr_data_q),
    .read_valid           (tap_rd_valid),
    .read_data            (tap_rd_data),
    .engine_read_enable   (engine_read_enable),
    .engine_read_group    (engine_read_group),
    .engine_write_enable  (engine_write_enable),
    .engine_write_group   (engine_write_group),
    .engine_write_word    (engine_write_word),
    .clear_enable         (clear_enable),
    .clear_group          (clear_group),
    .memory_read_enable   (tap_read_enable),
    .memory_read_address  (tap_read_address),
    .memory_read_data     (tap_read_data),
    .memory_write_enable  (tap_write_enable),
    .memory_write_address (tap_write_address),
    .memory_write_data    (tap_write_data),
    .memory_write_mask    (tap_write_mask)
  );

  // Taps of inputs 0 and 1
  sram_32x46_1r1w u_tap_mem0 (
    .clk   (clk),
    .ren   (tap_read_enable),
    .raddr (tap_read_address),
    .rdata (tap_read_data[0]),
    .wen   (tap_write_enable[0]),
    .waddr (tap_write_address),
    .wdata (tap_write_data[0]),
    .wmask (tap_write_mask[0])
  );

  // Taps of inputs 2 and 3
  sram_32x46_1r1w u_tap_mem1 (
    .clk   (clk),
    .ren   (tap_read_enable),
    .raddr (tap_read_address),
    .rdata (tap_read_data[1]),
    .wen   (tap_write_enable[1]),
    .waddr (tap_write_address),
    .wdata (tap_write_data[1]),
    .wmask (tap_write_mask[1])
  );

  // ==========================================================================
  // Tap memory schedule checks
  // ==========================================================================
  // The checks wait until the registered reset has been seen once, and for
  // the reset pin and the registered reset to be inactive, so that a random
  // state before the first reset is not judged. The top drives rst_n from a
  // register of its own, which a random start can leave inactive.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  read_lead : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || rst !== 1'b0)
    tap_add_active |-> $past(tap_read_enable, 2) && $past(tap_read_address, 2) == tap_add_group
  );

  write_lag : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || rst !== 1'b0)
    tap_add_active && update_enable |=> tap_write_enable == 2'b11 && tap_write_address == $past(tap_add_group)
  );

  write_only_after_add : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || rst !== 1'b0)
    engine_write_enable |-> $past(tap_add_active) && $past(update_enable)
  );

  read_write_apart : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || rst !== 1'b0)
    !(tap_read_enable && (|tap_write_enable) && tap_read_address == tap_write_address)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
