// Control outputs after reset

`timescale 1ns / 1ps

module control_known_tb;

  localparam real REF_HALF_NS = 5.0;
  localparam real DMA_HALF_NS = 0.4165;
  localparam real CHECK_FROM_NS = 10.0;
  localparam real RELEASE_NS = 100.0;
  localparam real END_NS = 1500.0;
  localparam real SAMPLE_NS = 0.05;

  // clocks, resets and test inputs
  logic         ref_clk = 1'b0;
  logic         dma_clk = 1'b0;
  logic         test_clk = 1'b0;
  logic [11:0]  pll_div = 12'd14;
  logic         core_rst_n = 1'b0;
  logic         ref_rst_n = 1'b0;
  logic         dma_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;
  wire          core_clk_out;
  wire          pll_lock;

  // links, idle
  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic         res_ready = 1'b1;
  wire  [3:0]   desc_ready;
  wire  [3:0]   res_valid;
  wire  [31:0]  res_data [4];

  // DMA bus, idle
  logic         dma_s_valid = 1'b0;
  logic [575:0] dma_s_data = '0;
  wire          dma_n_valid;
  wire  [575:0] dma_n_data;

  // SRAM clock gates of each partition, enables and gated clocks
  // Each partition has three gates a bank and one a field table way.
  logic [3:0][59:0] gate_enable;
  logic [3:0][59:0] gated_clock;

`define PROBE_PORT(p, port) \
  for (genvar b = 0; b < 16; b++) begin : gen_probe_bank_``port \
    assign gate_enable[p][3*b] = u_dut.port.gen_bank[b].u_bank.u_attribute_gate.enable; \
    assign gate_enable[p][3*b+1] = u_dut.port.gen_bank[b].u_bank.u_read_gate.enable; \
    assign gate_enable[p][3*b+2] = u_dut.port.gen_bank[b].u_bank.u_write_gate.enable; \
    assign gated_clock[p][3*b] = u_dut.port.gen_bank[b].u_bank.u_attribute_gate.gated_clk; \
    assign gated_clock[p][3*b+1] = u_dut.port.gen_bank[b].u_bank.u_read_gate.gated_clk; \
    assign gated_clock[p][3*b+2] = u_dut.port.gen_bank[b].u_bank.u_write_gate.gated_clk; \
  end \
  for (genvar f = 0; f < 6; f++) begin : gen_probe_field_``port \
    for (genvar w = 0; w < 2; w++) begin : gen_way \
      assign gate_enable[p][48+2*f+w] = u_dut.port.gen_field[f].u_lookup.gen_way[w].u_table_gate.enable; \
      assign gated_clock[p][48+2*f+w] = u_dut.port.gen_field[f].u_lookup.gen_way[w].u_table_gate.gated_clk; \
    end \
  end

  `PROBE_PORT(0, u_port0)
  `PROBE_PORT(1, u_port1)
  `PROBE_PORT(2, u_port2)
  `PROBE_PORT(3, u_port3)

  int           unknown_samples;
  int           gate_samples;
  int           data_samples;
  bit           zero_idle_data;
  bit           locked_once;
  bit           opened_once;
  realtime      opened_ns;

  always #(REF_HALF_NS) ref_clk = !ref_clk;
  always #(DMA_HALF_NS) dma_clk = !dma_clk;

  groningen_acl u_dut (
    .desc0_valid  (desc_valid),
    .desc0_data   (desc_data),
    .desc0_ready  (desc_ready[0]),
    .desc1_valid  (desc_valid),
    .desc1_data   (desc_data),
    .desc1_ready  (desc_ready[1]),
    .desc2_valid  (desc_valid),
    .desc2_data   (desc_data),
    .desc2_ready  (desc_ready[2]),
    .desc3_valid  (desc_valid),
    .desc3_data   (desc_data),
    .desc3_ready  (desc_ready[3]),
    .res0_valid   (res_valid[0]),
    .res0_data    (res_data[0]),
    .res0_ready   (res_ready),
    .res1_valid   (res_valid[1]),
    .res1_data    (res_data[1]),
    .res1_ready   (res_ready),
    .res2_valid   (res_valid[2]),
    .res2_data    (res_data[2]),
    .res2_ready   (res_ready),
    .res3_valid   (res_valid[3]),
    .res3_data    (res_data[3]),
    .res3_ready   (res_ready),
    .core_clk_out (core_clk_out),
    .ref_clk      (ref_clk),
    .pll_div      (pll_div),
    .pll_lock     (pll_lock),
    .core_rst_n   (core_rst_n),
    .ref_rst_n    (ref_rst_n),
    .dma_rst_n    (dma_rst_n),
    .dma_clk      (dma_clk),
    .dma_s_valid  (dma_s_valid),
    .dma_s_data   (dma_s_data),
    .dma_n_valid  (dma_n_valid),
    .dma_n_data   (dma_n_data),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Release every reset together
  initial begin
    #(RELEASE_NS);
    $display("four state: resets released at %0.1f ns", $realtime);
    ref_rst_n = 1'b1;
    dma_rst_n = 1'b1;
    core_rst_n = 1'b1;
  end

  // Sample the control outputs once every reset has acted
  // pll_lock falls at the first ref_clk edge after the reset asserts (5 ns)
  // and dma_n_valid at the fourth dma_clk edge (3.3 ns), so sampling starts
  // one reference period after assertion. The forwarded clock counts only
  // once the PLL has locked. The SRAM clock gates count once every link is
  // ready, when the core reset has been released through the partitions.
  initial begin
    unknown_samples = 0;
    gate_samples = 0;
    data_samples = 0;
    zero_idle_data = $test$plusargs("zero_idle_data");
    locked_once = 1'b0;
    opened_once = 1'b0;
    #(CHECK_FROM_NS);
    while ($realtime < END_NS) begin
      if (zero_idle_data && dma_n_valid === 1'b0 && dma_n_data !== '0) begin
        data_samples++;
        if (data_samples <= 10) begin
          $display("four state: dma_n_data not zero with dma_n_valid low at %0.2f ns: %h", $realtime, dma_n_data);
        end
      end
      if ($isunknown({desc_ready, res_valid, dma_n_valid, pll_lock}) || (locked_once && $isunknown(core_clk_out))) begin
        unknown_samples++;
        if (unknown_samples <= 10) begin
          $display("four state: unknown at %0.2f ns: desc_ready %b res_valid %b dma_n_valid %b pll_lock %b core_clk_out %b",
                   $realtime, desc_ready, res_valid, dma_n_valid, pll_lock, core_clk_out);
        end
      end
      if (opened_once && $isunknown({gate_enable, gated_clock})) begin
        gate_samples++;
        if (gate_samples <= 10) begin
          for (int p = 0; p < 4; p++) begin
            if ($isunknown({gate_enable[p], gated_clock[p]})) begin
              $display("four state: SRAM clock gate unknown in u_port%0d at %0.2f ns: enables %b clocks %b",
                       p, $realtime, gate_enable[p], gated_clock[p]);
            end
          end
        end
      end
      if (pll_lock === 1'b1 && !locked_once) begin
        locked_once = 1'b1;
        $display("four state: pll_lock rose at %0.1f ns", $realtime);
      end
      if (desc_ready === 4'hf && !opened_once) begin
        opened_once = 1'b1;
        opened_ns = $realtime;
        $display("four state: every descriptor link ready at %0.1f ns", $realtime);
      end
      #(SAMPLE_NS);
    end

    // Verdict
    if (!locked_once || !opened_once) begin
      $error("four state: FAIL the block did not leave reset (lock %b, links open %b)", locked_once, opened_once);
    end else if (unknown_samples > 0) begin
      $error("four state: FAIL %0d samples with an unknown control output", unknown_samples);
    end else if (gate_samples > 0) begin
      $error("four state: FAIL %0d samples with an SRAM clock gate's enable or clock unknown", gate_samples);
    end else if (data_samples > 0) begin
      $error("four state: FAIL %0d samples with idle DMA data unknown or not zero", data_samples);
    end else begin
      if (zero_idle_data) begin
        $display("four state: dma_n_data zero in every sample with dma_n_valid low");
      end
      $display("four state: every SRAM clock gate's enable and clock known from %0.1f ns", opened_ns);
      $display("four state: PASS no unknown control output from %0.1f to %0.1f ns", CHECK_FROM_NS, END_NS);
    end
    $finish;
  end

endmodule
