// Tiny partition for the flat timing tests
module tiny_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buf;
  wire q_n;

  BUFx2_ASAP7_75t_R u_in (.A(d), .Y(d_buf));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(d_buf), .QN(q_n));
  BUFx2_ASAP7_75t_R u_out (.A(q_n), .Y(q));
endmodule
