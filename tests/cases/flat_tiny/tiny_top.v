// Tiny top for the flat timing tests
module tiny_top (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(in_data), .QN(n0));
  tiny_part u_port0 (.clk(clk), .d(n0), .q(n1));
  tiny_part u_port1 (.clk(clk), .d(n1), .q(n2));
  BUFx2_ASAP7_75t_R u_delay0 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_delay1 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(n4), .QN(out_data));
endmodule
