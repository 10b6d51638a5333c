// DMA bus station

module dma_station #(
  parameter bit FIRST = 1'b0
) (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         in_rst_n,
  input  logic         in_valid,
  input  logic [575:0] in_data,
  output logic         out_rst_n,
  output logic         out_valid,
  output logic [575:0] out_data
);

  logic station_rst_n;
  logic valid_q;
  logic data_clk;

  // Take reset from the south
  // The first station synchronizes the reset pin. Each later one registers the reset of the station south of it, so the
  // reset moves north one station a cycle with the words, and each station's reset is one dma_clk hop.
  generate
    if (FIRST) begin : g_synchronizer
      reset_sync u_reset (
        .clk         (clk),
        .async_rst_n (in_rst_n),
        .test_mode   (test_mode),
        .rst_n       (station_rst_n)
      );
    end else begin : g_register
      always_ff @(posedge clk) begin
        station_rst_n <= in_rst_n;
      end
    end
  endgenerate

  assign out_rst_n = station_rst_n;

  // Drop valid in reset
  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  assign out_valid = valid_q;

  // Clock data only with a valid word
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
