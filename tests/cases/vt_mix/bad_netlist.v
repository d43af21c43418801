// ============================================================================
// bad_netlist.v : SLVT above the limit once blocks are left out
// ============================================================================
// Two SLVT cells of seven are 28.6%. Counting the memory and the partition
// as cells would bring the share down to 22.2% and hide the fault.
module vt_mix_bad (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;

  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_R u_and (.A(n3), .B(a), .Y(n4));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n4), .QN(y));
  TIELOx1_ASAP7_75t_L u_tie (.L(z));
  OR2x2_ASAP7_75t_R u_or (.A(a), .B(n4), .Y());
  fakeram_256x64 u_memory (.clk(clk));
  dpd_lane u_lane (.clk(clk));
endmodule
