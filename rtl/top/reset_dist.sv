// Core reset distribution

module reset_dist (
  input  logic       clk,
  input  logic       rst_sync_n,
  output logic [3:0] partition_rst,
  output logic [3:0] station_rst,
  output logic [3:0] link_open
);

  logic       root_rst;
  logic [3:0] branch_rst;

  // Register synchronizer output at spine root
  always_ff @(posedge clk) begin
    root_rst <= ~rst_sync_n;
  end

  // Register one branch per partition
  always_ff @(posedge clk) begin
    branch_rst <= {4{root_rst}};
  end

  assign partition_rst = branch_rst;

  // Register station reset beside each partition
  // The partition registers its rst pin, so this stage releases the stations in the same cycle as the partition logic.
  always_ff @(posedge clk) begin
    station_rst <= branch_rst;
  end

  // Close each link until every stage has released
  // Each stage asserts before the previous one releases, so the ports stay closed from the first stage on. The gate at each port
  // covers the time before it, because the synchronizer output at the PLL is too far from the ports to close them at once.
  assign link_open = {4{~root_rst}} & ~branch_rst & ~station_rst;

endmodule
