--- a/rtl/acl_pkg.sv
+++ b/rtl/acl_pkg.sv
@@ -46,7 +46,7 @@
   localparam logic [3:0] TOP_ID = 4'd0;
   localparam logic [3:0] TOP_SCRATCH = 4'd1;
   localparam logic [3:0] TOP_DESC_COUNT = 4'd2;
-  localparam logic [31:0] ID_VALUE = 32'h0ac1_0001;
+  localparam logic [31:0] ID_VALUE = 32'h0ac1_0002;
 
   // bank operations, as the crossbar hands them to a bank
   localparam logic [1:0] BANK_UPDATE = 2'd0;
--- a/rtl/top/dma_station.sv
+++ b/rtl/top/dma_station.sv
@@ -1,7 +1,8 @@
 // DMA bus station
 
 module dma_station #(
-  parameter bit FIRST = 1'b0
+  parameter bit FIRST = 1'b0,
+  parameter bit LAST = 1'b0
 ) (
   input  logic         clk,
   input  logic         test_mode,
@@ -17,6 +18,8 @@
   logic station_rst_n;
   logic valid_q;
   logic data_clk;
+  logic data_enable;
+  logic [575:0] data_next;
 
   // Take reset from the south
   // The first station synchronizes the reset pin. Each later one registers the reset of the station south of it, so the
@@ -50,15 +53,27 @@
   assign out_valid = valid_q;
 
   // Clock data only with a valid word
+  // The last station also clocks in zeros after its last word and in reset, so the north pins read zero whenever
+  // out_valid is low. The consumer merges two classifiers' buses with an OR.
+  generate
+    if (LAST) begin : g_zero
+      assign data_enable = in_valid | valid_q | !station_rst_n;
+      assign data_next = (in_valid && station_rst_n) ? in_data : '0;
+    end else begin : g_hold
+      assign data_enable = in_valid;
+      assign data_next = in_data;
+    end
+  endgenerate
+
   clock_gate u_data_gate (
     .clk         (clk),
-    .enable      (in_valid),
+    .enable      (data_enable),
     .test_enable (scan_en),
     .gated_clk   (data_clk)
   );
 
   always_ff @(posedge data_clk) begin
-    out_data <= in_data;
+    out_data <= data_next;
   end
 
 endmodule
--- a/rtl/top/groningen_acl.sv
+++ b/rtl/top/groningen_acl.sv
@@ -343,7 +343,9 @@
     .out_data  (dma_data[2])
   );
 
-  dma_station u_dma_stage2 (
+  dma_station #(
+    .LAST (1'b1)
+  ) u_dma_stage2 (
     .clk       (dma_root_clk),
     .test_mode (test_mode),
     .scan_en   (scan_en),
