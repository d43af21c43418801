// ============================================================================
// good_netlist.v : SLVT exactly at the limit through hierarchy
// ============================================================================
// Seven SLVT cells of 25 are exactly 28%. The leaf module counts four times,
// and the memory and the tap cell are left out.
module vt_mix_leaf (a, y);
  input a;
  output y;

  wire n1;
  wire n2;
  wire n3;

  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L u_buf0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf2 (.A(n3), .Y(y));
endmodule

module vt_mix_good (clk, a, y);
  input clk;
  input [3:0] a;
  output [3:0] y;

  wire [3:0] n;
  wire [2:0] m;

  vt_mix_leaf u_leaf0 (.a(a[0]), .y(n[0]));
  vt_mix_leaf u_leaf1 (.a(a[1]), .y(n[1]));
  vt_mix_leaf u_leaf2 (.a(a[2]), .y(n[2]));
  vt_mix_leaf u_leaf3 (.a(a[3]), .y(n[3]));
  INVx1_ASAP7_75t_SL u_inv0 (.A(n[0]), .Y(m[0]));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n[1]), .Y(m[1]));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n[2]), .Y(m[2]));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(m[0]), .QN(y[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(m[1]), .QN(y[1]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(clk), .D(m[2]), .QN(y[2]));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(clk), .D(n[3]), .QN(y[3]));
  BUFx2_ASAP7_75t_R u_buf0 (.A(clk), .Y());
  BUFx2_ASAP7_75t_R u_buf1 (.A(clk), .Y());
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram_256x64 u_memory (.clk(clk));
endmodule
