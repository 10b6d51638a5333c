// Top-level scan shift

`timescale 1ns / 1ps

module groningen_acl_shift_tb;

  logic         test_clk;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;
  wire  [3:0]   desc_ready;
  wire  [3:0]   res_valid;
  wire  [31:0]  res_data [4];
  wire          core_clk_out;
  wire          pll_lock;
  wire          dma_n_valid;
  wire  [575:0] dma_n_data;

  // Hold shift mode: every clock root takes the test clock
  // The functional clocks stand still and the resets are released, so
  // nothing but the chains moves.
  groningen_acl u_dut (
    .desc0_valid  (1'b0),
    .desc0_data   (128'd0),
    .desc0_ready  (desc_ready[0]),
    .desc1_valid  (1'b0),
    .desc1_data   (128'd0),
    .desc1_ready  (desc_ready[1]),
    .desc2_valid  (1'b0),
    .desc2_data   (128'd0),
    .desc2_ready  (desc_ready[2]),
    .desc3_valid  (1'b0),
    .desc3_data   (128'd0),
    .desc3_ready  (desc_ready[3]),
    .res0_valid   (res_valid[0]),
    .res0_data    (res_data[0]),
    .res0_ready   (1'b0),
    .res1_valid   (res_valid[1]),
    .res1_data    (res_data[1]),
    .res1_ready   (1'b0),
    .res2_valid   (res_valid[2]),
    .res2_data    (res_data[2]),
    .res2_ready   (1'b0),
    .res3_valid   (res_valid[3]),
    .res3_data    (res_data[3]),
    .res3_ready   (1'b0),
    .core_clk_out (core_clk_out),
    .ref_clk      (1'b0),
    .pll_div      (12'd14),
    .pll_lock     (pll_lock),
    .core_rst_n   (1'b1),
    .ref_rst_n    (1'b1),
    .dma_rst_n    (1'b1),
    .dma_clk      (1'b0),
    .dma_s_valid  (1'b0),
    .dma_s_data   (576'd0),
    .dma_n_valid  (dma_n_valid),
    .dma_n_data   (dma_n_data),
    .test_clk     (test_clk),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_check #(.CHAINS(40)) u_check (
    .clk      (test_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
