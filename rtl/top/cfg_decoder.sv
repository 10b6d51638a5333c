// Configuration decoder

module cfg_decoder
  import acl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // descriptor words
  input  logic         in_valid,
  input  logic [3:0]   in_kind,
  input  logic [3:0]   in_tag,
  input  logic [3:0]   in_opcode,
  input  logic [3:0]   in_register,
  input  logic         in_upper_half,
  input  logic [31:0]  in_write_data,
  output logic         in_ready,
  output logic         out_valid,
  input  logic         out_ready,

  // shared scratch register
  input  logic [31:0]  scratch,
  output logic         scratch_write,
  output logic [31:0]  scratch_data,

  // result words
  input  logic         result_in_valid,
  input  logic [31:0]  result_in_data,
  output logic         result_in_ready,
  output logic         result_out_valid,
  output logic [31:0]  result_out_data,
  input  logic         result_out_ready,

  // pacing
  output logic         queue_room
);

  localparam int ORDER_DEPTH = 16;

  logic        top_command;
  logic        top_write;
  logic        advance;
  logic        execute;

  logic [31:0] desc_count;
  logic [31:0] count_with_word;
  logic [31:0] read_value;
  logic        register_known;
  logic        command_error;
  logic [15:0] response_value;
  logic [21:0] response;

  logic [ORDER_DEPTH-1:0] order_top;
  logic [3:0]  order_write;
  logic [3:0]  order_read;
  logic [4:0]  order_count;
  logic        order_pending;
  logic        head_top;
  logic        merge_pop;

  logic [21:0] response_entry [ORDER_DEPTH];
  logic [3:0]  response_write;
  logic [3:0]  response_read;
  logic        response_pop;
  logic [21:0] head_response;

  // Keep top register commands here
  assign top_write = in_opcode == OP_TOP_WRITE;
  assign top_command = (in_kind == KIND_COMMAND) & (top_write | (in_opcode == OP_TOP_READ));

  // Pass every other word to the partition
  // A top command always leaves at once, because the port opens only with room in both queues.
  assign in_ready = top_command | out_ready;
  assign out_valid = in_valid & ~top_command;
  assign advance = in_valid & in_ready;
  assign execute = advance & top_command;

  // Count words as they leave the edge station
  // A read of the count executes in the same edge, so it returns the count with its own word included.
  assign count_with_word = desc_count + 32'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_count <= 32'd0;
    end else if (advance) begin
      desc_count <= count_with_word;
    end
  end

  // Read the addressed register
  always_comb begin
    case (in_register)
      TOP_ID: read_value = ID_VALUE;
      TOP_SCRATCH: read_value = scratch;
      TOP_DESC_COUNT: read_value = count_with_word;
      default: read_value = 32'd0;
    endcase
  end

  // Reject unknown and read-only registers
  assign register_known = in_register <= TOP_DESC_COUNT;
  assign command_error = top_write ? (in_register != TOP_SCRATCH) : ~register_known;

  // Write scratch on a good write
  assign scratch_write = execute & top_write & ~command_error;
  assign scratch_data = in_write_data;

  // Build the response
  assign response_value = (top_write | command_error) ? 16'd0 : (in_upper_half ? read_value[31:16] : read_value[15:0]);
  assign response = {in_tag, command_error ? RESULT_ERROR : RESULT_DONE, response_value};

  // Queue responses of top commands
  always_ff @(posedge clk) begin
    if (execute) begin
      response_entry[response_write] <= response;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_write <= 4'd0;
      response_read <= 4'd0;
    end else begin
      response_write <= response_write + {3'd0, execute};
      response_read <= response_read + {3'd0, response_pop};
    end
  end

  // Record the source of every word in order
  always_ff @(posedge clk) begin
    if (advance) begin
      order_top[order_write] <= top_command;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= 4'd0;
      order_read <= 4'd0;
    end else begin
      order_write <= order_write + {3'd0, advance};
      order_read <= order_read + {3'd0, merge_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count <= 5'd0;
    end else if (advance & ~merge_pop) begin
      order_count <= order_count + 5'd1;
    end else if (merge_pop & ~advance) begin
      order_count <= order_count - 5'd1;
    end
  end

  // Hold the port while the order queue nears full
  // Two entries are kept free, one for the word leaving the edge station now and one for the word that the open port takes.
  // Every waiting response also holds an order entry, and the response queue is as deep, so it can't fill first.
  assign queue_room = order_count <= 5'(ORDER_DEPTH - 2);

  // Merge responses into the result stream
  assign order_pending = order_count != 5'd0;
  assign head_top = order_top[order_read];
  assign head_response = response_entry[response_read];
  assign result_in_ready = result_out_ready & order_pending & ~head_top;
  assign result_out_valid = order_pending & (head_top | result_in_valid);
  assign result_out_data = head_top ? {head_response[21:16], 10'd0, head_response[15:0]} : result_in_data;
  assign merge_pop = result_out_valid & result_out_ready;
  assign response_pop = merge_pop & head_top;

endmodule
