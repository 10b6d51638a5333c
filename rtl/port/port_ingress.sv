// Descriptor ingress

module port_ingress
  import acl_pkg::*;
#(
  parameter int SLOT_LIMIT = 5,
  parameter int RESULT_LIMIT = 9
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        core_reset,
  input  logic                        scan_en,
  // descriptor link
  input  logic                        desc_valid,
  input  logic [DESC_WIDTH-1:0]       desc_data,
  output logic                        desc_ready,
  // partition registers
  input  logic                        init_active,
  input  logic [31:0]                 epoch,
  input  logic [31:0]                 scrub_interval,
  output logic                        packet_start,
  output logic                        register_write,
  output logic                        register_select,
  output logic [31:0]                 register_data,
  // field table requests
  output logic                        packet_valid,
  output logic [NUM_FIELDS-1:0][31:0] field_key,
  output logic                        table_valid,
  output logic                        table_write,
  output logic                        table_way,
  output logic [2:0]                  table_field,
  output logic [7:0]                  table_index,
  output logic [63:0]                 table_data,
  output logic                        request_valid,
  output logic [1:0]                  read_part,
  // slot to the crossbar
  output logic                        slot_valid,
  output slot_header_t                slot_header,
  output logic [63:0]                 slot_data,
  // flow control
  input  logic [NUM_REFS-1:0]         excess_flags,
  input  logic                        bubble,
  input  logic                        slot_done,
  input  logic                        result_taken
);

  logic                  unit_reset;
  logic                  input_clk;
  logic                  stage1_clk;
  logic                  table_clk;
  logic                  slot_clk;
  logic                  input_valid;
  logic [DESC_WIDTH-1:0] input_data;
  logic [3:0]            kind;
  logic [3:0]            tag;
  logic [3:0]            opcode;
  logic                  way;
  logic [2:0]            field;
  logic [11:0]           address;
  logic [1:0]            part;
  logic [63:0]           data;
  logic                  is_packet;
  logic                  is_command;
  logic                  bank_ok;
  logic                  field_ok;
  logic                  register_ok;
  logic                  reference_ok;
  logic                  command_ok;
  logic                  command_valid;
  logic                  bank_command;
  logic                  bank_read;
  logic [31:0]           register_value;
  logic [15:0]           register_part;
  slot_header_t          header_next;
  logic                  stage1_valid;
  slot_header_t          stage1_header;
  logic                  stage2_valid;
  logic [2:0]            slots_outstanding;
  logic [3:0]            results_outstanding;
  logic                  slot_room;
  logic                  result_room;
  logic [5:0]            hold_count;
  logic [3:0]            excess_count;
  logic [3:0]            flag_count;
  logic                  any_flags;
  logic [5:0]            hold_total;
  logic                  blocked;
  logic                  word_taken;
  logic                  charge_pending;
  logic                  charge_late;
  logic                  charge_now;
  logic                  ready_next;

  // Check a bank number against the size
  function automatic logic bank_exists(input logic [3:0] bank);
    return {1'b0, bank} < 5'(NUM_BANKS);
  endfunction

  // Register the reset beside this unit
  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  // Register the link at the pins
  assign word_taken = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= word_taken;
    end
  end

  // Clock the word register only for an accepted word
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (word_taken),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= desc_data;
  end

  // Split the word
  assign kind = input_data[127:124];
  assign tag = input_data[123:120];
  assign opcode = input_data[119:116];
  assign way = input_data[115];
  assign field = input_data[114:112];
  assign address = input_data[111:100];
  assign part = input_data[99:98];
  assign data = input_data[63:0];
  assign is_packet = kind == KIND_PACKET;
  assign is_command = kind == KIND_COMMAND;

  // Field keys, zero-extended
  assign field_key[0] = {16'd0, input_data[119:104]};
  assign field_key[1] = input_data[103:72];
  assign field_key[2] = input_data[71:40];
  assign field_key[3] = {24'd0, input_data[39:32]};
  assign field_key[4] = {16'd0, input_data[31:16]};
  assign field_key[5] = {16'd0, input_data[15:0]};

  // Check the command
  assign bank_ok = bank_exists(address[11:8]);
  assign field_ok = field < 3'(NUM_FIELDS);
  assign register_ok = address[3:1] == 3'd0;
  assign reference_ok = !(data[15] && !bank_exists(data[11:8])) && !(data[31] && !bank_exists(data[27:24]));

  always_comb begin
    case (opcode)
      OP_NOP: command_ok = 1'b1;
      OP_FIELD_WRITE: command_ok = field_ok && reference_ok;
      OP_FIELD_READ: command_ok = field_ok;
      OP_ATTR_WRITE: command_ok = bank_ok;
      OP_ATTR_READ: command_ok = bank_ok;
      OP_ACC_READ: command_ok = bank_ok;
      OP_REG_WRITE: command_ok = register_ok;
      OP_REG_READ: command_ok = register_ok;
      default: command_ok = 1'b0;
    endcase
  end

  assign command_valid = is_command && command_ok;
  assign bank_command = command_valid && (opcode == OP_ATTR_WRITE || opcode == OP_ATTR_READ || opcode == OP_ACC_READ);
  assign bank_read = command_valid && (opcode == OP_ATTR_READ || opcode == OP_ACC_READ);

  // Requests to the field tables
  assign packet_valid = input_valid && is_packet;
  assign table_valid = input_valid && command_valid && (opcode == OP_FIELD_WRITE || opcode == OP_FIELD_READ);
  assign table_write = opcode == OP_FIELD_WRITE;
  assign table_way = way;
  assign table_field = field;
  assign table_index = address[7:0];

  // Execute register commands
  assign packet_start = packet_valid;
  assign register_write = input_valid && command_valid && opcode == OP_REG_WRITE;
  assign register_select = address[0];
  assign register_data = data[31:0];
  assign register_value = address[0] ? scrub_interval : epoch;

  // Return a half of the register by bit 98 alone
  assign register_part = part[0] ? register_value[31:16] : register_value[15:0];

  // Build the slot header
  always_comb begin
    header_next = '0;
    header_next.result.packet = is_packet;
    header_next.result.tag = tag;
    if (is_packet) begin
      header_next.result.result_type = RESULT_PACKET;
    end else if (command_valid) begin
      header_next.result.result_type = RESULT_DONE;
    end else begin
      header_next.result.result_type = RESULT_ERROR;
    end
    header_next.result.bank_result = bank_read;
    if (command_valid && opcode == OP_REG_READ) begin
      header_next.result.result_data = register_part;
    end
    header_next.bank_command = bank_command;
    case (opcode)
      OP_ATTR_WRITE: header_next.operation = BANK_ATTR_WRITE;
      OP_ATTR_READ: header_next.operation = BANK_ATTR_READ;
      OP_ACC_READ: header_next.operation = BANK_ACC_READ;
      default: header_next.operation = BANK_UPDATE;
    endcase
    if (is_packet) begin
      header_next.operation = BANK_UPDATE;
    end
    header_next.conjunction = address;
    header_next.part = part;
    header_next.epoch = epoch;
  end

  // Stage 1: field table requests
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= input_valid;
    end
  end

  assign request_valid = stage1_valid;

  // Clock the stage registers only with a word
  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_header <= header_next;
    read_part <= part;
  end

  // Write zeros during the sweep
  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (init_active || input_valid),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (init_active) begin
      table_data <= '0;
    end else begin
      table_data <= data;
    end
  end

  // Stage 2: field table read
  // Words arrive at most every other cycle, so stage 1 holds its word
  // through the match stage.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // Stage 3: slot to the crossbar
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= stage2_valid;
    end
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_header <= stage1_header;
    slot_data <= table_data;
  end

  // Count words between the pins and the crossbar, and before the result pins
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      slots_outstanding <= '0;
      results_outstanding <= '0;
    end else begin
      slots_outstanding <= slots_outstanding + 3'(input_valid) - 3'(slot_done);
      results_outstanding <= results_outstanding + 4'(input_valid) - 4'(result_taken);
    end
  end

  assign slot_room = ({1'b0, slots_outstanding} + 4'(input_valid)) < 4'(SLOT_LIMIT);
  assign result_room = ({1'b0, results_outstanding} + 5'(input_valid)) < 5'(RESULT_LIMIT);

  // Count references beyond the second in a bank
  always_comb begin
    flag_count = '0;
    for (int i = 0; i < NUM_REFS; i++) begin
      flag_count = flag_count + 4'(excess_flags[i]);
    end
  end

  assign any_flags = |excess_flags;

  // Hold the link one open cycle for each excess reference and forced scrub
  // A cycle closed in the cycle that the flags arrive is charged to them,
  // because their count joins the hold only a cycle later.
  // A hold that closes an open link is charged a cycle late, once the
  // registered word shows that no word was taken, so the link valid never
  // reaches the counts.
  assign charge_late = charge_pending && !input_valid;
  assign hold_total = hold_count + 6'(excess_count) + 6'(bubble) - 6'(charge_late);
  assign blocked = hold_total != 6'd0 || any_flags;
  assign charge_now = blocked && !desc_ready;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      hold_count <= '0;
      excess_count <= '0;
      charge_pending <= 1'b0;
    end else begin
      hold_count <= hold_total - 6'(charge_now && hold_total != 6'd0);
      excess_count <= flag_count - 4'(charge_now && hold_total == 6'd0);
      charge_pending <= blocked && desc_ready;
    end
  end

  // Close the link for one cycle after each word
  // The link stays open until a word arrives. After a hold the stations'
  // next word can arrive a cycle off the link's rhythm, and if it then
  // waited at the pins, the stations would lose two more cycles at the
  // next hold. The reset pin and both reset stages close the link before
  // the sweep flag rises.
  assign ready_next = !rst && !core_reset && !unit_reset && !init_active && !word_taken && !blocked && slot_room && result_room;

  always_ff @(posedge clk) begin
    desc_ready <= ready_next;
  end

endmodule
