--- a/rtl/top/cfg_decoder.sv
+++ b/rtl/top/cfg_decoder.sv
@@ -64,6 +64,10 @@
   logic        response_pop;
   logic [21:0] head_response;
 
+  // Block revision
+  // Release 1.2's ID stands here rather than in acl_pkg, so the partition's sources stay those of its signed-off run.
+  localparam logic [31:0] REVISION_ID = 32'h0ac1_0002;
+
   // Keep top register commands here
   assign top_write = in_opcode == OP_TOP_WRITE;
   assign top_command = (in_kind == KIND_COMMAND) & (top_write | (in_opcode == OP_TOP_READ));
@@ -90,7 +94,7 @@
   // Read the addressed register
   always_comb begin
     case (in_register)
-      TOP_ID: read_value = ID_VALUE;
+      TOP_ID: read_value = REVISION_ID;
       TOP_SCRATCH: read_value = scratch;
       TOP_DESC_COUNT: read_value = count_with_word;
       default: read_value = 32'd0;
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
@@ -349,7 +349,9 @@
     .out_data  (dma_data[2])
   );
 
-  dma_station u_dma_stage2 (
+  dma_station #(
+    .LAST (1'b1)
+  ) u_dma_stage2 (
     .clk       (dma_root_clk),
     .test_mode (test_mode),
     .scan_en   (scan_en),
