// Classifier partition

module acl_port
  import acl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,
  output logic         res_valid,
  output logic [31:0]  res_data,
  input  logic         res_ready,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                             core_reset;
  logic                             packet_start;
  logic                             register_write;
  logic                             register_select;
  logic [31:0]                      register_data;
  logic [31:0]                      epoch;
  logic [31:0]                      scrub_interval;
  logic [31:0]                      scrub_limit;
  logic                             init_active;
  logic [7:0]                       init_index;
  logic                             packet_valid;
  logic [NUM_FIELDS-1:0][31:0]      field_key;
  logic                             table_valid;
  logic                             table_write;
  logic                             table_way;
  logic [2:0]                       table_field;
  logic [7:0]                       table_index;
  logic [63:0]                      table_data;
  logic                             request_valid;
  logic [1:0]                       read_part;
  logic                             slot_valid;
  slot_header_t                     slot_header;
  logic [63:0]                      slot_data;
  logic [NUM_REFS-1:0][15:0]        slot_references;
  logic [NUM_REFS-1:0][4:0]         slot_banks;
  logic [NUM_FIELDS-1:0][15:0]      field_read_data;
  logic [15:0]                      slot_read_data;
  logic [NUM_REFS-1:0]              excess_flags;
  logic                             bubble;
  logic                             end_valid;
  result_header_t                   end_header;
  logic                             result_taken;
  logic [NUM_BANKS-1:0]             bank_request;
  logic [1:0]                       bank_operation;
  logic [NUM_BANKS-1:0][7:0]        bank_conjunction;
  logic [NUM_BANKS-1:0][2:0]        bank_clause;
  logic [NUM_BANKS/4-1:0][31:0]     broadcast_epoch;
  logic [NUM_BANKS/4-1:0][63:0]     broadcast_data;
  logic [NUM_BANKS/4-1:0][1:0]      broadcast_part;
  logic                             scrub_tick;
  logic [NUM_BANKS-1:0]             bank_overdue;
  logic [NUM_BANKS-1:0]             candidate_valid;
  logic [NUM_BANKS-1:0][7:0]        candidate_priority;
  logic [NUM_BANKS-1:0][7:0]        candidate_conjunction;
  logic [NUM_BANKS-1:0][15:0]       candidate_rule;
  logic                             final_valid;
  result_header_t                   final_header;
  logic [NUM_BANKS-1:0]             best_valid;
  logic [NUM_BANKS-1:0][7:0]        best_priority;
  logic [NUM_BANKS-1:0][15:0]       best_rule;
  logic                             result_valid;
  result_header_t                   result_header;
  logic                             hit;
  logic [7:0]                       hit_priority;
  logic [15:0]                      hit_rule;

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  port_control u_control (
    .clk             (clk),
    .rst             (rst),
    .core_reset      (core_reset),
    .packet_start    (packet_start),
    .register_write  (register_write),
    .register_select (register_select),
    .register_data   (register_data),
    .epoch           (epoch),
    .scrub_interval  (scrub_interval),
    .scrub_limit     (scrub_limit),
    .init_active     (init_active),
    .init_index      (init_index)
  );

  port_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .init_active     (init_active),
    .epoch           (epoch),
    .scrub_interval  (scrub_interval),
    .packet_start    (packet_start),
    .register_write  (register_write),
    .register_select (register_select),
    .register_data   (register_data),
    .packet_valid    (packet_valid),
    .field_key       (field_key),
    .table_valid     (table_valid),
    .table_write     (table_write),
    .table_way       (table_way),
    .table_field     (table_field),
    .table_index     (table_index),
    .table_data      (table_data),
    .request_valid   (request_valid),
    .read_part       (read_part),
    .slot_valid      (slot_valid),
    .slot_header     (slot_header),
    .slot_data       (slot_data),
    .excess_flags    (excess_flags),
    .bubble          (bubble),
    .slot_done       (end_valid),
    .result_taken    (result_taken)
  );

  // Field tables
  for (genvar f = 0; f < NUM_FIELDS; f++) begin : gen_field
    field_lookup #(
      .FIELD (f)
    ) u_lookup (
      .clk            (clk),
      .core_reset     (core_reset),
      .scan_en        (scan_en),
      .init_active    (init_active),
      .init_index     (init_index),
      .packet_valid   (packet_valid),
      .key            (field_key[f]),
      .table_valid    (table_valid),
      .table_write    (table_write),
      .table_way      (table_way),
      .table_field    (table_field),
      .table_index    (table_index),
      .table_data     (table_data),
      .request_valid  (request_valid),
      .read_part      (read_part),
      .reference      (slot_references[2*f +: 2]),
      .reference_bank (slot_banks[2*f +: 2]),
      .read_data      (field_read_data[f])
    );
  end

  // Merge the read data of the one field that was read
  always_comb begin
    slot_read_data = '0;
    for (int f = 0; f < NUM_FIELDS; f++) begin
      slot_read_data = slot_read_data | field_read_data[f];
    end
  end

  update_xbar u_xbar (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .init_active          (init_active),
    .scrub_limit          (scrub_limit),
    .slot_valid           (slot_valid),
    .slot_header          (slot_header),
    .slot_data            (slot_data),
    .slot_references      (slot_references),
    .slot_banks           (slot_banks),
    .slot_read_data       (slot_read_data),
    .bank_request         (bank_request),
    .bank_operation       (bank_operation),
    .bank_conjunction     (bank_conjunction),
    .bank_clause          (bank_clause),
    .broadcast_epoch      (broadcast_epoch),
    .broadcast_data       (broadcast_data),
    .broadcast_part       (broadcast_part),
    .scrub_tick           (scrub_tick),
    .bank_overdue         (bank_overdue),
    .end_valid            (end_valid),
    .end_header           (end_header),
    .excess_flags         (excess_flags),
    .bubble               (bubble)
  );

  // Accumulator banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    accum_bank u_bank (
      .clk                   (clk),
      .core_reset            (core_reset),
      .scan_en               (scan_en),
      .init_active           (init_active),
      .init_index            (init_index),
      .request               (bank_request[b]),
      .operation             (bank_operation),
      .conjunction           (bank_conjunction[b]),
      .clause                (bank_clause[b]),
      .broadcast_epoch       (broadcast_epoch[b/4]),
      .broadcast_data        (broadcast_data[b/4]),
      .broadcast_part        (broadcast_part[b/4]),
      .scrub_tick            (scrub_tick),
      .overdue               (bank_overdue[b]),
      .candidate_valid       (candidate_valid[b]),
      .candidate_priority    (candidate_priority[b]),
      .candidate_conjunction (candidate_conjunction[b]),
      .candidate_rule        (candidate_rule[b])
    );
  end

  packet_tracker u_tracker (
    .clk                   (clk),
    .core_reset            (core_reset),
    .end_valid             (end_valid),
    .end_header            (end_header),
    .candidate_valid       (candidate_valid),
    .candidate_priority    (candidate_priority),
    .candidate_conjunction (candidate_conjunction),
    .candidate_rule        (candidate_rule),
    .final_valid           (final_valid),
    .final_header          (final_header),
    .best_valid            (best_valid),
    .best_priority         (best_priority),
    .best_rule             (best_rule)
  );

  prio_select u_select (
    .clk           (clk),
    .core_reset    (core_reset),
    .final_valid   (final_valid),
    .final_header  (final_header),
    .best_valid    (best_valid),
    .best_priority (best_priority),
    .best_rule     (best_rule),
    .result_valid  (result_valid),
    .result_header (result_header),
    .hit           (hit),
    .hit_priority  (hit_priority),
    .hit_rule      (hit_rule)
  );

  port_egress u_egress (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_header (result_header),
    .hit           (hit),
    .hit_priority  (hit_priority),
    .hit_rule      (hit_rule),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .result_taken  (result_taken)
  );

endmodule
