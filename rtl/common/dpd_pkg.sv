// ============================================================================
// dpd_pkg.sv : shared sizes and number formats
// ============================================================================
package dpd_pkg;

  // Datapath sizes
  localparam int TAPS_PER_CYCLE = 4;
  localparam int INPUTS         = 4;
  localparam int DELAYS         = 32;
  localparam int GROUPS         = INPUTS * DELAYS / TAPS_PER_CYCLE;
  localparam int BEATS          = DELAYS + 1;
  localparam int LOOP_CYCLES    = 12;
  localparam int PASS_CYCLES    = GROUPS + LOOP_CYCLES;
  localparam int WINDOW         = 2048;

  // Number formats
  localparam int SAMPLE_W       = 8;
  localparam int TAP_W          = 23;
  localparam int PRODUCT_W      = 31;
  localparam int ROW_SUM_W      = 38;
  localparam int ERROR_W        = 12;
  localparam int STEP_MANT_W    = 16;
  localparam int STEP_SHIFT_W   = 5;
  localparam int SCALED_W       = 16;
  localparam int EXPORT_W       = 16;
  localparam int POWER_W        = 28;
  localparam int REF_DELAY_W    = 11;

  // Tap limit, symmetric so that -4.0 never occurs
  localparam logic signed [TAP_W-1:0] TAP_MAX = 23'sh3FFFFF;
  localparam logic signed [TAP_W-1:0] TAP_MIN = -23'sh3FFFFF;

endpackage
