// ============================================================================
// compressor_tree.sv : carry-save reduction of rows to two
// ============================================================================
module compressor_tree #(
  parameter int ROWS  = 6,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Row count after each level of three-to-two compressors
  function automatic int rows_after(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = rows_after(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] stage [LEVELS+1];

  assign stage[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS  = rows_at(level);
    localparam int OUT_ROWS = rows_after(IN_ROWS);
    localparam int TRIPLES  = IN_ROWS / 3;

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
      carry_save_adder #(
        .WIDTH (WIDTH)
      ) u_carry_save_adder (
        .first  (stage[level][3*triple]),
        .second (stage[level][3*triple+1]),
        .third  (stage[level][3*triple+2]),
        .sum    (stage[level+1][2*triple]),
        .carry  (stage[level+1][2*triple+1])
      );
    end

    // Leftover rows pass to the next level
    for (genvar row = 3 * TRIPLES; row < IN_ROWS; row++) begin : g_pass
      assign stage[level+1][row - TRIPLES] = stage[level][row];
    end

    for (genvar row = OUT_ROWS; row < ROWS; row++) begin : g_unused
      assign stage[level+1][row] = '0;
    end
  end

  assign sum   = stage[LEVELS][0];
  assign carry = (rows_at(LEVELS) > 1) ? stage[LEVELS][1] : '0;

endmodule
