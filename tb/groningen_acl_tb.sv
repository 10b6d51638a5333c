// Top-level testbench

`timescale 1ns / 1ps

module groningen_acl_tb;

  import acl_ref_pkg::*;
  import acl_tb_pkg::*;

  // timing
  localparam real CORE_PERIOD_NS = 10.0 / 14.0;
  localparam real DMA_PERIOD_NS = 0.833;
  localparam real REF_PERIOD_NS = 10.0;
  localparam real TEST_PERIOD_NS = 10.0;
  localparam real EDGE_MARGIN_NS = 0.7;
  localparam int SWEEP_CYCLES = 256;
  localparam int STALL_CYCLES = 4000;
  localparam int HOLD_DEPTH = 16;

  // excess_hold cases, and the conflict-free packets behind each
  localparam int EXCESS_CASES = 21;
  localparam int FOLLOWERS = 12;

  // Report the first few misses of each kind in full and the rest as counts,
  // so that the run reaches its figures
  localparam int EXCESS_REPORTS = 3;

  // Allow the two descriptor stations, of two words each, to take up eight
  // held cycles, four two-cycle slots
  localparam int EXCESS_LAG = 8;

  // packets of each pass with two updates in each of four banks
  localparam int SPREAD_PACKETS = 600;

  // result link ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // DMA traffic patterns
  localparam int DMA_IDLE = 0;
  localparam int DMA_STREAM = 1;
  localparam int DMA_GAPS = 2;
  localparam int DMA_ALTERNATE = 3;
  localparam int DMA_ONES = 4;
  localparam int DMA_WALKING = 5;

  // what the DMA bus does with a word offered at an edge
  localparam int TAKE_NONE = 0;
  localparam int TAKE_MUST = 1;
  localparam int TAKE_EITHER = 2;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int errors;
  int max_errors;
  real watchdog_ns;
  int trace_port;

  // clocks, resets and test inputs
  logic ref_clk = 1'b0;
  logic dma_clk = 1'b0;
  logic test_clk = 1'b0;
  logic [11:0] pll_div = 12'd14;
  logic core_rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic dma_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;
  wire core_clk_out;
  wire pll_lock;

  // descriptor and result links
  logic [3:0] desc_valid = '0;
  logic [127:0] desc_data [4];
  logic [3:0] offer_valid = '0;
  logic [127:0] offer_data [4];
  wire [3:0] link_valid = desc_valid | offer_valid;
  wire [127:0] link_data [4];
  wire [3:0] desc_ready;
  wire [3:0] res_valid;
  wire [31:0] res_data [4];
  logic [3:0] res_ready = '1;

  // DMA bus
  logic dma_s_valid = 1'b0;
  logic [575:0] dma_s_data = '0;
  wire dma_n_valid;
  wire [575:0] dma_n_data;

  groningen_acl dut (
    .ref_clk      (ref_clk),
    .pll_div      (pll_div),
    .pll_lock     (pll_lock),
    .core_rst_n   (core_rst_n),
    .ref_rst_n    (ref_rst_n),
    .dma_rst_n    (dma_rst_n),
    .core_clk_out (core_clk_out),
    .desc0_valid  (link_valid[0]),
    .desc0_data   (link_data[0]),
    .desc0_ready  (desc_ready[0]),
    .res0_valid   (res_valid[0]),
    .res0_data    (res_data[0]),
    .res0_ready   (res_ready[0]),
    .desc1_valid  (link_valid[1]),
    .desc1_data   (link_data[1]),
    .desc1_ready  (desc_ready[1]),
    .res1_valid   (res_valid[1]),
    .res1_data    (res_data[1]),
    .res1_ready   (res_ready[1]),
    .desc2_valid  (link_valid[2]),
    .desc2_data   (link_data[2]),
    .desc2_ready  (desc_ready[2]),
    .res2_valid   (res_valid[2]),
    .res2_data    (res_data[2]),
    .res2_ready   (res_ready[2]),
    .desc3_valid  (link_valid[3]),
    .desc3_data   (link_data[3]),
    .desc3_ready  (desc_ready[3]),
    .res3_valid   (res_valid[3]),
    .res3_data    (res_data[3]),
    .res3_ready   (res_ready[3]),
    .dma_clk      (dma_clk),
    .dma_s_valid  (dma_s_valid),
    .dma_s_data   (dma_s_data),
    .dma_n_valid  (dma_n_valid),
    .dma_n_data   (dma_n_data),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Merge the first word after a reset into each link
  assign link_data[0] = offer_valid[0] ? offer_data[0] : desc_data[0];
  assign link_data[1] = offer_valid[1] ? offer_data[1] : desc_data[1];
  assign link_data[2] = offer_valid[2] ? offer_data[2] : desc_data[2];
  assign link_data[3] = offer_valid[3] ? offer_data[3] : desc_data[3];

  // clock sources
  // A stretch set while ref_clk is low lengthens the next high phase, and so
  // one reference period, once.
  real ref_stretch_ns = 0.0;

  always begin
    #(REF_PERIOD_NS / 2.0);
    ref_clk = 1'b1;
    #(REF_PERIOD_NS / 2.0 + ref_stretch_ns);
    ref_stretch_ns = 0.0;
    ref_clk = 1'b0;
  end

  // Run test_clk only for the test-mode reset
  bit test_clock_run = 1'b0;

  initial begin : test_clock
    forever begin
      wait (test_clock_run);
      test_clk = 1'b1;
      #(TEST_PERIOD_NS / 2.0);
      test_clk = 1'b0;
      #(TEST_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #0.1;
    forever begin
      #0.417 dma_clk = 1'b1;
      #0.416 dma_clk = 1'b0;
    end
  end

  // core link state
  acl_ref_model model;
  acl_planner planner [4];
  acl_random random;
  acl_random dma_random;
  acl_expect expected [4][$];
  bit [127:0] send_queue [4][$];
  longint core_cycle = 0;
  real last_core_edge = 0.0;
  bit period_check = 1'b0;
  bit lock_expected = 1'b0;
  bit [3:0] presenting = '0;
  bit [3:0] ready_before = '0;
  bit [3:0] core_window = '1;
  bit core_released = 1'b0;
  longint release_cycle = 0;
  int sweep_minimum;
  bit [3:0] replace_pending = '0;
  bit [127:0] replace_word [4];
  bit [3:0] offer_pending = '0;
  bit [3:0] offer_taken = '0;
  bit [127:0] offer_word [4];
  bit [3:0] probe_due = '0;
  bit core_grace = 1'b0;
  real grace_until;
  acl_expect grace_expected [4][$];
  bit lock_lost = 1'b0;
  real lock_lost_time;
  longint lock_lost_cycle;
  real core_period_ns = CORE_PERIOD_NS;
  bit [3:0] traffic_hold = '0;
  bit [3:0] keep_tag = '0;
  bit capture_results = 1'b0;
  bit [31:0] captured [4][$];
  bit record_words = 1'b0;
  longint word_accepts [4][$];
  int tag_counter [4];
  int gap_percent [4];
  int ready_mode [4];
  int ready_percent [4];
  int stall_left [4];
  longint last_progress [4];
  longint last_ready_low [4];
  longint conflict_until [4];
  bit [3:0] seen_conflict = '0;
  longint open_cycle [4];
  bit gate_scrub_latency = 1'b0;
  longint scrub_latency_count;
  longint scrub_latency_max;
  bit gate_excess_hold = 1'b0;
  longint last_excess_accept [4];
  longint excess_due [4][$];
  longint excess_due_distance [4][$];
  longint excess_latency_count;
  longint excess_latency_max;
  longint excess_latency_misses;
  int block_first [4][$];
  int block_size [4][$];
  int block_excess [4][$];
  int block_case [4][$];
  int held_case [$];
  longint held_cycles [$];

  // statistics
  longint accepted_words [4];
  longint accepted_packets [4];
  longint result_count [4];
  longint hit_count [4];
  longint conflict_count [4];
  longint inexact_count;
  bit measure_latency = 1'b1;
  longint latency_count;
  longint latency_max;
  longint latency_min;
  longint after_conflict_count;
  longint after_conflict_max;
  bit window_open = 1'b0;
  bit [127:0] saved_packets [4][$];
  longint window_accepts [4][$];
  real port_mpps [4];

  // DMA state
  int dma_mode = DMA_GAPS;
  bit dma_checking = 1'b0;
  longint dma_cycle = 0;
  int dma_in_state [8];
  bit [575:0] dma_in_data [8];
  longint dma_sent = 0;
  longint dma_received = 0;
  longint dma_lost = 0;
  real dma_last_edge = 0.0;
  bit dma_fell = 1'b0;
  bit dma_fell_late = 1'b0;
  bit dma_rose = 1'b0;
  bit dma_rose_late = 1'b0;
  longint dma_fall_edge = 0;
  bit dma_fall_late = 1'b0;
  longint dma_rise_edge = -1;
  bit dma_rise_late = 1'b0;
  longint dma_either_taken = 0;
  longint dma_either_lost = 0;
  longint dma_reopen_checks = 0;
  bit dma_hold_known = 1'b0;
  bit [575:0] dma_hold_word;
  longint dma_hold_checks = 0;

  // reset episodes
  int core_resets_exact = 0;
  int core_resets_either = 0;
  int core_resets_at_once = 0;
  longint core_grace_words = 0;
  longint core_grace_results = 0;
  longint lost_results = 0;
  int dma_resets_exact = 0;
  int dma_resets_either = 0;
  int ref_resets = 0;
  int divider_changes = 0;
  int outstanding_at_fall = 0;
  int lock_losses = 0;
  int lock_first_offers = 0;
  int lock_first_edges = 0;
  int reset_words_taken = 0;

  // PLL lock flag as sampled at reference edges
  bit lock_watch = 1'b0;
  logic lock_last;
  int lock_changes;
  real lock_fall_seen;
  real lock_rise_seen;

  // Clear the bench state
  // A gate-level run fills uninitialised bench variables at random.
  function void clear_state();
    errors = 0;
    core_cycle = 0;
    inexact_count = 0;
    latency_count = 0;
    latency_max = 0;
    latency_min = 0;
    after_conflict_count = 0;
    after_conflict_max = 0;
    dma_cycle = 0;
    dma_sent = 0;
    dma_received = 0;
    dma_lost = 0;
    dma_checking = 1'b0;
    dma_hold_known = 1'b0;
    dma_hold_checks = 0;
    dma_mode = DMA_IDLE;
    gate_scrub_latency = 1'b0;
    scrub_latency_count = 0;
    scrub_latency_max = 0;
    gate_excess_hold = 1'b0;
    excess_latency_count = 0;
    excess_latency_max = 0;
    excess_latency_misses = 0;
    period_check = 1'b0;
    lock_expected = 1'b0;
    presenting = '0;
    ready_before = '0;
    core_window = '1;
    core_released = 1'b0;
    release_cycle = 0;
    sweep_minimum = SWEEP_CYCLES;
    replace_pending = '0;
    offer_pending = '0;
    offer_taken = '0;
    offer_valid = '0;
    probe_due = '0;
    core_grace = 1'b0;
    grace_until = 0.0;
    lock_lost = 1'b0;
    core_period_ns = CORE_PERIOD_NS;
    lock_watch = 1'b0;
    traffic_hold = '0;
    keep_tag = '0;
    capture_results = 1'b0;
    record_words = 1'b0;
    ref_stretch_ns = 0.0;
    seen_conflict = '0;
    measure_latency = 1'b1;
    window_open = 1'b0;
    last_core_edge = 0.0;
    foreach (dma_in_state[i]) dma_in_state[i] = TAKE_NONE;
    dma_last_edge = 0.0;
    dma_fell = 1'b0;
    dma_rose = 1'b0;
    dma_fall_edge = 0;
    dma_fall_late = 1'b0;
    dma_rise_edge = -1;
    dma_rise_late = 1'b0;
    dma_either_taken = 0;
    dma_either_lost = 0;
    dma_reopen_checks = 0;
    core_resets_exact = 0;
    core_resets_either = 0;
    core_resets_at_once = 0;
    core_grace_words = 0;
    core_grace_results = 0;
    lost_results = 0;
    dma_resets_exact = 0;
    dma_resets_either = 0;
    ref_resets = 0;
    divider_changes = 0;
    outstanding_at_fall = 0;
    lock_losses = 0;
    lock_first_offers = 0;
    lock_first_edges = 0;
    reset_words_taken = 0;
    for (int p = 0; p < 4; p++) begin
      tag_counter[p] = 0;
      gap_percent[p] = 0;
      ready_mode[p] = READY_HIGH;
      ready_percent[p] = 100;
      stall_left[p] = 0;
      last_progress[p] = 0;
      last_ready_low[p] = 0;
      conflict_until[p] = 0;
      open_cycle[p] = 0;
      last_excess_accept[p] = -1000;
      excess_due[p].delete();
      excess_due_distance[p].delete();
      accepted_words[p] = 0;
      accepted_packets[p] = 0;
      result_count[p] = 0;
      hit_count[p] = 0;
      conflict_count[p] = 0;
      port_mpps[p] = 0.0;
      desc_data[p] = '0;
      captured[p].delete();
      word_accepts[p].delete();
    end
  endfunction

  // Record a failure; stop once there are too many
  function void fail(string message);
    errors++;
    $display("[%0t] ERROR: %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  // Print the summary and the verdict
  function void finish_run();
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d words, %0d packets, %0d results, %0d hits, %0d conflicting packets, %0d outstanding",
               p, accepted_words[p], accepted_packets[p], result_count[p], hit_count[p], conflict_count[p], expected[p].size());
    end
    $display("latency over %0d conflict-free packets: %0d to %0d cycles; after conflicts %0d packets, at most %0d",
             latency_count, latency_min, latency_max, after_conflict_count, after_conflict_max);
    $display("DMA: %0d words in, %0d checked out, %0d lost in resets, data held in %0d idle cycles", dma_sent, dma_received, dma_lost, dma_hold_checks);
    if (core_resets_exact + core_resets_either + dma_resets_exact + dma_resets_either + ref_resets + divider_changes > 0) begin
      $display("resets: core %0d at exact phases, %0d at either-edge phases (%0d of them closed at once), %0d words and %0d results at an either edge, %0d results lost in flight",
               core_resets_exact, core_resets_either, core_resets_at_once, core_grace_words, core_grace_results, lost_results);
      $display("resets: DMA %0d at exact phases, %0d at either-edge phases, %0d either-edge words taken and %0d not, %0d first words after release checked; reference %0d; divider changes %0d",
               dma_resets_exact, dma_resets_either, dma_either_taken, dma_either_lost, dma_reopen_checks, ref_resets, divider_changes);
    end
    if (inexact_count > 0) $display("note: %0d packets met an epoch alias and were checked for type only", inexact_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  // Check the core clock period while it should be steady
  function void check_core_period();
    real period;
    period = $realtime - last_core_edge;
    if (period_check && (period < core_period_ns - 0.004 || period > core_period_ns + 0.004)) fail($sformatf("core clock period %0.4f ns", period));
    last_core_edge = $realtime;
  endfunction

  // Predict and queue the result of an accepted word
  function void accept_word(int port);
    acl_expect result;
    result = model.accept(port, link_data[port], core_cycle);
    if (expected[port].size() == 0) last_progress[port] = core_cycle;
    accepted_words[port]++;
    if (result.is_packet) begin
      accepted_packets[port]++;

      // Classify for the latency figure. The excess of each conflicting packet
      // holds the port in turn, starting at the latest when the packet has
      // reached the partition; a packet accepted before all of it has passed
      // has a conflict too.
      result.conflict_free = result.max_bank_updates <= 2 && core_cycle >= conflict_until[port] && !result.scrub_short;
      result.after_conflict = result.conflict_free && seen_conflict[port] && core_cycle < conflict_until[port] + 64;
      if (result.excess > 0) begin
        conflict_count[port]++;
        seen_conflict[port] = 1'b1;
        if (conflict_until[port] < core_cycle + HOLD_DEPTH) conflict_until[port] = core_cycle + HOLD_DEPTH;
        conflict_until[port] += result.excess + 2;
      end
      if (window_open) window_accepts[port].push_back(core_cycle);

      // Gate packets accepted more than eight cycles after the last conflicting one
      if (gate_excess_hold) begin
        if (result.max_bank_updates > 2) begin
          last_excess_accept[port] = core_cycle;
        end else if (core_cycle - last_excess_accept[port] > 8) begin
          excess_due[port].push_back(result.serial);
          excess_due_distance[port].push_back(core_cycle - last_excess_accept[port]);
        end
      end
      if (!result.exact) inexact_count++;
    end
    expected[port].push_back(result);
    if (record_words) word_accepts[port].push_back(core_cycle);
    if (port == trace_port) $display("[%0t] port %0d accepts word %0d in cycle %0d: %032h, expects %08h", $realtime, port, result.serial, core_cycle, link_data[port], result.data);
  endfunction

  // Compare a result with the oldest outstanding word
  function void take_result(int port);
    acl_expect result;
    longint latency;
    if ($isunknown(res_data[port])) begin
      fail($sformatf("res%0d_data unknown: %h", port, res_data[port]));
      return;
    end
    if (expected[port].size() == 0) begin
      fail($sformatf("port %0d: result %s with no word outstanding", port, result_text(res_data[port])));
      return;
    end
    result = expected[port].pop_front();
    result_count[port]++;
    last_progress[port] = core_cycle;
    if (capture_results) captured[port].push_back(res_data[port]);
    if (!result.agrees(res_data[port])) begin
      fail($sformatf("port %0d word %0d (%032h, accepted in cycle %0d): result %s, expected %s under mask %08h",
                     port, result.serial, result.word, result.accept_cycle, result_text(res_data[port]), result_text(result.data), result.care));
    end
    if (!result.is_packet) return;
    if (res_data[port][25]) hit_count[port]++;

    // Count the latency of conflict-free packets behind a ready result link
    latency = core_cycle - result.accept_cycle;
    if (port == trace_port) $display("[%0t] port %0d word %0d: latency %0d, %0d updates, at most %0d in a bank, conflict-free %0d", $realtime, port, result.serial, latency, result.update_count, result.max_bank_updates, result.conflict_free);
    // Gate every conflict-free packet under forced scrubs too
    if (gate_scrub_latency && result.max_bank_updates <= 2 && result.accept_cycle >= conflict_until[port] && last_ready_low[port] < result.accept_cycle) begin
      if (latency > 20) fail($sformatf("port %0d word %0d (accepted in cycle %0d): conflict-free latency %0d cycles with forced scrubs, over 20", port, result.serial, result.accept_cycle, latency));
      scrub_latency_count++;
      if (latency > scrub_latency_max) scrub_latency_max = latency;
    end
    if (excess_due[port].size() > 0 && excess_due[port][0] == result.serial) begin
      longint distance;
      void'(excess_due[port].pop_front());
      distance = excess_due_distance[port].pop_front();
      excess_latency_count++;
      if (latency > excess_latency_max) excess_latency_max = latency;
      if (latency > 20) begin
        excess_latency_misses++;
        if (excess_latency_misses <= EXCESS_REPORTS) fail($sformatf("port %0d word %0d (accepted in cycle %0d, %0d cycles after a conflicting packet): conflict-free latency %0d cycles, over 20",
                                                     port, result.serial, result.accept_cycle, distance, latency));
      end
    end
    if (result.conflict_free && measure_latency && last_ready_low[port] < result.accept_cycle - 64) begin
      if (latency > 20) fail($sformatf("port %0d word %0d: conflict-free latency %0d cycles, over 20", port, result.serial, latency));
      latency_count++;
      if (latency > latency_max) latency_max = latency;
      if (latency_min == 0 || latency < latency_min) latency_min = latency;
      if (result.after_conflict) begin
        after_conflict_count++;
        if (latency > after_conflict_max) after_conflict_max = latency;
      end
    end
  endfunction

  // Compare a result taken at the edge that sees a late core_rst_n fall
  function void take_grace_result(int port);
    acl_expect result;
    core_grace_results++;
    if (grace_expected[port].size() == 0) begin
      fail($sformatf("port %0d: result %s at the edge after a late reset, with no word outstanding", port, result_text(res_data[port])));
      return;
    end
    result = grace_expected[port].pop_front();
    if (!result.agrees(res_data[port])) begin
      fail($sformatf("port %0d word %0d: result %s at the edge after a late reset, expected %s", port, result.serial, result_text(res_data[port]), result_text(result.data)));
    end
  endfunction

  // Drop the results kept for an edge that may see a reset late
  function void end_grace();
    core_grace = 1'b0;
    for (int p = 0; p < 4; p++) begin
      lost_results += grace_expected[p].size();
      grace_expected[p].delete();
    end
  endfunction

  // Name the loss of lock that closed the links, for messages
  function string closed_text();
    if (!lock_lost) return "";
    return $sformatf(", core edge %0d after the loss of lock, %0.3f ns after it", core_cycle - lock_lost_cycle, $realtime - lock_lost_time);
  endfunction

  // Report what the first core edge after a loss of lock offers
  function void note_first_edge();
    lock_first_edges++;
    for (int p = 0; p < 4; p++) if (link_valid[p]) lock_first_offers++;
    $display("[%0t] first core edge after the loss of lock, %0.3f ns after it: desc valid %b, desc ready %b, res valid %b",
             $realtime, $realtime - lock_lost_time, link_valid, desc_ready, res_valid);
  endfunction

  // Sample one link at a core edge
  function void watch_link(int port);

    // Check the ready pattern
    if (core_window[port] == 1'b0 && $isunknown(desc_ready[port])) fail($sformatf("desc%0d_ready unknown", port));
    if (desc_ready[port] === 1'b1 && ready_before[port]) fail($sformatf("desc%0d_ready high in two cycles running", port));
    ready_before[port] = desc_ready[port] === 1'b1;

    // Close the reset window when ready rises after the sweep
    // At the edge that may still see a late core_rst_n fall, ready may be high. A word taken in reset is reported below.
    if (core_window[port] && desc_ready[port] === 1'b1 && !core_grace) begin
      if (!core_released) begin
        if (!link_valid[port]) fail($sformatf("desc%0d_ready high during reset%s", port, closed_text()));
      end else begin
        if (core_cycle - release_cycle < sweep_minimum) fail($sformatf("desc%0d_ready rose %0d cycles after reset, inside the sweep", port, core_cycle - release_cycle));
        $display("[%0t] port %0d ready %0d cycles after reset release", $realtime, port, core_cycle - release_cycle);
        core_window[port] = 1'b0;
        open_cycle[port] = core_cycle;
      end
    end

    // Accept a word; one taken at the edge that sees the reset late is lost
    if (link_valid[port] && desc_ready[port] === 1'b1) begin
      if (offer_valid[port]) offer_taken[port] = 1'b1;
      if (core_grace && core_window[port]) begin
        core_grace_words++;
        $display("[%0t] port %0d: word taken at the edge %s, lost", $realtime, port, lock_lost ? "in the time step of the loss of lock" : "after a late core_rst_n fall");
      end else if (core_window[port] && !core_released) begin
        reset_words_taken++;
        fail($sformatf("port %0d: word taken during reset%s", port, closed_text()));
      end else begin
        if (probe_due[port] && (core_window[port] || core_cycle != open_cycle[port])) begin
          fail($sformatf("port %0d: first word after reset accepted in cycle %0d, link opened in cycle %0d", port, core_cycle, open_cycle[port]));
        end
        probe_due[port] = 1'b0;
        accept_word(port);
      end
      presenting[port] = 1'b0;
    end

    // Take a result
    if (res_valid[port] === 1'b1 && core_window[port] && !core_released && !core_grace) fail($sformatf("res%0d_valid high during reset%s", port, closed_text()));
    if (res_ready[port] && res_valid[port] === 1'b1) begin
      if (core_grace && core_window[port]) take_grace_result(port);
      else take_result(port);
    end
    if (core_window[port] == 1'b0 && $isunknown(res_valid[port])) fail($sformatf("res%0d_valid unknown", port));
    if (!res_ready[port]) last_ready_low[port] = core_cycle;

    // Catch a stuck result stream
    if (expected[port].size() > 0 && core_cycle - last_progress[port] > STALL_CYCLES) begin
      fail($sformatf("port %0d: no result for %0d cycles with %0d outstanding", port, STALL_CYCLES, expected[port].size()));
      last_progress[port] = core_cycle;
    end
  endfunction

  // Drive one link after a core edge
  function void drive_link(int port);
    bit [127:0] word;

    // Present the next word
    if (replace_pending[port]) begin
      word = replace_word[port];
      word[123:120] = tag_counter[port][3:0];
      tag_counter[port]++;
      desc_data[port] <= word;
      desc_valid[port] <= 1'b1;
      presenting[port] = 1'b1;
      replace_pending[port] = 1'b0;
    end else if (!presenting[port]) begin
      if (!traffic_hold[port] && send_queue[port].size() > 0 && !random.chance(gap_percent[port])) begin
        word = send_queue[port].pop_front();
        if (!keep_tag[port]) begin
          word[123:120] = tag_counter[port][3:0];
          tag_counter[port]++;
        end
        desc_data[port] <= word;
        desc_valid[port] <= 1'b1;
        presenting[port] = 1'b1;
      end else begin
        desc_valid[port] <= 1'b0;
      end
    end

    // Drive the result ready
    case (ready_mode[port])
      READY_TOGGLE: res_ready[port] <= !res_ready[port];
      READY_RANDOM: res_ready[port] <= random.chance(ready_percent[port]);
      READY_BURSTS: begin
        if (stall_left[port] > 0) begin
          stall_left[port]--;
          res_ready[port] <= 1'b0;
        end else if (random.chance(ready_percent[port])) begin
          stall_left[port] = random.range(0, 60);
          res_ready[port] <= 1'b0;
        end else begin
          res_ready[port] <= 1'b1;
        end
      end
      default: res_ready[port] <= 1'b1;
    endcase
  endfunction

  // core links
  always @(posedge core_clk_out) begin : core_edge
    core_cycle++;
    check_core_period();
    if (period_check && scan_out !== '0) fail($sformatf("scan_out is %h in functional mode", scan_out));

    // Judge every edge after a loss of lock as closed
    // Only an edge in the same time step as the loss may still find the links open.
    if (core_grace && $realtime > grace_until) end_grace();
    if (lock_lost && core_window != 4'b0000 && core_cycle == lock_lost_cycle + 1) note_first_edge();
    for (int p = 0; p < 4; p++) watch_link(p);
    end_grace();
    for (int p = 0; p < 4; p++) drive_link(p);
    if (core_cycle % 2000 == 0) begin
      $display("[%0t] cycle %0d: words %0d %0d %0d %0d, results %0d %0d %0d %0d", $realtime, core_cycle,
               accepted_words[0], accepted_words[1], accepted_words[2], accepted_words[3],
               result_count[0], result_count[1], result_count[2], result_count[3]);
    end
  end

  // Offer the first word in the cycle in which the link opens
  // Ready is seen after the edge that raised it, so valid rises within the
  // same cycle, and it falls again within the cycle after the word is taken.
  always @(posedge core_clk_out) begin : open_offer
    bit [127:0] word;
    #0.1;
    for (int p = 0; p < 4; p++) begin
      if (offer_taken[p]) begin
        offer_valid[p] = 1'b0;
        offer_taken[p] = 1'b0;
      end
      if (offer_pending[p] && core_released && core_window[p] && desc_ready[p] === 1'b1) begin
        word = offer_word[p];
        word[123:120] = tag_counter[p][3:0];
        tag_counter[p]++;
        offer_data[p] = word;
        offer_valid[p] = 1'b1;
        presenting[p] = 1'b1;
        offer_pending[p] = 1'b0;
      end
    end
  end

  // Draw a random DMA word
  function bit [575:0] dma_word();
    bit [575:0] word;
    for (int i = 0; i < 18; i++) word[32*i +: 32] = dma_random.next32();
    return word;
  endfunction

  // DMA bus
  always @(posedge dma_clk) begin : dma_edge
    int slot;
    int from;
    dma_cycle++;
    dma_last_edge = $realtime;

    // Count from this edge the reset changes since the last one
    if (dma_fell) begin
      dma_fall_edge = dma_cycle;
      dma_fall_late = dma_fell_late;
      dma_rise_edge = -1;
    end
    if (dma_rose) begin
      dma_rise_edge = dma_cycle;
      dma_rise_late = dma_rose_late;
    end
    dma_fell = 1'b0;
    dma_rose = 1'b0;

    // Record what the bus takes at this edge; a word offered in reset is lost
    slot = int'(dma_cycle % 8);
    dma_in_state[slot] = dma_s_valid ? dma_take(dma_cycle) : TAKE_NONE;
    dma_in_data[slot] = dma_s_data;
    if (dma_in_state[slot] == TAKE_MUST) dma_sent++;
    if (dma_s_valid && dma_take(dma_cycle) == TAKE_NONE) dma_lost++;

    // Check the word taken three edges ago
    if (dma_checking) begin
      from = int'((dma_cycle - 3) % 8);
      if (dma_in_state[from] == TAKE_MUST) begin
        if (dma_n_valid !== 1'b1) fail($sformatf("DMA word of edge %0d missing at dma_n", dma_cycle - 3));
        else if (dma_n_data !== dma_in_data[from]) fail($sformatf("DMA word of edge %0d corrupted", dma_cycle - 3));
        else begin
          dma_received++;
          if (dma_rise_edge >= 0 && dma_cycle - 3 == dma_rise_edge + 2 + dma_rise_late) dma_reopen_checks++;
        end
      end else if (dma_in_state[from] == TAKE_EITHER) begin
        if (dma_n_valid === 1'b1 && dma_n_data !== dma_in_data[from]) fail($sformatf("DMA word of edge %0d corrupted", dma_cycle - 3));
        else if (dma_n_valid === 1'b1) dma_either_taken++;
        else if (dma_n_valid === 1'b0) dma_either_lost++;
        else fail($sformatf("dma_n_valid is %b", dma_n_valid));
      end else if (dma_n_valid !== 1'b0) begin
        fail($sformatf("dma_n_valid is %b with no word due", dma_n_valid));
      end

      // Check that the data holds the last word out while valid is low
      if (dma_n_valid === 1'b1) begin
        dma_hold_word = dma_n_data;
        dma_hold_known = 1'b1;
      end else if (dma_hold_known) begin
        dma_hold_checks++;
        if (dma_n_data !== dma_hold_word) fail($sformatf("dma_n_data changed at edge %0d with dma_n_valid low", dma_cycle));
      end
    end

    // Drive the next word, and always offer one where the bus reopens
    case (dma_mode)
      DMA_STREAM: dma_s_valid <= 1'b1;
      DMA_GAPS: dma_s_valid <= dma_random.chance(50);
      DMA_ALTERNATE: dma_s_valid <= !dma_s_valid;
      DMA_ONES, DMA_WALKING: dma_s_valid <= 1'b1;
      default: dma_s_valid <= 1'b0;
    endcase
    if (dma_mode != DMA_IDLE && dma_rise_edge >= 0 && dma_cycle + 1 >= dma_rise_edge + 2 && dma_cycle + 1 <= dma_rise_edge + 3) dma_s_valid <= 1'b1;
    case (dma_mode)
      DMA_ONES: dma_s_data <= (dma_cycle % 2 == 0) ? '1 : '0;
      DMA_WALKING: dma_s_data <= 576'd1 << (dma_cycle % 576);
      default: dma_s_data <= dma_word();
    endcase
  end

  // Tell whether the bus takes a word offered at an edge
  // The bus takes none from the first edge after the fall and again from the
  // third edge after the rise. A change less than 0.7 ns before an edge may be
  // counted from the next edge, so the one edge that this decides may go either way.
  function int dma_take(longint edge_number);
    if (edge_number == dma_fall_edge && dma_fall_late) return TAKE_EITHER;
    if (dma_rise_edge < 0) return TAKE_NONE;
    if (edge_number < dma_rise_edge + 2) return TAKE_NONE;
    if (edge_number < dma_rise_edge + 2 + dma_rise_late) return TAKE_EITHER;
    return TAKE_MUST;
  endfunction

  // Tell whether a reset change falls within 0.7 ns of the next DMA edge
  function bit dma_change_late();
    return DMA_PERIOD_NS - ($realtime - dma_last_edge) < EDGE_MARGIN_NS;
  endfunction

  // Note each DMA reset change, however short, for the next edge
  // Words taken before the reset still leave three edges after they were
  // taken, and no word is taken while the reset is low, so the per-edge check
  // above also shows dma_n_valid low from the fourth edge after the fall.
  always @(negedge dma_rst_n) begin
    dma_hold_known = 1'b0;
    dma_fell = 1'b1;
    dma_fell_late = dma_change_late();
    dma_rose = 1'b0;
  end

  always @(posedge dma_rst_n) begin
    dma_rose = 1'b1;
    dma_rose_late = dma_change_late();
  end

  // reference domain
  always @(posedge ref_clk) begin
    if (lock_expected && pll_lock !== 1'b1) fail($sformatf("pll_lock is %b", pll_lock));

    // Record when pll_lock falls and rises
    if (lock_watch && pll_lock !== lock_last) begin
      lock_changes++;
      if (pll_lock === 1'b0 && lock_fall_seen < 0.0) lock_fall_seen = $realtime;
      if (pll_lock === 1'b1 && lock_fall_seen >= 0.0 && lock_rise_seen < 0.0) lock_rise_seen = $realtime;
      lock_last = pll_lock;
    end
  end

  // Start recording pll_lock between two reference edges
  function void start_lock_watch();
    lock_watch = 1'b1;
    lock_last = pll_lock;
    lock_changes = 0;
    lock_fall_seen = -1.0;
    lock_rise_seen = -1.0;
  endfunction

  // Describe a window of times, or one time
  function string bounds_text(real first, real last);
    if (last - first < 0.01) return $sformatf("at %0.3f ns", first);
    return $sformatf("from %0.3f to %0.3f ns", first, last);
  endfunction

  // Check one fall and one rise of pll_lock, each sampled within its bounds
  function void check_lock_watch(string what, real fall_first, real fall_last, real rise_first, real rise_last);
    lock_watch = 1'b0;
    $display("[%0t] %s: pll_lock first seen low at %0.3f ns and high again at %0.3f ns", $realtime, what, lock_fall_seen, lock_rise_seen);
    if (lock_fall_seen < 0.0) fail($sformatf("%s: pll_lock never fell", what));
    else if (lock_fall_seen < fall_first - 0.01 || lock_fall_seen > fall_last + 0.01) fail($sformatf("%s: pll_lock first seen low at %0.3f ns, expected %s", what, lock_fall_seen, bounds_text(fall_first, fall_last)));
    if (lock_rise_seen < 0.0) fail($sformatf("%s: pll_lock did not rise again", what));
    else if (lock_rise_seen < rise_first - 0.01 || lock_rise_seen > rise_last + 0.01) fail($sformatf("%s: pll_lock first seen high again at %0.3f ns, expected %s", what, lock_rise_seen, bounds_text(rise_first, rise_last)));
    if (lock_changes != 2) fail($sformatf("%s: pll_lock changed %0d times, expected one fall and one rise", what, lock_changes));
  endfunction

  // Wait for pll_lock to rise, or for a time limit
  task automatic wait_lock(real limit_ns);
    fork
      begin
        wait (pll_lock === 1'b1);
      end
      begin
        #(limit_ns);
      end
    join_any
    disable fork;
  endtask

  // Queue a port's planned words
  task automatic send_planned(int port);
    while (planner[port].stream.size() > 0) send_queue[port].push_back(planner[port].stream.pop_front());
  endtask

  task automatic send_all_planned();
    for (int p = 0; p < 4; p++) send_planned(p);
  endtask

  // Wait for a number of core cycles
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk_out);
  endtask

  function bit links_busy();
    for (int p = 0; p < 4; p++) begin
      if (send_queue[p].size() > 0 || presenting[p] || expected[p].size() > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Wait until every queued word is sent and every result is back
  task automatic drain(int limit = 40000);
    int waited;
    waited = 0;
    while (links_busy() && waited < limit) begin
      @(posedge core_clk_out);
      waited++;
    end
    if (links_busy()) fail("links did not drain");
  endtask

  // Wait until every port's ready has risen after a reset
  task automatic wait_links_up();
    real start;
    start = $realtime;
    while (core_window != 4'b0000 && $realtime - start < 5000.0) #1.0;
    if (core_window != 4'b0000) fail($sformatf("links not up 5 us after reset (%b still closed)", core_window));

    // Check that the ports opened together, as their sweeps end in one cycle
    for (int p = 1; p < 4; p++) begin
      if (core_window == 4'b0000 && open_cycle[p] != open_cycle[0]) fail($sformatf("desc%0d_ready first rose in cycle %0d, desc0_ready in cycle %0d", p, open_cycle[p], open_cycle[0]));
    end
  endtask

  // Start every domain from reset
  task automatic start_up();
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    dma_rst_n = 1'b0;
    #5.0;
    dma_checking = 1'b1;
    #20.0;
    ref_rst_n = 1'b1;
    dma_rst_n = 1'b1;
    #10.0;
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    core_released = 1'b1;
    fork
      begin
        wait (pll_lock === 1'b1);
      end
      begin
        #3000.0;
      end
    join_any
    disable fork;
    if (pll_lock !== 1'b1) fail("pll_lock not set 3 us after reset");
    $display("[%0t] pll_lock set", $realtime);
    lock_expected = 1'b1;
    wait_links_up();
    period_check = 1'b1;
    $display("[%0t] links up at cycle %0d", $realtime, core_cycle);
  endtask

  function int outstanding_results();
    int count;
    count = 0;
    for (int p = 0; p < 4; p++) count += expected[p].size();
    return count;
  endfunction

  // Reset the bench's copy of the core domain
  // A late reset keeps the outstanding results for the one edge that may still
  // take them. The first word after the reset is either offered throughout
  // it, or raised in the cycle in which the link opens.
  function void core_domain_reset(bit [127:0] first_words [4], bit late = 1'b0, bit offer_on_open = 1'b0);
    model.reset();
    for (int p = 0; p < 4; p++) begin
      if (late) grace_expected[p] = expected[p];
      else lost_results += expected[p].size();
      expected[p].delete();
      send_queue[p].delete();
      planner[p].reset();
      replace_pending[p] = !offer_on_open;
      replace_word[p] = first_words[p];
      offer_pending[p] = offer_on_open;
      offer_word[p] = first_words[p];
      conflict_until[p] = 0;
    end
    core_grace = late;
    grace_until = 1.0e15;
    lock_lost = 1'b0;
    probe_due = 4'b1111;
    core_window = 4'b1111;
    core_released = 1'b0;
  endfunction

  // Close the bench's links at a loss of lock
  // The links close at once, as for a fall of core_rst_n. A core edge in the same time step may still find them open, and a
  // word taken there is lost.
  function void lose_lock(bit [127:0] first_words [4], bit offer_on_open);
    outstanding_at_fall = outstanding_results();
    $display("[%0t] the PLL loses lock and the links close at once, %0d results outstanding", $realtime, outstanding_at_fall);
    core_domain_reset(first_words, 1'b1, offer_on_open);
    grace_until = $realtime;
    lock_lost = 1'b1;
    lock_lost_time = $realtime;
    lock_lost_cycle = core_cycle;
    lock_losses++;
  endfunction

  // Check that every link closed at once
  task automatic check_links_closed(string what);
    for (int p = 0; p < 4; p++) begin
      if (desc_ready[p] !== 1'b0) fail($sformatf("desc%0d_ready is %b at once after %s", p, desc_ready[p], what));
      if (res_valid[p] !== 1'b0) fail($sformatf("res%0d_valid is %b at once after %s", p, res_valid[p], what));
    end
  endtask

  function bit links_closed();
    for (int p = 0; p < 4; p++) begin
      if (desc_ready[p] !== 1'b0 || res_valid[p] !== 1'b0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Pulse core_rst_n at a phase after a core edge
  // A fall at least 0.7 ns before the next edge must close the links at once.
  // A later one may be seen from the next edge instead, which may then still
  // take a word (lost) and give a result.
  task automatic core_reset(real phase_ns, real low_ns, bit [127:0] first_words [4], bit offer_on_open = 1'b0);
    bit late;
    @(posedge core_clk_out);
    #(phase_ns);
    late = CORE_PERIOD_NS - ($realtime - last_core_edge) < EDGE_MARGIN_NS;
    outstanding_at_fall = outstanding_results();
    $display("[%0t] core_rst_n falls %0.3f ns after a core edge for %0.3f ns, %0d results outstanding, %s", $realtime, phase_ns, low_ns, outstanding_at_fall, late ? "either edge" : "at once");
    core_rst_n = 1'b0;
    core_domain_reset(first_words, late, offer_on_open);
    #0.005;
    if (!late) begin
      core_resets_exact++;
      check_links_closed("core_rst_n fell");
    end else begin
      core_resets_either++;
      if (links_closed()) core_resets_at_once++;
    end
    #(low_ns - 0.005);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    core_released = 1'b1;
    $display("[%0t] core_rst_n released after %0.3f ns", $realtime, low_ns);
    if (pll_lock !== 1'b1) fail("pll_lock fell in a core reset");
    wait_links_up();
  endtask

  // Install rules on every port
  task automatic install_rules(int count, int max_clauses);
    $display("[%0t] installing %0d rules per port", $realtime, count);
    for (int p = 0; p < 4; p++) begin
      planner[p].add_random_rules(count, max_clauses, 2);
      send_planned(p);
    end
    drain();
  endtask

  // Choose words that show a reset cleared the state
  function void reset_probe_words(ref bit [127:0] first_words [4]);
    first_words[0] = top_read(TOP_DESC_COUNT, 2'd0);
    first_words[1] = reg_read(REG_EPOCH, 2'd0);
    first_words[2] = top_read(TOP_SCRATCH, 2'd0);
    first_words[3] = nop_word();
    if (planner[3].rules.size() > 0) first_words[3] = attr_read(planner[3].rules[0].conjunction, {1'b0, planner[3].rules[0].conjunction[0]});
    if (planner[1].rules.size() > 0) begin
      acl_rule rule;
      bit [31:0] key;
      int way;
      rule = planner[1].rules[0];
      key = rule.clause_keys[0][0];
      way = planner[1].key_way(rule.clause_field[0], key);
      if (way >= 0) first_words[1] = field_read(rule.clause_field[0], way, hash_way(way, key), 2'd2);
    end
  endfunction

  // Keep packets that hit before a reset and must miss after it
  function void save_hitting_packets(int port);
    saved_packets[port].delete();
    for (int n = 0; n < 6; n++) saved_packets[port].push_back(planner[port].packet(100, 0, 12));
  endfunction

  // workload: sustained conflict-free traffic, then conflicts among it

  task automatic test_workload();
    acl_conflict_set conflict_sets [4];
    int packets;
    real lowest;
    packets = 1400;
    install_rules(48, 2);
    for (int p = 0; p < 4; p++) begin
      conflict_sets[p] = planner[p].add_conflict_set(planner[p].random.range(0, NUM_BANKS - 1));
      send_planned(p);
    end
    drain();

    // Offer conflict-free packets back to back
    $display("[%0t] workload: %0d conflict-free packets per port, valid held high", $realtime, packets);
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 0;
      for (int n = 0; n < packets; n++) planner[p].add_packet(60, 50, 2);
    end
    window_open = 1'b1;
    send_all_planned();
    drain();
    window_open = 1'b0;

    // Measure each port between its 100th and its last-but-100 packet
    lowest = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      int first;
      int last;
      first = 100;
      last = window_accepts[p].size() - 101;
      if (last <= first) begin
        fail($sformatf("port %0d: only %0d packets in the window", p, window_accepts[p].size()));
        port_mpps[p] = 0.0;
      end else begin
        port_mpps[p] = real'(last - first) / real'(window_accepts[p][last] - window_accepts[p][first]) * 1400.0;
      end
      $display("port %0d: %0d packets in %0d cycles, %0.1f Mpps", p, last - first, window_accepts[p][last] - window_accepts[p][first], port_mpps[p]);
      if (port_mpps[p] < lowest) lowest = port_mpps[p];
    end

    // Mix conflicting packets into full-rate traffic
    $display("[%0t] workload: conflicting packets among conflict-free ones", $realtime);
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 40; n++) begin
        planner[p].add(planner[p].conflict_packet(conflict_sets[p], planner[p].random.range(3, 12)));
        repeat (planner[p].random.range(4, 12)) begin
          if (planner[p].random.chance(50)) planner[p].add(planner[p].bank_packet(conflict_sets[p]));
          else planner[p].add_packet(60, 50, 2);
        end
      end
    end
    send_all_planned();
    drain();

    $display("FIGURE port_mpps %0.1f", lowest);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_after_conflict_cycles %0d", after_conflict_max);
  endtask

  // conflicts: many references in one bank, then forced scrubs

  task automatic test_conflicts();
    acl_conflict_set conflict_sets [4];
    int intervals [4];
    intervals = '{1, 0, 2, 3};
    install_rules(32, 2);
    for (int p = 0; p < 4; p++) begin
      conflict_sets[p] = planner[p].add_conflict_set(planner[p].random.range(0, NUM_BANKS - 1));
      send_planned(p);
    end
    drain();

    // Step up the references in one bank, with full-rate packets after each
    $display("[%0t] conflicts: 3 to 12 references in one bank, then full-rate packets", $realtime);
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 0;
      for (int k = 3; k <= 12; k++) begin
        planner[p].add(planner[p].conflict_packet(conflict_sets[p], k));
        repeat (8) planner[p].add(planner[p].bank_packet(conflict_sets[p]));
      end

      // Send bursts of twelve-reference packets
      repeat (6) begin
        repeat (planner[p].random.range(2, 5)) planner[p].add(planner[p].conflict_packet(conflict_sets[p], 12));
        repeat (10) begin
          if (planner[p].random.chance(50)) planner[p].add(planner[p].bank_packet(conflict_sets[p]));
          else planner[p].add_packet(60, 50, 2);
        end
      end

      // Mix at random
      repeat (300) begin
        if (planner[p].random.chance(20)) planner[p].add(planner[p].conflict_packet(conflict_sets[p], planner[p].random.range(3, 12)));
        else if (planner[p].random.chance(30)) planner[p].add(planner[p].bank_packet(conflict_sets[p]));
        else planner[p].add_packet(60, 50, 2);
      end
    end
    send_all_planned();
    drain();
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_after_conflict_cycles %0d", after_conflict_max);

    // Keep one bank always busy so that scrub visits fall due and are forced
    $display("[%0t] conflicts: three updates in one bank per packet, scrub intervals 1, 0, 2, 3", $realtime);
    for (int p = 0; p < 4; p++) begin
      acl_rule busy_rule;
      bit [31:0] keys [$];
      int bank;
      bank = conflict_sets[p].bank;
      for (int f = 3; f < 6; f++) keys.push_back(planner[p].fresh_key(f));
      busy_rule = planner[p].add_rule_keys(planner[p].free_conjunction(bank, bank), '{3, 4, 5}, keys, 8'd255, 16'hb5b5);
      planner[p].add(reg_write(REG_SCRUB_INTERVAL, intervals[p]));
      for (int n = 0; n < 600; n++) begin
        bit [31:0] packet_keys [NUM_FIELDS];

        // Make every word stale again now and then
        if (n % 100 == 0) planner[p].add(reg_write(REG_EPOCH, planner[p].plan.epoch + 32'h8000_0000 + planner[p].random.range(0, 255)));
        if (n % 50 == 25) planner[p].add(acc_read(busy_rule.conjunction, 2'(planner[p].random.range(0, 3))));
        planner[p].background_keys(packet_keys, 40);
        planner[p].target_keys(packet_keys, busy_rule);
        planner[p].add(packet_word(packet_keys));
      end
      planner[p].add(reg_write(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET));
    end
    send_all_planned();
    drain();
  endtask

  // back-to-back updates to one entry and one accumulator word

  task automatic test_back_to_back();
    acl_spread_set spread_sets [4];
    $display("[%0t] back-to-back: every pair of reference positions in one bank, alone in it", $realtime);
    for (int p = 0; p < 4; p++) begin
      acl_position_set position_set;
      position_set = planner[p].add_position_set();
      gap_percent[p] = 0;
      for (int second = 1; second < 2 * NUM_FIELDS; second++) begin
        for (int first = 0; first < second; first++) planner[p].add_position_pair(position_set, first, second);
      end
      planner[p].set_attribute(position_set.low_conjunction, 8'd0, 8'd0, 16'd0);
      planner[p].set_attribute(position_set.high_conjunction, 8'd0, 8'd0, 16'd0);
    end
    send_all_planned();
    drain();

    $display("[%0t] back-to-back: rules packed into two accumulator words per port", $realtime);
    for (int p = 0; p < 4; p++) begin
      acl_packed_set packed_set;
      packed_set = planner[p].add_packed_set();
      gap_percent[p] = 0;

      // Alternate halves of one rule in consecutive packets
      for (int n = 0; n < 40; n++) planner[p].add(planner[p].packed_half_packet(packed_set, n % 2));

      // Mix combinations at full rate, with reads of the two words
      for (int n = 0; n < 900; n++) begin
        if (planner[p].random.chance(8)) planner[p].add(acc_read(packed_set.conjunctions[planner[p].random.range(0, 7)], 2'(planner[p].random.range(0, 3))));
        else planner[p].add(planner[p].packed_packet(packed_set));
      end
    end
    send_all_planned();
    drain();

    // Pack rules into one word pair of every bank, and mix them at full rate
    $display("[%0t] back-to-back: packed words in every bank", $realtime);
    for (int p = 0; p < 4; p++) begin
      acl_packed_set bank_sets [$];
      for (int b = 0; b < NUM_BANKS; b += 2) bank_sets.push_back(planner[p].add_packed_set(b, b + 1));
      for (int n = 0; n < 100 * bank_sets.size(); n++) begin
        acl_packed_set chosen;
        chosen = bank_sets[planner[p].random.range(0, bank_sets.size() - 1)];
        if (planner[p].random.chance(5)) planner[p].add(acc_read(chosen.conjunctions[planner[p].random.range(0, 7)], 2'(planner[p].random.range(0, 3))));
        else planner[p].add(planner[p].packed_packet(chosen));
      end
    end
    send_all_planned();
    drain();

    $display("[%0t] back-to-back: every bitmap bit of one word in every bank, read back", $realtime);
    for (int p = 0; p < 4; p++) planner[p].add_bitmap_cases();
    send_all_planned();
    drain();

    // Pair banks within a group of four, then across two groups
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) $display("[%0t] back-to-back: two updates in each of the four banks of one group, at eight random positions, full rate", $realtime);
      else $display("[%0t] back-to-back: two updates in each of four banks, two lanes of two groups, at eight random positions, full rate", $realtime);
      for (int p = 0; p < 4; p++) begin
        int banks [4];
        spread_banks(p, pass, banks);
        spread_sets[p] = planner[p].add_spread_set(banks);
        send_planned(p);
      end
      drain();
      for (int p = 0; p < 4; p++) begin
        gap_percent[p] = 0;
        window_accepts[p].delete();
        repeat (SPREAD_PACKETS) begin
          bit [127:0] word;
          int load [16];
          word = planner[p].spread_packet(spread_sets[p]);
          planner[p].bank_counts(word, load);
          foreach (spread_sets[p].banks[x]) begin
            if (load[spread_sets[p].banks[x]] != 2) fail($sformatf("port %0d: planned packet has %0d updates in bank %0d, not 2", p, load[spread_sets[p].banks[x]], spread_sets[p].banks[x]));
          end
          planner[p].add(word);
        end
      end
      window_open = 1'b1;
      send_all_planned();
      drain();
      window_open = 1'b0;

      // Take a packet every two cycles
      // No packet here has a bank conflict and nothing holds the ingress, so the stations have no held cycle to take up.
      for (int p = 0; p < 4; p++) begin
        longint span;
        int count;
        count = window_accepts[p].size();
        if (count != SPREAD_PACKETS) begin
          fail($sformatf("port %0d: %0d of %0d packets accepted", p, count, SPREAD_PACKETS));
          continue;
        end
        span = window_accepts[p][count - 1] - window_accepts[p][0];
        $display("port %0d: banks %0d %0d %0d %0d, %0d packets in %0d cycles, %0d expected", p, spread_sets[p].banks[0], spread_sets[p].banks[1],
                 spread_sets[p].banks[2], spread_sets[p].banks[3], count, span, 2 * (count - 1));
        if (span != 2 * (count - 1)) fail($sformatf("port %0d: %0d packets with two updates in each of four banks took %0d cycles, not %0d", p, count, span, 2 * (count - 1)));
      end
    end
  endtask

  // Choose four banks for a port
  // Pass 0 takes the four banks of one group, pass 1 two lanes in each of two groups.
  function void spread_banks(int port, int pass, output int banks [4]);
    int groups;
    int first;
    int second;
    int lane;
    int other_lane;
    groups = NUM_BANKS / 4;
    first = planner[port].random.range(0, groups - 1);
    if (pass == 0) begin
      foreach (banks[x]) banks[x] = 4 * first + x;
      return;
    end
    second = (first + planner[port].random.range(1, groups - 1)) % groups;
    lane = planner[port].random.range(0, 3);
    other_lane = (lane + planner[port].random.range(1, 3)) % 4;
    banks = '{4 * first + lane, 4 * first + other_lane, 4 * second + lane, 4 * second + other_lane};
  endfunction

  // configuration: directed cases, then commands mixed with traffic

  task automatic test_config();
    $display("[%0t] config: field value 0 in each way", $realtime);
    for (int p = 0; p < 4; p++) planner[p].add_zero_key_cases();
    send_all_planned();
    drain();

    $display("[%0t] config: complementary words in every table, tags with high bits in every bank", $realtime);
    for (int p = 0; p < 4; p++) begin
      planner[p].add_pattern_cases();
      planner[p].add_tag_cases();
    end
    send_all_planned();
    drain();

    $display("[%0t] config: register writes followed by idle gaps", $realtime);
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 60;
      planner[p].add(reg_write(REG_EPOCH, planner[p].random.next32()));
      planner[p].add(reg_read(REG_EPOCH, 2'd0));
      repeat (3) planner[p].add_packet(0, 0, 12);
      planner[p].add(reg_read(REG_EPOCH, 2'd1));
      planner[p].add(reg_read(REG_EPOCH, 2'd0));
      planner[p].add(reg_write(REG_SCRUB_INTERVAL, planner[p].random.next32() | 32'h0100_0000));
      repeat (3) planner[p].add_packet(0, 0, 12);
      planner[p].add(reg_read(REG_SCRUB_INTERVAL, 2'd0));
      planner[p].add(reg_read(REG_SCRUB_INTERVAL, 2'd1));
      planner[p].add(reg_write(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET));
      planner[p].add(reg_read(REG_SCRUB_INTERVAL, 2'd1));
    end
    send_all_planned();
    drain();

    install_rules(32, 3);

    $display("[%0t] config: rewritten entries, keys sharing buckets, and rule changes in flight", $realtime);
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 0;
      planner[p].add_rewrite_cases();
      planner[p].add_bucket_cases();
      planner[p].add_rule_change_cases();
    end
    send_all_planned();
    drain();

    $display("[%0t] config: error commands and registers", $realtime);
    for (int p = 0; p < 4; p++) planner[p].add_error_cases();
    send_all_planned();
    drain();
    test_top_registers();

    $display("[%0t] config: commands mixed with traffic", $realtime);
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 10;
      repeat (1200) begin
        if (planner[p].random.chance(35)) planner[p].add_random_command();
        else planner[p].add_packet(50, 50, 12);
      end
    end
    send_all_planned();
    drain();
    test_top_registers();
  endtask

  // Write SCRATCH from every port at once, then read the top registers
  task automatic test_top_registers();
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 0;
      send_queue[p].push_back(top_write(TOP_SCRATCH, 32'h5ca7_0000 + p + (random.next32() & 32'h0000_ff00)));
    end
    drain();
    for (int p = 0; p < 4; p++) begin
      for (int part = 0; part < 2; part++) begin
        send_queue[p].push_back(top_read(TOP_SCRATCH, 2'(part)));
        send_queue[p].push_back(top_read(TOP_ID, 2'(part)));
        send_queue[p].push_back(top_read(TOP_DESC_COUNT, 2'(part)));
      end
    end
    drain();
  endtask

  // epoch: wrap through 2^32 with old words in the accumulators

  task automatic test_epoch();
    int intervals [4];
    bit [127:0] first_words [4];
    intervals = '{1, 0, 2, 1};
    $display("[%0t] epoch: installing rules", $realtime);
    for (int p = 0; p < 4; p++) begin
      planner[p].add_epoch_rules();
      send_planned(p);
    end
    drain();

    // Leave half-matched words under small epochs
    $display("[%0t] epoch: half-matched words under small epochs", $realtime);
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 0;
      planner[p].add_stale_packets();
      planner[p].add(reg_read(REG_EPOCH, 2'd0));
    end
    send_all_planned();
    drain();

    // Preset the epoch near the wrap and run through it
    $display("[%0t] epoch: scrub intervals 1, 0, 2, 1, epoch preset to 2^32 - 400, then the wrap", $realtime);
    for (int p = 0; p < 4; p++) begin
      planner[p].add(reg_write(REG_SCRUB_INTERVAL, intervals[p]));
      planner[p].add(reg_read(REG_SCRUB_INTERVAL, 2'd0));
      planner[p].add(reg_write(REG_EPOCH, 32'hffff_fe70));
      planner[p].add(reg_read(REG_EPOCH, 2'd1));
      for (int n = 0; n < 400 + planner[p].stale_count() + 8; n++) begin
        planner[p].add_scrub_packet(n / 64, 1'b1);
        if (n % 40 == 39) planner[p].add_stale_read();

        // Check the top tag bit that visits wrote while the epoch had it set
        if (n == 320) planner[p].add_upper_tag_reads();
      end
      planner[p].add(reg_read(REG_EPOCH, 2'd0));
      planner[p].add(reg_read(REG_EPOCH, 2'd1));
    end
    send_all_planned();
    drain();

    // Make every word stale again so that scrubs meet updates
    $display("[%0t] epoch: four jumps of 2^31 + 256", $realtime);
    for (int p = 0; p < 4; p++) begin
      for (int jump = 0; jump < 4; jump++) begin
        planner[p].add(reg_write(REG_EPOCH, planner[p].plan.epoch + 32'h8000_0100));
        repeat (72) planner[p].add_scrub_packet(jump + 8, 1'b0);
      end
      planner[p].add(reg_read(REG_EPOCH, 2'd1));
    end
    send_all_planned();
    drain();

    // Reset the core after packets of epochs 2^31 and above, then read word 0 of every bank
    // No packet reaches the banks between the reset and the reads, so no scrub visit may rewrite a word there.
    $display("[%0t] epoch: core reset after epochs of 2^31 and above, then word 0 of every bank", $realtime);
    for (int p = 0; p < 4; p++) begin
      planner[p].add(reg_write(REG_EPOCH, planner[p].random.next32() | 32'h8000_0000));
      repeat (4) planner[p].add_packet(50, 50, 2);
    end
    send_all_planned();
    drain();
    reset_probe_words(first_words);
    core_reset(0.01, 5.0, first_words);
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int part = 0; part < 4; part++) planner[p].add(acc_read({4'(b), 8'd0}, 2'(part)));
      end
      planner[p].add(reg_read(REG_EPOCH, 2'd0));
    end
    send_all_planned();
    drain();
  endtask

  // resets: each domain alone in mid-traffic

  // Queue mixed traffic on every port
  task automatic plan_mixed_traffic(int words);
    for (int p = 0; p < 4; p++) begin
      repeat (words) begin
        if (planner[p].random.chance(20)) planner[p].add_random_command();
        else planner[p].add_packet(60, 50, 12);
      end
      send_planned(p);
    end
  endtask

  task automatic test_resets();
    real core_phases [10];
    real core_widths [10];
    real dma_phases [10];
    real dma_widths [10];
    int dma_modes [10];
    real ref_phases [5];
    real ref_widths [5];
    int dividers [2];
    int divider_cycles [2];
    bit divider_drains [2];
    dma_mode = DMA_STREAM;

    // Reset the core in mid-traffic at several phases and widths
    // The first four fall at least 0.7 ns before the next edge, so the links must close at once. The first is 20 ns long
    // and the second a 0.3 ns pulse between two edges. Every other case raises its first word as the links open.
    core_phases = '{0.01, 0.01, 0.005, 0.012, 0.1, 0.357, 0.55, 0.69, 0.713, 0.3};
    core_widths = '{20.0, 0.3, 0.05, 0.69, 0.3, 0.2, 1.0, 0.02, 3.0, 0.6};
    foreach (core_phases[k]) core_reset_case(core_phases[k], core_widths[k], k % 2 == 1, k < 2 ? 24 : 8);

    // Reset the core right after register writes, which the reset must undo
    core_reset_after_writes();

    // Reset the DMA domain in mid-traffic at several phases and widths
    // The first four change at least 0.7 ns before the next edge, so every edge is checked exactly.
    install_rules(24, 2);
    plan_mixed_traffic(400);
    cycles(100);
    dma_phases = '{0.05, 0.01, 0.03, 0.08, 0.02, 0.1, 0.3, 0.6, 0.4, 0.7};
    dma_widths = '{4.0 * DMA_PERIOD_NS, 0.05, 0.1, 2.0 * DMA_PERIOD_NS, 0.3, 1.2, 0.3, DMA_PERIOD_NS, 10.0, 0.1};
    dma_modes = '{DMA_STREAM, DMA_STREAM, DMA_GAPS, DMA_STREAM, DMA_STREAM, DMA_STREAM, DMA_GAPS, DMA_GAPS, DMA_STREAM, DMA_STREAM};
    foreach (dma_phases[k]) dma_reset(dma_phases[k], dma_widths[k], dma_modes[k]);
    dma_mode = DMA_STREAM;
    if (!links_busy()) fail("core traffic ended before the DMA resets did");

    // Reset the reference domain in mid-traffic at several phases and widths
    plan_mixed_traffic(300);
    ref_phases = '{2.0, 0.3, 5.0, 9.2, 6.0};
    ref_widths = '{50.0, 0.3, 3.0, 12.0, REF_PERIOD_NS};
    foreach (ref_phases[k]) ref_reset(ref_phases[k], ref_widths[k]);
    if (!links_busy()) fail("core traffic ended before the reference resets did");

    // Change the divider under traffic, once after the results are back and once with results in flight
    // Back-pressure on three result links keeps results in flight in the second case.
    dividers = '{15, 13};
    divider_cycles = '{1, 3};
    divider_drains = '{1'b1, 1'b0};
    foreach (dividers[k]) begin
      plan_mixed_traffic(300);
      cycles(120);
      if (!divider_drains[k]) begin
        ready_mode = '{READY_HIGH, READY_TOGGLE, READY_BURSTS, READY_RANDOM};
        ready_percent = '{100, 0, 6, 30};
      end
      divider_change(dividers[k], divider_cycles[k], divider_drains[k]);
      ready_mode = '{READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
      install_rules(16, 2);
      plan_mixed_traffic(150);
      drain();
    end

    // Lose the lock with the links quiet
    test_lock_loss();
    plan_mixed_traffic(150);
    drain();

    // Reset the core for a single cycle in test mode
    test_mode_reset();
  endtask

  // Reset the core once in mid-traffic and run traffic after it
  task automatic core_reset_case(real phase_ns, real low_ns, bit offer_on_open, int rule_count);
    bit [127:0] first_words [4];
    install_rules(rule_count, 2);
    for (int p = 0; p < 4; p++) begin
      planner[p].add(top_write(TOP_SCRATCH, random.next32() | 32'h0000_0001));
      save_hitting_packets(p);
    end
    plan_mixed_traffic(120 + 5 * rule_count);
    cycles(60 + random.range(0, 40));
    reset_probe_words(first_words);
    core_reset(phase_ns, low_ns, first_words, offer_on_open);
    if (outstanding_at_fall == 0) fail("core reset not in mid-traffic: no result outstanding");
    for (int p = 0; p < 4; p++) foreach (saved_packets[p][n]) send_queue[p].push_back(saved_packets[p][n]);
    plan_mixed_traffic(40);
    drain();
  endtask

  // Pulse dma_rst_n at a phase after a DMA edge
  // The DMA edge process checks each word; this only counts the first word after the release.
  task automatic dma_reset(real phase_ns, real low_ns, int mode);
    bit fall_late;
    bit rise_late;
    longint reopened;
    dma_mode = mode;
    repeat (8) @(posedge dma_clk);
    #(phase_ns);
    fall_late = dma_change_late();
    dma_rst_n = 1'b0;
    #(low_ns);
    rise_late = dma_change_late();
    dma_rst_n = 1'b1;
    reopened = dma_reopen_checks;
    $display("[%0t] resets: dma_rst_n low %0.3f ns after a DMA edge for %0.3f ns, fall %s, rise %s", $realtime, phase_ns, low_ns,
             fall_late ? "either edge" : "exact", rise_late ? "either edge" : "exact");
    if (fall_late || rise_late) dma_resets_either++;
    else dma_resets_exact++;
    repeat (10) @(posedge dma_clk);
    if (dma_reopen_checks != reopened + 1) fail("no word seen from the first edge at which the DMA bus takes words again");
  endtask

  // Pulse ref_rst_n at a phase after a reference edge
  // pll_lock falls at the first reference edge after the fall and rises at the
  // third edge after the rise, counting the first edge after the rise as the
  // first, as the interface specification states (section Resets). A change
  // less than 0.7 ns before an edge may be counted from the next edge, so
  // such a change allows one edge more. The core clock and links run on
  // undisturbed.
  task automatic ref_reset(real phase_ns, real low_ns);
    real fall_edge;
    real rise_edge;
    real fall_late;
    real rise_late;
    @(posedge ref_clk);
    fall_edge = $realtime + REF_PERIOD_NS;
    rise_edge = $realtime + REF_PERIOD_NS * ($floor((phase_ns + low_ns) / REF_PERIOD_NS) + 1.0);
    fall_late = (fall_edge - $realtime - phase_ns < EDGE_MARGIN_NS) ? REF_PERIOD_NS : 0.0;
    rise_late = (rise_edge - $realtime - phase_ns - low_ns < EDGE_MARGIN_NS) ? REF_PERIOD_NS : 0.0;
    #(phase_ns);
    $display("[%0t] resets: ref_rst_n low %0.3f ns after a reference edge for %0.3f ns", $realtime, phase_ns, low_ns);
    if (pll_lock !== 1'b1) fail($sformatf("pll_lock is %b before the reference reset", pll_lock));
    start_lock_watch();
    lock_expected = 1'b0;
    ref_rst_n = 1'b0;
    #(low_ns);
    if (phase_ns + low_ns > REF_PERIOD_NS && pll_lock !== 1'b0) fail($sformatf("pll_lock is %b at the end of the reference reset", pll_lock));
    ref_rst_n = 1'b1;
    if ($realtime < fall_edge + 0.01) #(fall_edge + 0.01 - $realtime);
    wait_lock(20 * REF_PERIOD_NS);
    if (pll_lock !== 1'b1) fail("pll_lock did not rise within 20 reference cycles after ref_rst_n");
    @(posedge ref_clk);
    #0.01;
    check_lock_watch("ref_rst_n", fall_edge + REF_PERIOD_NS, fall_edge + REF_PERIOD_NS + fall_late,
                     rise_edge + 3 * REF_PERIOD_NS, rise_edge + 3 * REF_PERIOD_NS + rise_late);
    lock_expected = 1'b1;
    ref_resets++;
  endtask

  // Change pll_div under traffic with every desc<n>_valid held low until the links reopen
  // The PLL sees the divider at the next reference edge and drops its lock there,
  // which closes the links at once. It locks no sooner
  // than 16 reference cycles after the divider is stable again. With the
  // simulation model pll_lock falls at the fourth reference edge after the
  // change and rises at the 21st after the last one, and this process samples
  // each change at the edge after it.
  task automatic divider_change(int divider, int hold_cycles, bit drain_results);
    bit [127:0] first_words [4];
    real lost_time;
    real restore_time;
    int waited;
    $display("[%0t] resets: pll_div %0d for %0d reference cycles under traffic, valids held low, %s", $realtime, divider, hold_cycles,
             drain_results ? "results back first" : "results in flight");
    reset_probe_words(first_words);

    // Hold every valid low
    @(posedge ref_clk);
    #5.0;
    traffic_hold = 4'b1111;
    waited = 0;
    while ((presenting != 4'b0000 || (drain_results && outstanding_results() > 0)) && waited < STALL_CYCLES) begin
      @(posedge core_clk_out);
      waited++;
    end
    if (waited >= STALL_CYCLES) fail("links did not go quiet before the divider change");

    // Change the divider within its input delay after a reference edge
    @(posedge ref_clk);
    #1.0;
    if (link_valid !== 4'b0000) fail($sformatf("desc valid %b when pll_div changes", link_valid));
    if (pll_lock !== 1'b1) fail($sformatf("pll_lock is %b before the divider change", pll_lock));
    if (!drain_results && outstanding_results() == 0) fail("divider change not in mid-traffic: no result outstanding");
    start_lock_watch();
    period_check = 1'b0;
    pll_div = 12'(divider);
    @(posedge ref_clk);
    lost_time = $realtime;
    lock_expected = 1'b0;
    lose_lock(first_words, 1'b1);
    #0.005;
    check_links_closed("the PLL lost lock");
    repeat (hold_cycles - 1) @(posedge ref_clk);
    #1.0;
    pll_div = 12'd14;
    @(posedge ref_clk);
    restore_time = $realtime;

    // Count the sweep from the earliest time the PLL can lock
    #(16 * REF_PERIOD_NS);
    release_cycle = core_cycle;
    core_released = 1'b1;
    wait_lock(10 * REF_PERIOD_NS);
    @(posedge ref_clk);
    #0.01;
    check_lock_watch("divider change", lost_time + 4 * REF_PERIOD_NS, lost_time + 4 * REF_PERIOD_NS, restore_time + 21 * REF_PERIOD_NS, restore_time + 21 * REF_PERIOD_NS);
    lock_expected = 1'b1;
    wait_links_up();
    period_check = 1'b1;
    traffic_hold = 4'b0000;
    divider_changes++;
  endtask

  // Change the divider for one reference cycle so the PLL loses lock
  task automatic test_lock_loss();
    bit [127:0] first_words [4];
    real lost_time;
    $display("[%0t] resets: divider changed for one reference cycle", $realtime);
    reset_probe_words(first_words);
    traffic_hold = 4'b1111;
    @(posedge ref_clk);
    #1.0;
    lock_expected = 1'b0;
    period_check = 1'b0;
    start_lock_watch();
    pll_div = 12'd15;
    @(posedge ref_clk);
    lost_time = $realtime;
    lose_lock(first_words, 1'b0);
    #1.0;
    check_links_closed("the divider changed");
    pll_div = 12'd14;
    traffic_hold = 4'b0000;
    fork
      begin
        wait (pll_lock === 1'b0);
        wait (pll_lock === 1'b1);
      end
      begin
        #1000.0;
      end
    join_any
    disable fork;
    if (pll_lock !== 1'b1) fail("pll_lock did not return after the divider was restored");

    // The lock reaches pll_lock through a synchronizer, up to three reference cycles late.
    sweep_minimum = SWEEP_CYCLES - 3 * 14;
    release_cycle = core_cycle;
    core_released = 1'b1;
    $display("[%0t] pll_lock back after the divider change", $realtime);

    // Check the edges of pll_lock once this process has sampled the rise
    @(posedge ref_clk);
    #0.01;
    check_lock_watch("divider changed for one cycle", lost_time + 4 * REF_PERIOD_NS, lost_time + 4 * REF_PERIOD_NS, lost_time + 22 * REF_PERIOD_NS, lost_time + 22 * REF_PERIOD_NS);
    lock_expected = 1'b1;
    wait_links_up();
    sweep_minimum = SWEEP_CYCLES;
    period_check = 1'b1;
    drain();
    install_rules(16, 2);
  endtask


  // Leave a register write as each port's last word, reset the core, and read the registers
  task automatic core_reset_after_writes();
    bit [127:0] first_words [4];
    $display("[%0t] resets: core_rst_n low right after register writes on every port", $realtime);
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 0;
      send_queue[p].push_back(reg_write(REG_EPOCH, random.next32() | 32'h0000_0101));
      send_queue[p].push_back(reg_write(REG_SCRUB_INTERVAL, random.next32() | 32'h0000_0101));
      if (p % 2 == 1) send_queue[p].push_back(reg_write(REG_EPOCH, random.next32() | 32'h0000_0101));
    end
    while (links_sending()) @(posedge core_clk_out);
    cycles(2);
    for (int p = 0; p < 4; p++) first_words[p] = reg_read(4'(p % 2), 2'(p / 2));
    core_reset(0.01, 5.0, first_words);
    for (int p = 0; p < 4; p++) begin
      for (int part = 0; part < 2; part++) begin
        send_queue[p].push_back(reg_read(REG_EPOCH, 2'(part)));
        send_queue[p].push_back(reg_read(REG_SCRUB_INTERVAL, 2'(part)));
      end
      send_queue[p].push_back(nop_word());
      send_queue[p].push_back(reg_read(REG_EPOCH, 2'd0));
    end
    drain();
  endtask

  // Pulse core_rst_n across one test_clk edge with test_mode high and the links quiet
  // With the synchronizers bypassed, every stage of the core reset distribution is asserted for one cycle only, which
  // functional mode never gives. The links must still stay closed until the sweep is over.
  task automatic test_mode_reset();
    bit [127:0] first_words [4];
    $display("[%0t] resets: test_mode high, core_rst_n low across one test_clk edge", $realtime);
    drain();
    dma_mode = DMA_IDLE;
    repeat (8) @(posedge dma_clk);

    // Switch to test_clk while the core clock is low
    @(negedge core_clk_out);
    #0.1;
    period_check = 1'b0;
    test_mode = 1'b1;
    test_clock_run = 1'b1;

    reset_probe_words(first_words);
    @(posedge core_clk_out);
    #1.0;
    core_rst_n = 1'b0;
    core_domain_reset(first_words, 1'b0, 1'b1);
    #0.005;
    check_links_closed("core_rst_n fell in test mode");
    @(posedge core_clk_out);
    #1.0;
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    core_released = 1'b1;
    $display("[%0t] core_rst_n released after one test_clk edge", $realtime);
    wait_links_up();

    // Run traffic on test_clk, then return to functional mode
    install_rules(8, 2);
    plan_mixed_traffic(100);
    drain();

    // The switch back can cut a core clock phase short, so the period check resumes a few cycles later.
    @(negedge test_clk);
    #1.0;
    test_mode = 1'b0;
    test_clock_run = 1'b0;
    $display("[%0t] resets: test_mode low again", $realtime);
    cycles(3);
    period_check = 1'b1;
    dma_mode = DMA_STREAM;
    plan_mixed_traffic(100);
    drain();
  endtask

  function bit links_sending();
    for (int p = 0; p < 4; p++) begin
      if (send_queue[p].size() > 0 || presenting[p]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ties: equal priorities and one-bit differences in every bank

  task automatic test_ties();
    acl_tie_set tie_sets [4];
    $display("[%0t] ties: nine conjunctions in every bank, one bit apart", $realtime);
    for (int p = 0; p < 4; p++) begin
      tie_sets[p] = planner[p].add_tie_set();
      send_planned(p);
    end
    drain();

    for (int pass = 0; pass < 2; pass++) begin
      $display("[%0t] ties: pass %0d, equal priorities, then one bit off in each position", $realtime, pass);
      for (int p = 0; p < 4; p++) begin
        bit [7:0] base;
        gap_percent[p] = 0;
        base = pass ? ~tie_sets[p].base_priority : tie_sets[p].base_priority;
        planner[p].tie_priorities(tie_sets[p], base, -1, pass == 1);
        planner[p].add_tie_packets(tie_sets[p]);
        for (int k = 0; k < 8; k++) begin
          planner[p].tie_priorities(tie_sets[p], base, k, 1'b0);
          planner[p].add_tie_packets(tie_sets[p]);
        end
      end
      send_all_planned();
      drain();
    end

    $display("[%0t] ties: each bank's tied pairs in turn, its priority above the rest", $realtime);
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) planner[p].add_tie_bank_packets(tie_sets[p], b);
    end
    send_all_planned();
    drain();
  endtask

  // scrub: stale words in every bank, busy banks, and the wrap back to their tags

  task automatic test_scrub();
    acl_plant_set plant_sets [4];
    int intervals [4];
    intervals = '{1, 0, 2, 3};
    $display("[%0t] scrub: one clause set in every word of every bank", $realtime);
    for (int p = 0; p < 4; p++) begin
      plant_sets[p] = planner[p].add_plant_set();
      send_planned(p);
    end
    drain();

    for (int round = 0; round < 3; round++) begin
      $display("[%0t] scrub: round %0d, words planted, epoch set back, six banks kept busy until the epoch returns", $realtime, round);
      for (int p = 0; p < 4; p++) begin
        int interval;
        int distance;
        int busy_banks [NUM_FIELDS];
        bit [31:0] base;
        interval = intervals[(p + round) % 4];
        distance = 128 * ((interval == 0) ? 1 : interval) + 64;
        for (int n = 0; n < NUM_FIELDS; n++) busy_banks[n] = (6 * round + 5 * p + n) % NUM_BANKS;
        base = 32'(20000 * round + planner[p].random.range(1000, 9000));
        gap_percent[p] = 0;

        // Plant under small epochs, then set the epoch back so that it returns to them
        planner[p].add(reg_write(REG_SCRUB_INTERVAL, interval));
        planner[p].add(reg_write(REG_EPOCH, base));
        planner[p].add_plant_packets(plant_sets[p]);
        planner[p].add(reg_write(REG_EPOCH, base - 32'(distance)));
        planner[p].add(reg_read(REG_EPOCH, 2'd1));
        for (int n = 0; n < distance; n++) begin
          planner[p].add(planner[p].busy_packet(plant_sets[p], busy_banks));
          if (n % 97 == 50) planner[p].add(reg_read(REG_EPOCH, 2'd0));
        end

        // Set the second clause under the same epochs, then read every word
        planner[p].add_probe_packets(plant_sets[p]);
        planner[p].add_plant_reads(plant_sets[p]);
        planner[p].add(reg_read(REG_EPOCH, 2'd0));
      end
      send_all_planned();
      drain();
    end
    for (int p = 0; p < 4; p++) planner[p].add(reg_write(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET));
    send_all_planned();
    drain();
  endtask

  // scrub_latency: two updates in one bank from every packet, with forced scrubs

  // Bound each port's window by its packet slots and one held cycle for each scrub interval
  function void check_scrub_window(int slot_cycles, int intervals [4], string packet_kind);
    for (int p = 0; p < 4; p++) begin
      longint span;
      longint bound;
      int count;
      count = window_accepts[p].size();
      if (count < 2) begin
        fail($sformatf("port %0d: only %0d packets accepted", p, count));
        continue;
      end
      span = window_accepts[p][count - 1] - window_accepts[p][0];
      bound = slot_cycles * (count - 1) + (count + intervals[p] - 1) / intervals[p] + 8;
      $display("port %0d: %0d packets%s in %0d cycles with scrub interval %0d, at most %0d allowed", p, count, packet_kind, span, intervals[p], bound);
      if (span > bound) fail($sformatf("port %0d: %0d packets%s took %0d cycles, over %0d for one forced scrub per %0d packets", p, count, packet_kind, span, bound, intervals[p]));
    end
  endfunction

  task automatic test_scrub_latency();
    acl_rule bank_rules [4];
    acl_conflict_set conflict_sets [4];
    int banks [4];
    int intervals [4];
    int packets;
    intervals = '{3, 4, 6, 2};
    packets = 600;
    install_rules(24, 2);
    for (int p = 0; p < 4; p++) begin
      bit [31:0] keys [$];
      int fields [NUM_FIELDS];
      int rule_fields [$];
      banks[p] = planner[p].random.range(0, NUM_BANKS - 1);
      planner[p].shuffled_fields(fields);
      rule_fields.push_back(fields[0]);
      rule_fields.push_back(fields[1]);
      keys.push_back(planner[p].fresh_key(fields[0]));
      keys.push_back(planner[p].fresh_key(fields[1]));
      bank_rules[p] = planner[p].add_rule_keys(planner[p].free_conjunction(banks[p], banks[p]), rule_fields, keys, 8'd255, 16'(planner[p].random.next32()));
      planner[p].add(reg_write(REG_SCRUB_INTERVAL, intervals[p]));
      send_planned(p);
    end
    drain();

    $display("[%0t] scrub_latency: %0d packets per port, two updates each in one bank, scrub intervals 3, 4, 6, 2", $realtime, packets);
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 0;
      window_accepts[p].delete();
      for (int n = 0; n < packets; n++) begin
        bit [127:0] word;
        int in_bank;
        int elsewhere;
        word = planner[p].two_update_packet(bank_rules[p], banks[p]);
        planner[p].bank_split(word, banks[p], in_bank, elsewhere);
        if (in_bank != 2 || elsewhere > 1) fail($sformatf("port %0d: planned packet %0d has %0d updates in bank %0d and up to %0d in another", p, n, in_bank, banks[p], elsewhere));
        planner[p].add(word);
      end
    end
    gate_scrub_latency = 1'b1;
    window_open = 1'b1;
    send_all_planned();
    drain();
    window_open = 1'b0;
    gate_scrub_latency = 1'b0;

    // Allow one held cycle for each scrub interval in the busy bank
    check_scrub_window(2, intervals, "");
    $display("latency with forced scrubs: %0d packets, at most %0d cycles", scrub_latency_count, scrub_latency_max);
    if (scrub_latency_count < 4 * packets) fail($sformatf("only %0d of %0d packets had their latency gated", scrub_latency_count, 4 * packets));

    // Keep the bank busy with four updates a packet
    // Visits fall due by packets, not cycles, so the longer slots allow no more forced visits than before.
    $display("[%0t] scrub_latency: %0d packets per port with four updates in the same bank", $realtime, packets / 2);
    for (int p = 0; p < 4; p++) begin
      conflict_sets[p] = planner[p].add_conflict_set(banks[p]);
      send_planned(p);
    end
    drain();
    for (int p = 0; p < 4; p++) begin
      window_accepts[p].delete();
      repeat (packets / 2) planner[p].add(planner[p].conflict_packet(conflict_sets[p], 4));
    end
    window_open = 1'b1;
    send_all_planned();
    drain();
    window_open = 1'b0;

    // Allow two held cycles a packet for its excess and one for each scrub interval
    check_scrub_window(4, intervals, " of four updates");
    for (int p = 0; p < 4; p++) planner[p].add(reg_write(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET));
    send_all_planned();
    drain();
  endtask

  // excess_hold: the held cycles of excess updates, counted at desc<n>_ready

  // The rule, from the flow control section of the specification: the ingress
  // takes a packet every two cycles and is held one cycle more for each update
  // beyond two that the packet gives one bank, summed over its banks. The
  // descriptor stations may take up held cycles and show them later, so the
  // pins may run ahead of that count by up to EXCESS_LAG cycles. With valid
  // held high the run checks at desc<n>_ready that:
  //  - from an idle link, an excess packet and its twelve followers are taken
  //    in at most 2 cycles a packet plus the excess, and at most EXCESS_LAG
  //    cycles fewer;
  //  - in unbroken traffic, the cycles from the first word of the first
  //    measured block to the first word of each later block differ from
  //    2 cycles a packet plus the excess of the blocks between by at most
  //    EXCESS_LAG, so any steady loss or gain adds up and fails;
  //  - every packet with at most two updates in each bank that is taken more
  //    than eight cycles after the last packet with more gives its result within
  //    20 cycles.
  // Each block ends in twelve conflict-free packets, so the words in flight at
  // a block boundary all have two-cycle slots.

  // Sum the updates beyond two in each bank
  function automatic int excess_of(int counts [3]);
    int total;
    total = 0;
    foreach (counts[x]) if (counts[x] > 2) total += counts[x] - 2;
    return total;
  endfunction

  function automatic string counts_text(int counts [3]);
    return $sformatf("%0d+%0d+%0d", counts[0], counts[1], counts[2]);
  endfunction

  // Plan one excess packet and check that the tables give it the intended bank load
  function bit [127:0] planned_excess_packet(int port, acl_excess_set set, int counts [3]);
    bit [127:0] word;
    int load [16];
    word = planner[port].excess_packet(set, counts);
    planner[port].bank_counts(word, load);
    for (int x = 0; x < 3; x++) begin
      if (load[set.banks[x]] != counts[x]) fail($sformatf("port %0d: planned packet %s has %0d updates in bank %0d, not %0d", port, counts_text(counts), load[set.banks[x]], set.banks[x], counts[x]));
    end
    return word;
  endfunction

  task automatic test_excess_hold();
    acl_excess_set excess_sets [4];
    int cases [EXCESS_CASES][3];
    longint total_held;
    longint total_excess;
    int gap_misses;
    int idle_misses;
    cases = '{'{3, 0, 0}, '{4, 0, 0}, '{5, 0, 0}, '{6, 0, 0}, '{7, 0, 0}, '{8, 0, 0}, '{9, 0, 0}, '{10, 0, 0}, '{11, 0, 0}, '{12, 0, 0},
              '{3, 3, 0}, '{4, 3, 0}, '{4, 4, 0}, '{6, 6, 0}, '{3, 9, 0}, '{5, 2, 2},
              '{3, 3, 3}, '{4, 4, 4}, '{5, 4, 3}, '{3, 3, 6}, '{6, 3, 3}};
    gap_misses = 0;
    idle_misses = 0;
    held_case.delete();
    held_cycles.delete();
    install_rules(24, 2);
    for (int p = 0; p < 4; p++) begin
      excess_sets[p] = planner[p].add_excess_set();
      $display("[%0t] excess_hold: port %0d loads banks %0d, %0d and %0d", $realtime, p, excess_sets[p].banks[0], excess_sets[p].banks[1], excess_sets[p].banks[2]);
      send_planned(p);
    end
    drain();
    gate_excess_hold = 1'b1;

    // Send each case from an idle link with twelve conflict-free packets behind it
    $display("[%0t] excess_hold: %0d cases from an idle link, each followed by %0d conflict-free packets", $realtime, EXCESS_CASES, FOLLOWERS);
    for (int c = 0; c < EXCESS_CASES; c++) begin
      string spans;
      int excess;
      int shortest;
      excess = excess_of(cases[c]);
      shortest = (excess > EXCESS_LAG) ? 2 * FOLLOWERS + excess - EXCESS_LAG : 2 * FOLLOWERS;
      spans = "";
      for (int p = 0; p < 4; p++) begin
        gap_percent[p] = 0;
        window_accepts[p].delete();
        planner[p].add(planned_excess_packet(p, excess_sets[p], cases[c]));
        repeat (FOLLOWERS) planner[p].add(planner[p].filler_packet(excess_sets[p]));
      end
      window_open = 1'b1;
      send_all_planned();
      drain();
      window_open = 1'b0;
      for (int p = 0; p < 4; p++) begin
        longint span;
        if (window_accepts[p].size() != FOLLOWERS + 1) begin
          fail($sformatf("port %0d: %0d packets accepted in case %s, expected %0d", p, window_accepts[p].size(), counts_text(cases[c]), FOLLOWERS + 1));
          continue;
        end
        span = window_accepts[p][FOLLOWERS] - window_accepts[p][0];
        spans = {spans, $sformatf(" %0d", span)};
        if (span < shortest || span > 2 * FOLLOWERS + excess) begin
          idle_misses++;
          if (idle_misses <= EXCESS_REPORTS) fail($sformatf("port %0d: case %s (excess %0d) from an idle link took %0d cycles for %0d packets, expected %0d to %0d",
                         p, counts_text(cases[c]), excess, span, FOLLOWERS + 1, shortest, 2 * FOLLOWERS + excess));
        end
      end
      $display("[%0t] excess_hold: idle link, updates %s in three banks, excess %0d: %0d packets in%s cycles on ports 0 to 3 (%0d to %0d allowed)",
               $realtime, counts_text(cases[c]), excess, FOLLOWERS + 1, spans, shortest, 2 * FOLLOWERS + excess);
    end
    $display("excess_hold: from an idle link, %0d conflict-free packets gated so far, latency at most %0d cycles", excess_latency_count, excess_latency_max);
    if (idle_misses > EXCESS_REPORTS) fail($sformatf("%0d cases and ports in all from an idle link out of their range", idle_misses));

    // Send every case twice and six bursts in unbroken traffic
    $display("[%0t] excess_hold: three packets of twelve updates, then every case twice and six bursts in unbroken traffic", $realtime);
    for (int p = 0; p < 4; p++) begin
      int order [$];
      int first;
      gap_percent[p] = 0;
      window_accepts[p].delete();
      block_first[p].delete();
      block_size[p].delete();
      block_excess[p].delete();
      block_case[p].delete();
      first = 0;

      // Open with 30 held cycles, more than the stations can take up
      for (int n = 0; n < 3; n++) planner[p].add(planned_excess_packet(p, excess_sets[p], '{12, 0, 0}));
      repeat (FOLLOWERS) planner[p].add(planner[p].filler_packet(excess_sets[p]));
      block_first[p].push_back(first);
      block_size[p].push_back(3 + FOLLOWERS);
      block_excess[p].push_back(30);
      block_case[p].push_back(-1);
      first += 3 + FOLLOWERS;

      // Draw each case twice in random order, with six bursts of two or three cases
      for (int round = 0; round < 2; round++) for (int c = 0; c < EXCESS_CASES; c++) order.push_back(c);
      for (int n = order.size() - 1; n > 0; n--) begin
        int other;
        int held;
        other = planner[p].random.range(0, n);
        held = order[n];
        order[n] = order[other];
        order[other] = held;
      end
      for (int n = 0; n < 6; n++) order.insert(planner[p].random.range(0, order.size()), -planner[p].random.range(2, 3));

      foreach (order[k]) begin
        int excess;
        int packets;
        excess = 0;
        packets = 0;
        if (order[k] >= 0) begin
          planner[p].add(planned_excess_packet(p, excess_sets[p], cases[order[k]]));
          excess = excess_of(cases[order[k]]);
          packets = 1;
        end else begin
          repeat (-order[k]) begin
            int c;
            c = planner[p].random.range(0, EXCESS_CASES - 1);
            planner[p].add(planned_excess_packet(p, excess_sets[p], cases[c]));
            excess += excess_of(cases[c]);
            packets++;
          end
        end
        repeat (FOLLOWERS) planner[p].add(planner[p].filler_packet(excess_sets[p]));
        block_first[p].push_back(first);
        block_size[p].push_back(packets + FOLLOWERS);
        block_excess[p].push_back(excess);
        block_case[p].push_back(order[k] >= 0 ? order[k] : -1);
        first += packets + FOLLOWERS;
      end

      // Mark the end of the last block
      repeat (FOLLOWERS) planner[p].add(planner[p].filler_packet(excess_sets[p]));
      block_first[p].push_back(first);
    end
    window_open = 1'b1;
    send_all_planned();
    drain();
    window_open = 1'b0;
    gate_excess_hold = 1'b0;

    // Count each block's gaps at the pins
    total_held = 0;
    total_excess = 0;
    for (int p = 0; p < 4; p++) begin
      longint drift;
      longint absorbed;
      longint largest_drift;
      int blocks;
      blocks = block_size[p].size();
      if (window_accepts[p].size() != block_first[p][blocks] + FOLLOWERS) begin
        fail($sformatf("port %0d: %0d packets accepted in unbroken traffic, expected %0d", p, window_accepts[p].size(), block_first[p][blocks] + FOLLOWERS));
        continue;
      end

      // Judge the first block from an idle link
      absorbed = 2 * block_size[p][0] + block_excess[p][0] - (window_accepts[p][block_first[p][1]] - window_accepts[p][0]);
      $display("port %0d: stations took up %0d of the %0d held cycles of the first block", p, absorbed, block_excess[p][0]);
      if (absorbed < 0 || absorbed > EXCESS_LAG) fail($sformatf("port %0d: the first block took %0d cycles, expected %0d to %0d",
                                                             p, window_accepts[p][block_first[p][1]] - window_accepts[p][0],
                                                             2 * block_size[p][0] + block_excess[p][0] - EXCESS_LAG, 2 * block_size[p][0] + block_excess[p][0]));

      // Sum the rule over the later blocks and compare at every boundary
      drift = 0;
      largest_drift = 0;
      for (int k = 1; k < blocks; k++) begin
        longint span;
        longint expected_span;
        span = window_accepts[p][block_first[p][k + 1]] - window_accepts[p][block_first[p][k]];
        expected_span = 2 * block_size[p][k] + block_excess[p][k];
        drift += span - expected_span;
        total_held += span - 2 * block_size[p][k];
        total_excess += block_excess[p][k];
        if (block_case[p][k] >= 0) begin
          held_case.push_back(block_case[p][k]);
          held_cycles.push_back(span - 2 * block_size[p][k]);
        end else begin
          $display("port %0d: burst of %0d excess packets, excess %0d: %0d held cycles", p, block_size[p][k] - FOLLOWERS, block_excess[p][k], span - 2 * block_size[p][k]);
        end
        if ((drift < 0 ? -drift : drift) > (largest_drift < 0 ? -largest_drift : largest_drift)) largest_drift = drift;
        if (drift > EXCESS_LAG || drift < -EXCESS_LAG) begin
          gap_misses++;
          if (gap_misses <= EXCESS_REPORTS) fail($sformatf("port %0d: after block %0d (%0d packets, excess %0d, %0d cycles) the pins are %0d cycles off the rule, over %0d",
                                                         p, k, block_size[p][k], block_excess[p][k], span, drift, EXCESS_LAG));
        end
      end
      $display("port %0d: %0d blocks in unbroken traffic, %0d cycles off the rule at the end, %0d at most", p, blocks - 1, drift, largest_drift);
    end
    if (gap_misses > EXCESS_REPORTS) fail($sformatf("%0d block boundaries in all off the rule by more than %0d cycles", gap_misses, EXCESS_LAG));

    // Report each case
    for (int c = 0; c < EXCESS_CASES; c++) begin
      string seen;
      seen = "";
      for (int n = 0; n < held_case.size(); n++) if (held_case[n] == c) seen = {seen, $sformatf(" %0d", held_cycles[n])};
      $display("excess_hold: updates %s, excess %0d, slot %0d cycles: held cycles seen%s", counts_text(cases[c]), excess_of(cases[c]), 2 + excess_of(cases[c]), seen);
    end
    $display("excess_hold: %0d conflict-free packets behind excess packets gated, latency at most %0d cycles, %0d over 20", excess_latency_count, excess_latency_max, excess_latency_misses);
    if (excess_latency_misses > EXCESS_REPORTS) fail($sformatf("%0d conflict-free packets in all over 20 cycles", excess_latency_misses));
    if (total_excess == 0) fail("no excess counted in unbroken traffic");
    else $display("FIGURE excess_hold_cycles_per_update %0.3f", real'(total_held) / real'(total_excess));
    $display("FIGURE latency_behind_excess_cycles %0d", excess_latency_max);
  endtask

  // back-pressure: result ready toggling and stalling

  task automatic test_back_pressure();
    install_rules(32, 2);
    $display("[%0t] back-pressure: ready toggling on ports 0 and 1, random stalls on 2 and 3", $realtime);
    ready_mode = '{READY_TOGGLE, READY_TOGGLE, READY_RANDOM, READY_BURSTS};
    ready_percent = '{0, 0, 50, 6};
    res_ready[1] = 1'b0;
    for (int p = 0; p < 4; p++) gap_percent[p] = 0;
    plan_mixed_traffic(900);
    drain();

    $display("[%0t] back-pressure: patterns swapped, words with gaps", $realtime);
    ready_mode = '{READY_RANDOM, READY_BURSTS, READY_TOGGLE, READY_TOGGLE};
    ready_percent = '{30, 10, 0, 0};
    for (int p = 0; p < 4; p++) gap_percent[p] = 30;
    plan_mixed_traffic(600);
    drain();
    ready_mode = '{READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
  endtask

  // DMA: every word three cycles later, with gaps

  task automatic test_dma();
    int modes [6];
    modes = '{DMA_STREAM, DMA_GAPS, DMA_ALTERNATE, DMA_IDLE, DMA_ONES, DMA_WALKING};
    install_rules(8, 2);
    for (int p = 0; p < 4; p++) gap_percent[p] = 50;
    plan_mixed_traffic(300);
    foreach (modes[m]) begin
      $display("[%0t] dma: pattern %0d", $realtime, modes[m]);
      dma_mode = modes[m];
      repeat (600) @(posedge dma_clk);
    end
    dma_mode = DMA_GAPS;
    drain();
  endtask

  // register_halves: a register read takes bit 98 alone

  // Send the same words on every port with their own tags, and keep the results
  task automatic send_tagged(bit [127:0] words [$]);
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 0;
      captured[p].delete();
      foreach (words[n]) send_queue[p].push_back(words[n]);
    end
    keep_tag = 4'b1111;
    capture_results = 1'b1;
    drain();
    capture_results = 1'b0;
    keep_tag = 4'b0000;
  endtask

  // Compare the kept results of every port with the values of the specification
  function void check_captured(string what, bit [31:0] values [$]);
    string seen;
    for (int p = 0; p < 4; p++) begin
      seen = "";
      foreach (captured[p][n]) seen = {seen, $sformatf(" %08h", captured[p][n])};
      if (p == 0) $display("[%0t] register_halves: %s on port 0:%s", $realtime, what, seen);
      if (captured[p].size() != values.size()) begin
        fail($sformatf("port %0d: %s gave %0d results, expected %0d", p, what, captured[p].size(), values.size()));
        continue;
      end
      foreach (values[n]) begin
        if (captured[p][n] !== values[n]) fail($sformatf("port %0d: %s, result %0d is %08h, expected %08h", p, what, n, captured[p][n], values[n]));
      end
    end
  endfunction

  // Give a word its tag
  function bit [127:0] with_tag(bit [127:0] word, bit [3:0] tag);
    word[123:120] = tag;
    return word;
  endfunction

  // Build the result of a command that is done
  function bit [31:0] done_result(bit [3:0] tag, bit [15:0] value);
    return result_word(tag, TYPE_DONE, 1'b0, 8'd0, value);
  endfunction

  task automatic test_register_halves();
    bit [127:0] words [$];
    bit [31:0] values [$];

    // Write EPOCH and read each part
    $display("[%0t] register_halves: EPOCH written with 12345678, then parts 0 to 3 read", $realtime);
    words.push_back(with_tag(reg_write(REG_EPOCH, 32'h1234_5678), 4'd1));
    values.push_back(done_result(4'd1, 16'h0000));
    for (int part = 0; part < 4; part++) begin
      words.push_back(with_tag(reg_read(REG_EPOCH, 2'(part)), 4'd2));
      values.push_back(done_result(4'd2, part[0] ? 16'h1234 : 16'h5678));
    end
    send_tagged(words);
    check_captured("EPOCH", values);

    // Read SCRUB_INTERVAL at its reset value, after a write, and after the reset value is written back
    $display("[%0t] register_halves: SCRUB_INTERVAL parts 0 to 3 at reset, after a write, and after the reset value again", $realtime);
    words.delete();
    values.delete();
    for (int part = 0; part < 4; part++) begin
      words.push_back(with_tag(reg_read(REG_SCRUB_INTERVAL, 2'(part)), 4'd3));
      values.push_back(done_result(4'd3, part[0] ? SCRUB_INTERVAL_RESET[31:16] : SCRUB_INTERVAL_RESET[15:0]));
    end
    words.push_back(with_tag(reg_write(REG_SCRUB_INTERVAL, 32'h9abc_def0), 4'd4));
    values.push_back(done_result(4'd4, 16'h0000));
    for (int part = 3; part >= 0; part--) begin
      words.push_back(with_tag(reg_read(REG_SCRUB_INTERVAL, 2'(part)), 4'd5));
      values.push_back(done_result(4'd5, part[0] ? 16'h9abc : 16'hdef0));
    end
    words.push_back(with_tag(reg_write(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET), 4'd6));
    values.push_back(done_result(4'd6, 16'h0000));
    words.push_back(with_tag(reg_read(REG_SCRUB_INTERVAL, 2'd3), 4'd7));
    values.push_back(done_result(4'd7, SCRUB_INTERVAL_RESET[31:16]));
    send_tagged(words);
    check_captured("SCRUB_INTERVAL", values);

    // Read each part of ID
    $display("[%0t] register_halves: ID parts 0 to 3", $realtime);
    words.delete();
    values.delete();
    for (int part = 0; part < 4; part++) begin
      words.push_back(with_tag(top_read(TOP_ID, 2'(part)), 4'(8 + part)));
      values.push_back(done_result(4'(8 + part), part[0] ? ID_VALUE[31:16] : ID_VALUE[15:0]));
    end
    send_tagged(words);
    check_captured("ID", values);

    // Mix reads of every part with packets and writes
    // The model checks these, the reads of SCRATCH and DESC_COUNT among them.
    install_rules(16, 2);
    $display("[%0t] register_halves: reads of every part of every register among packets and writes", $realtime);
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 10;
      repeat (400) begin
        case (planner[p].random.range(0, 9))
          0, 1: planner[p].add(reg_read(4'(planner[p].random.range(0, 1)), 2'(planner[p].random.range(0, 3))));
          2, 3: planner[p].add(top_read(4'(planner[p].random.range(0, 2)), 2'(planner[p].random.range(0, 3))));
          4: planner[p].add(reg_write(REG_EPOCH, planner[p].plan.epoch + 32'h0001_0000 * planner[p].random.range(1, 255) + planner[p].random.range(0, 1000)));
          5: planner[p].add(top_write(TOP_SCRATCH, planner[p].random.next32()));
          default: planner[p].add_packet(60, 50, 12);
        endcase
      end
    end
    send_all_planned();
    drain();
  endtask

  // command_rate: runs of top commands among packets, one word every two cycles

  // Draw a top command: a read of ID, a write of SCRATCH, an erroneous one, or any of them
  function bit [127:0] top_command(int port, int kind);
    acl_random draw;
    int register_number;
    draw = planner[port].random;
    case (kind)
      0: return top_read(TOP_ID, 2'(draw.range(0, 3)));
      1: return top_write(TOP_SCRATCH, draw.next32());
      2: begin
        if (draw.chance(50)) return top_read(4'(draw.range(TOP_DESC_COUNT + 1, 15)), 2'(draw.range(0, 3)));

        // Write any register but SCRATCH, ID among them
        register_number = draw.range(TOP_SCRATCH + 1, 16);
        return top_write(4'(register_number % 16), draw.next32());
      end
      default: begin
        if (draw.chance(25)) return top_read(4'(draw.range(TOP_SCRATCH, TOP_DESC_COUNT)), 2'(draw.range(0, 3)));
        return top_command(port, draw.range(0, 2));
      end
    endcase
  endfunction

  function string command_kind_text(int kind);
    case (kind)
      0: return "TOP_READ of ID";
      1: return "TOP_WRITE of SCRATCH";
      2: return "erroneous top commands";
      default: return "mixed top commands";
    endcase
  endfunction

  // Check that every port took its words one every two cycles
  function void check_word_rate(string what, int words [4]);
    string spans;
    spans = "";
    for (int p = 0; p < 4; p++) begin
      int count;
      count = word_accepts[p].size();
      if (count != words[p]) begin
        fail($sformatf("port %0d: %s: %0d words accepted, expected %0d", p, what, count, words[p]));
        continue;
      end
      spans = {spans, $sformatf(" %0d/%0d", word_accepts[p][count - 1] - word_accepts[p][0], 2 * (count - 1))};
      for (int n = 1; n < count; n++) begin
        if (word_accepts[p][n] - word_accepts[p][n - 1] != 2) begin
          fail($sformatf("port %0d: %s: word %0d taken at edge %0d, %0d cycles after word %0d, where one word every two cycles gives edge %0d",
                         p, what, n, word_accepts[p][n] - word_accepts[p][0], word_accepts[p][n] - word_accepts[p][n - 1], n - 1, 2 * n));
          break;
        end
      end
    end
    $display("[%0t] command_rate: %s: cycles from the first word to the last on ports 0 to 3, taken and expected:%s", $realtime, what, spans);
  endfunction

  task automatic test_command_rate();
    int words [4];
    int runs [$];

    // Send each run from an idle link between packets that match nothing
    $display("[%0t] command_rate: 3 to 7 top commands of each kind after four packets and before eight, from an idle link", $realtime);
    for (int kind = 0; kind < 4; kind++) begin
      for (int count = 3; count <= 7; count++) begin
        for (int p = 0; p < 4; p++) begin
          gap_percent[p] = 0;
          word_accepts[p].delete();
          repeat (4) planner[p].add(planner[p].packet(0, 0, 2));
          repeat (count) planner[p].add(top_command(p, kind));
          repeat (8) planner[p].add(planner[p].packet(0, 0, 2));
          words[p] = 12 + count;
        end
        record_words = 1'b1;
        send_all_planned();
        drain();
        record_words = 1'b0;
        check_word_rate($sformatf("%0d %s", count, command_kind_text(kind)), words);
      end
    end

    // Send every run again in unbroken traffic, among packets that hit
    install_rules(24, 2);
    $display("[%0t] command_rate: every run again in unbroken traffic, among conflict-free packets that hit", $realtime);
    for (int count = 3; count <= 7; count++) for (int kind = 0; kind < 4; kind++) runs.push_back(4 * count + kind);
    for (int p = 0; p < 4; p++) begin
      word_accepts[p].delete();
      words[p] = 0;
      foreach (runs[k]) begin
        int packets;
        packets = planner[p].random.range(2, 6);
        repeat (packets) planner[p].add_packet(60, 50, 2);
        repeat (runs[k] / 4) planner[p].add(top_command(p, runs[k] % 4));
        words[p] += packets + runs[k] / 4;
      end
      repeat (8) planner[p].add_packet(60, 50, 2);
      words[p] += 8;
    end
    record_words = 1'b1;
    send_all_planned();
    drain();
    record_words = 1'b0;
    check_word_rate("unbroken traffic", words);
  endtask

  // lock_traffic: the PLL loses lock under traffic

  // Lose lock under traffic by a divider change or a stretched reference period
  // The PLL drops its lock at the reference edge that first shows the change: the edge at which the divider register takes
  // the new value, or the edge that ends the long period. pll_lock falls three reference edges later, which shows that the
  // lock fell at that edge. The links must close there at once and stay closed until they reopen after the sweep.
  task automatic lock_loss_in_traffic(int divider, real stretch_ns);
    bit [127:0] first_words [4];
    real lost_time;
    reset_probe_words(first_words);
    if (!links_sending()) fail("lock lost with no word waiting on any port");

    // Change the divider within its input delay, or stretch the next reference period
    if (divider > 0) begin
      @(posedge ref_clk);
      #(1.0 + 0.001 * random.range(0, 3000));
      $display("[%0t] lock_traffic: pll_div from %0d to %0d under traffic", $realtime, pll_div, divider);
      start_lock_watch();
      period_check = 1'b0;
      pll_div = 12'(divider);
      @(posedge ref_clk);
    end else begin
      @(negedge ref_clk);
      #(1.0 + 0.001 * random.range(0, 3000));
      $display("[%0t] lock_traffic: the next reference period stretched to %0.3f ns under traffic", $realtime, REF_PERIOD_NS + stretch_ns);
      start_lock_watch();
      period_check = 1'b0;
      ref_stretch_ns = stretch_ns;
      @(posedge ref_clk);
      @(posedge ref_clk);
    end

    // Close the bench's links at the edge that loses the lock
    lost_time = $realtime;
    lock_expected = 1'b0;
    lose_lock(first_words, 1'b0);
    #0.005;
    check_links_closed("the PLL lost lock");

    // Count the sweep from the earliest time the PLL can lock again
    #(16 * REF_PERIOD_NS - 0.005);
    release_cycle = core_cycle;
    core_released = 1'b1;
    wait_lock(30 * REF_PERIOD_NS);
    if (pll_lock !== 1'b1) fail("pll_lock did not return within 46 reference cycles after the loss of lock");
    @(posedge ref_clk);
    #0.01;

    // Check pll_lock at its edges
    // The specification gives the rise after a divider change only, so after a stretched period the rise is only bounded.
    if (divider > 0) check_lock_watch("divider change under traffic", lost_time + 4 * REF_PERIOD_NS, lost_time + 4 * REF_PERIOD_NS, lost_time + 21 * REF_PERIOD_NS, lost_time + 21 * REF_PERIOD_NS);
    else check_lock_watch("stretched reference period", lost_time + 4 * REF_PERIOD_NS, lost_time + 4 * REF_PERIOD_NS, lost_time + 21 * REF_PERIOD_NS, lost_time + 46 * REF_PERIOD_NS);
    lock_expected = 1'b1;
    wait_links_up();
    core_period_ns = REF_PERIOD_NS / real'(pll_div);
    period_check = 1'b1;
  endtask

  task automatic test_lock_traffic();
    int dividers [4];
    dividers = '{12, 14, 12, 14};
    for (int p = 0; p < 4; p++) gap_percent[p] = 0;

    $display("[%0t] lock_traffic: four divider changes under traffic on every port, desc valid held high", $realtime);
    foreach (dividers[k]) begin
      install_rules(16, 2);
      plan_mixed_traffic(200);
      cycles(60 + random.range(0, 40));
      lock_loss_in_traffic(dividers[k], 0.0);
    end

    $display("[%0t] lock_traffic: eight reference periods stretched to 10.5 ns under traffic on every port", $realtime);
    repeat (8) begin
      install_rules(16, 2);
      plan_mixed_traffic(200);
      cycles(60 + random.range(0, 40));
      lock_loss_in_traffic(0, 0.5);
    end

    // Run traffic after the last loss
    install_rules(16, 2);
    plan_mixed_traffic(200);
    drain();
    $display("lock_traffic: %0d losses of lock, %0d words offered at the first core edge after them, %0d words taken before the links reopened, %0d results lost in flight",
             lock_losses, lock_first_offers, reset_words_taken, lost_results);
    if (lock_first_edges != lock_losses) fail($sformatf("%0d first core edges seen after %0d losses of lock", lock_first_edges, lock_losses));
  endtask


  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_port)) trace_port = -1;
    if ($value$plusargs("period_ns=%f", period_ns)) $display("period_ns %0.3f given; the clocks keep their stated periods", period_ns);
    $display("test %s, seed %0d, NUM_BANKS %0d", test_name, seed, NUM_BANKS);

    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    clear_state();
    model = new();
    random = new(seed);
    dma_random = new(seed + 77);
    for (int p = 0; p < 4; p++) planner[p] = new(seed * 16 + p);
    watchdog_ns = 200000.0;

    // Run the DMA bus through the first reset only in the reset test
    if (test_name == "resets") dma_mode = DMA_STREAM;
    start_up();
    if (dma_mode == DMA_IDLE) dma_mode = DMA_GAPS;
    case (test_name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "back_to_back": begin
        test_back_to_back();
        test_command_rate();
      end
      "config": begin
        test_config();
        test_register_halves();
      end
      "epoch": test_epoch();
      "resets": begin
        test_resets();
        test_lock_traffic();
      end
      "back_pressure": test_back_pressure();
      "dma": test_dma();
      "ties": test_ties();
      "scrub": test_scrub();
      "scrub_latency": test_scrub_latency();
      "excess_hold": test_excess_hold();
      "register_halves": test_register_halves();
      "command_rate": test_command_rate();
      "lock_traffic": test_lock_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    finish_run();
  end

endmodule
