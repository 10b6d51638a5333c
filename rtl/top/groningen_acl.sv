// groningen-acl top level

module groningen_acl (
  // descriptor links
  input  logic         desc0_valid,
  input  logic [127:0] desc0_data,
  output logic         desc0_ready,
  input  logic         desc1_valid,
  input  logic [127:0] desc1_data,
  output logic         desc1_ready,
  input  logic         desc2_valid,
  input  logic [127:0] desc2_data,
  output logic         desc2_ready,
  input  logic         desc3_valid,
  input  logic [127:0] desc3_data,
  output logic         desc3_ready,

  // result links
  output logic         res0_valid,
  output logic [31:0]  res0_data,
  input  logic         res0_ready,
  output logic         res1_valid,
  output logic [31:0]  res1_data,
  input  logic         res1_ready,
  output logic         res2_valid,
  output logic [31:0]  res2_data,
  input  logic         res2_ready,
  output logic         res3_valid,
  output logic [31:0]  res3_data,
  input  logic         res3_ready,
  output logic         core_clk_out,

  // PLL
  input  logic         ref_clk,
  input  logic [11:0]  pll_div,
  output logic         pll_lock,

  // resets
  input  logic         core_rst_n,
  input  logic         ref_rst_n,
  input  logic         dma_rst_n,

  // DMA bus
  input  logic         dma_clk,
  input  logic         dma_s_valid,
  input  logic [575:0] dma_s_data,
  output logic         dma_n_valid,
  output logic [575:0] dma_n_data,

  // test
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic         ref_root_clk;
  logic         pll_clk;
  logic         core_clk;
  logic         dma_root_clk;
  logic [11:0]  divider;
  logic         pll_locked;
  logic         lock_or_test;
  logic         core_rst_sync_n;
  logic [3:0]   partition_rst;
  logic [3:0]   station_rst;
  logic [3:0]   link_open;

  logic         partition_desc_valid [4];
  logic [127:0] partition_desc_data [4];
  logic         partition_desc_ready [4];
  logic         partition_res_valid [4];
  logic [31:0]  partition_res_data [4];
  logic         partition_res_ready [4];

  logic [31:0]  scratch;
  logic [3:0]   scratch_write;
  logic [31:0]  scratch_data [4];

  logic         dma_rst_n_stage [4];
  logic         dma_valid [4];
  logic [575:0] dma_data [4];

  // Select test clock at each root
  clock_mux u_ref_clock_mux (
    .functional_clk (ref_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk            (ref_root_clk)
  );

  clock_mux u_core_clock_mux (
    .functional_clk (pll_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk            (core_clk)
  );

  clock_mux u_dma_clock_mux (
    .functional_clk (dma_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk            (dma_root_clk)
  );

  // Forward core clock for the link timing
  clock_buffer u_core_clock_out (
    .clk_in  (core_clk),
    .clk_out (core_clk_out)
  );

  // PLL and its interface
  // The PLL takes its reference straight from the port, ahead of the test multiplexer.
  acl_pll u_pll (
    .ref_clk (ref_clk),
    .div     (divider),
    .clk_out (pll_clk),
    .lock    (pll_locked)
  );

  pll_if u_pll_if (
    .ref_clk         (ref_root_clk),
    .core_clk        (core_clk),
    .test_mode       (test_mode),
    .ref_rst_n       (ref_rst_n),
    .core_rst_n      (core_rst_n),
    .pll_div         (pll_div),
    .pll_locked      (pll_locked),
    .divider         (divider),
    .pll_lock        (pll_lock),
    .lock_or_test    (lock_or_test),
    .core_rst_sync_n (core_rst_sync_n)
  );

  // Distribute core reset
  reset_dist u_reset_dist (
    .clk           (core_clk),
    .rst_sync_n    (core_rst_sync_n),
    .partition_rst (partition_rst),
    .station_rst   (station_rst),
    .link_open     (link_open)
  );

  // Link stations
  port_link u_link0 (
    .clk                  (core_clk),
    .rst                  (station_rst[0]),
    .link_open            (link_open[0]),
    .core_rst_n           (core_rst_n),
    .lock_or_test         (lock_or_test),
    .test_mode            (test_mode),
    .desc_valid           (desc0_valid),
    .desc_data            (desc0_data),
    .desc_ready           (desc0_ready),
    .res_valid            (res0_valid),
    .res_data             (res0_data),
    .res_ready            (res0_ready),
    .partition_desc_valid (partition_desc_valid[0]),
    .partition_desc_data  (partition_desc_data[0]),
    .partition_desc_ready (partition_desc_ready[0]),
    .partition_res_valid  (partition_res_valid[0]),
    .partition_res_data   (partition_res_data[0]),
    .partition_res_ready  (partition_res_ready[0]),
    .scratch              (scratch),
    .scratch_write        (scratch_write[0]),
    .scratch_data         (scratch_data[0])
  );

  port_link u_link1 (
    .clk                  (core_clk),
    .rst                  (station_rst[1]),
    .link_open            (link_open[1]),
    .core_rst_n           (core_rst_n),
    .lock_or_test         (lock_or_test),
    .test_mode            (test_mode),
    .desc_valid           (desc1_valid),
    .desc_data            (desc1_data),
    .desc_ready           (desc1_ready),
    .res_valid            (res1_valid),
    .res_data             (res1_data),
    .res_ready            (res1_ready),
    .partition_desc_valid (partition_desc_valid[1]),
    .partition_desc_data  (partition_desc_data[1]),
    .partition_desc_ready (partition_desc_ready[1]),
    .partition_res_valid  (partition_res_valid[1]),
    .partition_res_data   (partition_res_data[1]),
    .partition_res_ready  (partition_res_ready[1]),
    .scratch              (scratch),
    .scratch_write        (scratch_write[1]),
    .scratch_data         (scratch_data[1])
  );

  port_link u_link2 (
    .clk                  (core_clk),
    .rst                  (station_rst[2]),
    .link_open            (link_open[2]),
    .core_rst_n           (core_rst_n),
    .lock_or_test         (lock_or_test),
    .test_mode            (test_mode),
    .desc_valid           (desc2_valid),
    .desc_data            (desc2_data),
    .desc_ready           (desc2_ready),
    .res_valid            (res2_valid),
    .res_data             (res2_data),
    .res_ready            (res2_ready),
    .partition_desc_valid (partition_desc_valid[2]),
    .partition_desc_data  (partition_desc_data[2]),
    .partition_desc_ready (partition_desc_ready[2]),
    .partition_res_valid  (partition_res_valid[2]),
    .partition_res_data   (partition_res_data[2]),
    .partition_res_ready  (partition_res_ready[2]),
    .scratch              (scratch),
    .scratch_write        (scratch_write[2]),
    .scratch_data         (scratch_data[2])
  );

  port_link u_link3 (
    .clk                  (core_clk),
    .rst                  (station_rst[3]),
    .link_open            (link_open[3]),
    .core_rst_n           (core_rst_n),
    .lock_or_test         (lock_or_test),
    .test_mode            (test_mode),
    .desc_valid           (desc3_valid),
    .desc_data            (desc3_data),
    .desc_ready           (desc3_ready),
    .res_valid            (res3_valid),
    .res_data             (res3_data),
    .res_ready            (res3_ready),
    .partition_desc_valid (partition_desc_valid[3]),
    .partition_desc_data  (partition_desc_data[3]),
    .partition_desc_ready (partition_desc_ready[3]),
    .partition_res_valid  (partition_res_valid[3]),
    .partition_res_data   (partition_res_data[3]),
    .partition_res_ready  (partition_res_ready[3]),
    .scratch              (scratch),
    .scratch_write        (scratch_write[3]),
    .scratch_data         (scratch_data[3])
  );

  // Write scratch, higher port first
  // Each link registers its write beside its decoder, so only those registers reach across the spine to this one. Any
  // station reset serves here, since all four release in the same cycle.
  always_ff @(posedge core_clk) begin
    if (station_rst[0]) begin
      scratch <= 32'd0;
    end else if (scratch_write[3]) begin
      scratch <= scratch_data[3];
    end else if (scratch_write[2]) begin
      scratch <= scratch_data[2];
    end else if (scratch_write[1]) begin
      scratch <= scratch_data[1];
    end else if (scratch_write[0]) begin
      scratch <= scratch_data[0];
    end
  end

  // Partitions
  acl_port u_port0 (
    .clk        (core_clk),
    .rst        (partition_rst[0]),
    .desc_valid (partition_desc_valid[0]),
    .desc_data  (partition_desc_data[0]),
    .desc_ready (partition_desc_ready[0]),
    .res_valid  (partition_res_valid[0]),
    .res_data   (partition_res_data[0]),
    .res_ready  (partition_res_ready[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  acl_port u_port1 (
    .clk        (core_clk),
    .rst        (partition_rst[1]),
    .desc_valid (partition_desc_valid[1]),
    .desc_data  (partition_desc_data[1]),
    .desc_ready (partition_desc_ready[1]),
    .res_valid  (partition_res_valid[1]),
    .res_data   (partition_res_data[1]),
    .res_ready  (partition_res_ready[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  acl_port u_port2 (
    .clk        (core_clk),
    .rst        (partition_rst[2]),
    .desc_valid (partition_desc_valid[2]),
    .desc_data  (partition_desc_data[2]),
    .desc_ready (partition_desc_ready[2]),
    .res_valid  (partition_res_valid[2]),
    .res_data   (partition_res_data[2]),
    .res_ready  (partition_res_ready[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  acl_port u_port3 (
    .clk        (core_clk),
    .rst        (partition_rst[3]),
    .desc_valid (partition_desc_valid[3]),
    .desc_data  (partition_desc_data[3]),
    .desc_ready (partition_desc_ready[3]),
    .res_valid  (partition_res_valid[3]),
    .res_data   (partition_res_data[3]),
    .res_ready  (partition_res_ready[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  // Leave the top's own chains to layout
  // The top's chains are stitched after placement, so their outputs stay low in the RTL.
  assign scan_out[39:32] = 8'd0;

  // Pass the DMA bus and its reset through three stations
  // Only the first station sees dma_rst_n, beside the south pins, so no asynchronous path leaves the south edge.
  assign dma_rst_n_stage[0] = dma_rst_n;
  assign dma_valid[0] = dma_s_valid;
  assign dma_data[0] = dma_s_data;

  dma_station #(
    .FIRST (1'b1)
  ) u_dma_stage0 (
    .clk       (dma_root_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .in_rst_n  (dma_rst_n_stage[0]),
    .in_valid  (dma_valid[0]),
    .in_data   (dma_data[0]),
    .out_rst_n (dma_rst_n_stage[1]),
    .out_valid (dma_valid[1]),
    .out_data  (dma_data[1])
  );

  dma_station u_dma_stage1 (
    .clk       (dma_root_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .in_rst_n  (dma_rst_n_stage[1]),
    .in_valid  (dma_valid[1]),
    .in_data   (dma_data[1]),
    .out_rst_n (dma_rst_n_stage[2]),
    .out_valid (dma_valid[2]),
    .out_data  (dma_data[2])
  );

  dma_station u_dma_stage2 (
    .clk       (dma_root_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .in_rst_n  (dma_rst_n_stage[2]),
    .in_valid  (dma_valid[2]),
    .in_data   (dma_data[2]),
    .out_rst_n (dma_rst_n_stage[3]),
    .out_valid (dma_valid[3]),
    .out_data  (dma_data[3])
  );

  // Drive the north pins from the last station
  assign dma_n_valid = dma_valid[3];
  assign dma_n_data = dma_data[3];

endmodule
