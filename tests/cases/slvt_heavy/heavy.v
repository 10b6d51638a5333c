// Netlist with too many SLVT cells
module heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;

  AND2x2_ASAP7_75t_SL u_and (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
