// Field table access counter

module field_table_monitor (
  input logic       clk,
  input logic       init_active,
  input logic       packet_valid,
  input logic       command_hit,
  input logic       table_way,
  input logic       table_write,
  input logic [1:0] way_enable,
  input logic [1:0] way_write
);

  logic [1:0] init_request;
  logic [1:0] write_request;
  logic [1:0] read_request;
  logic [1:0] lookup_request;
  longint     cycles;
  longint     init_count [2];
  longint     write_count [2];
  longint     readback_count [2];
  longint     lookup_count [2];
  longint     other_count [2];
  longint     idle_count [2];
  longint     unknown_count [2];
  string      scope;

  initial begin
    scope = $sformatf("%m");
    cycles = 0;
    for (int w = 0; w < 2; w++) begin
      init_count[w] = 0;
      write_count[w] = 0;
      readback_count[w] = 0;
      lookup_count[w] = 0;
      other_count[w] = 0;
      idle_count[w] = 0;
      unknown_count[w] = 0;
    end
  end

  // Note why each way is requested, a cycle ahead of its access
  always @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      init_request[w] <= init_active;
      write_request[w] <= command_hit && table_way == 1'(w) && table_write;
      read_request[w] <= command_hit && table_way == 1'(w) && !table_write;
      lookup_request[w] <= packet_valid;
    end
  end

  // Count each edge by the access that it clocks
  // The macro acts at an edge where its enable register is high, so the
  // request noted at the edge before gives the kind.
  always @(posedge clk) begin
    cycles++;
    for (int w = 0; w < 2; w++) begin
      if (way_enable[w] === 1'b0) begin
        idle_count[w]++;
      end else if (way_enable[w] !== 1'b1) begin
        unknown_count[w]++;
      end else if (init_request[w] && way_write[w]) begin
        init_count[w]++;
      end else if (write_request[w] && way_write[w]) begin
        write_count[w]++;
      end else if (read_request[w] && !way_write[w]) begin
        readback_count[w]++;
      end else if (lookup_request[w] && !way_write[w]) begin
        lookup_count[w]++;
      end else begin
        other_count[w]++;
      end
    end
  end

  // Report at the end of the run
  final begin
    for (int w = 0; w < 2; w++) begin
      $display("ACCESS %s.gen_way[%0d].u_table.u_macro fakeram_256x64 clk cycles=%0d init=%0d write=%0d readback=%0d lookup=%0d update=0 scrub=0 scrub_clean=0 other=%0d idle=%0d unknown=%0d end_ns=%0.3f",
               scope, w, cycles, init_count[w], write_count[w], readback_count[w], lookup_count[w],
               other_count[w], idle_count[w], unknown_count[w], $realtime);
    end
  end

endmodule
