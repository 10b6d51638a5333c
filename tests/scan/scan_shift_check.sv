// Scan shift checker

`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int PATTERN = 256,
  parameter real PERIOD_NS = 10.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [31:0] table_entries [CHAINS];
  string       table_file;
  int          longest;
  int          cycles;
  int          failures;
  bit          stream   [];
  logic        observed [];

  initial begin
    clk = 1'b0;
    scan_in = '0;
    failures = 0;

    // Read chain lengths and polarities
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan shift: FAIL no +chains=FILE given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      table_entries[chain] = '0;
    end
    $readmemh(table_file, table_entries);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (table_entries[chain][30:0] == 0) begin
        $fatal(1, "scan shift: FAIL chain %0d has no length in %s", chain, table_file);
      end
      if (int'(table_entries[chain][30:0]) > longest) begin
        longest = int'(table_entries[chain][30:0]);
      end
    end
    cycles = longest + PATTERN;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Draw a pattern for each chain
    // Bit t of chain c is at c * cycles + t.
    stream = new[CHAINS * cycles];
    observed = new[CHAINS * cycles];
    for (int index = 0; index < CHAINS * cycles; index++) begin
      stream[index] = 1'($urandom);
    end

    // Shift: sample the outputs, then present the next input bits
    // A bit presented in cycle t passes a chain of n flops in n rising edges
    // and is seen at the output in cycle t + n.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain * cycles + cycle] = scan_out[chain];
        scan_in[chain] = stream[chain * cycles + cycle];
      end
      clk = 1'b0;
      #(PERIOD_NS / 2);
      clk = 1'b1;
      if (cycle % 500 == 499) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Compare each output with its input, delayed by the chain length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      bit    inverting;
      string kind;
      string measured_kind;
      int    errors;
      int    ones;
      int    measured;
      logic  measured_inverting;

      length = int'(table_entries[chain][30:0]);
      inverting = table_entries[chain][31];
      kind = inverting ? "inverting" : "non-inverting";
      errors = 0;
      ones = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        ones += int'(stream[chain * cycles + cycle - length]);
        if (observed[chain * cycles + cycle] !== (stream[chain * cycles + cycle - length] ^ inverting)) begin
          errors++;
        end
      end

      // Measure the delay at which the pattern comes out
      measured = -1;
      measured_inverting = 1'bx;
      for (int delay = 0; delay <= cycles - PATTERN / 2 && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = delay; cycle < cycles && match; cycle++) begin
            if (observed[chain * cycles + cycle] !== (stream[chain * cycles + cycle - delay] ^ 1'(polarity))) begin
              match = 1'b0;
            end
          end
          if (match) begin
            measured = delay;
            measured_inverting = 1'(polarity);
          end
        end
      end

      // Refuse a pattern that can't tell a stuck chain from a good one
      if (ones == 0 || ones == cycles - length) begin
        failures++;
        $display("scan shift: chain %0d FAIL its pattern is constant, so the check cannot judge it", chain);
      end else if (errors == 0) begin
        $display("scan shift: chain %0d length %0d %s pass", chain, length, kind);
      end else begin
        failures++;
        if (measured >= 0) begin
          measured_kind = measured_inverting ? "inverted" : "not inverted";
          $display("scan shift: chain %0d FAIL length %0d %s expected, pattern comes out after %0d cycles, %s",
                   chain, length, kind, measured, measured_kind);
        end else begin
          $display("scan shift: chain %0d FAIL length %0d expected, %0d of %0d bits wrong, pattern never comes out",
                   chain, length, errors, cycles - length);
        end
      end
    end

    // Verdict
    if (failures > 0) begin
      $fatal(1, "scan shift: FAIL %0d of %0d chains", failures, CHAINS);
    end
    $display("scan shift: PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
