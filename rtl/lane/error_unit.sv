// ============================================================================
// error_unit.sv : row error, rounding and step scaling
// ============================================================================
module error_unit
  import dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    row_sum_valid,
  input  logic [ROW_SUM_W-1:0]    row_sum,
  input  logic                    statistics,
  input  logic [SAMPLE_W-1:0]     reference,
  input  logic [STEP_MANT_W-1:0]  step_mantissa,
  input  logic [STEP_SHIFT_W-1:0] step_shift,
  output logic                    error_valid,
  output logic [ERROR_W-1:0]      error,
  output logic                    scaled_error_valid,
  output logic [SCALED_W-1:0]     scaled_error
);

  localparam int DIFFERENCE_W   = ROW_SUM_W + 1;
  localparam int REFERENCE_TOP  = SAMPLE_W + 20;
  localparam int ERROR_SHIFT    = 17;
  localparam int MULTIPLICAND_W = STEP_MANT_W + 1;
  localparam int STEP_PRODUCT_W = MULTIPLICAND_W + ERROR_W;
  localparam int SCALE_SHIFT    = 12;
  localparam int LAST_SHIFT     = STEP_PRODUCT_W - SCALE_SHIFT - 1;

  logic                        error_clk;
  logic [DIFFERENCE_W-1:0]     reference_term;
  logic [DIFFERENCE_W-1:0]     difference;
  logic                        error_in_range;
  logic [ERROR_W-1:0]          error_next;
  logic [ERROR_W-1:0]          error_q;
  logic                        error_stage_valid;
  logic                        error_stage_statistics;
  logic                        carry_save_valid;
  logic                        carry_save_statistics;
  logic                        product_valid;
  logic                        product_statistics;
  logic [STEP_PRODUCT_W-1:0]   rounding;
  logic [STEP_PRODUCT_W-1:0]   step_product;
  logic signed [STEP_PRODUCT_W-SCALE_SHIFT-1:0] product_high;
  logic [SCALED_W-1:0]         product_shifted;
  logic [SCALED_W-1:0]         scaled_next;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (row_sum_valid | error_stage_valid | carry_save_valid | product_valid
              | scaled_error_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  // Difference plus rounding: (d << 20) + 2^16 - acc in one add. The
  // reference term has no bits below 20, so the rounding bit is placed
  // rather than added.
  assign reference_term = {{(DIFFERENCE_W-REFERENCE_TOP){reference[SAMPLE_W-1]}}, reference, 4'b0001, 16'h0000};

  prefix_adder #(
    .WIDTH (DIFFERENCE_W)
  ) u_difference_adder (
    .first    (reference_term),
    .second   (~{row_sum[ROW_SUM_W-1], row_sum}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  // Round to 12 bits and saturate
  assign error_in_range = (&difference[DIFFERENCE_W-1:ERROR_SHIFT+ERROR_W-1])
                        | ~(|difference[DIFFERENCE_W-1:ERROR_SHIFT+ERROR_W-1]);

  always_comb begin
    if (error_in_range) begin
      error_next = difference[ERROR_SHIFT+ERROR_W-1:ERROR_SHIFT];
    end else if (difference[DIFFERENCE_W-1]) begin
      error_next = {1'b1, {(ERROR_W-1){1'b0}}};
    end else begin
      error_next = {1'b0, {(ERROR_W-1){1'b1}}};
    end
  end

  always_ff @(posedge error_clk) begin
    error_q <= error_next;
  end

  // Error outputs on the free-running clock, which keeps the insertion
  // delay of the gate out of the output budget
  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= row_sum_valid & statistics;
    end
  end

  always_ff @(posedge clk) begin
    if (row_sum_valid && statistics) begin
      error <= error_next;
    end
  end

  // Stage flags
  always_ff @(posedge error_clk) begin
    if (rst) begin
      error_stage_valid      <= 1'b0;
      error_stage_statistics <= 1'b0;
      carry_save_valid       <= 1'b0;
      carry_save_statistics  <= 1'b0;
      product_valid          <= 1'b0;
      product_statistics     <= 1'b0;
    end else begin
      error_stage_valid      <= row_sum_valid;
      error_stage_statistics <= statistics;
      carry_save_valid       <= error_stage_valid;
      carry_save_statistics  <= error_stage_statistics;
      product_valid          <= carry_save_valid;
      product_statistics     <= carry_save_statistics;
    end
  end

  // Step multiply with the rounding bit 2^(11+sh) in the compressor tree.
  // Shifts past 16 give zero for every error, so no rounding bit is needed.
  always_comb begin
    rounding = '0;
    if (step_shift <= 5'd16) begin
      rounding[SCALE_SHIFT-1+int'(step_shift)] = 1'b1;
    end
  end

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (MULTIPLICAND_W),
    .MULTIPLIER_WIDTH   (ERROR_W)
  ) u_step_multiplier (
    .clk          (error_clk),
    .multiplicand ({1'b0, step_mantissa}),
    .multiplier   (error_q),
    .addend       (rounding),
    .product      (step_product)
  );

  // Shift by 12 + sh. The product stays within 28 bits, so the result
  // always fits 16 bits and the saturation to 16 bits never acts.
  assign product_high    = step_product[STEP_PRODUCT_W-1:SCALE_SHIFT];
  assign product_shifted = SCALED_W'(product_high >>> step_shift);

  always_comb begin
    if (product_statistics && step_shift <= 5'(LAST_SHIFT)) begin
      scaled_next = product_shifted;
    end else begin
      scaled_next = '0;
    end
  end

  always_ff @(posedge error_clk) begin
    scaled_error <= scaled_next;
  end

  always_ff @(posedge error_clk) begin
    if (rst) begin
      scaled_error_valid <= 1'b0;
    end else begin
      scaled_error_valid <= product_valid;
    end
  end

endmodule
