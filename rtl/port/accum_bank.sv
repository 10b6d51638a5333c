// Accumulator bank

module accum_bank
  import acl_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        init_active,
  input  logic [7:0]  init_index,
  // crossbar request
  input  logic        request,
  input  logic [1:0]  operation,
  input  logic [7:0]  conjunction,
  input  logic [2:0]  clause,
  // broadcasts
  input  logic [31:0] broadcast_epoch,
  input  logic [63:0] broadcast_data,
  input  logic [1:0]  broadcast_part,
  input  logic        scrub_tick,
  output logic        overdue,
  // candidate or read data
  output logic        candidate_valid,
  output logic [7:0]  candidate_priority,
  output logic [7:0]  candidate_conjunction,
  output logic [15:0] candidate_rule
);

  localparam logic [2:0] ISSUE_NONE = 3'd0;
  localparam logic [2:0] ISSUE_UPDATE = 3'd1;
  localparam logic [2:0] ISSUE_ATTR_WRITE = 3'd2;
  localparam logic [2:0] ISSUE_ATTR_READ = 3'd3;
  localparam logic [2:0] ISSUE_ACC_READ = 3'd4;
  localparam logic [2:0] ISSUE_SCRUB = 3'd5;
  localparam logic [2:0] ISSUE_INIT = 3'd6;

  logic        unit_reset;
  logic        scrub_pending;
  logic [5:0]  scrub_pointer;
  logic        issue_scrub;
  logic [2:0]  issue_kind_next;
  logic [7:0]  issue_conjunction_next;
  logic [2:0]  issue_kind;
  logic [7:0]  issue_conjunction;
  logic [2:0]  issue_clause;
  logic        attr_enable;
  logic        attr_write;
  logic [63:0] attr_read_data;
  logic        acc_read_enable;
  logic        acc_write_clock_enable;
  logic        attr_clk;
  logic        acc_read_clk;
  logic        acc_write_clk;
  logic [63:0] acc_read_data;
  logic [2:0]  merge_kind;
  logic [7:0]  merge_conjunction;
  logic [2:0]  merge_clause;
  logic [31:0] merge_epoch;
  logic [1:0]  merge_part;
  logic        forward;
  logic        forward_tag_match;
  logic        forward_stale;
  logic [63:0] last_write_data;
  logic        epoch_behind;
  logic        written_match;
  logic        written_stale;
  logic [63:0] word;
  logic        tag_match;
  logic        stale;
  logic [31:0] live_bits;
  logic [31:0] clause_bit;
  logic [31:0] updated_bits;
  logic        write_enable;
  logic [63:0] write_data;
  logic [31:0] attr_entry;
  logic [7:0]  clause_mask;
  logic [7:0]  word_byte;
  logic [7:0]  clause_byte;
  logic        covered_live;
  logic        covered_empty;
  logic        covered;
  logic        candidate_valid_next;
  logic [7:0]  candidate_priority_next;
  logic [15:0] candidate_rule_next;

  // Register the reset beside this bank
  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  // Schedule scrub visits
  // A visit falls due at each tick and waits for a cycle without a request.
  // A visit still waiting at the next tick is overdue, and the crossbar then
  // leaves a cycle free for it.
  assign issue_scrub = !init_active && !request && scrub_pending;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      scrub_pending <= 1'b0;
      overdue <= 1'b0;
      scrub_pointer <= '0;
    end else begin
      scrub_pending <= scrub_tick || (scrub_pending && !issue_scrub);
      overdue <= (overdue || (scrub_tick && scrub_pending)) && !issue_scrub;
      if (issue_scrub) begin
        scrub_pointer <= scrub_pointer + 6'd1;
      end
    end
  end

  // Choose the operation of the next cycle
  always_comb begin
    if (init_active) begin
      issue_kind_next = ISSUE_INIT;
      issue_conjunction_next = init_index;
    end else if (request) begin
      issue_kind_next = {1'b0, operation} + 3'd1;
      issue_conjunction_next = conjunction;
    end else if (scrub_pending) begin
      issue_kind_next = ISSUE_SCRUB;
      issue_conjunction_next = {scrub_pointer, 2'd0};
    end else begin
      issue_kind_next = ISSUE_NONE;
      issue_conjunction_next = conjunction;
    end
  end

  // Stage 1: issue
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      issue_kind <= ISSUE_NONE;
    end else begin
      issue_kind <= issue_kind_next;
    end
  end

  always_ff @(posedge clk) begin
    issue_conjunction <= issue_conjunction_next;
    issue_clause <= clause;
  end

  // Attribute table
  assign attr_enable = issue_kind == ISSUE_UPDATE || issue_kind == ISSUE_ATTR_WRITE || issue_kind == ISSUE_ATTR_READ || issue_kind == ISSUE_INIT;
  assign attr_write = issue_kind == ISSUE_ATTR_WRITE || issue_kind == ISSUE_INIT;

  // Clock the attribute table only in the cycles it is accessed
  // The enable decodes the issue register, which holds the operation of
  // the edge that ends this cycle; the crossbar's grant reaches only that
  // register, never the gate. In shift the gate passes the clock.
  clock_gate u_attribute_gate (
    .clk         (clk),
    .enable      (attr_enable),
    .test_enable (scan_en),
    .gated_clk   (attr_clk)
  );

  sram_128x64 u_attribute (
    .clk        (attr_clk),
    .enable     (attr_enable),
    .write      (attr_write),
    .address    (issue_conjunction[7:1]),
    .write_data (broadcast_data),
    .read_data  (attr_read_data)
  );

  // Accumulator
  assign acc_read_enable = issue_kind == ISSUE_UPDATE || issue_kind == ISSUE_ACC_READ || issue_kind == ISSUE_SCRUB;

  // Clock the accumulator's read and write ports apart
  // The read clock runs in the issue cycles of updates, accumulator reads
  // and scrub visits, from the issue register. The write clock runs in the
  // merge cycles of updates, scrub visits and the initialization sweep,
  // from the merge register: a scrub visit clocks the write port whether
  // or not its word is stale, since staleness comes from the read data, a
  // path that the gate must not lengthen. The write enable still decides
  // the write, so the forwarding of the previous write is unchanged.
  assign acc_write_clock_enable = merge_kind == ISSUE_UPDATE || merge_kind == ISSUE_SCRUB || merge_kind == ISSUE_INIT;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (acc_read_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (acc_write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_write_clk)
  );

  regfile_64x64 u_accumulator (
    .read_clk      (acc_read_clk),
    .write_clk     (acc_write_clk),
    .read_enable   (acc_read_enable),
    .read_address  (issue_conjunction[7:2]),
    .read_data     (acc_read_data),
    .write_enable  (write_enable),
    .write_address (merge_conjunction[7:2]),
    .write_data    (write_data)
  );

  // Stage 2: merge
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      merge_kind <= ISSUE_NONE;
    end else begin
      merge_kind <= issue_kind;
    end
  end

  always_ff @(posedge clk) begin
    merge_conjunction <= issue_conjunction;
    merge_clause <= issue_clause;
    merge_epoch <= broadcast_epoch;
    merge_part <= broadcast_part;
  end

  // Forward the previous write
  // The register file returns the old word when it reads the word that is
  // written at the same edge. The tag of the forwarded word is compared
  // with the next epoch a cycle early, so that only the read data goes
  // through the compare in the merge cycle.
  // The written tag is the merge epoch, with its top bit flipped by a scrub,
  // or zero, so the compares start from the merge epoch and the operation
  // only picks their result. Flipping the top bit of a tag flips the top
  // bit of its distance.
  assign epoch_behind = 32'(broadcast_epoch - merge_epoch) >= 32'h8000_0000;

  always_comb begin
    case (merge_kind)
      ISSUE_UPDATE: begin
        written_match = broadcast_epoch == merge_epoch;
        written_stale = epoch_behind;
      end
      ISSUE_SCRUB: begin
        written_match = broadcast_epoch == (merge_epoch ^ 32'h8000_0000);
        written_stale = !epoch_behind;
      end
      default: begin
        written_match = broadcast_epoch == 32'd0;
        written_stale = broadcast_epoch[31];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      forward <= 1'b0;
    end else begin
      forward <= write_enable && issue_conjunction[7:2] == merge_conjunction[7:2];
    end
  end

  always_ff @(posedge clk) begin
    last_write_data <= write_data;
    forward_tag_match <= written_match;
    forward_stale <= written_stale;
  end

  assign word = forward ? last_write_data : acc_read_data;

  // Clear bitmaps of an earlier epoch
  assign tag_match = forward ? forward_tag_match : acc_read_data[63:32] == merge_epoch;

  // Find words 2^31 or more packets old
  assign stale = forward ? forward_stale : 32'(merge_epoch - acc_read_data[63:32]) >= 32'h8000_0000;

  // Set the clause bit
  assign clause_bit = 32'd1 << {merge_conjunction[1:0], merge_clause};
  assign live_bits = tag_match ? word[31:0] : 32'd0;
  assign updated_bits = live_bits | clause_bit;

  // Write back
  always_comb begin
    case (merge_kind)
      ISSUE_UPDATE: begin
        write_enable = 1'b1;
        write_data = {merge_epoch, updated_bits};
      end
      ISSUE_SCRUB: begin
        write_enable = stale;
        write_data = {merge_epoch ^ 32'h8000_0000, 32'd0};
      end
      ISSUE_INIT: begin
        write_enable = 1'b1;
        write_data = '0;
      end
      default: begin
        write_enable = 1'b0;
        write_data = '0;
      end
    endcase
  end

  // Compare the bitmap with the clause mask
  // Both outcomes of the tag compare are prepared, and the compare picks one.
  assign attr_entry = merge_conjunction[0] ? attr_read_data[63:32] : attr_read_data[31:0];
  assign clause_mask = attr_entry[31:24];
  assign word_byte = word[8*merge_conjunction[1:0] +: 8];
  assign clause_byte = 8'd1 << merge_clause;
  assign covered_live = clause_mask != 8'd0 && (clause_mask & ~(word_byte | clause_byte)) == 8'd0;
  assign covered_empty = clause_mask != 8'd0 && (clause_mask & ~clause_byte) == 8'd0;
  assign covered = tag_match ? covered_live : covered_empty;

  always_comb begin
    case (merge_kind)
      ISSUE_UPDATE: begin
        candidate_valid_next = covered;
        candidate_priority_next = attr_entry[23:16];
        candidate_rule_next = attr_entry[15:0];
      end
      ISSUE_ATTR_READ: begin
        candidate_valid_next = 1'b1;
        candidate_priority_next = '0;
        candidate_rule_next = attr_read_data[16*merge_part +: 16];
      end
      ISSUE_ACC_READ: begin
        candidate_valid_next = 1'b1;
        candidate_priority_next = '0;
        candidate_rule_next = word[16*merge_part +: 16];
      end
      default: begin
        candidate_valid_next = 1'b0;
        candidate_priority_next = '0;
        candidate_rule_next = '0;
      end
    endcase
  end

  // Stage 3: candidate
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= candidate_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    candidate_priority <= candidate_priority_next;
    candidate_conjunction <= merge_conjunction;
    candidate_rule <= candidate_rule_next;
  end

endmodule
