// Result station

module result_station (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready
);

  logic [1:0]  count;
  logic        write_slot;
  logic        read_slot;
  logic [31:0] entry [2];
  logic        push;
  logic        pop;

  // Offer room while one entry is free
  // Ready comes straight from the count register, because the partition's egress advances on it without a register.
  assign in_ready = ~count[1];
  assign out_valid = count[0] | count[1];
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // Count held words
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else if (push & ~pop) begin
      count <= count + 2'd1;
    end else if (pop & ~push) begin
      count <= count - 2'd1;
    end
  end

  // Advance slot pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
    end
  end

  // Load the free slot, valid or not
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry[write_slot] <= in_data;
    end
  end

  assign out_data = entry[read_slot];

endmodule
