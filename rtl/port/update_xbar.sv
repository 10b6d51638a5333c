// Update crossbar with reference buffer

module update_xbar
  import acl_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,
  input  logic                      init_active,
  input  logic [31:0]               scrub_limit,
  // slot from the lookup stage
  input  logic                      slot_valid,
  input  slot_header_t              slot_header,
  input  logic [63:0]               slot_data,
  input  logic [NUM_REFS-1:0][15:0] slot_references,
  input  logic [NUM_REFS-1:0][4:0]  slot_banks,
  input  logic [15:0]               slot_read_data,
  // requests to the banks
  output logic [NUM_BANKS-1:0]      bank_request,
  output logic [1:0]                bank_operation,
  output logic [NUM_BANKS-1:0][7:0] bank_conjunction,
  output logic [NUM_BANKS-1:0][2:0] bank_clause,
  // broadcasts to each group of four banks
  output logic [GROUPS-1:0][31:0]   broadcast_epoch,
  output logic [GROUPS-1:0][63:0]   broadcast_data,
  output logic [GROUPS-1:0][1:0]    broadcast_part,
  output logic                      scrub_tick,
  input  logic [NUM_BANKS-1:0]      bank_overdue,
  // slot completion
  output logic                      end_valid,
  output result_header_t            end_header,
  // ingress flow control
  output logic [NUM_REFS-1:0]       excess_flags,
  output logic                      bubble
);

  // The buffer holds every slot that the ingress lets in while the head
  // works through an earlier one; the ingress credit keeps it from filling.
  localparam int BUFFER_DEPTH = 4;

  // Each group of four banks faces one bank channel and gets its own copy
  // of the broadcasts.
  localparam int GROUPS = NUM_BANKS / 4;

  typedef logic [NUM_REFS-1:0][15:0] references_t;

  // A slot as it waits; a bank command's conjunction has moved into
  // reference 0.
  typedef struct packed {
    result_header_t result;
    logic           bank_command;
    logic [1:0]     operation;
    logic [1:0]     part;
    logic [31:0]    epoch;
  } queued_header_t;

  // A buffered slot keeps clause and conjunction of every reference, the
  // rest of references 8 to 11 for command data, each bank number as two
  // one-hot halves, and which references owe a bank and come first there.
  typedef struct packed {
    queued_header_t               header;
    logic [NUM_REFS-1:0][10:0]    links;
    logic [3:0][4:0]              tail_high;
    logic [NUM_REFS-1:0][3:0]     bank_high;
    logic [NUM_REFS-1:0][3:0]     bank_low;
    logic [NUM_REFS-1:0]          live;
    logic [NUM_REFS-1:0]          first;
  } entry_t;

  logic                              unit_reset;
  logic [BUFFER_DEPTH-1:0]           entry_clk;
  logic                              head_clk;
  logic                              epoch_load;
  logic                              data_load;
  logic [GROUPS-1:0]                 epoch_clk;
  logic [GROUPS-1:0]                 data_clk;
  queued_header_t                    lookup_header;
  references_t                       lookup_references;
  logic [NUM_REFS-1:0]               packet_live;
  logic [NUM_REFS-1:0]               lookup_live;
  logic [NUM_REFS-1:0]               lookup_first;
  logic [NUM_REFS-1:0][NUM_REFS-1:0] same_bank;
  logic [NUM_REFS-1:0]               beyond_second;
  entry_t                            lookup_entry;
  entry_t                            buffer [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0]           write_select;
  logic [BUFFER_DEPTH-1:0]           read_select;
  logic [BUFFER_DEPTH-1:0]           flag_select;
  logic [2:0]                        buffer_count;
  entry_t                            front;
  logic [NUM_REFS-1:0]               front_live;
  logic [NUM_REFS-1:0]               front_first;
  logic [NUM_REFS-1:0][NUM_REFS-1:0] front_same;
  logic                              front_last;
  logic                              head_valid;
  queued_header_t                    head_header;
  logic [NUM_REFS-1:0][10:0]         head_links;
  logic [63:0]                       head_data;
  logic [NUM_REFS-1:0][3:0]          head_bank_high;
  logic [NUM_REFS-1:0][3:0]          head_bank_low;
  logic [NUM_REFS-1:0][NUM_REFS-1:0] head_same;
  logic [NUM_REFS-1:0]               head_pending;
  logic [NUM_REFS-1:0]               head_due;
  logic [NUM_REFS-1:0]               head_send;
  logic                              head_last;
  logic [NUM_REFS-1:0]               after;
  logic [NUM_REFS-1:0]               due_next;
  logic                              last_next;
  logic                              active;
  logic                              head_done;
  logic                              head_free;
  logic                              take;
  logic [63:0]                       front_data;
  logic                              packet_end;
  logic [31:0]                       packet_count;
  logic                              interval_reached;

  // Check a bank number against the size
  function automatic logic bank_exists(input logic [3:0] bank);
    return {1'b0, bank} < 5'(NUM_BANKS);
  endfunction

  // Register the reset beside this unit
  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  // Build the slot record
  // A command carries its conjunction in reference 0 and its write data in
  // references 8 to 11.
  always_comb begin
    lookup_header.result = slot_header.result;
    lookup_header.result.result_data = slot_header.result.result_data | slot_read_data;
    lookup_header.bank_command = slot_header.bank_command;
    lookup_header.operation = slot_header.operation;
    lookup_header.part = slot_header.part;
    lookup_header.epoch = slot_header.epoch;
    lookup_references = slot_references;
    if (!slot_header.result.packet) begin
      lookup_references = '0;
      lookup_references[0] = {4'd0, slot_header.conjunction};
      lookup_references[11:8] = slot_data;
    end
  end

  // Mark the references that owe a bank
  // The bank compares run on the lookup's copy of valid and bank, and the
  // choice between packet and command comes last.
  always_comb begin
    for (int i = 0; i < NUM_REFS; i++) begin
      packet_live[i] = slot_banks[i][4] && bank_exists(slot_banks[i][3:0]);
    end
  end

  // Flag each reference that has two earlier ones in its bank
  always_comb begin
    for (int i = 0; i < NUM_REFS; i++) begin
      for (int k = 0; k < NUM_REFS; k++) begin
        same_bank[i][k] = k < i && packet_live[i] && packet_live[k] && slot_banks[i][3:0] == slot_banks[k][3:0];
      end
    end
    for (int i = 0; i < NUM_REFS; i++) begin
      logic seen_one;
      logic seen_two;
      seen_one = 1'b0;
      seen_two = 1'b0;
      for (int k = 0; k < NUM_REFS; k++) begin
        seen_two = seen_two || (seen_one && same_bank[i][k]);
        seen_one = seen_one || same_bank[i][k];
      end
      beyond_second[i] = seen_two;
    end
  end

  // Choose the flags of a packet or a command
  // A command to a bank travels alone as reference 0 of its slot.
  always_comb begin
    if (slot_header.result.packet) begin
      lookup_live = packet_live;
      for (int i = 0; i < NUM_REFS; i++) begin
        lookup_first[i] = packet_live[i] && !(|same_bank[i]);
      end
    end else begin
      lookup_live = '0;
      lookup_live[0] = slot_header.bank_command && bank_exists(slot_header.conjunction[11:8]);
      lookup_first = lookup_live;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      excess_flags <= '0;
    end else if (slot_valid && slot_header.result.packet) begin
      excess_flags <= beyond_second;
    end else begin
      excess_flags <= '0;
    end
  end

  // Prepare the buffer entry
  always_comb begin
    lookup_entry.header = lookup_header;
    for (int i = 0; i < NUM_REFS; i++) begin
      lookup_entry.links[i] = {lookup_references[i][14:12], lookup_references[i][7:0]};
      lookup_entry.bank_high[i] = 4'd1 << lookup_references[i][11:10];
      lookup_entry.bank_low[i] = 4'd1 << lookup_references[i][9:8];
    end
    for (int j = 0; j < 4; j++) begin
      lookup_entry.tail_high[j] = {lookup_references[8+j][15], lookup_references[8+j][11:8]};
    end
    lookup_entry.live = lookup_live;
    lookup_entry.first = lookup_first;
  end

  // Reference buffer
  // Every slot passes through the buffer, so its write needs no decision
  // of the head. The head's flags are read through their own copy of the
  // read pointer, away from the load of the slot record.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      write_select <= BUFFER_DEPTH'(1);
      read_select <= BUFFER_DEPTH'(1);
      flag_select <= BUFFER_DEPTH'(1);
      buffer_count <= '0;
    end else begin
      if (slot_valid) begin
        write_select <= {write_select[BUFFER_DEPTH-2:0], write_select[BUFFER_DEPTH-1]};
      end
      if (take) begin
        read_select <= {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]};
        flag_select <= {flag_select[BUFFER_DEPTH-2:0], flag_select[BUFFER_DEPTH-1]};
      end
      buffer_count <= buffer_count + 3'(slot_valid) - 3'(take);
    end
  end

  // Clock each entry only when a slot is written into it
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : gen_entry
    entry_t stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (slot_valid && write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= lookup_entry;
    end

    assign buffer[e] = stored;
  end

  // Read the oldest entry
  always_comb begin
    front = '0;
    front_live = '0;
    front_first = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      front = front | ({$bits(entry_t){read_select[e]}} & buffer[e]);
      front_live = front_live | ({NUM_REFS{flag_select[e]}} & buffer[e].live);
      front_first = front_first | ({NUM_REFS{flag_select[e]}} & buffer[e].first);
    end
  end

  // Pair the references of one bank, and see whether one cycle serves all
  always_comb begin
    for (int i = 0; i < NUM_REFS; i++) begin
      for (int k = 0; k < NUM_REFS; k++) begin
        front_same[i][k] = k < i && front.live[i] && front.live[k] && (|(front.bank_high[i] & front.bank_high[k])) && (|(front.bank_low[i] & front.bank_low[k]));
      end
    end
    front_last = !(|(front_live & ~front_first));
  end

  // Rebuild the command data from references 8 to 11
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      front_data[16*j +: 16] = {front.tail_high[j][4], front.links[8+j][10:8], front.tail_high[j][3:0], front.links[8+j][7:0]};
    end
  end

  // Head slot
  // Each cycle the head sends every due reference to its bank, at most one
  // a bank. An overdue scrub visit takes the cycle instead.
  assign active = head_valid && !bubble;
  assign head_done = active && head_last;
  assign head_free = !head_valid || head_done;
  assign take = head_free && buffer_count != 3'd0;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= take || (head_valid && !head_done);
    end
  end

  // Clock the head's slot record only when a slot is taken
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_header <= front.header;
    head_links <= front.links;
    head_data <= front_data;
    head_bank_high <= front.bank_high;
    head_bank_low <= front.bank_low;
    head_same <= front_same;
  end

  // Find the references due in the next cycle
  // A reference is due once no earlier one of its bank is still waiting.
  // The request trees read their own copy of the due flags.
  always_comb begin
    after = head_pending & ~head_due;
    for (int i = 0; i < NUM_REFS; i++) begin
      logic waiting;
      waiting = 1'b0;
      for (int k = 0; k < NUM_REFS; k++) begin
        waiting = waiting || (after[k] && head_same[i][k]);
      end
      due_next[i] = after[i] && !waiting;
    end
    last_next = !(|(after & ~due_next));
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head_pending <= front_live;
      head_due <= front_first;
      head_send <= front_first;
      head_last <= front_last;
    end else if (active) begin
      head_pending <= after;
      head_due <= due_next;
      head_send <= due_next;
      head_last <= last_next;
    end
  end

  // Pass each due reference to its bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic any;
      any = 1'b0;
      bank_conjunction[b] = '0;
      bank_clause[b] = '0;
      for (int i = 0; i < NUM_REFS; i++) begin
        logic selected;
        selected = head_send[i] && head_bank_high[i][b/4] && head_bank_low[i][b%4];
        any = any || selected;
        bank_conjunction[b] = bank_conjunction[b] | ({8{selected}} & head_links[i][7:0]);
        bank_clause[b] = bank_clause[b] | ({3{selected}} & head_links[i][10:8]);
      end
      bank_request[b] = active && any;
    end
  end

  assign bank_operation = head_header.operation;

  // Insert one empty cycle for overdue scrub visits
  // The visits clear their flags at the end of that cycle, so the next
  // cycle must not see the old flags as a new request.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      bubble <= 1'b0;
    end else begin
      bubble <= |bank_overdue && !bubble;
    end
  end

  // Count packets between scrub visits
  assign packet_end = end_valid && end_header.packet;
  assign interval_reached = packet_count >= scrub_limit;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      packet_count <= '0;
      scrub_tick <= 1'b0;
    end else begin
      scrub_tick <= packet_end && interval_reached;
      if (packet_end) begin
        if (interval_reached) begin
          packet_count <= '0;
        end else begin
          packet_count <= packet_count + 32'd1;
        end
      end
    end
  end

  // Broadcast the head's epoch, command data and part
  // Every group of banks has its own registers, loaded at the edge that
  // issues the head's requests, so no register drives all banks. Scrub
  // visits judge tag age against the newest packet in the banks.
  assign epoch_load = head_valid && head_header.result.packet;
  assign data_load = init_active || (head_valid && head_header.bank_command);

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic [31:0] epoch_copy;
    logic [63:0] data_copy;

    clock_gate u_epoch_gate (
      .clk         (clk),
      .enable      (epoch_load),
      .test_enable (scan_en),
      .gated_clk   (epoch_clk[g])
    );

    always_ff @(posedge epoch_clk[g]) begin
      epoch_copy <= head_header.epoch;
    end

    assign broadcast_epoch[g] = epoch_copy;

    // Send zeros during the sweep
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load),
      .test_enable (scan_en),
      .gated_clk   (data_clk[g])
    );

    always_ff @(posedge data_clk[g]) begin
      if (init_active) begin
        data_copy <= '0;
      end else begin
        data_copy <= head_data;
      end
    end

    assign broadcast_data[g] = data_copy;

    always_ff @(posedge clk) begin
      broadcast_part[g] <= head_header.part;
    end
  end

  // Report the finished slot
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= head_done;
    end
  end

  always_ff @(posedge clk) begin
    if (head_done) begin
      end_header <= head_header.result;
    end
  end

endmodule
