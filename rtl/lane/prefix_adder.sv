// ============================================================================
// prefix_adder.sv : Kogge-Stone carry-propagate adder
// ============================================================================
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate  [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] carries;

  // Bit generate and propagate, carry in folded into bit 0
  assign propagate = first ^ second;

  assign group_generate[0][0]  = (first[0] & second[0]) | (propagate[0] & carry_in);
  assign group_propagate[0][0] = propagate[0];

  for (genvar bit_index = 1; bit_index < WIDTH; bit_index++) begin : g_bit
    assign group_generate[0][bit_index]  = first[bit_index] & second[bit_index];
    assign group_propagate[0][bit_index] = propagate[bit_index];
  end

  // Prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_node
      if (bit_index >= SPAN) begin : g_combine
        assign group_generate[level+1][bit_index]  = group_generate[level][bit_index]
                                                   | (group_propagate[level][bit_index] & group_generate[level][bit_index-SPAN]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index]
                                                   & group_propagate[level][bit_index-SPAN];
      end else begin : g_keep
        assign group_generate[level+1][bit_index]  = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  // Sum
  assign carries = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum     = propagate ^ carries;

endmodule
