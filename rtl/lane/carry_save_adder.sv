// ============================================================================
// carry_save_adder.sv : three-to-two row compressor
// ============================================================================
module carry_save_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-2:0] carry_out;

  // Sum and carry per column
  assign half_sum  = first ^ second;
  assign sum       = half_sum ^ third;
  assign carry_out = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (half_sum[WIDTH-2:0] & third[WIDTH-2:0]);

  // Rows are modulo 2^WIDTH, so the top carry is dropped
  assign carry = {carry_out, 1'b0};

endmodule
