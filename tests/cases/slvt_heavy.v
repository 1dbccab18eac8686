// Netlist with two SLVT cells of three

module slvt_heavy (a, y);
  input a;
  output y;
  wire n1, n2;
  INVx2_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_third (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap_0 ();
  TAPCELL_ASAP7_75t_L u_tap_1 ();
  TAPCELL_ASAP7_75t_L u_tap_2 ();
endmodule
