// Partition scan shift

`timescale 1ns / 1ps

module acl_port_shift_tb;

  logic        clk;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         desc_ready;
  wire         res_valid;
  wire  [31:0] res_data;

  // Hold shift mode: the partition's clock pin takes the test clock
  acl_port u_dut (
    .clk        (clk),
    .rst        (1'b0),
    .desc_valid (1'b0),
    .desc_data  (128'd0),
    .desc_ready (desc_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(.CHAINS(8)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
