// PLL interface

module pll_if (
  input  logic        ref_clk,
  input  logic        core_clk,
  input  logic        test_mode,
  input  logic        ref_rst_n,
  input  logic        core_rst_n,
  input  logic [11:0] pll_div,
  input  logic        pll_locked,
  output logic [11:0] divider,
  output logic        pll_lock,
  output logic        lock_or_test,
  output logic        core_rst_sync_n
);

  logic ref_rst_sync_n;
  logic lock_ref;
  logic core_release_n;

  // Sample divider on every reference edge
  // The divider register has no reset, so a reference-domain reset never disturbs the core clock.
  always_ff @(posedge ref_clk) begin
    divider <= pll_div;
  end

  // Synchronize reference reset
  reset_sync u_ref_reset (
    .clk         (ref_clk),
    .async_rst_n (ref_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ref_rst_sync_n)
  );

  // Synchronize lock into reference domain
  sync_2ff u_lock_ref_sync (
    .clk      (ref_clk),
    .data_in  (pll_locked),
    .data_out (lock_ref)
  );

  // Register lock flag, cleared in reset
  // The flag is a register output, so it falls at the first reference edge of a reset rather than at once. A gate from
  // ref_rst_n to the pin could not meet the reset's bound against the pin's 4 ns budget.
  always_ff @(posedge ref_clk) begin
    pll_lock <= lock_ref & ref_rst_sync_n;
  end

  // Hold core in reset while unlocked
  // In test mode the lock is ignored, so scan controls the core reset from core_rst_n alone. The link ports take the
  // same lock term and close at once.
  assign lock_or_test = pll_locked | test_mode;
  assign core_release_n = core_rst_n & lock_or_test;

  // Synchronize core reset and lock release
  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_release_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_sync_n)
  );

endmodule
