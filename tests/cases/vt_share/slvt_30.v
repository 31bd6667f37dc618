// Bad case for the SLVT count: 3 of 10 logic cells are SLVT, with fill, tap and decap cells left out
module seam_aligner (clk, a, y);
  input clk;
  input a;
  output y;
  wire [8:0] n;

  BUFx2_ASAP7_75t_L u_0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_L u_1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_L u_2 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_R u_3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L u_4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_L u_5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_SL u_6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_SL u_7 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_SL u_8 (.A(n[7]), .Y(n[8]));
  DFFHQNx1_ASAP7_75t_L u_9 (.CLK(clk), .D(n[8]), .QN(y));

  TAPCELL_ASAP7_75t_L u_tap_0 ();
  TAPCELL_ASAP7_75t_L u_tap_1 ();
  FILLERxp5_ASAP7_75t_L u_fill_0 ();
  FILLERxp5_ASAP7_75t_L u_fill_1 ();
  FILLER_ASAP7_75t_L u_fill_2 ();
  DECAPx2_ASAP7_75t_L u_decap_0 ();
  DECAPx2_ASAP7_75t_L u_decap_1 ();
endmodule
