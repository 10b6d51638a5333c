// Two-flop synchronizer

module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_n;

  // Capture asynchronous input
  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK (clk),
    .D   (data_in),
    .QN  (first_n)
  );

  // Resolve into clock domain
  // The inverted first stage feeds an inverting flop, so the output keeps the input's polarity.
  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK (clk),
    .D   (first_n),
    .QN  (data_out)
  );

endmodule
