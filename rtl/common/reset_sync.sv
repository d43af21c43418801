// ============================================================================
// reset_sync.sv : reset synchronizer with registered output
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] sync_n;
  logic       bypass_n;

  // Synchronizer
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_n <= 2'b00;
    end else begin
      sync_n <= {sync_n[0], 1'b1};
    end
  end

  assign bypass_n = test_mode ? rst_n_in : sync_n[1];

  // The asynchronous clear reaches only the two stages above. The plain flop
  // below asserts and releases the reset on a clock edge for all other logic.
  always_ff @(posedge clk) begin
    rst <= ~bypass_n;
  end

endmodule
