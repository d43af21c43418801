// ============================================================================
// ICGx1_ASAP7_75t_L.v : behavioural clock gate for the benches
// ============================================================================
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open;

  // Transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
