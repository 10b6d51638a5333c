// Result egress

module port_egress
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  // selected result
  input  logic                    result_valid,
  input  result_header_t          result_header,
  input  logic                    hit,
  input  logic [7:0]              hit_priority,
  input  logic [15:0]             hit_rule,
  // result link
  output logic                    res_valid,
  output logic [RESULT_WIDTH-1:0] res_data,
  input  logic                    res_ready,
  output logic                    result_taken
);

  // The ingress lets no more words in than this queue and the pin
  // register can hold, so the queue never overflows.
  localparam int QUEUE_DEPTH = 8;

  logic                    unit_reset;
  logic [RESULT_WIDTH-1:0] result_word;
  logic [RESULT_WIDTH-1:0] queue [QUEUE_DEPTH];
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic [3:0]              read_pointer_next;
  logic                    queue_empty;
  logic                    advance;
  logic                    pop;
  logic                    bypass;
  logic                    pin_load;
  logic [QUEUE_DEPTH-1:0]  entry_clk;
  logic                    pin_clk;

  // Register the reset beside this unit
  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  // Format the result word
  always_comb begin
    result_word = '0;
    result_word[31:28] = result_header.tag;
    result_word[27:26] = result_header.result_type;
    if (result_header.packet) begin
      result_word[25] = hit;
      if (hit) begin
        result_word[23:16] = hit_priority;
        result_word[15:0] = hit_rule;
      end
    end else if (result_header.bank_result) begin
      result_word[15:0] = hit_rule;
    end else begin
      result_word[15:0] = result_header.result_data;
    end
  end

  // Result queue
  // Each entry is clocked only when a result is written into it. The
  // pointers carry a wrap bit, so that res_ready only selects between
  // values prepared ahead of it.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
    logic [RESULT_WIDTH-1:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (result_valid && write_pointer[2:0] == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= result_word;
    end

    assign queue[e] = stored;
  end

  // Advance the pin register whenever it is empty or taken
  // res_ready is not registered, so that no result is lost or repeated
  // when it toggles.
  assign queue_empty = write_pointer == read_pointer;
  assign advance = !res_valid || res_ready;
  assign pop = advance && !queue_empty;
  assign read_pointer_next = read_pointer + 4'd1;

  // Pass a result straight to the pins when the queue is empty
  // Its queue entry is written all the same, but the write pointer stays,
  // so the entry is free again.
  assign bypass = result_valid && queue_empty && advance;
  assign pin_load = pop || bypass;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      write_pointer <= '0;
    end else if (result_valid && !bypass) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
    end
  end

  // Result pins
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      res_valid <= 1'b0;
    end else if (advance) begin
      res_valid <= !queue_empty || result_valid;
    end
  end

  // Clock the data pins only when they load
  // res_ready then reaches the pin data through one clock gate instead of
  // an enable on every bit.
  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_load),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (queue_empty) begin
      res_data <= result_word;
    end else begin
      res_data <= queue[read_pointer[2:0]];
    end
  end

  // Return the credit of a taken result
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      result_taken <= 1'b0;
    end else begin
      result_taken <= res_valid && res_ready;
    end
  end

endmodule
