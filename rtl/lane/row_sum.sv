// ============================================================================
// row_sum.sv : carry-save row accumulator and resolve
// ============================================================================
module row_sum
  import dpd_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,
  input  logic                                     accumulate,
  input  logic                                     accumulate_first,
  input  logic                                     resolve,
  input  logic [TAPS_PER_CYCLE-1:0][PRODUCT_W-1:0] products,
  output logic                                     row_sum_valid,
  output logic [ROW_SUM_W-1:0]                     row_sum
);

  localparam int ROWS = TAPS_PER_CYCLE + 2;

  logic                                row_clk;
  logic [ROWS-1:0][ROW_SUM_W-1:0]      rows;
  logic [ROW_SUM_W-1:0]                tree_sum;
  logic [ROW_SUM_W-1:0]                tree_carry;
  logic [ROW_SUM_W-1:0]                accumulator_sum;
  logic [ROW_SUM_W-1:0]                accumulator_carry;
  logic [ROW_SUM_W-1:0]                resolved;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (accumulate | resolve | row_sum_valid),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  // Four products and the accumulator in carry-save form
  for (genvar slice = 0; slice < TAPS_PER_CYCLE; slice++) begin : g_product
    assign rows[slice] = {{(ROW_SUM_W-PRODUCT_W){products[slice][PRODUCT_W-1]}}, products[slice]};
  end

  assign rows[TAPS_PER_CYCLE]   = accumulate_first ? '0 : accumulator_sum;
  assign rows[TAPS_PER_CYCLE+1] = accumulate_first ? '0 : accumulator_carry;

  compressor_tree #(
    .ROWS  (ROWS),
    .WIDTH (ROW_SUM_W)
  ) u_compressor_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge row_clk) begin
    if (accumulate) begin
      accumulator_sum   <= tree_sum;
      accumulator_carry <= tree_carry;
    end
  end

  // Resolve
  prefix_adder #(
    .WIDTH (ROW_SUM_W)
  ) u_resolve_adder (
    .first    (accumulator_sum),
    .second   (accumulator_carry),
    .carry_in (1'b0),
    .sum      (resolved)
  );

  always_ff @(posedge row_clk) begin
    if (resolve) begin
      row_sum <= resolved;
    end
  end

  always_ff @(posedge row_clk) begin
    if (rst) begin
      row_sum_valid <= 1'b0;
    end else begin
      row_sum_valid <= resolve;
    end
  end

endmodule
