// Reset join

module reset_join (
  input  logic rst_n,
  input  logic enable,
  output logic joined_n
);

  // Join the reset with its enable in a kit cell
  // Each user keeps a gate of its own beside it. Synthesis would otherwise share one gate among every user of the same
  // two nets, wherever they stand.
  AND2x2_ASAP7_75t_R u_and (
    .A (rst_n),
    .B (enable),
    .Y (joined_n)
  );

endmodule
