// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_n;
  logic synced_rst_n;
  logic functional_select;

  // Clear first stage to one
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  // Set second stage to zero
  // Both stages hold inverted data, so the second one is preset to give an asserted reset at its output.
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (synced_rst_n)
  );

  // Invert select for functional leg
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (functional_select)
  );

  // Bypass synchronizer in test mode
  // Build the bypass from kit cells, so that holding test_mode at 0 cuts its leg from async_rst_n. A mux that synthesis
  // builds can merge into a gate whose legs case analysis cannot separate.
  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (synced_rst_n),
    .A2 (functional_select),
    .B1 (async_rst_n),
    .B2 (test_mode),
    .Y  (rst_n)
  );

endmodule
