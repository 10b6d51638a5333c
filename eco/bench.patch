--- a/tb/groningen_acl_tb.sv
+++ b/tb/groningen_acl_tb.sv
@@ -45,6 +45,7 @@
   localparam int DMA_ALTERNATE = 3;
   localparam int DMA_ONES = 4;
   localparam int DMA_WALKING = 5;
+  localparam int DMA_ONES_IDLE = 6;
 
   // what the DMA bus does with a word offered at an edge
   localparam int TAKE_NONE = 0;
@@ -93,6 +94,12 @@
   wire dma_n_valid;
   wire [575:0] dma_n_data;
 
+  // A word raised as a reset ends, offered until the next DMA edge
+  bit dma_offer_raised = 1'b0;
+  bit dma_offer_served = 1'b0;
+  wire dma_offer_valid = dma_offer_raised != dma_offer_served;
+  wire dma_in_valid = dma_s_valid || dma_offer_valid;
+
   groningen_acl dut (
     .ref_clk      (ref_clk),
     .pll_div      (pll_div),
@@ -126,7 +133,7 @@
     .res3_data    (res_data[3]),
     .res3_ready   (res_ready[3]),
     .dma_clk      (dma_clk),
-    .dma_s_valid  (dma_s_valid),
+    .dma_s_valid  (dma_in_valid),
     .dma_s_data   (dma_s_data),
     .dma_n_valid  (dma_n_valid),
     .dma_n_data   (dma_n_data),
@@ -279,9 +286,13 @@
   longint dma_either_taken = 0;
   longint dma_either_lost = 0;
   longint dma_reopen_checks = 0;
-  bit dma_hold_known = 1'b0;
-  bit [575:0] dma_hold_word;
-  longint dma_hold_checks = 0;
+  bit dma_zero_armed = 1'b0;
+  longint dma_zero_checks = 0;
+  longint dma_zero_in_reset = 0;
+  longint dma_offer_edge = -1;
+  longint dma_offers_seen = 0;
+  longint dma_offers_lost = 0;
+  longint dma_offers_either = 0;
 
   // reset episodes
   int core_resets_exact = 0;
@@ -323,8 +334,13 @@
     dma_received = 0;
     dma_lost = 0;
     dma_checking = 1'b0;
-    dma_hold_known = 1'b0;
-    dma_hold_checks = 0;
+    dma_zero_armed = 1'b0;
+    dma_zero_checks = 0;
+    dma_zero_in_reset = 0;
+    dma_offer_edge = -1;
+    dma_offers_seen = 0;
+    dma_offers_lost = 0;
+    dma_offers_either = 0;
     dma_mode = DMA_IDLE;
     gate_scrub_latency = 1'b0;
     scrub_latency_count = 0;
@@ -429,12 +445,15 @@
     end
     $display("latency over %0d conflict-free packets: %0d to %0d cycles; after conflicts %0d packets, at most %0d",
              latency_count, latency_min, latency_max, after_conflict_count, after_conflict_max);
-    $display("DMA: %0d words in, %0d checked out, %0d lost in resets, data held in %0d idle cycles", dma_sent, dma_received, dma_lost, dma_hold_checks);
+    $display("DMA: %0d words in, %0d checked out, %0d lost in resets, data zero in %0d idle cycles", dma_sent, dma_received, dma_lost, dma_zero_checks);
     if (core_resets_exact + core_resets_either + dma_resets_exact + dma_resets_either + ref_resets + divider_changes > 0) begin
       $display("resets: core %0d at exact phases, %0d at either-edge phases (%0d of them closed at once), %0d words and %0d results at an either edge, %0d results lost in flight",
                core_resets_exact, core_resets_either, core_resets_at_once, core_grace_words, core_grace_results, lost_results);
       $display("resets: DMA %0d at exact phases, %0d at either-edge phases, %0d either-edge words taken and %0d not, %0d first words after release checked; reference %0d; divider changes %0d",
                dma_resets_exact, dma_resets_either, dma_either_taken, dma_either_lost, dma_reopen_checks, ref_resets, divider_changes);
+      $display("resets: DMA data zero in %0d idle cycles within a reset or the five DMA cycles after one", dma_zero_in_reset);
+      $display("resets: DMA words offered at the first DMA edge after a reset ended: %0d seen three edges later, %0d lost in a DMA reset, %0d at an edge that a late DMA reset change decides",
+               dma_offers_seen, dma_offers_lost, dma_offers_either);
     end
     if (inexact_count > 0) $display("note: %0d packets met an epoch alias and were checked for type only", inexact_count);
     if (errors == 0) begin
@@ -759,12 +778,18 @@
     dma_fell = 1'b0;
     dma_rose = 1'b0;
 
+    // Note the word raised as a reset ended
+    if (dma_offer_valid) begin
+      dma_offer_edge = dma_cycle;
+      dma_offer_served <= dma_offer_raised;
+    end
+
     // Record what the bus takes at this edge; a word offered in reset is lost
     slot = int'(dma_cycle % 8);
-    dma_in_state[slot] = dma_s_valid ? dma_take(dma_cycle) : TAKE_NONE;
+    dma_in_state[slot] = dma_in_valid ? dma_take(dma_cycle) : TAKE_NONE;
     dma_in_data[slot] = dma_s_data;
     if (dma_in_state[slot] == TAKE_MUST) dma_sent++;
-    if (dma_s_valid && dma_take(dma_cycle) == TAKE_NONE) dma_lost++;
+    if (dma_in_valid && dma_take(dma_cycle) == TAKE_NONE) dma_lost++;
 
     // Check the word taken three edges ago
     if (dma_checking) begin
@@ -775,31 +800,36 @@
         else begin
           dma_received++;
           if (dma_rise_edge >= 0 && dma_cycle - 3 == dma_rise_edge + 2 + dma_rise_late) dma_reopen_checks++;
+          if (dma_cycle - 3 == dma_offer_edge) dma_offers_seen++;
         end
       end else if (dma_in_state[from] == TAKE_EITHER) begin
+        if (dma_cycle - 3 == dma_offer_edge) dma_offers_either++;
         if (dma_n_valid === 1'b1 && dma_n_data !== dma_in_data[from]) fail($sformatf("DMA word of edge %0d corrupted", dma_cycle - 3));
         else if (dma_n_valid === 1'b1) dma_either_taken++;
         else if (dma_n_valid === 1'b0) dma_either_lost++;
         else fail($sformatf("dma_n_valid is %b", dma_n_valid));
       end else if (dma_n_valid !== 1'b0) begin
         fail($sformatf("dma_n_valid is %b with no word due", dma_n_valid));
+      end else if (dma_cycle - 3 == dma_offer_edge) begin
+        dma_offers_lost++;
       end
+    end
 
-      // Check that the data holds the last word out while valid is low
-      if (dma_n_valid === 1'b1) begin
-        dma_hold_word = dma_n_data;
-        dma_hold_known = 1'b1;
-      end else if (dma_hold_known) begin
-        dma_hold_checks++;
-        if (dma_n_data !== dma_hold_word) fail($sformatf("dma_n_data changed at edge %0d with dma_n_valid low", dma_cycle));
-      end
+    // Check that the data is zero in every cycle with valid low
+    // This edge samples the cycle that it ends. Checks start after the end of the first DMA reset and never stop, so
+    // they run through every later reset and before the first word.
+    if (dma_rise_edge == dma_cycle) dma_zero_armed = 1'b1;
+    if (dma_zero_armed && dma_n_valid !== 1'b1) begin
+      dma_zero_checks++;
+      if (core_rst_n !== 1'b1 || ref_rst_n !== 1'b1 || dma_rst_n !== 1'b1 || dma_cycle <= dma_rise_edge + 5) dma_zero_in_reset++;
+      if (dma_n_data !== '0) fail($sformatf("dma_n_data is not zero in the cycle before edge %0d with dma_n_valid %b: %h", dma_cycle, dma_n_valid, dma_n_data));
     end
 
     // Drive the next word, and always offer one where the bus reopens
     case (dma_mode)
       DMA_STREAM: dma_s_valid <= 1'b1;
       DMA_GAPS: dma_s_valid <= dma_random.chance(50);
-      DMA_ALTERNATE: dma_s_valid <= !dma_s_valid;
+      DMA_ALTERNATE, DMA_ONES_IDLE: dma_s_valid <= !dma_s_valid;
       DMA_ONES, DMA_WALKING: dma_s_valid <= 1'b1;
       default: dma_s_valid <= 1'b0;
     endcase
@@ -807,6 +837,7 @@
     case (dma_mode)
       DMA_ONES: dma_s_data <= (dma_cycle % 2 == 0) ? '1 : '0;
       DMA_WALKING: dma_s_data <= 576'd1 << (dma_cycle % 576);
+      DMA_ONES_IDLE: dma_s_data <= '1;
       default: dma_s_data <= dma_word();
     endcase
   end
@@ -823,6 +854,14 @@
     return TAKE_MUST;
   endfunction
 
+  // Raise a DMA word as a reset ends, for the first DMA edge after it
+  // A reset that ends at a DMA edge raises its word just after that edge, so
+  // that the bench and the bus agree on the edge that takes it.
+  task automatic offer_dma_word();
+    if ($realtime - dma_last_edge < 0.0005 || $realtime - dma_last_edge > DMA_PERIOD_NS - 0.0005) #0.001;
+    dma_offer_raised = !dma_offer_raised;
+  endtask
+
   // Tell whether a reset change falls within 0.7 ns of the next DMA edge
   function bit dma_change_late();
     return DMA_PERIOD_NS - ($realtime - dma_last_edge) < EDGE_MARGIN_NS;
@@ -833,7 +872,6 @@
   // taken, and no word is taken while the reset is low, so the per-edge check
   // above also shows dma_n_valid low from the fourth edge after the fall.
   always @(negedge dma_rst_n) begin
-    dma_hold_known = 1'b0;
     dma_fell = 1'b1;
     dma_fell_late = dma_change_late();
     dma_rose = 1'b0;
@@ -1040,6 +1078,7 @@
   // take a word (lost) and give a result.
   task automatic core_reset(real phase_ns, real low_ns, bit [127:0] first_words [4], bit offer_on_open = 1'b0);
     bit late;
+    longint offered;
     @(posedge core_clk_out);
     #(phase_ns);
     late = CORE_PERIOD_NS - ($realtime - last_core_edge) < EDGE_MARGIN_NS;
@@ -1060,8 +1099,11 @@
     release_cycle = core_cycle;
     core_released = 1'b1;
     $display("[%0t] core_rst_n released after %0.3f ns", $realtime, low_ns);
+    offer_dma_word();
+    offered = dma_offers_seen;
     if (pll_lock !== 1'b1) fail("pll_lock fell in a core reset");
     wait_links_up();
+    if (dma_offers_seen != offered + 1) fail("DMA word offered at the first DMA edge after core_rst_n rose not seen three edges later");
   endtask
 
   // Install rules on every port
@@ -1534,7 +1576,9 @@
     int dividers [2];
     int divider_cycles [2];
     bit divider_drains [2];
-    dma_mode = DMA_STREAM;
+
+    // Keep DMA words with gaps running through the core and reference resets
+    dma_mode = DMA_GAPS;
 
     // Reset the core in mid-traffic at several phases and widths
     // The first four fall at least 0.7 ns before the next edge, so the links must close at once. The first is 20 ns long
@@ -1555,7 +1599,7 @@
     dma_widths = '{4.0 * DMA_PERIOD_NS, 0.05, 0.1, 2.0 * DMA_PERIOD_NS, 0.3, 1.2, 0.3, DMA_PERIOD_NS, 10.0, 0.1};
     dma_modes = '{DMA_STREAM, DMA_STREAM, DMA_GAPS, DMA_STREAM, DMA_STREAM, DMA_STREAM, DMA_GAPS, DMA_GAPS, DMA_STREAM, DMA_STREAM};
     foreach (dma_phases[k]) dma_reset(dma_phases[k], dma_widths[k], dma_modes[k]);
-    dma_mode = DMA_STREAM;
+    dma_mode = DMA_GAPS;
     if (!links_busy()) fail("core traffic ended before the DMA resets did");
 
     // Reset the reference domain in mid-traffic at several phases and widths
@@ -1617,6 +1661,7 @@
     bit fall_late;
     bit rise_late;
     longint reopened;
+    longint lost;
     dma_mode = mode;
     repeat (8) @(posedge dma_clk);
     #(phase_ns);
@@ -1625,6 +1670,8 @@
     #(low_ns);
     rise_late = dma_change_late();
     dma_rst_n = 1'b1;
+    offer_dma_word();
+    lost = dma_offers_lost + dma_offers_either;
     reopened = dma_reopen_checks;
     $display("[%0t] resets: dma_rst_n low %0.3f ns after a DMA edge for %0.3f ns, fall %s, rise %s", $realtime, phase_ns, low_ns,
              fall_late ? "either edge" : "exact", rise_late ? "either edge" : "exact");
@@ -1632,6 +1679,7 @@
     else dma_resets_exact++;
     repeat (10) @(posedge dma_clk);
     if (dma_reopen_checks != reopened + 1) fail("no word seen from the first edge at which the DMA bus takes words again");
+    if (dma_offers_lost + dma_offers_either != lost + 1) fail("DMA word offered at the first DMA edge after dma_rst_n rose not lost");
   endtask
 
   // Pulse ref_rst_n at a phase after a reference edge
@@ -1646,6 +1694,7 @@
     real rise_edge;
     real fall_late;
     real rise_late;
+    longint offered;
     @(posedge ref_clk);
     fall_edge = $realtime + REF_PERIOD_NS;
     rise_edge = $realtime + REF_PERIOD_NS * ($floor((phase_ns + low_ns) / REF_PERIOD_NS) + 1.0);
@@ -1660,6 +1709,8 @@
     #(low_ns);
     if (phase_ns + low_ns > REF_PERIOD_NS && pll_lock !== 1'b0) fail($sformatf("pll_lock is %b at the end of the reference reset", pll_lock));
     ref_rst_n = 1'b1;
+    offer_dma_word();
+    offered = dma_offers_seen;
     if ($realtime < fall_edge + 0.01) #(fall_edge + 0.01 - $realtime);
     wait_lock(20 * REF_PERIOD_NS);
     if (pll_lock !== 1'b1) fail("pll_lock did not rise within 20 reference cycles after ref_rst_n");
@@ -1668,6 +1719,7 @@
     check_lock_watch("ref_rst_n", fall_edge + REF_PERIOD_NS, fall_edge + REF_PERIOD_NS + fall_late,
                      rise_edge + 3 * REF_PERIOD_NS, rise_edge + 3 * REF_PERIOD_NS + rise_late);
     lock_expected = 1'b1;
+    if (dma_offers_seen != offered + 1) fail("DMA word offered at the first DMA edge after ref_rst_n rose not seen three edges later");
     ref_resets++;
   endtask
 
@@ -2309,11 +2361,11 @@
     ready_mode = '{READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
   endtask
 
-  // DMA: every word three cycles later, with gaps
+  // DMA: every word three cycles later, with gaps, and zero data between words
 
   task automatic test_dma();
-    int modes [6];
-    modes = '{DMA_STREAM, DMA_GAPS, DMA_ALTERNATE, DMA_IDLE, DMA_ONES, DMA_WALKING};
+    int modes [7];
+    modes = '{DMA_STREAM, DMA_GAPS, DMA_ALTERNATE, DMA_IDLE, DMA_ONES, DMA_WALKING, DMA_ONES_IDLE};
     install_rules(8, 2);
     for (int p = 0; p < 4; p++) gap_percent[p] = 50;
     plan_mixed_traffic(300);
@@ -2324,6 +2376,8 @@
     end
     dma_mode = DMA_GAPS;
     drain();
+    $display("[%0t] dma: %0d words checked out, data zero in %0d idle cycles", $realtime, dma_received, dma_zero_checks);
+    if (dma_zero_checks == 0) fail("no idle DMA cycle checked");
   endtask
 
   // register_halves: a register read takes bit 98 alone
--- a/model/acl_ref_pkg.sv
+++ b/model/acl_ref_pkg.sv
@@ -39,7 +39,7 @@
   localparam bit [3:0] TOP_SCRATCH = 4'd1;
   localparam bit [3:0] TOP_DESC_COUNT = 4'd2;
   localparam bit [31:0] SCRUB_INTERVAL_RESET = 32'h0080_0000;
-  localparam bit [31:0] ID_VALUE = 32'h0ac1_0001;
+  localparam bit [31:0] ID_VALUE = 32'h0ac1_0002;
 
   // Reads of SCRATCH closer than this to a write from another port are not
   // checked, because only writes in one cycle have a stated order across ports.
