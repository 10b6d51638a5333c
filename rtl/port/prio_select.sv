// Priority selection over the banks

module prio_select
  import acl_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset,
  // best candidate of each bank
  input  logic                       final_valid,
  input  result_header_t             final_header,
  input  logic [NUM_BANKS-1:0]       best_valid,
  input  logic [NUM_BANKS-1:0][7:0]  best_priority,
  input  logic [NUM_BANKS-1:0][15:0] best_rule,
  // selected candidate
  output logic                       result_valid,
  output result_header_t             result_header,
  output logic                       hit,
  output logic [7:0]                 hit_priority,
  output logic [15:0]                hit_rule
);

  localparam int GROUPS = NUM_BANKS / 4;

  logic                    unit_reset;
  logic [GROUPS-1:0]       group_valid_next;
  logic [GROUPS-1:0][7:0]  group_priority_next;
  logic [GROUPS-1:0][15:0] group_rule_next;
  logic [GROUPS-1:0]       group_valid;
  logic [GROUPS-1:0][7:0]  group_priority;
  logic [GROUPS-1:0][15:0] group_rule;
  logic [GROUPS-1:0]       group_winner;

  // Pick the winner among four, the lower number on equal priority
  // Every pair is compared at once, so the depth does not grow with a chain.
  function automatic logic [3:0] winner_of_four(input logic [3:0] valid, input logic [3:0][7:0] priorities);
    logic [3:0][3:0] beats;
    logic [3:0] winner;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          beats[j][i] = valid[j] && (!valid[i] || priorities[j] > priorities[i]);
        end else begin
          beats[j][i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      winner[i] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (k < i) begin
          winner[i] = winner[i] && beats[i][k];
        end else if (k > i) begin
          winner[i] = winner[i] && !beats[k][i];
        end
      end
    end
    return winner;
  endfunction

  // Register the reset beside this unit
  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  // Stage 1: best of each group of four banks
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [3:0] winner;
      winner = winner_of_four(best_valid[4*g +: 4], best_priority[4*g +: 4]);
      group_valid_next[g] = |best_valid[4*g +: 4];
      group_priority_next[g] = '0;
      group_rule_next[g] = '0;
      for (int i = 0; i < 4; i++) begin
        group_priority_next[g] = group_priority_next[g] | ({8{winner[i]}} & best_priority[4*g+i]);
        group_rule_next[g] = group_rule_next[g] | ({16{winner[i]}} & best_rule[4*g+i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_header <= final_header;
    group_valid <= group_valid_next;
    group_priority <= group_priority_next;
    group_rule <= group_rule_next;
  end

  // Stage 2: best of the groups
  always_comb begin
    logic [3:0] valid;
    logic [3:0][7:0] priorities;
    logic [3:0] winner;
    valid = '0;
    priorities = '0;
    for (int g = 0; g < GROUPS; g++) begin
      valid[g] = group_valid[g];
      priorities[g] = group_priority[g];
    end
    winner = winner_of_four(valid, priorities);
    for (int g = 0; g < GROUPS; g++) begin
      group_winner[g] = winner[g];
    end
  end

  always_comb begin
    hit = |group_valid;
    hit_priority = '0;
    hit_rule = '0;
    for (int g = 0; g < GROUPS; g++) begin
      hit_priority = hit_priority | ({8{group_winner[g]}} & group_priority[g]);
      hit_rule = hit_rule | ({16{group_winner[g]}} & group_rule[g]);
    end
  end

endmodule
