// Descriptor link pacing

module desc_pacer (
  input  logic clk,
  input  logic rst,
  input  logic station_valid,
  input  logic station_room,
  input  logic partition_ready,
  input  logic queue_room,
  output logic ready
);

  logic partition_up;
  logic stations_drain;

  // Note the end of the partition's sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      partition_up <= 1'b0;
    end else if (partition_ready) begin
      partition_up <= 1'b1;
    end
  end

  // Check that every held word leaves now
  // Only the station at the partition is watched: when it drains it also has room, so the station at the port empties in the same edge.
  assign stations_drain = ~station_valid | (station_room & partition_ready);

  // Open every other cycle while nothing waits
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~ready & stations_drain & queue_room & (partition_up | partition_ready);
    end
  end

endmodule
