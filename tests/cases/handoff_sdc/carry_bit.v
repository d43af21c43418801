// ============================================================================
// carry_bit.v : netlist of the hand-off SDC read check
// ============================================================================
module carry_bit (a, b, clk, carry);
  input a;
  input b;
  input clk;
  output carry;

  wire a_q;
  wire b_q;
  wire sum;
  wire clk_leaf;

  // Clock buffer and pin registers
  BUFx4_ASAP7_75t_L u_clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L u_a_reg (.CLK(clk_leaf), .D(a), .QN(a_q));
  DFFHQNx1_ASAP7_75t_L u_b_reg (.CLK(clk_leaf), .D(b), .QN(b_q));

  // Carry, registered at the output
  NOR2x1_ASAP7_75t_L u_carry (.A(a_q), .B(b_q), .Y(sum));
  DFFHQNx1_ASAP7_75t_L u_carry_reg (.CLK(clk_leaf), .D(sum), .QN(carry));
endmodule
