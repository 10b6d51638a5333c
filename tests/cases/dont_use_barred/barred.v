// Netlist with a barred delay cell
module barred (a, y);
  input a;
  output y;
  wire n1;
  wire n2;

  BUFx4_ASAP7_75t_R u_buffer (.A(a), .Y(n1));
  HB1xp67_ASAP7_75t_R u_delay (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_R u_inverter (.A(n2), .Y(y));
  FILLERxp5_ASAP7_75t_R u_fill ();
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
