// ============================================================================
// tap_slice.sv : one tap per cycle, update and filter product
// ============================================================================
module tap_slice
  import dpd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic [SCALED_W-1:0]         scaled_error,
  input  logic [SAMPLE_W-1:0]         update_sample,
  input  logic [SAMPLE_W-1:0]         filter_sample,
  input  logic [TAP_W-1:0]            tap_read,
  output logic [TAP_W-1:0]            tap_updated,
  output logic [PRODUCT_W-1:0]        product
);

  localparam int UPDATE_W = SCALED_W + SAMPLE_W;

  logic                  slice_clk;
  logic [UPDATE_W-1:0]   update_product;
  logic [TAP_W-1:0]      update;
  logic [TAP_W-1:0]      tap_q;
  logic [TAP_W:0]        tap_sum;
  logic                  above_limit;
  logic                  below_limit;
  logic [TAP_W-1:0]      tap_next;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (enable),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (slice_clk)
  );

  // Update product, rounded to the tap LSB: u = (se * x + 1) >>> 1
  booth_multiplier #(
    .MULTIPLICAND_WIDTH (SCALED_W),
    .MULTIPLIER_WIDTH   (SAMPLE_W)
  ) u_update_multiplier (
    .clk          (slice_clk),
    .multiplicand (scaled_error),
    .multiplier   (update_sample),
    .addend       (UPDATE_W'(1)),
    .product      (update_product)
  );

  assign update = update_product[UPDATE_W-1:1];

  // Tap word from the memory
  always_ff @(posedge slice_clk) begin
    tap_q <= tap_read;
  end

  // Tap add with symmetric saturation
  prefix_adder #(
    .WIDTH (TAP_W + 1)
  ) u_tap_adder (
    .first    ({tap_q[TAP_W-1], tap_q}),
    .second   ({update[TAP_W-1], update}),
    .carry_in (1'b0),
    .sum      (tap_sum)
  );

  assign above_limit = ~tap_sum[TAP_W] & tap_sum[TAP_W-1];
  assign below_limit = tap_sum[TAP_W] & (~tap_sum[TAP_W-1] | ~(|tap_sum[TAP_W-2:0]));

  always_comb begin
    if (above_limit) begin
      tap_next = TAP_MAX;
    end else if (below_limit) begin
      tap_next = TAP_MIN;
    end else begin
      tap_next = tap_sum[TAP_W-1:0];
    end
  end

  always_ff @(posedge slice_clk) begin
    tap_updated <= tap_next;
  end

  // Filter product
  booth_multiplier #(
    .MULTIPLICAND_WIDTH (TAP_W),
    .MULTIPLIER_WIDTH   (SAMPLE_W)
  ) u_filter_multiplier (
    .clk          (slice_clk),
    .multiplicand (tap_updated),
    .multiplier   (filter_sample),
    .addend       ('0),
    .product      (product)
  );

endmodule
