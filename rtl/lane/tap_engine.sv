// ============================================================================
// tap_engine.sv : four tap slices and their shared operands
// ============================================================================
module tap_engine
  import dpd_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,
  input  logic                                    enable,
  input  logic                                    start,
  input  logic                                    scaled_error_valid,
  input  logic [SCALED_W-1:0]                     scaled_error,
  input  logic [INPUTS*SAMPLE_W-1:0]              beat,
  input  logic [TAPS_PER_CYCLE*TAP_W-1:0]         tap_read_word,
  output logic [TAPS_PER_CYCLE*TAP_W-1:0]         tap_write_word,
  output logic [TAPS_PER_CYCLE-1:0][PRODUCT_W-1:0] products
);

  // Beat g+1 feeds the update in cycle U, beat g the filter in U+3
  localparam int FILTER_DELAY = 4;

  logic                             engine_clk;
  logic [INPUTS*SAMPLE_W-1:0]       beat_delay [FILTER_DELAY];
  logic [SCALED_W-1:0]              scaled_error_q;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (enable),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  // Filter sample delay
  always_ff @(posedge engine_clk) begin
    beat_delay[0] <= beat;
    for (int stage = 1; stage < FILTER_DELAY; stage++) begin
      beat_delay[stage] <= beat_delay[stage-1];
    end
  end

  // Scaled error held for the whole pass. A window starts with zero, so
  // its first pass filters with the taps unchanged.
  always_ff @(posedge engine_clk) begin
    if (rst || start) begin
      scaled_error_q <= '0;
    end else if (scaled_error_valid) begin
      scaled_error_q <= scaled_error;
    end
  end

  // Slices
  for (genvar slice = 0; slice < TAPS_PER_CYCLE; slice++) begin : g_slice
    tap_slice u_tap_slice (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .enable        (enable),
      .scaled_error  (scaled_error_q),
      .update_sample (beat[slice*SAMPLE_W +: SAMPLE_W]),
      .filter_sample (beat_delay[FILTER_DELAY-1][slice*SAMPLE_W +: SAMPLE_W]),
      .tap_read      (tap_read_word[slice*TAP_W +: TAP_W]),
      .tap_updated   (tap_write_word[slice*TAP_W +: TAP_W]),
      .product       (products[slice])
    );
  end

endmodule
