// Netlist with two SLVT cells of three, for the SLVT check's bad input
module slvt_over (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_third (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
