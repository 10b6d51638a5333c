// PLL simulation model

`timescale 1ns/1ps

module acl_pll (
  input        ref_clk,
  input [11:0] div,
  output reg   clk_out,
  output       lock
);

  realtime   edge_time;
  realtime   measured_time;
  realtime   period_time;
  realtime   half_time;
  reg        period_steady;
  reg [11:0] held_div;
  reg [4:0]  stable_cycles;

  // Start unlocked, so lock is never unknown in a four-state run
  initial
    stable_cycles = 5'd0;

  // Measure the reference period
  // A period of 65.5 ns or more reads as no reference. The bound also keeps
  // the first wait short when the model starts from a random state.
  always begin
    @(posedge ref_clk);
    measured_time = $realtime - edge_time;
    edge_time = $realtime;
    period_steady = measured_time > 0.984 * period_time && measured_time < 1.016 * period_time && measured_time < 65.5;
    period_time = measured_time;

    // Count reference cycles with a steady period and divider
    held_div <= div;
    if (div != held_div || div == 12'd0 || !period_steady)
      stable_cycles <= 5'd0;
    else if (stable_cycles < 5'd16)
      stable_cycles <= stable_cycles + 5'd1;
  end

  // Drop lock at once when the divider changes
  assign lock = stable_cycles == 5'd16 && div == held_div && div != 12'd0;

  // Run the output at the reference period over the divider
  // The output runs before lock, as a VCO does, and stops while the divider
  // is 0 or the reference period is not steady. Each half period is rounded
  // to 1 ps, and one under 1 ps stops the output, so no wait is ever zero.
  always begin
    half_time = div == 12'd0 ? 0.0 : period_time / (2.0 * div);
    if (period_steady && half_time >= 0.001 && period_time < 65.5) begin
      #(half_time);
      clk_out = !clk_out;
    end
    else begin
      clk_out = 1'b0;
      @(posedge ref_clk);
    end
  end

endmodule
