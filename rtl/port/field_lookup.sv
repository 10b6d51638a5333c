// Field table pair and key match

module field_lookup
  import acl_pkg::*;
#(
  parameter int FIELD = 0
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             init_active,
  input  logic [7:0]       init_index,
  // requests from the input register
  input  logic             packet_valid,
  input  logic [31:0]      key,
  input  logic             table_valid,
  input  logic             table_write,
  input  logic             table_way,
  input  logic [2:0]       table_field,
  input  logic [7:0]       table_index,
  input  logic [63:0]      table_data,
  // match stage
  input  logic             request_valid,
  input  logic [1:0]       read_part,
  output logic [1:0][15:0] reference,
  output logic [1:0][4:0]  reference_bank,
  output logic [15:0]      read_data
);

  logic             unit_reset;
  logic [1:0][7:0]  hash_index;
  logic             command_hit;
  logic [1:0]       request_enable;
  logic [1:0]       request_write;
  logic [1:0][7:0]  request_address;
  logic [1:0]       way_enable;
  logic [1:0]       way_write;
  logic [1:0][7:0]  way_address;
  logic [31:0]      key_stored;
  logic             read_request;
  logic             read_select;
  logic             read_way;
  logic             match_valid;
  logic             key_clk;
  logic             result_clk;
  logic [1:0]       table_clk;
  logic [1:0][63:0] entry;
  logic [1:0]       way_hit;
  logic [31:0]      chosen;
  logic             any_hit;
  logic [63:0]      read_entry;

  // Register the reset beside this unit
  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  field_hash u_hash (
    .key    (key),
    .index0 (hash_index[0]),
    .index1 (hash_index[1])
  );

  // Decode commands for this field
  assign command_hit = table_valid && table_field == 3'(FIELD);

  // Request both ways
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      request_enable[w] = init_active || packet_valid || (command_hit && table_way == 1'(w));
      request_write[w] = init_active || (command_hit && table_write && table_way == 1'(w));
      if (init_active) begin
        request_address[w] = init_index;
      end else if (command_hit) begin
        request_address[w] = table_index;
      end else begin
        request_address[w] = hash_index[w];
      end
    end
  end

  // Stage 1: table requests
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      way_enable <= '0;
      way_write <= '0;
    end else begin
      way_enable <= request_enable;
      way_write <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (|request_enable) begin
      way_address <= request_address;
      read_way <= table_way;
    end
  end

  // Mark a read of this field for the match stage
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      read_request <= 1'b0;
      read_select <= 1'b0;
    end else begin
      read_request <= command_hit && !table_write;
      read_select <= read_request;
    end
  end

  // Keep the key of a packet for the match stage
  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (packet_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_stored <= key;
  end

  // Stage 2: table read
  // Each way's clock runs only in the cycles it is accessed: lookups,
  // configuration writes and reads of that way, and the initialization
  // sweep. The gate's enable is the way's request register, which holds
  // the access of the edge that ends this cycle, so the gate sees a flop
  // and nothing of the request logic. In shift the gate passes the clock,
  // as the unit's other gates do.
  for (genvar w = 0; w < 2; w++) begin : gen_way
    clock_gate u_table_gate (
      .clk         (clk),
      .enable      (way_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (table_clk[w])
    );

    sram_256x64 u_table (
      .clk        (table_clk[w]),
      .enable     (way_enable[w]),
      .write      (way_write[w]),
      .address    (way_address[w]),
      .write_data (table_data),
      .read_data  (entry[w])
    );
  end

  // Match a way with its key and a valid reference
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_hit[w] = entry[w][63:32] == key_stored && (entry[w][15] || entry[w][31]);
    end
  end

  // Prefer way 0
  assign chosen = way_hit[0] ? entry[0][31:0] : entry[1][31:0];
  assign any_hit = |way_hit;
  assign read_entry = read_way ? entry[1] : entry[0];

  // Follow the word into the match stage
  // Each lookup keeps its own valid, so that no one register enables all
  // the result registers.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= request_valid;
    end
  end

  // Stage 3: references and read data
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (match_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Keep valid and bank apart for the crossbar's bank compares, which
  // then share no wires with the reference buffer.
  always_ff @(posedge result_clk) begin
    reference[0] <= {chosen[15] && any_hit, chosen[14:0]};
    reference[1] <= {chosen[31] && any_hit, chosen[30:16]};
    reference_bank[0] <= {chosen[15] && any_hit, chosen[11:8]};
    reference_bank[1] <= {chosen[31] && any_hit, chosen[27:24]};
    if (read_select) begin
      read_data <= read_entry[16*read_part +: 16];
    end else begin
      read_data <= '0;
    end
  end

endmodule
