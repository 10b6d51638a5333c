// Descriptor station

module desc_station #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  generate
    if (DEPTH == 1) begin : g_register

      logic         valid_q;
      logic [127:0] data_q;

      // Take a word whenever the register frees
      assign in_ready = ~valid_q | out_ready;

      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else if (in_ready) begin
          valid_q <= in_valid;
        end
      end

      // Load data on a free register, valid or not
      always_ff @(posedge clk) begin
        if (in_ready) begin
          data_q <= in_data;
        end
      end

      assign out_valid = valid_q;
      assign out_data = data_q;

    end else begin : g_skid

      logic         main_valid;
      logic [127:0] main_data;
      logic         skid_valid;
      logic [127:0] skid_data;
      logic         main_load;

      // Offer room while the skid entry is free
      assign in_ready = ~skid_valid;

      // Drive the partition pins from the main register
      // The partition's ready only selects the main register's load, so its late arrival meets the boundary budget.
      assign main_load = ~main_valid | out_ready;

      always_ff @(posedge clk) begin
        if (rst) begin
          main_valid <= 1'b0;
        end else if (main_load) begin
          main_valid <= skid_valid | in_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (main_load) begin
          main_data <= skid_valid ? skid_data : in_data;
        end
      end

      // Park a word that meets a stall
      always_ff @(posedge clk) begin
        if (rst) begin
          skid_valid <= 1'b0;
        end else if (main_load) begin
          skid_valid <= 1'b0;
        end else if (in_valid) begin
          skid_valid <= 1'b1;
        end
      end

      // Load the free skid entry, valid or not
      always_ff @(posedge clk) begin
        if (~skid_valid) begin
          skid_data <= in_data;
        end
      end

      assign out_valid = main_valid;
      assign out_data = main_data;

    end
  endgenerate

endmodule
