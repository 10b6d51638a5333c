// Netlist with a statement that is no instance
module broken (a, y);
  input a;
  output y;

  BUFx2_ASAP7_75t_R u_buf (.A(a), .Y(y));
  always @(a) y = a;
endmodule
