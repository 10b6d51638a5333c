// Classifier reference model

`ifndef ACL_NUM_BANKS
`define ACL_NUM_BANKS 16
`endif

package acl_ref_pkg;

  // sizing
  localparam int NUM_BANKS = `ACL_NUM_BANKS;
  localparam int NUM_PORTS = 4;
  localparam int NUM_FIELDS = 6;

  // descriptor kinds
  localparam bit [3:0] KIND_PACKET = 4'd0;
  localparam bit [3:0] KIND_COMMAND = 4'd1;

  // opcodes
  localparam bit [3:0] OP_NOP = 4'd0;
  localparam bit [3:0] OP_FIELD_WRITE = 4'd1;
  localparam bit [3:0] OP_FIELD_READ = 4'd2;
  localparam bit [3:0] OP_ATTR_WRITE = 4'd3;
  localparam bit [3:0] OP_ATTR_READ = 4'd4;
  localparam bit [3:0] OP_ACC_READ = 4'd5;
  localparam bit [3:0] OP_REG_WRITE = 4'd6;
  localparam bit [3:0] OP_REG_READ = 4'd7;
  localparam bit [3:0] OP_TOP_WRITE = 4'd8;
  localparam bit [3:0] OP_TOP_READ = 4'd9;

  // result types
  localparam bit [1:0] TYPE_PACKET = 2'd0;
  localparam bit [1:0] TYPE_DONE = 2'd1;
  localparam bit [1:0] TYPE_ERROR = 2'd2;

  // registers
  localparam bit [3:0] REG_EPOCH = 4'd0;
  localparam bit [3:0] REG_SCRUB_INTERVAL = 4'd1;
  localparam bit [3:0] TOP_ID = 4'd0;
  localparam bit [3:0] TOP_SCRATCH = 4'd1;
  localparam bit [3:0] TOP_DESC_COUNT = 4'd2;
  localparam bit [31:0] SCRUB_INTERVAL_RESET = 32'h0080_0000;
  localparam bit [31:0] ID_VALUE = 32'h0ac1_0001;

  // Reads of SCRATCH closer than this to a write from another port are not
  // checked, because only writes in one cycle have a stated order across ports.
  localparam longint SCRATCH_GUARD_CYCLES = 16;

  // hashes
  function automatic bit [7:0] rotate_left(bit [7:0] value, int amount);
    bit [15:0] doubled;
    doubled = {value, value} << amount;
    return doubled[15:8];
  endfunction

  function automatic bit [7:0] hash0(bit [31:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24];
  endfunction

  function automatic bit [7:0] hash1(bit [31:0] key);
    return key[7:0] ^ rotate_left(key[15:8], 1) ^ rotate_left(key[23:16], 2) ^ rotate_left(key[31:24], 3) ^ 8'h5a;
  endfunction

  function automatic bit [7:0] hash_way(int way, bit [31:0] key);
    return (way == 0) ? hash0(key) : hash1(key);
  endfunction

  // field keys
  function automatic bit [31:0] field_key(bit [127:0] word, int field);
    case (field)
      0: return {16'd0, word[119:104]};
      1: return word[103:72];
      2: return word[71:40];
      3: return {24'd0, word[39:32]};
      4: return {16'd0, word[31:16]};
      default: return {16'd0, word[15:0]};
    endcase
  endfunction

  // result word
  function automatic bit [31:0] result_word(bit [3:0] tag, bit [1:0] kind, bit hit, bit [7:0] rule_priority, bit [15:0] data);
    return {tag, kind, hit, 1'b0, rule_priority, data};
  endfunction

  function automatic bit [15:0] word_part(bit [63:0] value, bit [1:0] part);
    return value[16*part +: 16];
  endfunction

  function automatic string result_text(bit [31:0] value);
    string kind_name;
    case (value[27:26])
      TYPE_PACKET: kind_name = "packet";
      TYPE_DONE: kind_name = "done";
      TYPE_ERROR: kind_name = "error";
      default: kind_name = "unused";
    endcase
    return $sformatf("%08h (tag %0d %s hit %0d prio %0d data %04h)", value, value[31:28], kind_name, value[25], value[23:16], value[15:0]);
  endfunction

  // expected result of one accepted word
  class acl_expect;
    bit [31:0] data;
    bit [31:0] care;
    bit [127:0] word;
    int port;
    longint serial;
    longint accept_cycle;
    bit is_packet;
    bit hit;
    int max_bank_updates;
    int excess;
    int update_count;
    bit exact;
    bit scrub_short;

    // latency class, set by the bench
    bit conflict_free;
    bit after_conflict;

    function new();
      data = '0;
      care = 32'hffff_ffff;
      word = '0;
      port = 0;
      serial = 0;
      accept_cycle = 0;
      is_packet = 1'b0;
      hit = 1'b0;
      max_bank_updates = 0;
      excess = 0;
      update_count = 0;
      exact = 1'b1;
      scrub_short = 1'b0;
      conflict_free = 1'b0;
      after_conflict = 1'b0;
    endfunction

    function bit agrees(bit [31:0] actual);
      return ((actual ^ data) & care) == 32'd0;
    endfunction
  endclass

  // one partition
  class acl_partition_model;
    bit [63:0] field_table [NUM_FIELDS][2][256];
    bit [63:0] attribute [16][128];
    bit [63:0] accumulator [16][64];
    longint writer [16][64];
    bit uncertain [16][64];
    longint eligible_since [16][64];
    bit tag_unknown [16][64];
    longint visit_from [16][64];
    bit [31:0] last_epoch;
    longint bit_since [32];
    bit epoch_seen;
    bit [31:0] epoch;
    bit [31:0] scrub_interval;
    longint packet_count;
    longint next_scan;
    longint alias_count;

    function new();
      reset();
    endfunction

    // Clear everything as the initialization sweep does
    function void reset();
      foreach (field_table[f, w, i]) field_table[f][w][i] = 64'd0;
      foreach (attribute[b, i]) attribute[b][i] = 64'd0;
      foreach (accumulator[b, i]) begin
        accumulator[b][i] = 64'd0;
        writer[b][i] = -1;
        uncertain[b][i] = 1'b0;
        eligible_since[b][i] = -1;
        tag_unknown[b][i] = 1'b0;
        visit_from[b][i] = -1;
      end
      foreach (bit_since[j]) bit_since[j] = 0;
      last_epoch = 32'd0;
      epoch_seen = 1'b0;
      epoch = 32'd0;
      scrub_interval = SCRUB_INTERVAL_RESET;
      packet_count = 0;
      next_scan = 64'h7fff_ffff_ffff_ffff;
      alias_count = 0;
    endfunction

    function bit bank_exists(bit [11:0] conjunction);
      return conjunction[11:8] < NUM_BANKS;
    endfunction

    // Collect the updates of a packet in field and reference order
    function void lookup(bit [127:0] word, ref bit [15:0] updates[$]);
      updates.delete();
      for (int f = 0; f < NUM_FIELDS; f++) begin
        bit [31:0] key;
        int chosen;
        key = field_key(word, f);
        chosen = -1;
        for (int w = 1; w >= 0; w--) begin
          bit [63:0] entry;
          entry = field_table[f][w][hash_way(w, key)];
          if (entry[63:32] == key && (entry[15] || entry[31])) chosen = w;
        end
        if (chosen >= 0) begin
          bit [63:0] entry;
          entry = field_table[f][chosen][hash_way(chosen, key)];
          if (entry[15]) updates.push_back(entry[15:0]);
          if (entry[31]) updates.push_back(entry[31:16]);
        end
      end
    endfunction

    // Count updates per bank
    function void bank_load(bit [127:0] word, output int max_updates, output int excess, output int update_count);
      bit [15:0] updates[$];
      int count [16];
      lookup(word, updates);
      foreach (count[b]) count[b] = 0;
      foreach (updates[i]) count[updates[i][11:8]]++;
      max_updates = 0;
      excess = 0;
      foreach (count[b]) begin
        if (count[b] > max_updates) max_updates = count[b];
        if (count[b] > 2) excess += count[b] - 2;
      end
      update_count = updates.size();
    endfunction

    // A word eligible this long has surely been visited: a round of 64 visits
    // takes at most two intervals a visit, plus a margin for the pipeline.
    function bit scrub_done(int bank, int address);
      longint interval;
      interval = (scrub_interval == 0) ? 1 : longint'(scrub_interval);
      return uncertain[bank][address] && eligible_since[bank][address] >= 0 && packet_count - eligible_since[bank][address] >= 128 * interval + 32;
    endfunction

    // Turn a surely visited word into empty bitmaps under an unknown tag
    function void settle_scrub(int bank, int address);
      if (scrub_done(bank, address)) begin
        accumulator[bank][address][31:0] = 32'd0;
        tag_unknown[bank][address] = 1'b1;
        uncertain[bank][address] = 1'b0;
        eligible_since[bank][address] = -1;
      end
    endfunction

    // Recompute which words a scrub visit may rewrite
    function void scan_scrub();
      next_scan = 64'h7fff_ffff_ffff_ffff;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int a = 0; a < 64; a++) begin
          bit [31:0] age;
          longint until_change;

          // Skip words whose bitmaps stay empty whatever a visit does
          settle_scrub(b, a);
          if (tag_unknown[b][a]) continue;

          age = epoch - accumulator[b][a][63:32];
          if (age[31]) begin
            if (eligible_since[b][a] < 0) eligible_since[b][a] = packet_count;
            if (visit_from[b][a] < 0) visit_from[b][a] = packet_count;
            uncertain[b][a] = 1'b1;
            until_change = 64'h1_0000_0000 - longint'(age);
          end else begin
            eligible_since[b][a] = -1;
            until_change = 64'h8000_0000 - longint'(age);
          end
          if (packet_count + until_change < next_scan) next_scan = packet_count + until_change;
        end
      end
    endfunction

    // Classify one packet
    function void classify(bit [127:0] word, longint serial, acl_expect expect_result);
      bit [15:0] updates[$];
      bit found;
      bit [11:0] best_conjunction;
      bit [7:0] best_priority;
      bit [15:0] best_rule;

      // Note since which packet each epoch bit has held its value
      for (int j = 0; j < 32; j++) begin
        if (!epoch_seen || epoch[j] != last_epoch[j]) bit_since[j] = packet_count;
      end
      last_epoch = epoch;
      epoch_seen = 1'b1;

      lookup(word, updates);
      bank_load(word, expect_result.max_bank_updates, expect_result.excess, expect_result.update_count);
      expect_result.scrub_short = scrub_interval < 32'h0001_0000;
      found = 1'b0;
      best_conjunction = '0;
      best_priority = '0;
      best_rule = '0;

      foreach (updates[i]) begin
        bit [11:0] conjunction;
        int clause;
        int bank;
        int address;
        int lane;
        bit [63:0] stored;
        bit [7:0] bitmap;
        bit [31:0] entry;

        conjunction = updates[i][11:0];
        clause = updates[i][14:12];
        bank = conjunction[11:8];
        address = conjunction[7:2];
        lane = conjunction[1:0];
        settle_scrub(bank, address);
        stored = accumulator[bank][address];

        // Find the bitmaps this packet sees
        if (tag_unknown[bank][address] || stored[63:32] != epoch) begin
          stored[31:0] = 32'd0;
        end else if (writer[bank][address] != serial && stored[31:0] != 32'd0) begin
          expect_result.exact = 1'b0;
          alias_count++;
        end

        // Merge and write back
        stored[63:32] = epoch;
        stored[8*lane + clause] = 1'b1;
        accumulator[bank][address] = stored;
        writer[bank][address] = serial;
        uncertain[bank][address] = 1'b0;
        eligible_since[bank][address] = -1;
        tag_unknown[bank][address] = 1'b0;
        visit_from[bank][address] = -1;

        // Check the clause mask in force
        bitmap = stored[8*lane +: 8];
        entry = conjunction[0] ? attribute[bank][conjunction[7:1]][63:32] : attribute[bank][conjunction[7:1]][31:0];
        if (entry[31:24] != 8'd0 && (bitmap & entry[31:24]) == entry[31:24]) begin
          if (!found || entry[23:16] > best_priority || (entry[23:16] == best_priority && conjunction < best_conjunction)) begin
            found = 1'b1;
            best_conjunction = conjunction;
            best_priority = entry[23:16];
            best_rule = entry[15:0];
          end
        end
      end

      expect_result.hit = found;
      expect_result.data = result_word(word[123:120], TYPE_PACKET, found, found ? best_priority : 8'd0, found ? best_rule : 16'd0);
      if (!expect_result.exact) expect_result.care = 32'hfc00_0000;

      // Advance the epoch
      epoch = epoch + 1;
      packet_count++;
      if (packet_count >= next_scan) scan_scrub();
    endfunction

    // Predict the tag bits that every possible visit leaves alike
    // A visit writes the epoch of a packet that reached the banks after the
    // word became stale, with its top bit flipped. A tag bit is known when
    // every such packet had the same value in it, and, for a word that may
    // not have been visited yet, the old tag has that value too.
    function void expect_visited_tag(int bank, int address, bit [1:0] part, acl_expect expect_result);
      bit [31:0] visited;
      bit [31:0] known;
      visited = last_epoch ^ 32'h8000_0000;
      for (int j = 0; j < 32; j++) begin
        known[j] = epoch_seen && visit_from[bank][address] >= 0 && visit_from[bank][address] >= bit_since[j];
        if (!tag_unknown[bank][address] && accumulator[bank][address][32 + j] != visited[j]) known[j] = 1'b0;
      end
      expect_result.data[15:0] = word_part({visited, 32'd0}, part);
      expect_result.care[15:0] = word_part({known, 32'd0}, part);
    endfunction

    // Execute a partition command; returns 0 for an error
    function bit command(bit [127:0] word, acl_expect expect_result);
      bit [3:0] opcode;
      int way;
      int field;
      bit [11:0] address;
      bit [1:0] part;
      bit [63:0] data;
      int bank;

      opcode = word[119:116];
      way = word[115];
      field = word[114:112];
      address = word[111:100];
      part = word[99:98];
      data = word[63:0];
      bank = address[11:8];

      case (opcode)
        OP_NOP: begin
          return 1'b1;
        end
        OP_FIELD_WRITE: begin
          if (field >= NUM_FIELDS) return 1'b0;
          if (data[15] && !bank_exists(data[11:0])) return 1'b0;
          if (data[31] && !bank_exists(data[27:16])) return 1'b0;
          field_table[field][way][address[7:0]] = data;
          return 1'b1;
        end
        OP_FIELD_READ: begin
          if (field >= NUM_FIELDS) return 1'b0;
          expect_result.data[15:0] = word_part(field_table[field][way][address[7:0]], part);
          return 1'b1;
        end
        OP_ATTR_WRITE: begin
          if (!bank_exists(address)) return 1'b0;
          attribute[bank][address[7:1]] = data;
          return 1'b1;
        end
        OP_ATTR_READ: begin
          if (!bank_exists(address)) return 1'b0;
          expect_result.data[15:0] = word_part(attribute[bank][address[7:1]], part);
          return 1'b1;
        end
        OP_ACC_READ: begin
          if (!bank_exists(address)) return 1'b0;
          settle_scrub(bank, address[7:2]);
          expect_result.data[15:0] = word_part(accumulator[bank][address[7:2]], part);

          // Allow for scrub visits whose time is not known
          if (uncertain[bank][address[7:2]]) expect_result.care[15:0] = 16'd0;
          if (tag_unknown[bank][address[7:2]] && part > 1) expect_result.care[15:0] = 16'd0;
          if ((uncertain[bank][address[7:2]] || tag_unknown[bank][address[7:2]]) && part > 1) expect_visited_tag(bank, address[7:2], part, expect_result);
          return 1'b1;
        end
        OP_REG_WRITE: begin
          if (address[3:0] > REG_SCRUB_INTERVAL) return 1'b0;

          // Settle visits under the old values first
          scan_scrub();
          if (address[3:0] == REG_EPOCH) epoch = data[31:0];
          else scrub_interval = data[31:0];
          scan_scrub();
          return 1'b1;
        end
        OP_REG_READ: begin
          bit [31:0] value;
          case (address[3:0])
            REG_EPOCH: value = epoch;
            REG_SCRUB_INTERVAL: value = scrub_interval;
            default: return 1'b0;
          endcase

          // Take the half that bit 98 selects
          expect_result.data[15:0] = word_part({32'd0, value}, {1'b0, part[0]});
          return 1'b1;
        end
        default: begin
          return 1'b0;
        end
      endcase
    endfunction
  endclass

  // the whole block as seen at the links
  class acl_ref_model;
    acl_partition_model partition [NUM_PORTS];
    bit [31:0] scratch;
    bit [31:0] desc_count [NUM_PORTS];
    longint serial [NUM_PORTS];
    longint scratch_write_cycle;
    int scratch_write_port;
    acl_expect scratch_reads[$];

    function new();
      foreach (partition[p]) partition[p] = new();
      foreach (serial[p]) serial[p] = 0;
      reset();
    endfunction

    // Apply a core reset
    function void reset();
      foreach (partition[p]) partition[p].reset();
      scratch = 32'd0;
      foreach (desc_count[p]) desc_count[p] = 32'd0;
      scratch_write_cycle = -1000;
      scratch_write_port = -1;
      scratch_reads.delete();
    endfunction

    // Predict the result of a word accepted on a port
    function acl_expect accept(int port, bit [127:0] word, longint cycle);
      acl_expect expect_result;
      bit [3:0] kind;
      bit [3:0] opcode;
      bit [3:0] register_number;
      bit ok;

      expect_result = new();
      expect_result.word = word;
      expect_result.port = port;
      expect_result.serial = serial[port];
      expect_result.accept_cycle = cycle;
      serial[port]++;
      desc_count[port] = desc_count[port] + 1;

      kind = word[127:124];
      opcode = word[119:116];
      register_number = word[103:100];

      // Packets
      if (kind == KIND_PACKET) begin
        expect_result.is_packet = 1'b1;
        partition[port].classify(word, expect_result.serial, expect_result);
        return expect_result;
      end

      // Commands
      expect_result.data = result_word(word[123:120], TYPE_DONE, 1'b0, 8'd0, 16'd0);
      ok = 1'b0;
      if (kind == KIND_COMMAND) begin
        if (opcode == OP_TOP_WRITE) begin
          ok = (register_number == TOP_SCRATCH);
          if (ok) begin
            scratch = word[31:0];
            relax_scratch_reads(port, cycle);
            scratch_write_cycle = cycle;
            scratch_write_port = port;
          end
        end else if (opcode == OP_TOP_READ) begin
          bit [31:0] value;
          ok = 1'b1;
          case (register_number)
            TOP_ID: value = ID_VALUE;
            TOP_SCRATCH: value = scratch;
            TOP_DESC_COUNT: value = desc_count[port];
            default: ok = 1'b0;
          endcase
          if (ok) begin
            expect_result.data[15:0] = word_part({32'd0, value}, {1'b0, word[98]});
            if (register_number == TOP_SCRATCH) begin
              if (scratch_write_port != port && cycle - scratch_write_cycle <= SCRATCH_GUARD_CYCLES) expect_result.care[15:0] = 16'd0;
              scratch_reads.push_back(expect_result);
            end
          end
        end else begin
          ok = partition[port].command(word, expect_result);
        end
      end
      if (!ok) begin
        expect_result.data = result_word(word[123:120], TYPE_ERROR, 1'b0, 8'd0, 16'd0);
        expect_result.care = 32'hffff_ffff;
      end
      return expect_result;
    endfunction

    // Stop checking recent SCRATCH reads of other ports
    function void relax_scratch_reads(int port, longint cycle);
      acl_expect kept[$];
      foreach (scratch_reads[i]) begin
        if (cycle - scratch_reads[i].accept_cycle <= SCRATCH_GUARD_CYCLES) begin
          if (scratch_reads[i].port != port) scratch_reads[i].care[15:0] = 16'd0;
          kept.push_back(scratch_reads[i]);
        end
      end
      scratch_reads = kept;
    endfunction
  endclass

endpackage
