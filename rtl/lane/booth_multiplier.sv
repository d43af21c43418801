// ============================================================================
// booth_multiplier.sv : radix-4 Booth multiplier, two register stages
// ============================================================================
module booth_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 23,
  parameter int MULTIPLIER_WIDTH   = 8,
  parameter int WIDTH              = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH
) (
  input  logic                          clk,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [WIDTH-1:0]              addend,
  output logic [WIDTH-1:0]              product
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROWS   = DIGITS + 2;
  localparam int SPAN   = MULTIPLICAND_WIDTH + 1;

  // Each partial product enters with its sign bit inverted. The constant
  // below removes the 2^SPAN-1 offset that the inversion adds per row.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CORRECTION = sign_correction();

  logic [MULTIPLIER_WIDTH:0]  multiplier_bits;
  logic [SPAN-1:0]            single_multiple;
  logic [SPAN-1:0]            double_multiple;
  logic [DIGITS-1:0]          select_single;
  logic [DIGITS-1:0]          select_double;
  logic [DIGITS-1:0]          negate;
  logic [WIDTH-1:0]           negate_row;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           tree_sum;
  logic [WIDTH-1:0]           tree_carry;
  logic [WIDTH-1:0]           sum_q;
  logic [WIDTH-1:0]           carry_q;
  logic [WIDTH-1:0]           final_sum;

  assign multiplier_bits = {multiplier, 1'b0};
  assign single_multiple = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double_multiple = {multiplicand, 1'b0};

  // Booth digits and partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]      triplet;
    logic [SPAN-1:0] selected;
    logic [SPAN-1:0] partial;

    assign triplet              = multiplier_bits[2*digit+2:2*digit];
    assign select_single[digit] = triplet[1] ^ triplet[0];
    assign select_double[digit] = (triplet[2] & ~triplet[1] & ~triplet[0])
                                | (~triplet[2] & triplet[1] & triplet[0]);
    assign negate[digit]        = triplet[2];

    assign selected = ({SPAN{select_single[digit]}} & single_multiple)
                    | ({SPAN{select_double[digit]}} & double_multiple);
    assign partial  = selected ^ {SPAN{negate[digit]}};

    assign rows[digit] = WIDTH'({~partial[SPAN-1], partial[SPAN-2:0]}) << (2 * digit);
  end

  // Negation increments and sign correction share one row
  always_comb begin
    negate_row = SIGN_CORRECTION;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negate_row[2*digit] = negate[digit];
    end
  end

  assign rows[DIGITS]   = negate_row;
  assign rows[DIGITS+1] = addend;

  compressor_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_compressor_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Carry-save stage
  always_ff @(posedge clk) begin
    sum_q   <= tree_sum;
    carry_q <= tree_carry;
  end

  // Final add stage
  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_final_adder (
    .first    (sum_q),
    .second   (carry_q),
    .carry_in (1'b0),
    .sum      (final_sum)
  );

  always_ff @(posedge clk) begin
    product <= final_sum;
  end

endmodule
