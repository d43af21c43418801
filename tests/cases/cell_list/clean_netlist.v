// ============================================================================
// clean_netlist.v : netlist of allowed cells for the cell list check
// ============================================================================
module carry_bit (a, b, c, clk, sum, carry, y);
  input a;
  input b;
  input c;
  input clk;
  output sum;
  output carry;
  output y;

  wire ab;
  wire ab_n;
  wire \mix/q[0] ;
  wire held;

  // Sum and carry from two-input gates
  XOR2x1_ASAP7_75t_L u_xor_ab (.A(a), .B(b), .Y(ab));
  XOR2x2_ASAP7_75t_SL u_xor_sum (.A(ab), .B(c), .Y(sum));
  NAND2x1_ASAP7_75t_R u_nand_ab (.A(a), .B(b), .Y(ab_n));
  OAI21x1_ASAP7_75t_L \u_mix/carry (.A1(ab), .A2(c), .B(ab_n), .Y(\mix/q[0] ));
  INVx1_ASAP7_75t_L u_inv_carry (.A(\mix/q[0] ), .Y(carry));
  AOI22x1_ASAP7_75t_L u_aoi (.A1(a), .A2(b), .B1(c), .B2(held), .Y(y));

  // Register, tie, tap and memory
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(ab), .QN(held));
  TIELOx1_ASAP7_75t_L u_tie (.L());
  TAPCELL_ASAP7_75t_L u_tap ();
  fakeram_256x64 u_macro (.clk(clk));
endmodule
