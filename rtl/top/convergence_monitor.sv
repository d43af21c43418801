// ============================================================================
// convergence_monitor.sv : per-lane sum of squared errors
// ============================================================================
module convergence_monitor
  import dpd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Sequencer
  input  logic               adapting,
  input  logic               clear,
  input  logic               capture,

  // Partition error ports
  input  logic [3:0]         err_valid,
  input  logic [ERROR_W-1:0] err_data [4],

  // Results
  output logic [31:0]        mse [4]
);

  logic                      gclk;
  logic                      gate_en;
  logic [3:0]                input_valid;
  logic [3:0]                magnitude_valid;
  logic [3:0]                partial_valid;
  logic [3:0]                square_valid;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign gate_en = adapting | clear | capture | (|input_valid) | (|magnitude_valid) | (|partial_valid)
                 | (|square_valid);

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Per-lane pipeline
  // ==========================================================================
  // The square of |e| (at most 2^11) is split into 6-bit halves,
  // e^2 = a^2 * 2^12 + 2ab * 2^6 + b^2, so each stage stays short.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [ERROR_W-1:0] error_q;
    logic [11:0]               magnitude_q;
    logic [5:0]                high;
    logic [5:0]                low;
    logic [11:0]               high_square_q;
    logic [11:0]               cross_q;
    logic [11:0]               low_square_q;
    logic [22:0]               square_q;
    logic [32:0]               sum;
    logic [31:0]               accumulator;

    // Boundary register
    always_ff @(posedge gclk) begin
      if (rst) begin
        input_valid[lane]     <= 1'b0;
        magnitude_valid[lane] <= 1'b0;
        partial_valid[lane]   <= 1'b0;
        square_valid[lane]    <= 1'b0;
      end else begin
        input_valid[lane]     <= err_valid[lane] & adapting;
        magnitude_valid[lane] <= input_valid[lane];
        partial_valid[lane]   <= magnitude_valid[lane];
        square_valid[lane]    <= partial_valid[lane];
      end
    end

    always_ff @(posedge gclk) begin
      error_q <= err_data[lane];
    end

    // Magnitude
    always_ff @(posedge gclk) begin
      magnitude_q <= error_q[ERROR_W-1] ? 12'(-error_q) : 12'(error_q);
    end

    // Partial products
    assign high = magnitude_q[11:6];
    assign low  = magnitude_q[5:0];

    always_ff @(posedge gclk) begin
      high_square_q <= high * high;
      cross_q       <= high * low;
      low_square_q  <= low * low;
    end

    // Square
    always_ff @(posedge gclk) begin
      square_q <= (23'(high_square_q) << 12) + (23'(cross_q) << 7) + 23'(low_square_q);
    end

    // Saturating sum
    assign sum = 33'(accumulator) + 33'(square_q);

    always_ff @(posedge gclk) begin
      if (rst) begin
        accumulator <= '0;
        mse[lane]   <= '0;
      end else begin
        if (clear) begin
          accumulator <= '0;
        end else if (square_valid[lane]) begin
          accumulator <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
        if (capture) begin
          mse[lane] <= accumulator;
        end
      end
    end
  end

endmodule
