// Partition registers and initialization sweep

module port_control
  import acl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  output logic        core_reset,
  // register access from the ingress
  input  logic        packet_start,
  input  logic        register_write,
  input  logic        register_select,
  input  logic [31:0] register_data,
  output logic [31:0] epoch,
  output logic [31:0] scrub_interval,
  output logic [31:0] scrub_limit,
  // initialization sweep
  output logic        init_active,
  output logic [7:0]  init_index
);

  logic       unit_reset;
  logic       sweep_active;
  logic [7:0] sweep_index;

  // Register the reset pin
  // Every unit registers its own copy of core_reset, so this register
  // drives a few dozen loads and the sweep starts as the copies release.
  always_ff @(posedge clk) begin
    core_reset <= rst;
  end

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  // EPOCH
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      epoch <= '0;
    end else if (register_write && register_select == 1'b0) begin
      epoch <= register_data;
    end else if (packet_start) begin
      epoch <= epoch + 32'd1;
    end
  end

  // SCRUB_INTERVAL
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      scrub_interval <= SCRUB_INTERVAL_RESET;
    end else if (register_write && register_select == 1'b1) begin
      scrub_interval <= register_data;
    end
  end

  // Keep the interval less one for the crossbar's packet count
  // An interval of 0 acts as 1.
  always_ff @(posedge clk) begin
    if (scrub_interval == 32'd0) begin
      scrub_limit <= '0;
    end else begin
      scrub_limit <= scrub_interval - 32'd1;
    end
  end

  // Sweep every table address once after reset
  // The sweep counts in its own registers and loads identical copies for
  // the tables, so its next state does not wait on their wide fanout.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
      init_active <= 1'b1;
      init_index <= '0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 8'd1;
      init_index <= sweep_index + 8'd1;
      if (sweep_index == 8'hff) begin
        sweep_active <= 1'b0;
        init_active <= 1'b0;
      end
    end
  end

endmodule
