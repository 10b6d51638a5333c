// Descriptor link pacing

module desc_pacer (
  input  logic clk,
  input  logic rst,
  input  logic station_valid,
  input  logic station_room,
  input  logic edge_valid,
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

  // Check that the stations can take the next word
  // Either the station at the partition drains now, and then also has room, so the station at the port empties in the
  // same edge, or it holds one word and the port's station is empty. The second case lets the next word in while the
  // partition is held, so that it is at the pins when the hold ends; without it the link lost a cycle after every hold.
  assign stations_drain = ~station_valid | (station_room & partition_ready) | (station_room & ~edge_valid);

  // Open every other cycle while the stations have room
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~ready & stations_drain & queue_room & (partition_up | partition_ready);
    end
  end

endmodule
