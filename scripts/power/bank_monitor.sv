// Accumulator bank access counter

module bank_monitor (
  input logic clk,
  input logic issue_update,
  input logic issue_attr_write,
  input logic issue_attr_read,
  input logic issue_acc_read,
  input logic issue_scrub,
  input logic issue_init,
  input logic merge_update,
  input logic merge_scrub,
  input logic merge_init,
  input logic attr_enable,
  input logic acc_read_enable,
  input logic write_enable
);

  longint cycles;
  longint attr_init;
  longint attr_write;
  longint attr_readback;
  longint attr_update;
  longint attr_other;
  longint attr_idle;
  longint attr_unknown;
  longint read_readback;
  longint read_update;
  longint read_scrub;
  longint read_other;
  longint read_idle;
  longint read_unknown;
  longint write_init;
  longint write_update;
  longint write_scrub;
  longint write_scrub_clean;
  longint write_other;
  longint write_idle;
  longint write_unknown;

  initial begin
    cycles = 0;
    attr_init = 0;
    attr_write = 0;
    attr_readback = 0;
    attr_update = 0;
    attr_other = 0;
    attr_idle = 0;
    attr_unknown = 0;
    read_readback = 0;
    read_update = 0;
    read_scrub = 0;
    read_other = 0;
    read_idle = 0;
    read_unknown = 0;
    write_init = 0;
    write_update = 0;
    write_scrub = 0;
    write_scrub_clean = 0;
    write_other = 0;
    write_idle = 0;
    write_unknown = 0;
  end

  // Count the attribute table's edges
  always @(posedge clk) begin
    cycles++;
    if (attr_enable === 1'b0) attr_idle++;
    else if (attr_enable !== 1'b1) attr_unknown++;
    else if (issue_init) attr_init++;
    else if (issue_attr_write) attr_write++;
    else if (issue_attr_read) attr_readback++;
    else if (issue_update) attr_update++;
    else attr_other++;
  end

  // Count the read port's edges
  always @(posedge clk) begin
    if (acc_read_enable === 1'b0) read_idle++;
    else if (acc_read_enable !== 1'b1) read_unknown++;
    else if (issue_acc_read) read_readback++;
    else if (issue_update) read_update++;
    else if (issue_scrub) read_scrub++;
    else read_other++;
  end

  // Count the write port's edges
  // A scrub visit of a word that is not stale writes nothing, yet its merge
  // cycle still asks for a write clock, so it is counted apart.
  always @(posedge clk) begin
    if (write_enable === 1'b1) begin
      if (merge_init) write_init++;
      else if (merge_update) write_update++;
      else if (merge_scrub) write_scrub++;
      else write_other++;
    end else if (write_enable === 1'b0) begin
      if (merge_scrub) write_scrub_clean++;
      else if (merge_init || merge_update) write_other++;
      else write_idle++;
    end else begin
      write_unknown++;
    end
  end

  // Report at the end of the run
  final begin
    $display("ACCESS %m.u_attribute.u_macro fakeram7_128x64 clk cycles=%0d init=%0d write=%0d readback=%0d lookup=0 update=%0d scrub=0 scrub_clean=0 other=%0d idle=%0d unknown=%0d end_ns=%0.3f",
             cycles, attr_init, attr_write, attr_readback, attr_update, attr_other, attr_idle, attr_unknown, $realtime);
    $display("ACCESS %m.u_accumulator.u_macro fakeregfile_64x64 rclk cycles=%0d init=0 write=0 readback=%0d lookup=0 update=%0d scrub=%0d scrub_clean=0 other=%0d idle=%0d unknown=%0d end_ns=%0.3f",
             cycles, read_readback, read_update, read_scrub, read_other, read_idle, read_unknown, $realtime);
    $display("ACCESS %m.u_accumulator.u_macro fakeregfile_64x64 wclk cycles=%0d init=%0d write=0 readback=0 lookup=0 update=%0d scrub=%0d scrub_clean=%0d other=%0d idle=%0d unknown=%0d end_ns=%0.3f",
             cycles, write_init, write_update, write_scrub, write_scrub_clean, write_other, write_idle, write_unknown, $realtime);
  end

endmodule
