// Per-packet candidate tracking

module packet_tracker
  import acl_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset,
  // finished slots from the crossbar
  input  logic                       end_valid,
  input  result_header_t             end_header,
  // candidates from the banks
  input  logic [NUM_BANKS-1:0]       candidate_valid,
  input  logic [NUM_BANKS-1:0][7:0]  candidate_priority,
  input  logic [NUM_BANKS-1:0][7:0]  candidate_conjunction,
  input  logic [NUM_BANKS-1:0][15:0] candidate_rule,
  // best candidate of each bank for the finished slot
  output logic                       final_valid,
  output result_header_t             final_header,
  output logic [NUM_BANKS-1:0]       best_valid,
  output logic [NUM_BANKS-1:0][7:0]  best_priority,
  output logic [NUM_BANKS-1:0][15:0] best_rule
);

  logic                            unit_reset;
  logic [NUM_BANKS-1:0]            held_valid;
  logic [NUM_BANKS-1:0][7:0]       held_priority;
  logic                            issue_end;
  result_header_t                  issue_header;
  logic                            merge_end;
  result_header_t                  merge_header;
  logic [NUM_BANKS-1:0][7:0]       best_conjunction;
  logic [NUM_BANKS-1:0]            better;

  // Register the reset beside this unit
  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  // Delay the slot end to meet its last candidates
  // Banks issue at the end edge, merge a cycle later and hold the candidate
  // a cycle after that.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      issue_end <= 1'b0;
      merge_end <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      issue_end <= end_valid;
      merge_end <= issue_end;
      final_valid <= merge_end;
    end
  end

  always_ff @(posedge clk) begin
    issue_header <= end_header;
    merge_header <= issue_header;
    final_header <= merge_header;
  end

  // Prefer the higher priority, then the lower conjunction ID
  // Priority and inverted conjunction ID form one key, so that a single
  // compare ranks them.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      better[b] = candidate_valid[b] && (!held_valid[b] || {candidate_priority[b], ~candidate_conjunction[b]} > {held_priority[b], ~best_conjunction[b]});
    end
  end

  // Keep each bank's best until its slot has been reported
  // The compare reads the held copy and the selection the best copy, which
  // are loaded alike, so neither drives the other's wires.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      held_valid <= '0;
      best_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (final_valid) begin
          held_valid[b] <= candidate_valid[b];
          best_valid[b] <= candidate_valid[b];
        end else if (better[b]) begin
          held_valid[b] <= 1'b1;
          best_valid[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (final_valid || better[b]) begin
        held_priority[b] <= candidate_priority[b];
        best_priority[b] <= candidate_priority[b];
        best_conjunction[b] <= candidate_conjunction[b];
        best_rule[b] <= candidate_rule[b];
      end
    end
  end

endmodule
