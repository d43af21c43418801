// ============================================================================
// clock_gate.sv : integrated clock gate wrapper
// ============================================================================
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  // The domain's reset opens the gate, so gated registers see every reset edge
  logic enable;

  assign enable = en | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
