// Link stations of one port

module port_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         link_open,
  input  logic         core_rst_n,
  input  logic         lock_or_test,
  input  logic         test_mode,

  // descriptor link at the die edge
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,

  // result link at the die edge
  output logic         res_valid,
  output logic [31:0]  res_data,
  input  logic         res_ready,

  // partition pins
  output logic         partition_desc_valid,
  output logic [127:0] partition_desc_data,
  input  logic         partition_desc_ready,
  input  logic         partition_res_valid,
  input  logic [31:0]  partition_res_data,
  output logic         partition_res_ready,

  // shared scratch register
  input  logic [31:0]  scratch,
  output logic         scratch_write,
  output logic [31:0]  scratch_data
);

  logic         gate_release_n;
  logic         port_open;
  logic         pacer_ready;
  logic         word_accepted;
  logic         edge_room;
  logic         edge_valid;
  logic [127:0] edge_data;
  logic         edge_advance_ready;
  logic         spine_in_valid;
  logic         spine_room;
  logic         queue_room;

  logic         result_spine_valid;
  logic [31:0]  result_spine_data;
  logic         result_spine_ready;
  logic         merged_valid;
  logic [31:0]  merged_data;
  logic         result_edge_room;
  logic         result_edge_valid;
  logic         result_edge_ready;

  logic         decoder_scratch_write;
  logic [31:0]  decoder_scratch_data;

  // Close the port at once on core_rst_n or a loss of lock
  // This synchronizer and its join stand beside the port pins and are cleared straight from the reset pin and the
  // PLL's lock, so the ports close within the reset's bound, ahead of the registered reset stages. It releases before
  // the distributed reset does, which keeps the port closed until every stage has released.
  reset_join u_port_release (
    .rst_n    (core_rst_n),
    .enable   (lock_or_test),
    .joined_n (gate_release_n)
  );

  reset_sync u_port_gate (
    .clk         (clk),
    .async_rst_n (gate_release_n),
    .test_mode   (test_mode),
    .rst_n       (port_open)
  );

  // Gate the port handshakes by reset
  assign desc_ready = pacer_ready & link_open & port_open;
  assign word_accepted = desc_valid & desc_ready;
  assign res_valid = result_edge_valid & link_open & port_open;
  assign result_edge_ready = res_ready & link_open & port_open;

  // Register descriptor at the die edge
  // This station needs no skid entry, because the port opens only when it is empty.
  desc_station #(
    .DEPTH (1)
  ) u_desc_edge (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (word_accepted),
    .in_data   (desc_data),
    .in_ready  (edge_room),
    .out_valid (edge_valid),
    .out_data  (edge_data),
    .out_ready (edge_advance_ready)
  );

  // Check the edge station has room when the port opens
  edge_room_on_open: assert property (@(posedge clk) disable iff (rst) desc_ready |-> edge_room);

  // Decode top commands and merge results
  cfg_decoder u_decoder (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (edge_valid),
    .in_kind          (edge_data[127:124]),
    .in_tag           (edge_data[123:120]),
    .in_opcode        (edge_data[119:116]),
    .in_register      (edge_data[103:100]),
    .in_upper_half    (edge_data[98]),
    .in_write_data    (edge_data[31:0]),
    .in_ready         (edge_advance_ready),
    .out_valid        (spine_in_valid),
    .out_ready        (spine_room),
    .scratch          (scratch),
    .scratch_write    (decoder_scratch_write),
    .scratch_data     (decoder_scratch_data),
    .result_in_valid  (result_spine_valid),
    .result_in_data   (result_spine_data),
    .result_in_ready  (result_spine_ready),
    .result_out_valid (merged_valid),
    .result_out_data  (merged_data),
    .result_out_ready (result_edge_room),
    .queue_room       (queue_room)
  );

  // Register scratch writes beside the decoder
  // The shared register takes a write one edge later. A read on this port can't come sooner, because the port takes a word
  // at most every other cycle and a top command executes in the cycle after it is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch_write <= 1'b0;
    end else begin
      scratch_write <= decoder_scratch_write;
    end
  end

  always_ff @(posedge clk) begin
    if (decoder_scratch_write) begin
      scratch_data <= decoder_scratch_data;
    end
  end

  // Register descriptor at the partition pins
  desc_station #(
    .DEPTH (2)
  ) u_desc_spine (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (spine_in_valid),
    .in_data   (edge_data),
    .in_ready  (spine_room),
    .out_valid (partition_desc_valid),
    .out_data  (partition_desc_data),
    .out_ready (partition_desc_ready)
  );

  // Pace the descriptor port
  desc_pacer u_pacer (
    .clk             (clk),
    .rst             (rst),
    .station_valid   (partition_desc_valid),
    .station_room    (spine_room),
    .edge_valid      (edge_valid),
    .partition_ready (partition_desc_ready),
    .queue_room      (queue_room),
    .ready           (pacer_ready)
  );

  // Register result at the partition pins
  result_station u_result_spine (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (partition_res_valid),
    .in_data   (partition_res_data),
    .in_ready  (partition_res_ready),
    .out_valid (result_spine_valid),
    .out_data  (result_spine_data),
    .out_ready (result_spine_ready)
  );

  // Register result at the die edge
  result_station u_result_edge (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (merged_valid),
    .in_data   (merged_data),
    .in_ready  (result_edge_room),
    .out_valid (result_edge_valid),
    .out_data  (res_data),
    .out_ready (result_edge_ready)
  );

endmodule
