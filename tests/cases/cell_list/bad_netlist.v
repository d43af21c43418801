// ============================================================================
// bad_netlist.v : netlist with excluded cells for the cell list check
// ============================================================================
module carry_bit (a, b, c, clk, sum, carry, y);
  input a;
  input b;
  input c;
  input clk;
  output sum;
  output carry;
  output y;

  wire sum_n;
  wire carry_n;
  wire \mix/q[0] ;
  wire held;

  // Adder and majority cells
  FAx1_ASAP7_75t_L u_add (.A(a), .B(b), .CI(c), .CON(carry_n), .SN(sum_n));
  MAJx2_ASAP7_75t_SL u_maj (.A(a), .B(b), .C(c), .Y(\mix/q[0] ));

  // Gates with a three-input group or three groups
  AOI211x1_ASAP7_75t_R \u_mix/aoi (.A1(a), .A2(b), .B(c), .C(\mix/q[0] ), .Y(y));
  OA31x2_ASAP7_75t_L u_oa (.A1(a), .A2(b), .A3(c), .B1(sum_n), .Y(held));

  // Drive below x1, a hold buffer among them
  INVxp67_ASAP7_75t_L u_inv_sum (.A(sum_n), .Y(sum));
  HB1xp67_ASAP7_75t_L u_hold (.A(carry_n), .Y(carry));

  // Kept cells
  AOI22x1_ASAP7_75t_L u_kept (.A1(a), .A2(b), .B1(c), .B2(held), .Y());
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(held), .QN());
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
