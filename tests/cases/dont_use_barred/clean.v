// Netlist with fill on the list and no barred logic cell
module clean (a, y);
  input a;
  output y;
  wire n1;

  BUFx4_ASAP7_75t_R u_buffer (.A(a), .Y(n1));
  INVx2_ASAP7_75t_R u_inverter (.A(n1), .Y(y));
  FILLERxp5_ASAP7_75t_R u_fill ();
endmodule
