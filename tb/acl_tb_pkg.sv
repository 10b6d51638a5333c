// Testbench stimulus helpers

package acl_tb_pkg;

  import acl_ref_pkg::*;

  // repeatable random numbers, the same in every simulator
  class acl_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == 64'd0) state = 64'd1;
      void'(next32());
    endfunction

    function bit [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    // Draw from lowest to highest, both included
    function int range(int lowest, int highest);
      if (highest <= lowest) return lowest;
      return lowest + int'(next32() % (highest - lowest + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // packet descriptor
  function automatic bit [127:0] packet_word(bit [31:0] keys [NUM_FIELDS]);
    bit [127:0] word;
    word = '0;
    word[127:124] = KIND_PACKET;
    word[119:104] = keys[0][15:0];
    word[103:72] = keys[1];
    word[71:40] = keys[2];
    word[39:32] = keys[3][7:0];
    word[31:16] = keys[4][15:0];
    word[15:0] = keys[5][15:0];
    return word;
  endfunction

  // command word
  function automatic bit [127:0] command_word(bit [3:0] opcode, int way, int field, bit [11:0] address, bit [1:0] part, bit [63:0] data);
    bit [127:0] word;
    word = '0;
    word[127:124] = KIND_COMMAND;
    word[119:116] = opcode;
    word[115] = way[0];
    word[114:112] = field[2:0];
    word[111:100] = address;
    word[99:98] = part;
    word[63:0] = data;
    return word;
  endfunction

  function automatic bit [15:0] reference(bit [11:0] conjunction, int clause);
    return {1'b1, clause[2:0], conjunction};
  endfunction

  function automatic bit [127:0] field_write(int field, int way, bit [7:0] index, bit [31:0] key, bit [15:0] reference0, bit [15:0] reference1);
    return command_word(OP_FIELD_WRITE, way, field, {4'd0, index}, 2'd0, {key, reference1, reference0});
  endfunction

  function automatic bit [127:0] field_read(int field, int way, bit [7:0] index, bit [1:0] part);
    return command_word(OP_FIELD_READ, way, field, {4'd0, index}, part, 64'd0);
  endfunction

  function automatic bit [127:0] attr_write(bit [11:0] conjunction, bit [63:0] data);
    return command_word(OP_ATTR_WRITE, 0, 0, conjunction, 2'd0, data);
  endfunction

  function automatic bit [127:0] attr_read(bit [11:0] conjunction, bit [1:0] part);
    return command_word(OP_ATTR_READ, 0, 0, conjunction, part, 64'd0);
  endfunction

  function automatic bit [127:0] acc_read(bit [11:0] conjunction, bit [1:0] part);
    return command_word(OP_ACC_READ, 0, 0, conjunction, part, 64'd0);
  endfunction

  function automatic bit [127:0] reg_write(bit [3:0] register, bit [31:0] value);
    return command_word(OP_REG_WRITE, 0, 0, {8'd0, register}, 2'd0, {32'd0, value});
  endfunction

  function automatic bit [127:0] reg_read(bit [3:0] register, bit [1:0] part);
    return command_word(OP_REG_READ, 0, 0, {8'd0, register}, part, 64'd0);
  endfunction

  function automatic bit [127:0] top_write(bit [3:0] register, bit [31:0] value);
    return command_word(OP_TOP_WRITE, 0, 0, {8'd0, register}, 2'd0, {32'd0, value});
  endfunction

  function automatic bit [127:0] top_read(bit [3:0] register, bit [1:0] part);
    return command_word(OP_TOP_READ, 0, 0, {8'd0, register}, part, 64'd0);
  endfunction

  function automatic bit [127:0] nop_word();
    return command_word(OP_NOP, 0, 0, 12'd0, 2'd0, 64'd0);
  endfunction

  // Mask a random value to a field's width
  function automatic bit [31:0] field_value(int field, bit [31:0] value);
    case (field)
      1, 2: return value;
      3: return {24'd0, value[7:0]};
      default: return {16'd0, value[15:0]};
    endcase
  endfunction

  // one rule as installed
  class acl_rule;
    bit [11:0] conjunction;
    bit [7:0] mask;
    bit [7:0] rule_priority;
    bit [15:0] rule_id;
    int clause_field [8];
    bit [31:0] clause_keys [8][$];
  endclass

  // keys that load one bank
  class acl_conflict_set;
    int bank;
    bit [31:0] pair_keys [NUM_FIELDS];
    bit [31:0] single_keys [NUM_FIELDS];
    acl_rule bank_rule;
  endclass

  // rules packed into two accumulator words
  class acl_packed_set;
    bit [11:0] conjunctions [8];
    bit [31:0] keys [NUM_FIELDS][3];
  endclass

  // keys that put references at chosen positions of a packet, all in one bank
  class acl_position_set;
    int bank;
    bit [11:0] low_conjunction;
    bit [11:0] high_conjunction;
    bit [31:0] single_keys [2 * NUM_FIELDS];
    bit [31:0] double_keys [NUM_FIELDS];
  endclass

  // conjunctions that tie or differ in one bit, in every bank
  class acl_tie_set;
    bit [11:0] conjunctions [16][9];
    bit [31:0] keys [8][9][2];
    bit [31:0] crowd_keys [16][NUM_FIELDS];
    bit [11:0] blockers [16];
    bit [7:0] base_priority;
  endclass

  typedef bit [31:0] key_row_t [NUM_FIELDS];

  // second bank of a key with one reference
  localparam int NO_BANK = 3;

  // one word of every bank under an old tag, and the keys that set it
  class acl_plant_set;
    int word_bank [$];
    int word_address [$];
    bit [11:0] word_conjunction [$];
    key_row_t plant_keys [$];
    key_row_t probe_keys [$];
    int reserved_address [16];
    bit [31:0] busy_keys [16][NUM_FIELDS];
  endclass

  // keys that give three chosen banks any number of a packet's updates
  // The key of bank pair (x, y) holds one reference to each of the set's banks
  // x and y, and the key of (x, NO_BANK) holds one reference alone.
  class acl_excess_set;
    int banks [3];
    bit [11:0] conjunctions [3][2];
    bit [31:0] keys [NUM_FIELDS][3][4];
  endclass

  // keys that send either reference of a field to any of four banks
  // Index 4 of a key stands for no reference in that half of the entry.
  class acl_spread_set;
    int banks [4];
    bit [11:0] conjunctions [4];
    bit [31:0] keys [NUM_FIELDS][5][5];
  endclass

  // Builds a port's word stream and keeps a copy of the tables it leaves
  class acl_planner;
    acl_partition_model plan;
    acl_random random;
    bit [127:0] stream[$];
    acl_rule rules[$];
    bit [31:0] field_keys [NUM_FIELDS][$];
    longint plan_serial;
    bit [11:0] scrub_conjunctions [4][64];
    bit [31:0] scrub_keys [4][64];
    acl_rule stale_rules [$];
    int stale_by_epoch [bit [31:0]];

    function new(longint seed);
      plan = new();
      random = new(seed);
      plan_serial = 0;
    endfunction

    // Forget the tables, as a core reset does
    function void reset();
      plan.reset();
      rules.delete();
      foreach (field_keys[f]) field_keys[f].delete();
      stream.delete();
      stale_rules.delete();
      stale_by_epoch.delete();
    endfunction

    // Append a word and apply it to the copy
    function void add(bit [127:0] word);
      acl_expect scratch_result;
      scratch_result = new();
      stream.push_back(word);
      if (word[127:124] == KIND_PACKET) begin
        plan.classify(word, plan_serial, scratch_result);
      end else if (word[127:124] == KIND_COMMAND && word[119:116] < OP_TOP_WRITE) begin
        void'(plan.command(word, scratch_result));
      end
      plan_serial++;
    endfunction

    // Find where a key sits, or -1
    function int key_way(int field, bit [31:0] key);
      for (int w = 0; w < 2; w++) begin
        bit [63:0] entry;
        entry = plan.field_table[field][w][hash_way(w, key)];
        if (entry[63:32] == key && (entry[15] || entry[31])) return w;
      end
      return -1;
    endfunction

    // Add a reference to a key's entry; returns 0 if no slot is free
    function bit add_reference(int field, bit [31:0] key, bit [15:0] new_reference);
      int way;
      bit [63:0] entry;
      bit [7:0] index;

      way = key_way(field, key);
      if (way < 0) begin
        for (int w = 0; w < 2 && way < 0; w++) begin
          entry = plan.field_table[field][w][hash_way(w, key)];
          if (!entry[15] && !entry[31]) way = w;
        end
        if (way < 0) return 1'b0;
        index = hash_way(way, key);
        add(field_write(field, way, index, key, new_reference, 16'd0));
        field_keys[field].push_back(key);
        return 1'b1;
      end
      index = hash_way(way, key);
      entry = plan.field_table[field][way][index];
      if (!entry[15]) begin
        add(field_write(field, way, index, key, new_reference, entry[31:16]));
        return 1'b1;
      end
      if (!entry[31]) begin
        add(field_write(field, way, index, key, entry[15:0], new_reference));
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Take a reference off a key's entry
    function void remove_reference(int field, bit [31:0] key, bit [11:0] conjunction, int clause);
      int way;
      bit [63:0] entry;
      bit [7:0] index;

      way = key_way(field, key);
      if (way < 0) return;
      index = hash_way(way, key);
      entry = plan.field_table[field][way][index];
      if (entry[15] && entry[11:0] == conjunction && entry[14:12] == clause) entry[15:0] = 16'd0;
      if (entry[31] && entry[27:16] == conjunction && entry[30:28] == clause) entry[31:16] = 16'd0;
      add(field_write(field, way, index, key, entry[15:0], entry[31:16]));
    endfunction

    // Write one conjunction's attribute entry, keeping its neighbour
    function void set_attribute(bit [11:0] conjunction, bit [7:0] mask, bit [7:0] rule_priority, bit [15:0] rule_id);
      bit [63:0] word;
      word = plan.attribute[conjunction[11:8]][conjunction[7:1]];
      if (conjunction[0]) word[63:32] = {mask, rule_priority, rule_id};
      else word[31:0] = {mask, rule_priority, rule_id};
      add(attr_write(conjunction, word));
    endfunction

    // Draw a key for a field that is not installed yet
    function bit [31:0] fresh_key(int field);
      bit [31:0] key;
      for (int attempt = 0; attempt < 200; attempt++) begin
        key = field_value(field, random.next32());
        if (key_way(field, key) < 0) return key;
      end
      return key;
    endfunction

    // Install a rule whose clauses sit in the given fields, one or more keys each
    function acl_rule add_rule(bit [11:0] conjunction, int fields [$], int keys_per_clause, bit [7:0] rule_priority, bit [15:0] rule_id, int share_percent = 30);
      acl_rule rule;
      rule = new();
      rule.conjunction = conjunction;
      rule.rule_priority = rule_priority;
      rule.rule_id = rule_id;
      rule.mask = '0;
      foreach (fields[k]) begin
        rule.clause_field[k] = fields[k];
        rule.mask[k] = 1'b1;
        for (int n = 0; n < keys_per_clause; n++) begin
          bit [31:0] key;
          bit placed;
          placed = 1'b0;

          // Share a key with another rule now and then
          if (field_keys[fields[k]].size() > 0 && random.chance(share_percent)) begin
            key = field_keys[fields[k]][random.range(0, field_keys[fields[k]].size() - 1)];
            placed = add_reference(fields[k], key, reference(conjunction, k));
          end
          for (int attempt = 0; attempt < 20 && !placed; attempt++) begin
            key = fresh_key(fields[k]);
            placed = add_reference(fields[k], key, reference(conjunction, k));
          end
          if (placed) rule.clause_keys[k].push_back(key);
        end
      end

      // Grow the mask only after the references are in
      set_attribute(conjunction, rule.mask, rule_priority, rule_id);
      rules.push_back(rule);
      return rule;
    endfunction

    // Install a rule with one given key for each clause
    function acl_rule add_rule_keys(bit [11:0] conjunction, int fields [$], bit [31:0] keys [$], bit [7:0] rule_priority, bit [15:0] rule_id);
      acl_rule rule;
      rule = new();
      rule.conjunction = conjunction;
      rule.rule_priority = rule_priority;
      rule.rule_id = rule_id;
      rule.mask = '0;
      foreach (fields[k]) begin
        rule.clause_field[k] = fields[k];
        rule.mask[k] = 1'b1;
        if (add_reference(fields[k], keys[k], reference(conjunction, k))) rule.clause_keys[k].push_back(keys[k]);
      end
      set_attribute(conjunction, rule.mask, rule_priority, rule_id);
      rules.push_back(rule);
      return rule;
    endfunction

    // Draw an unused conjunction in a range of banks
    function bit [11:0] free_conjunction(int lowest_bank, int highest_bank);
      bit [11:0] conjunction;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        conjunction = {4'(random.range(lowest_bank, highest_bank)), 8'(random.next32())};
        if (attribute_entry(conjunction) == 32'd0) return conjunction;
      end
      return conjunction;
    endfunction

    // Install rules of one to several clauses spread over the banks
    function void add_random_rules(int count, int max_clauses, int keys_per_clause);
      for (int n = 0; n < count; n++) begin
        int fields [$];
        int clauses;
        clauses = random.range(1, max_clauses);
        while (fields.size() < clauses) begin
          int field;
          field = random.range(0, NUM_FIELDS - 1);
          if (!(field inside {fields})) fields.push_back(field);
        end

        // Draw few priority levels so that ties happen
        void'(add_rule(free_conjunction(0, NUM_BANKS - 1), fields, random.range(1, keys_per_clause), 8'(random.range(0, 7) * 32 + random.range(0, 1)), 16'(random.next32())));
      end
    endfunction

    // Keys for a packet: installed keys now and then, otherwise unknown values
    function void background_keys(ref bit [31:0] keys [NUM_FIELDS], input int known_percent);
      for (int f = 0; f < NUM_FIELDS; f++) begin
        if (field_keys[f].size() > 0 && random.chance(known_percent)) keys[f] = field_keys[f][random.range(0, field_keys[f].size() - 1)];
        else keys[f] = fresh_key(f);
      end
    endfunction

    // Set the fields that make a rule match
    function void target_keys(ref bit [31:0] keys [NUM_FIELDS], input acl_rule rule);
      for (int k = 0; k < 8; k++) begin
        if (rule.mask[k] && rule.clause_keys[k].size() > 0) keys[rule.clause_field[k]] = rule.clause_keys[k][random.range(0, rule.clause_keys[k].size() - 1)];
      end
    endfunction

    // A packet aimed at a random rule, within a bank load
    function bit [127:0] packet(int hit_percent, int known_percent, int max_per_bank);
      bit [31:0] keys [NUM_FIELDS];
      bit [127:0] word;
      int max_updates;
      int excess;
      int update_count;

      for (int attempt = 0; attempt < 40; attempt++) begin
        background_keys(keys, (attempt < 30) ? known_percent : 0);
        if (rules.size() > 0 && random.chance(hit_percent)) target_keys(keys, rules[random.range(0, rules.size() - 1)]);
        word = packet_word(keys);
        plan.bank_load(word, max_updates, excess, update_count);
        if (max_updates <= max_per_bank) return word;
      end
      return word;
    endfunction

    // Append a packet aimed at random rules
    function void add_packet(int hit_percent, int known_percent, int max_per_bank);
      add(packet(hit_percent, known_percent, max_per_bank));
    endfunction

    // Draw fields in random order
    function void shuffled_fields(ref int fields [NUM_FIELDS]);
      foreach (fields[f]) fields[f] = f;
      for (int f = NUM_FIELDS - 1; f > 0; f--) begin
        int other;
        int held;
        other = random.range(0, f);
        held = fields[f];
        fields[f] = fields[other];
        fields[other] = held;
      end
    endfunction

    // Unknown keys in every field
    function void fresh_keys(ref bit [31:0] keys [NUM_FIELDS]);
      for (int f = 0; f < NUM_FIELDS; f++) keys[f] = fresh_key(f);
    endfunction

    // bank conflicts

    function acl_conflict_set add_conflict_set(int bank);
      acl_conflict_set set;
      int fields [$];
      bit [31:0] keys [$];
      set = new();
      set.bank = bank;
      for (int f = 0; f < NUM_FIELDS; f++) begin
        fields.push_back(f);
        set.pair_keys[f] = fresh_key(f);
        set.single_keys[f] = fresh_key(f);
      end

      // Two rules share the pair keys, and tie on priority
      foreach (set.pair_keys[f]) keys.push_back(set.pair_keys[f]);
      void'(add_rule_keys(free_conjunction(bank, bank), fields, keys, 8'd250, 16'hc001));
      void'(add_rule_keys(free_conjunction(bank, bank), fields, keys, 8'd250, 16'hc002));
      keys.delete();
      foreach (set.single_keys[f]) keys.push_back(set.single_keys[f]);
      void'(add_rule_keys(free_conjunction(bank, bank), fields, keys, 8'd240, 16'hc003));

      // A two-clause rule gives the bank its full share without a conflict
      keys.delete();
      keys.push_back(fresh_key(0));
      keys.push_back(fresh_key(1));
      fields.delete();
      fields.push_back(0);
      fields.push_back(1);
      set.bank_rule = add_rule_keys(free_conjunction(bank, bank), fields, keys, 8'd230, 16'hc004);
      return set;
    endfunction

    // A packet with a given number of references in the set's bank
    function bit [127:0] conflict_packet(acl_conflict_set set, int count);
      bit [31:0] keys [NUM_FIELDS];
      int fields [NUM_FIELDS];
      int pairs;
      int singles;
      pairs = count / 2;
      singles = count % 2;
      shuffled_fields(fields);
      fresh_keys(keys);
      for (int n = 0; n < pairs; n++) keys[fields[n]] = set.pair_keys[fields[n]];
      for (int n = pairs; n < pairs + singles; n++) keys[fields[n]] = set.single_keys[fields[n]];
      return packet_word(keys);
    endfunction

    // A conflict-free packet that gives the set's bank two updates
    function bit [127:0] bank_packet(acl_conflict_set set);
      bit [31:0] keys [NUM_FIELDS];
      bit [127:0] word;
      int max_updates;
      int excess;
      int update_count;
      for (int attempt = 0; attempt < 20; attempt++) begin
        background_keys(keys, (attempt < 15) ? 40 : 0);
        target_keys(keys, set.bank_rule);
        word = packet_word(keys);
        plan.bank_load(word, max_updates, excess, update_count);
        if (max_updates <= 2) return word;
      end
      return word;
    endfunction

    // updates that meet in one accumulator word

    function acl_packed_set add_packed_set(int chosen_first = -1, int chosen_second = -1);
      acl_packed_set set;
      bit [7:0] masks [8];
      bit [15:0] references [NUM_FIELDS][3][2];
      int first_bank;
      int second_bank;
      bit [5:0] first_word;
      bit [5:0] second_word;
      set = new();
      first_bank = random.range(0, NUM_BANKS - 1);
      second_bank = (first_bank + random.range(1, NUM_BANKS - 1)) % NUM_BANKS;
      if (chosen_first >= 0) first_bank = chosen_first;
      if (chosen_second >= 0) second_bank = chosen_second;
      first_word = 6'(random.next32());
      second_word = 6'(random.next32());
      for (int i = 0; i < 4; i++) begin
        set.conjunctions[i] = {4'(first_bank), first_word, 2'(i)};
        set.conjunctions[i + 4] = {4'(second_bank), second_word, 2'(i)};
      end
      foreach (masks[i]) masks[i] = '0;

      // Draw two references for every key
      for (int f = 0; f < NUM_FIELDS; f++) begin
        for (int n = 0; n < 3; n++) begin
          set.keys[f][n] = fresh_key(f);
          for (int r = 0; r < 2; r++) begin
            int which;
            int clause;
            which = random.range(0, 7);
            clause = random.range(0, 2);
            references[f][n][r] = reference(set.conjunctions[which], clause);
          end
        end
      end

      // Put both halves of the first rule in two fields
      references[0][0][0] = reference(set.conjunctions[0], 0);
      references[1][0][0] = reference(set.conjunctions[0], 1);
      references[0][0][1] = reference(set.conjunctions[1], 0);
      references[1][0][1] = reference(set.conjunctions[1], 0);

      // Install the keys, then the masks they can complete
      for (int f = 0; f < NUM_FIELDS; f++) begin
        for (int n = 0; n < 3; n++) begin
          int way;
          way = -1;
          for (int w = 0; w < 2 && way < 0; w++) begin
            bit [63:0] entry;
            entry = plan.field_table[f][w][hash_way(w, set.keys[f][n])];
            if (!entry[15] && !entry[31]) way = w;
          end
          if (way < 0) continue;
          add(field_write(f, way, hash_way(way, set.keys[f][n]), set.keys[f][n], references[f][n][0], references[f][n][1]));
          field_keys[f].push_back(set.keys[f][n]);
          for (int r = 0; r < 2; r++) begin
            for (int i = 0; i < 8; i++) begin
              if (references[f][n][r][11:0] == set.conjunctions[i]) masks[i][references[f][n][r][14:12]] = 1'b1;
            end
          end
        end
      end
      masks[0] = 8'b0000_0011;
      for (int i = 0; i < 8; i++) set_attribute(set.conjunctions[i], masks[i], 8'(40 * random.range(1, 3)), 16'(16'h7000 + i));
      return set;
    endfunction

    // A packet with one half of the first rule
    function bit [127:0] packed_half_packet(acl_packed_set set, int half);
      bit [31:0] keys [NUM_FIELDS];
      fresh_keys(keys);
      keys[half] = set.keys[half][0];
      return packet_word(keys);
    endfunction

    // A packet with a random choice of the set's keys
    function bit [127:0] packed_packet(acl_packed_set set);
      bit [31:0] keys [NUM_FIELDS];
      fresh_keys(keys);
      for (int f = 0; f < NUM_FIELDS; f++) begin
        if (random.chance(70)) keys[f] = set.keys[f][random.range(0, 2)];
      end
      return packet_word(keys);
    endfunction

    // every pair of reference positions in one bank

    // Positions 0 to 7 set clauses of one conjunction, positions 8 to 11 of another
    function bit [15:0] position_reference(acl_position_set set, int position);
      return reference((position < 8) ? set.low_conjunction : set.high_conjunction, position % 8);
    endfunction

    function bit [31:0] attribute_entry(bit [11:0] conjunction);
      return conjunction[0] ? plan.attribute[conjunction[11:8]][conjunction[7:1]][63:32] : plan.attribute[conjunction[11:8]][conjunction[7:1]][31:0];
    endfunction

    // Install a key for each position alone and for each field's two positions
    // The two conjunctions are chosen so that an update that merged one
    // reference of each would land on a third conjunction, which has no rule.
    function acl_position_set add_position_set();
      acl_position_set set;
      set = new();
      set.bank = random.range(0, NUM_BANKS - 1);
      for (int attempt = 0; attempt < 1000; attempt++) begin
        bit [11:0] merged;
        set.low_conjunction = free_conjunction(set.bank, set.bank);
        set.high_conjunction = free_conjunction(set.bank, set.bank);
        merged = set.low_conjunction | set.high_conjunction;
        if (merged != set.low_conjunction && merged != set.high_conjunction && attribute_entry(merged) == 32'd0) break;
      end
      for (int position = 0; position < 2 * NUM_FIELDS; position++) begin
        bit [15:0] value;
        value = position_reference(set, position);
        set.single_keys[position] = install_pair(position / 2, (position % 2 == 0) ? value : 16'd0, (position % 2 == 1) ? value : 16'd0);
      end
      for (int f = 0; f < NUM_FIELDS; f++) set.double_keys[f] = install_pair(f, position_reference(set, 2 * f), position_reference(set, 2 * f + 1));
      return set;
    endfunction

    // Send two positions to the bank, under masks that only both updates cover
    // With one conjunction the mask holds both clauses. With two, each has one
    // clause and the second has the higher priority, so the hit names it.
    function void add_position_pair(acl_position_set set, int first, int second);
      bit [31:0] keys [NUM_FIELDS];
      if (second < 8) begin
        set_attribute(set.low_conjunction, 8'(1 << first) | 8'(1 << second), 8'd100, 16'(16'h5000 + 16 * first + second));
        set_attribute(set.high_conjunction, 8'd0, 8'd0, 16'd0);
      end else if (first >= 8) begin
        set_attribute(set.low_conjunction, 8'd0, 8'd0, 16'd0);
        set_attribute(set.high_conjunction, 8'(1 << (first - 8)) | 8'(1 << (second - 8)), 8'd100, 16'(16'h6000 + 16 * first + second));
      end else begin
        set_attribute(set.low_conjunction, 8'(1 << first), 8'd100, 16'(16'h7000 + 16 * first + second));
        set_attribute(set.high_conjunction, 8'(1 << (second - 8)), 8'd200, 16'(16'h8000 + 16 * first + second));
      end
      fresh_keys(keys);
      if (first / 2 == second / 2) begin
        keys[first / 2] = set.double_keys[first / 2];
      end else begin
        keys[first / 2] = set.single_keys[first];
        keys[second / 2] = set.single_keys[second];
      end
      add(packet_word(keys));
    endfunction

    // configuration cases

    // A packet with one field set and unknown keys elsewhere
    function bit [127:0] single_field_packet(int field, bit [31:0] key);
      bit [31:0] keys [NUM_FIELDS];
      fresh_keys(keys);
      keys[field] = key;
      return packet_word(keys);
    endfunction

    // Field value 0 in way 1, in way 0, and in both
    function void add_zero_key_cases();
      for (int f = 0; f < NUM_FIELDS; f++) begin
        bit [11:0] way1_rule;
        bit [11:0] way0_rule;
        bit [15:0] junk0;
        bit [15:0] junk1;
        way1_rule = free_conjunction(0, NUM_BANKS - 1);
        set_attribute(way1_rule, 8'h01, 8'd200, 16'h0100 + f);
        way0_rule = free_conjunction(0, NUM_BANKS - 1);
        set_attribute(way0_rule, 8'h01, 8'd100, 16'h0000 + f);
        add(single_field_packet(f, 0));
        add(field_write(f, 1, hash1(0), 0, reference(way1_rule, 0), 16'd0));
        add(single_field_packet(f, 0));
        add(field_read(f, 1, hash1(0), 2'd0));
        add(field_write(f, 1, hash1(0), 0, 16'd0, 16'd0));
        add(field_write(f, 0, hash0(0), 0, 16'd0, reference(way0_rule, 0)));
        add(single_field_packet(f, 0));
        add(field_read(f, 0, hash0(0), 2'd1));

        // Only way 0 counts when both match
        add(field_write(f, 1, hash1(0), 0, reference(way1_rule, 0), 16'd0));
        add(single_field_packet(f, 0));
        add(field_write(f, 0, hash0(0), 0, 16'd0, 16'd0));
        add(single_field_packet(f, 0));
        add(field_write(f, 1, hash1(0), 0, 16'd0, 16'd0));
        add(single_field_packet(f, 0));

        // Invalid references with other bits set never make a way match
        junk0 = {1'b0, 15'(random.next32())};
        junk1 = {1'b0, 15'(random.next32())};
        add(field_write(f, 0, hash0(0), 0, junk0, junk1));
        add(field_write(f, 1, hash1(0), 0, reference(way1_rule, 0), 16'd0));
        add(single_field_packet(f, 0));
        add(field_write(f, 1, hash1(0), 0, junk1, junk0));
        add(single_field_packet(f, 0));
        add(field_write(f, 0, hash0(0), 0, 16'd0, reference(way0_rule, 0)));
        add(single_field_packet(f, 0));
        for (int part = 0; part < 4; part++) add(field_read(f, 1, hash1(0), 2'(part)));
        add(field_write(f, 0, hash0(0), 0, 16'd0, 16'd0));
        add(field_write(f, 1, hash1(0), 0, 16'd0, 16'd0));
        add(single_field_packet(f, 0));
        set_attribute(way1_rule, 8'h00, 8'd0, 16'd0);
        set_attribute(way0_rule, 8'h00, 8'd0, 16'd0);
      end
    endfunction

    // A key whose way 0 slot is free
    function bit [31:0] key_with_free_slot(int field);
      bit [31:0] key;
      for (int attempt = 0; attempt < 500; attempt++) begin
        bit [63:0] entry;
        key = fresh_key(field);
        entry = plan.field_table[field][0][hash0(key)];
        if (!entry[15] && !entry[31]) return key;
      end
      return key;
    endfunction

    // Rewrite an entry with another reference, then another key, and look it up
    function void add_rewrite_cases();
      for (int f = 1; f < 3; f++) begin
        bit [11:0] first_rule;
        bit [11:0] second_rule;
        bit [31:0] key;
        bit [31:0] other_key;
        bit [7:0] index;
        first_rule = free_conjunction(0, NUM_BANKS - 1);
        set_attribute(first_rule, 8'h01, 8'd255, 16'haaa0 + f);
        second_rule = free_conjunction(0, NUM_BANKS - 1);
        set_attribute(second_rule, 8'h01, 8'd255, 16'hbbb0 + f);
        key = key_with_free_slot(f);
        index = hash0(key);
        other_key = key;
        for (int attempt = 0; attempt < 100000 && (other_key == key || hash0(other_key) != index); attempt++) other_key = field_value(f, random.next32());

        add(field_write(f, 0, index, key, reference(first_rule, 0), 16'd0));
        add(single_field_packet(f, key));
        add(field_write(f, 0, index, key, reference(second_rule, 0), 16'd0));
        add(single_field_packet(f, key));
        add(single_field_packet(f, key));
        for (int part = 0; part < 4; part++) add(field_read(f, 0, index, 2'(part)));
        add(field_write(f, 0, index, other_key, reference(first_rule, 0), 16'd0));
        add(single_field_packet(f, key));
        add(single_field_packet(f, other_key));
        add(field_write(f, 0, index, other_key, 16'd0, reference(second_rule, 0)));
        add(single_field_packet(f, other_key));
        for (int part = 0; part < 4; part++) add(field_read(f, 0, index, 2'(part)));
        add(field_write(f, 0, index, 32'd0, 16'd0, 16'd0));
        add(single_field_packet(f, other_key));
        set_attribute(first_rule, 8'h00, 8'd0, 16'd0);
        set_attribute(second_rule, 8'h00, 8'd0, 16'd0);
      end
    endfunction

    // Draw a nonzero key offset that keeps both hashes of a key
    // Both hashes are linear in the key apart from the constant of h1, so a key
    // XOR an offset whose linear parts are zero lands in the same bucket of
    // each way as the key.
    function bit [31:0] bucket_offset();
      for (int attempt = 0; attempt < 100; attempt++) begin
        bit [7:0] top;
        bit [7:0] upper;
        bit [7:0] sum;
        bit [7:0] target;
        top = 8'(random.next32());
        upper = 8'(random.next32());
        sum = top ^ upper;
        target = sum ^ rotate_left(upper, 2) ^ rotate_left(top, 3);
        for (int low = 0; low < 256; low++) begin
          bit [7:0] middle;
          middle = 8'(low);
          if ((middle ^ rotate_left(middle, 1)) == target && {top, upper, middle} != 24'd0) return {top, upper, middle, sum ^ middle};
        end
      end
      return 32'h0000_ffff;
    endfunction

    // A key of a field whose buckets are free in both ways
    function bit [31:0] key_with_free_buckets(int field);
      bit [31:0] key;
      for (int attempt = 0; attempt < 500; attempt++) begin
        bit [63:0] first;
        bit [63:0] second;
        key = fresh_key(field);
        first = plan.field_table[field][0][hash0(key)];
        second = plan.field_table[field][1][hash1(key)];
        if (!first[15] && !first[31] && !second[15] && !second[31]) return key;
      end
      return key;
    endfunction

    // A nonzero offset within a field's width that keeps a key's bucket of one way
    // Way 0 folds the bytes and way 1 folds them rotated, so a 16-bit key XOR
    // {d, d} keeps its way 0 bucket and XOR {d, d rotated left by one} keeps
    // its way 1 bucket. 32-bit keys take an offset that keeps both.
    function bit [31:0] way_offset(int field, int way);
      bit [7:0] d;
      if (field == 1 || field == 2) return bucket_offset();
      d = 8'(random.next32() % 255 + 1);
      return way == 0 ? {16'd0, d, d} : {16'd0, d, rotate_left(d, 1)};
    endfunction

    // Three keys in the buckets of one looked-up key, two stored and the third looked up
    // The looked-up key must miss while other keys with valid references hold
    // its bucket in each way. Every key is one that a packet can carry: in the
    // 32-bit and 16-bit fields each stored key shares the looked-up key's
    // bucket of the way it is stored in, so a packet of it finds it there.
    // No two protocol values share a bucket of either way (each hash of an
    // 8-bit key is one to one), so the protocol field's stored keys are other
    // protocol values written into the looked-up key's buckets, which is the
    // only way a packet can meet another protocol value there.
    function void add_bucket_cases();
      for (int f = 0; f < NUM_FIELDS; f++) begin
        bit [11:0] way_rules [2];
        bit [31:0] looked_up;
        bit [31:0] stored [2];
        bit [7:0] index [2];
        bit [63:0] kept [2];
        bit sendable [2];
        looked_up = key_with_free_buckets(f);
        for (int w = 0; w < 2; w++) begin
          stored[w] = looked_up;
          for (int attempt = 0; attempt < 100 && (stored[w] == looked_up || (w == 1 && stored[1] == stored[0])); attempt++) begin
            if (f == 3) stored[w] = field_value(f, random.next32());
            else stored[w] = looked_up ^ way_offset(f, w);
          end
        end
        for (int w = 0; w < 2; w++) begin
          index[w] = hash_way(w, looked_up);
          kept[w] = plan.field_table[f][w][index[w]];
          sendable[w] = field_value(f, stored[w]) == stored[w] && hash_way(w, stored[w]) == index[w];
          way_rules[w] = free_conjunction(0, NUM_BANKS - 1);
          set_attribute(way_rules[w], 8'h01, 8'(240 + 10 * w), 16'hc0c0 + 16'(16 * w + f));
        end

        // Store a key in way 1 alone
        add(field_write(f, 1, index[1], stored[1], reference(way_rules[1], 0), 16'd0));
        add(single_field_packet(f, looked_up));
        if (sendable[1]) add(single_field_packet(f, stored[1]));

        // Store another key in way 0, then move the way 1 reference up
        add(field_write(f, 0, index[0], stored[0], 16'd0, reference(way_rules[0], 0)));
        add(single_field_packet(f, looked_up));
        add(field_write(f, 1, index[1], stored[1], 16'd0, reference(way_rules[1], 0)));
        add(single_field_packet(f, looked_up));
        if (sendable[0]) add(single_field_packet(f, stored[0]));
        if (sendable[1]) add(single_field_packet(f, stored[1]));

        // Restore both buckets
        add(field_write(f, 0, index[0], kept[0][63:32], kept[0][15:0], kept[0][31:16]));
        add(field_write(f, 1, index[1], kept[1][63:32], kept[1][15:0], kept[1][31:16]));
        add(single_field_packet(f, looked_up));
        for (int w = 0; w < 2; w++) set_attribute(way_rules[w], 8'h00, 8'd0, 16'd0);
      end
    endfunction

    // A packet that matches clauses of a rule in three fields
    function bit [127:0] three_field_packet(bit [31:0] first, bit [31:0] second, bit [31:0] third);
      bit [31:0] keys [NUM_FIELDS];
      fresh_keys(keys);
      keys[1] = first;
      keys[2] = second;
      keys[3] = third;
      return packet_word(keys);
    endfunction

    // Grow and shrink a rule with packets between the writes
    function void add_rule_change_cases();
      repeat (3) begin
        acl_rule rule;
        bit [31:0] keys [$];
        int fields [$];
        bit [31:0] third;
        bit [31:0] unknown;
        keys.push_back(fresh_key(1));
        keys.push_back(fresh_key(2));
        fields.push_back(1);
        fields.push_back(2);
        third = fresh_key(3);
        unknown = fresh_key(3);
        rule = add_rule_keys(free_conjunction(0, NUM_BANKS - 1), fields, keys, 8'd254, 16'(random.next32()));
        add(three_field_packet(keys[0], keys[1], third));

        // Add the reference before the mask grows
        void'(add_reference(3, third, reference(rule.conjunction, 2)));
        add(three_field_packet(keys[0], keys[1], third));
        add(three_field_packet(keys[0], keys[1], unknown));
        set_attribute(rule.conjunction, 8'b111, 8'd254, rule.rule_id);
        add(three_field_packet(keys[0], keys[1], third));
        add(three_field_packet(keys[0], keys[1], unknown));
        add(acc_read(rule.conjunction, 2'd0));
        add(acc_read(rule.conjunction, 2'd1));

        // Shrink the mask before the reference goes
        set_attribute(rule.conjunction, 8'b011, 8'd254, rule.rule_id);
        add(three_field_packet(keys[0], keys[1], third));
        add(three_field_packet(keys[0], keys[1], unknown));
        remove_reference(3, third, rule.conjunction, 2);
        add(three_field_packet(keys[0], keys[1], third));

        // Lower the priority, then retire the rule
        set_attribute(rule.conjunction, 8'b011, 8'd1, rule.rule_id);
        add(three_field_packet(keys[0], keys[1], third));
        add(attr_read(rule.conjunction, {1'b0, rule.conjunction[0]}));
        set_attribute(rule.conjunction, 8'b000, 8'd1, rule.rule_id);
        add(three_field_packet(keys[0], keys[1], third));
        remove_reference(1, keys[0], rule.conjunction, 0);
        remove_reference(2, keys[1], rule.conjunction, 1);
        add(three_field_packet(keys[0], keys[1], third));
        rules.pop_back();
      end
    endfunction

    // A command word of any kind with a random payload
    function bit [127:0] raw_word(bit [3:0] kind, bit [3:0] opcode);
      bit [127:0] word;
      word = {random.next32(), random.next32(), random.next32(), random.next32()};
      word[127:124] = kind;
      word[119:116] = opcode;
      return word;
    endfunction

    // Commands that must give errors, with checks that nothing changed
    function void add_error_cases();
      bit [11:0] top_bank;
      acl_rule rule;
      rule = (rules.size() > 0) ? rules[0] : null;

      // Kinds and opcodes that do not exist
      for (int kind = 2; kind < 16; kind++) add(raw_word(4'(kind), 4'(random.next32())));
      for (int opcode = 10; opcode < 16; opcode++) begin
        add(raw_word(KIND_COMMAND, 4'(opcode)));
        add(reg_read(REG_EPOCH, 2'd0));
      end

      // Field numbers above 5
      for (int f = 6; f < 8; f++) begin
        add(command_word(OP_FIELD_WRITE, 0, f, 12'h011, 2'd0, {32'h0000_0011, reference(12'h001, 0), reference(12'h002, 1)}));
        add(command_word(OP_FIELD_WRITE, 1, f, 12'h0ff, 2'd0, 64'd0));
        add(command_word(OP_FIELD_READ, 0, f, 12'h011, 2'd0, 64'd0));
        add(command_word(OP_FIELD_READ, 1, f, 12'h011, 2'd3, 64'd0));
      end

      // Registers that do not exist or are read-only
      for (int r = 2; r < 16; r++) begin
        add(reg_write(4'(r), random.next32()));
        add(reg_read(4'(r), 2'(random.range(0, 1))));
      end
      for (int r = 0; r < 16; r++) begin
        if (r != TOP_SCRATCH) add(top_write(4'(r), random.next32()));
        if (r > TOP_DESC_COUNT) add(top_read(4'(r), 2'(random.range(0, 1))));
      end
      add(top_read(TOP_ID, 2'd0));
      add(top_read(TOP_ID, 2'd1));
      add(top_read(TOP_DESC_COUNT, 2'd0));

      // The highest bank that exists works
      top_bank = {4'(NUM_BANKS - 1), 8'h5c};
      add(attr_write(top_bank, 64'h0302_0101_0103_0100));
      add(attr_read(top_bank, 2'd3));
      add(acc_read(top_bank, 2'd2));
      add(field_write(4, 0, 8'h00, 32'h0000_0000, 16'd0, reference(top_bank, 1)));
      add(field_read(4, 0, 8'h00, 2'd1));
      add(field_write(4, 0, 8'h00, 32'h0000_0000, 16'd0, 16'd0));
      add(attr_write(top_bank, 64'd0));

      // Banks at or above NUM_BANKS change nothing
      for (int bank = NUM_BANKS; bank < 16; bank++) begin
        bit [11:0] missing;
        bit [11:0] alias_rule;
        missing = {4'(bank), 8'(random.next32())};
        alias_rule = {4'(bank % NUM_BANKS), missing[7:0]};
        add(attr_write(missing, 64'h01ff_ffff_01ff_ffff));
        add(attr_read(missing, 2'd0));
        add(acc_read(missing, 2'd2));
        add(attr_read(alias_rule, 2'(random.range(0, 3))));
        add(field_write(5, 0, 8'h21, 32'h0000_0021, reference(missing, 0), 16'd0));
        add(field_write(5, 1, 8'h21, 32'h0000_0021, 16'd0, reference(missing, 0)));
        add(field_read(5, 0, 8'h21, 2'd0));
        add(single_field_packet(5, 32'h0000_0021));

        // An invalid reference may name any bank
        add(field_write(5, 0, 8'h21, 32'h0000_0021, {1'b0, reference(missing, 0) & 16'h7fff}, 16'd0));
        add(field_read(5, 0, 8'h21, 2'd0));
        add(single_field_packet(5, 32'h0000_0021));
        add(field_write(5, 0, 8'h21, 32'h0000_0000, 16'd0, 16'd0));
      end

      // Partition registers
      add(reg_read(REG_SCRUB_INTERVAL, 2'd0));
      add(reg_read(REG_SCRUB_INTERVAL, 2'd1));
      add(reg_write(REG_SCRUB_INTERVAL, 32'd0));
      add(reg_read(REG_SCRUB_INTERVAL, 2'd0));
      add(reg_write(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET));
      add(reg_read(REG_EPOCH, 2'd0));
      add(reg_write(REG_EPOCH, plan.epoch + 32'h0001_0203));
      add(reg_read(REG_EPOCH, 2'd1));
      add(reg_read(REG_EPOCH, 2'd0));
      if (rule != null) begin
        bit [31:0] keys [NUM_FIELDS];
        fresh_keys(keys);
        target_keys(keys, rule);
        add(packet_word(keys));
        add(acc_read(rule.conjunction, 2'd2));
        add(acc_read(rule.conjunction, 2'd3));
      end
      add(reg_read(REG_EPOCH, 2'd0));
      add(nop_word());
    endfunction

    // Any command the host may send, errors included
    function void add_random_command();
      int choice;
      choice = random.range(0, 11);
      case (choice)
        0: add(nop_word());
        1: begin
          int f;
          f = random.range(0, NUM_FIELDS - 1);
          if (field_keys[f].size() > 0 && random.chance(70)) begin
            bit [31:0] key;
            int way;
            key = field_keys[f][random.range(0, field_keys[f].size() - 1)];
            way = key_way(f, key);
            if (way < 0) way = 0;
            add(field_read(f, way, hash_way(way, key), 2'(random.range(0, 3))));
          end else begin
            add(field_read(f, random.range(0, 1), 8'(random.next32()), 2'(random.range(0, 3))));
          end
        end
        2, 3: begin
          bit [11:0] conjunction;
          if (rules.size() > 0 && random.chance(70)) conjunction = rules[random.range(0, rules.size() - 1)].conjunction;
          else conjunction = {4'(random.range(0, NUM_BANKS - 1)), 8'(random.next32())};
          if (choice == 2) add(attr_read(conjunction, 2'(random.range(0, 3))));
          else add(acc_read(conjunction, 2'(random.range(0, 3))));
        end
        4: add(reg_read(4'(random.range(0, 1)), 2'(random.range(0, 3))));
        5: add(top_read(4'(random.range(0, 2)), 2'(random.range(0, 3))));
        6: add(top_write(TOP_SCRATCH, random.next32()));
        7: begin
          case (random.range(0, 5))
            0: add(raw_word(4'(random.range(2, 15)), 4'(random.next32())));
            1: add(raw_word(KIND_COMMAND, 4'(random.range(10, 15))));
            2: add(command_word(OP_FIELD_READ, random.range(0, 1), random.range(6, 7), 12'(random.next32()), 2'(random.range(0, 3)), 64'd0));
            3: add(reg_write(4'(random.range(2, 15)), random.next32()));
            4: add(top_write(4'(random.range(2, 15)), random.next32()));
            default: begin
              if (NUM_BANKS < 16) add(attr_write({4'(random.range(NUM_BANKS, 15)), 8'(random.next32())}, {random.next32(), random.next32()}));
              else add(top_write(TOP_ID, random.next32()));
            end
          endcase
        end
        8: add_random_rules(1, 3, 2);
        9: begin
          if (rules.size() > 0) begin
            acl_rule rule;
            rule = rules[random.range(0, rules.size() - 1)];
            rule.rule_priority = 8'(random.next32());
            set_attribute(rule.conjunction, rule.mask, rule.rule_priority, rule.rule_id);
          end else begin
            add(nop_word());
          end
        end
        10: begin
          if (rules.size() > 4) retire_rule(random.range(0, rules.size() - 1));
          else add(nop_word());
        end
        default: add(reg_write(REG_EPOCH, plan.epoch + 32'(random.range(0, 1000))));
      endcase
    endfunction

    // Clear a rule's mask, then take its references away
    function void retire_rule(int which);
      acl_rule rule;
      rule = rules[which];
      set_attribute(rule.conjunction, 8'd0, 8'd0, 16'd0);
      for (int k = 0; k < 8; k++) begin
        if (rule.mask[k]) begin
          foreach (rule.clause_keys[k][n]) remove_reference(rule.clause_field[k], rule.clause_keys[k][n], rule.conjunction, k);
        end
      end
      rules.delete(which);
    endfunction

    // epochs and scrubbing

    // Rules that fill the first four banks, and half-matched rules elsewhere
    function void add_epoch_rules();
      bit used [bit [11:0]];
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 64; w++) begin
          bit [11:0] conjunction;
          bit [31:0] key;
          bit placed;
          conjunction = {4'(b), 6'(w), 2'd0};
          placed = 1'b0;
          for (int attempt = 0; attempt < 20 && !placed; attempt++) begin
            key = fresh_key(b);
            placed = add_reference(b, key, reference(conjunction, 0));
          end
          void'(add_reference(b, key, reference(conjunction, 1)));
          set_attribute(conjunction, 8'b11, 8'(random.range(1, 200)), 16'(conjunction));
          scrub_conjunctions[b][w] = conjunction;
          scrub_keys[b][w] = key;
        end
      end
      for (int n = 0; n < 100; n++) begin
        bit [11:0] conjunction;
        bit [31:0] keys [$];
        int fields [$];
        do conjunction = {4'(random.range(4, NUM_BANKS - 1)), 6'(random.next32()), 2'd0}; while (used.exists(conjunction));
        used[conjunction] = 1'b1;
        keys.push_back(fresh_key(4));
        keys.push_back(fresh_key(5));
        fields.push_back(4);
        fields.push_back(5);
        stale_rules.push_back(add_rule_keys(conjunction, fields, keys, 8'd255, 16'(16'ha000 + n)));
        rules.pop_back();
      end
    endfunction

    function int stale_count();
      return stale_rules.size();
    endfunction

    // Set the first clause of each half-matched rule, one word per packet
    function void add_stale_packets();
      foreach (stale_rules[n]) begin
        bit [31:0] keys [NUM_FIELDS];
        fresh_keys(keys);
        keys[4] = stale_rules[n].clause_keys[0][0];
        stale_by_epoch[plan.epoch] = n;
        add(packet_word(keys));
      end
    endfunction

    // Full matches in the first four banks, following the scrub address
    function void add_scrub_packet(int step, bit probe_stale);
      bit [31:0] keys [NUM_FIELDS];
      fresh_keys(keys);
      for (int b = 0; b < 4; b++) begin
        int w;
        w = int'((plan.packet_count + 16 * b + 4 * step) % 64);
        if (random.chance(30)) w = random.range(0, 63);
        keys[b] = scrub_keys[b][w];
      end

      // Complete a stale word under the epoch that half-matched it
      if (probe_stale && stale_by_epoch.exists(plan.epoch)) keys[5] = stale_rules[stale_by_epoch[plan.epoch]].clause_keys[1][0];
      add(packet_word(keys));
    endfunction

    function void add_stale_read();
      add(acc_read(stale_rules[random.range(0, stale_rules.size() - 1)].conjunction, 2'(random.range(0, 3))));
    endfunction

    // Read the upper tag half of one word in every bank
    function void add_upper_tag_reads();
      for (int b = 0; b < NUM_BANKS; b++) add(acc_read({4'(b), 8'(random.next32())}, 2'd3));
    endfunction

    // stored patterns

    // Keep a reference legal at this bank count
    function bit [15:0] legal_reference(bit [15:0] value);
      if (value[15] && value[11:8] >= NUM_BANKS) value[11:8] = 4'(value[11:8] % NUM_BANKS);
      return value;
    endfunction

    // Write complementary words into every field table and attribute table, read each part back
    function void add_pattern_cases();
      for (int f = 0; f < NUM_FIELDS; f++) begin
        for (int w = 0; w < 2; w++) begin
          bit [7:0] index;
          bit [63:0] pattern;
          bit [63:0] kept;
          index = 8'(random.next32());
          kept = plan.field_table[f][w][index];
          pattern = {random.next32(), random.next32()};
          for (int pass = 0; pass < 2; pass++) begin
            bit [63:0] value;
            value = pass ? ~pattern : pattern;
            value[15:0] = legal_reference(value[15:0]);
            value[31:16] = legal_reference(value[31:16]);
            add(command_word(OP_FIELD_WRITE, w, f, {4'd0, index}, 2'd0, value));
            for (int part = 0; part < 4; part++) add(field_read(f, w, index, 2'(part)));
          end
          add(command_word(OP_FIELD_WRITE, w, f, {4'd0, index}, 2'd0, kept));
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        bit [11:0] conjunction;
        bit [63:0] pattern;
        bit [63:0] kept;
        conjunction = {4'(b), 8'(random.next32())};
        kept = plan.attribute[b][conjunction[7:1]];
        pattern = {random.next32(), random.next32()};
        for (int pass = 0; pass < 2; pass++) begin
          add(attr_write(conjunction, pass ? ~pattern : pattern));
          for (int part = 0; part < 4; part++) add(attr_read(conjunction, 2'(part)));
        end
        add(attr_write(conjunction, kept));
      end
    endfunction

    // Update one word in every bank under epochs with high bits set, and read each part
    function void add_tag_cases();
      bit [11:0] targets [16];
      bit [31:0] keys [8];
      bit [31:0] epochs [4];
      int pairs;
      pairs = NUM_BANKS / 2;
      for (int b = 0; b < NUM_BANKS; b++) targets[b] = free_conjunction(b, b);
      for (int p = 0; p < pairs; p++) keys[p] = install_pair(p % NUM_FIELDS, reference(targets[2 * p], random.range(0, 7)), reference(targets[2 * p + 1], random.range(0, 7)));
      epochs[0] = random.next32() | 32'h8000_0000;
      epochs[1] = ~epochs[0];
      epochs[2] = random.next32() | 32'hc000_0000;
      epochs[3] = ~epochs[2] | 32'h8000_0000;
      foreach (epochs[e]) begin
        bit [31:0] packet_keys [NUM_FIELDS];
        add(reg_write(REG_EPOCH, epochs[e]));

        // Reach banks 0 to 11, then the rest
        fresh_keys(packet_keys);
        for (int p = 0; p < pairs && p < NUM_FIELDS; p++) packet_keys[p] = keys[p];
        add(packet_word(packet_keys));
        fresh_keys(packet_keys);
        for (int p = NUM_FIELDS; p < pairs; p++) packet_keys[p - NUM_FIELDS] = keys[p];
        add(packet_word(packet_keys));
        for (int b = 0; b < NUM_BANKS; b++) begin
          for (int part = 0; part < 4; part++) add(acc_read(targets[b], 2'(part)));
        end
        add(reg_read(REG_EPOCH, 2'd0));
        add(reg_read(REG_EPOCH, 2'd1));
      end
    endfunction

    // Set every bitmap bit of one word in every bank, twelve bits a packet, and read the word after each
    function void add_bitmap_cases();
      for (int b = 0; b < NUM_BANKS; b++) begin
        bit [11:0] word_base;
        word_base = {4'(b), 6'(random.next32()), 2'd0};
        for (int first = 0; first < 32; first += 2 * NUM_FIELDS) begin
          bit [31:0] keys [NUM_FIELDS];
          fresh_keys(keys);
          for (int f = 0; f < NUM_FIELDS; f++) begin
            bit [15:0] references [2];
            for (int r = 0; r < 2; r++) begin
              int position;
              position = first + 2 * f + r;
              references[r] = (position < 32) ? reference(word_base | 12'(position / 8), position % 8) : 16'd0;
            end
            if (references[0][15]) keys[f] = install_pair(f, references[0], references[1]);
          end
          add(packet_word(keys));
          for (int part = 0; part < 4; part++) add(acc_read(word_base, 2'(part)));
        end
      end
    endfunction

    // Install a fresh key with two references in a field; returns the key
    function bit [31:0] install_pair(int field, bit [15:0] reference0, bit [15:0] reference1);
      bit [31:0] key;
      for (int attempt = 0; attempt < 200; attempt++) begin
        key = fresh_key(field);
        for (int w = 0; w < 2; w++) begin
          bit [63:0] entry;
          entry = plan.field_table[field][w][hash_way(w, key)];
          if (!entry[15] && !entry[31]) begin
            add(field_write(field, w, hash_way(w, key), key, reference0, reference1));
            field_keys[field].push_back(key);
            return key;
          end
        end
      end
      $display("note: no free slot in field %0d", field);
      return key;
    endfunction

    // ties and one-bit differences

    // Nine conjunctions in every bank: one, and one for each bit flipped
    function acl_tie_set add_tie_set();
      acl_tie_set set;
      set = new();
      set.base_priority = 8'(random.next32());
      for (int b = 0; b < NUM_BANKS; b++) begin
        bit [7:0] low;
        low = 8'(random.next32());
        for (int i = 0; i < 9; i++) begin
          set.conjunctions[b][i] = {4'(b), (i == 0) ? low : low ^ 8'(1 << (i - 1))};
          set_attribute(set.conjunctions[b][i], 8'h01, set.base_priority, {4'hd, set.conjunctions[b][i]});
        end
      end

      // Give each bank a high conjunction that one reference never completes
      for (int b = 0; b < NUM_BANKS; b++) begin
        bit clash;
        do begin
          set.blockers[b] = {4'(b), 8'hf0 | 8'(random.range(0, 15))};
          clash = 1'b0;
          for (int i = 0; i < 9; i++) clash |= set.blockers[b] == set.conjunctions[b][i];
        end while (clash);
        set_attribute(set.blockers[b], 8'h03, 8'd255, {4'hd, set.blockers[b]});
      end

      // Each key serves a bank pair; pair p uses fields 2 * (p % 3) and the next
      for (int p = 0; p < NUM_BANKS / 2; p++) begin
        for (int i = 0; i < 9; i++) begin
          for (int s = 0; s < 2; s++) begin
            set.keys[p][i][s] = install_pair(2 * (p % 3) + s, reference(set.conjunctions[2 * p][i], 0), reference(set.conjunctions[2 * p + 1][i], 0));
          end
        end
      end

      // Send one bank the lowest conjunction, a blocker, the highest, a blocker, then two at random
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int f = 0; f < NUM_FIELDS; f++) begin
          int chosen;
          chosen = random.range(0, 8);
          for (int i = 0; i < 9; i++) begin
            if (f == 0 && set.conjunctions[b][i] < set.conjunctions[b][chosen]) chosen = i;
            if (f == 2 && set.conjunctions[b][i] > set.conjunctions[b][chosen]) chosen = i;
          end
          if (f == 1 || f == 3) set.crowd_keys[b][f] = install_pair(f, reference(set.blockers[b], 0), 16'd0);
          else set.crowd_keys[b][f] = install_pair(f, reference(set.conjunctions[b][chosen], 0), 16'd0);
        end
      end
      return set;
    endfunction

    // Set every priority of the set, with the first conjunction of each bank one bit off
    function void tie_priorities(acl_tie_set set, bit [7:0] base, int bit_offset, bit rewrite_all);
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = (rewrite_all ? 8 : 0); i >= 0; i--) begin
          bit [7:0] value;
          value = base;
          if (i == 0 && bit_offset >= 0) value = base ^ 8'(1 << ((bit_offset + b) % 8));
          set_attribute(set.conjunctions[b][i], 8'h01, value, {4'hd, set.conjunctions[b][i]});
        end
      end
    endfunction

    // Packets that pair the first conjunction with each flipped one, in both orders
    function void add_tie_packets(acl_tie_set set);
      int pairs;
      pairs = NUM_BANKS / 2;
      for (int k = 0; k < 8; k++) begin
        for (int order = 0; order < 2; order++) begin
          for (int first = 0; first < pairs; first += 3) begin
            bit [31:0] keys [NUM_FIELDS];
            fresh_keys(keys);
            for (int p = first; p < first + 3 && p < pairs; p++) begin
              int f;
              f = 2 * (p % 3);
              keys[f] = set.keys[p][order ? k + 1 : 0][0];
              keys[f + 1] = set.keys[p][order ? 0 : k + 1][1];
            end
            add(packet_word(keys));
          end
        end
      end

      // Four candidates and two blockers in one bank
      for (int b = 0; b < NUM_BANKS; b++) begin
        bit [31:0] keys [NUM_FIELDS];
        for (int f = 0; f < NUM_FIELDS; f++) keys[f] = set.crowd_keys[b][f];
        add(packet_word(keys));
      end
    endfunction

    // Make one bank's tied pairs decide the result
    // Packets that reach a bank pair always find a candidate in the lower
    // bank, which wins a tie across banks by its lower conjunction ID, so the
    // chosen bank gets the higher priority and its partner the lower one.
    function void add_tie_bank_packets(acl_tie_set set, int bank);
      int pair;
      int f;
      pair = bank / 2;
      f = 2 * (pair % 3);
      for (int i = 0; i < 9; i++) begin
        set_attribute(set.conjunctions[bank][i], 8'h01, 8'd201, {4'hd, set.conjunctions[bank][i]});
        set_attribute(set.conjunctions[bank ^ 1][i], 8'h01, 8'd200, {4'hd, set.conjunctions[bank ^ 1][i]});
      end
      for (int k = 0; k < 8; k++) begin
        for (int order = 0; order < 2; order++) begin
          bit [31:0] keys [NUM_FIELDS];
          fresh_keys(keys);
          keys[f] = set.keys[pair][order ? k + 1 : 0][0];
          keys[f + 1] = set.keys[pair][order ? 0 : k + 1][1];
          add(packet_word(keys));
        end
      end
    endfunction

    // scrub visits in every word

    // Keys that set one clause in each word but a reserved one per bank, and keys that keep banks busy
    function acl_plant_set add_plant_set();
      acl_plant_set set;
      int total;
      set = new();
      for (int b = 0; b < NUM_BANKS; b++) set.reserved_address[b] = random.range(0, 63);

      // List the words by address, then bank, so that a packet of twelve loads no bank with three
      for (int a = 0; a < 64; a++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          bit [11:0] conjunction;
          if (a == set.reserved_address[b]) continue;
          conjunction = {4'(b), 6'(a), 2'(random.range(0, 3))};
          set.word_bank.push_back(b);
          set.word_address.push_back(a);
          set.word_conjunction.push_back(conjunction);
          set_attribute(conjunction, 8'b0000_0011, 8'(random.range(1, 255)), {4'he, conjunction});
        end
      end

      // Two words per key, six keys per packet
      total = set.word_conjunction.size();
      for (int first = 0; first < total; first += 2 * NUM_FIELDS) begin
        key_row_t plant;
        key_row_t probe;
        for (int f = 0; f < NUM_FIELDS; f++) begin
          int n;
          bit [15:0] plant_references [2];
          bit [15:0] probe_references [2];
          n = first + 2 * f;
          for (int r = 0; r < 2; r++) begin
            plant_references[r] = (n + r < total) ? reference(set.word_conjunction[n + r], 0) : 16'd0;
            probe_references[r] = (n + r < total) ? reference(set.word_conjunction[n + r], 1) : 16'd0;
          end
          if (n < total) begin
            plant[f] = install_pair(f, plant_references[0], plant_references[1]);
            probe[f] = install_pair(f, probe_references[0], probe_references[1]);
          end else begin
            plant[f] = fresh_key(f);
            probe[f] = fresh_key(f);
          end
        end
        set.plant_keys.push_back(plant);
        set.probe_keys.push_back(probe);
      end

      // Two updates to the reserved word of each bank, from a key in every field
      for (int b = 0; b < NUM_BANKS; b++) begin
        bit [11:0] conjunction;
        conjunction = {4'(b), 6'(set.reserved_address[b]), 2'(random.range(0, 3))};
        set_attribute(conjunction, 8'b0000_0011, 8'(random.range(1, 255)), {4'hb, conjunction});
        for (int f = 0; f < NUM_FIELDS; f++) set.busy_keys[b][f] = install_pair(f, reference(conjunction, 0), reference(conjunction, 1));
      end
      return set;
    endfunction

    // Set the first clause of every listed word, twelve words a packet
    function void add_plant_packets(acl_plant_set set);
      foreach (set.plant_keys[n]) begin
        bit [31:0] keys [NUM_FIELDS];
        keys = set.plant_keys[n];
        add(packet_word(keys));
      end
    endfunction

    // Set the second clause of the same words, which completes only a word left unvisited
    function void add_probe_packets(acl_plant_set set);
      foreach (set.probe_keys[n]) begin
        bit [31:0] keys [NUM_FIELDS];
        keys = set.probe_keys[n];
        add(packet_word(keys));
      end
    endfunction

    // A packet with two updates in each of six banks
    function bit [127:0] busy_packet(acl_plant_set set, int busy_banks [NUM_FIELDS]);
      bit [31:0] keys [NUM_FIELDS];
      int fields [NUM_FIELDS];
      shuffled_fields(fields);
      for (int n = 0; n < NUM_FIELDS; n++) keys[fields[n]] = set.busy_keys[busy_banks[n]][fields[n]];
      return packet_word(keys);
    endfunction

    // Read the planted part of every listed word
    function void add_plant_reads(acl_plant_set set);
      foreach (set.word_conjunction[n]) add(acc_read(set.word_conjunction[n], {1'b0, set.word_conjunction[n][1]}));
    endfunction

    // forced scrubs in conflict-free traffic

    // Count updates in one bank and the most in any other
    function void bank_split(bit [127:0] word, int bank, output int in_bank, output int elsewhere);
      bit [15:0] updates[$];
      int count [16];
      plan.lookup(word, updates);
      foreach (count[b]) count[b] = 0;
      foreach (updates[i]) count[updates[i][11:8]]++;
      in_bank = count[bank];
      elsewhere = 0;
      foreach (count[b]) if (b != bank && count[b] > elsewhere) elsewhere = count[b];
    endfunction

    // A conflict-free packet with two updates in one bank and at most one in any other
    function bit [127:0] two_update_packet(acl_rule bank_rule, int bank);
      bit [31:0] keys [NUM_FIELDS];
      bit [127:0] word;
      int in_bank;
      int elsewhere;
      for (int attempt = 0; attempt < 40; attempt++) begin
        background_keys(keys, (attempt < 30) ? 40 : 0);
        target_keys(keys, bank_rule);
        word = packet_word(keys);
        bank_split(word, bank, in_bank, elsewhere);
        if (in_bank == 2 && elsewhere <= 1) return word;
      end
      return word;
    endfunction

    // held cycles of excess updates

    // Three banks, two conjunctions in one word of each, and a key for every bank pair in every field
    function acl_excess_set add_excess_set();
      acl_excess_set set;
      set = new();
      set.banks[0] = random.range(0, NUM_BANKS - 1);
      set.banks[1] = (set.banks[0] + random.range(1, NUM_BANKS - 1)) % NUM_BANKS;
      do set.banks[2] = random.range(0, NUM_BANKS - 1); while (set.banks[2] == set.banks[0] || set.banks[2] == set.banks[1]);
      for (int x = 0; x < 3; x++) begin
        for (int attempt = 0; attempt < 100; attempt++) begin
          set.conjunctions[x][0] = free_conjunction(set.banks[x], set.banks[x]) & 12'hffe;
          set.conjunctions[x][1] = set.conjunctions[x][0] | 12'h001;
          if (attribute_entry(set.conjunctions[x][0]) == 32'd0 && attribute_entry(set.conjunctions[x][1]) == 32'd0) break;
        end
        for (int c = 0; c < 2; c++) begin
          bit [7:0] mask;
          mask = 8'(1 << random.range(0, NUM_FIELDS - 1)) | 8'(1 << random.range(0, NUM_FIELDS - 1));
          set_attribute(set.conjunctions[x][c], mask, 8'(random.range(1, 254)), 16'(16'he000 + 16 * set.banks[x] + c));
        end
      end

      // Take clause f of each conjunction from field f
      for (int f = 0; f < NUM_FIELDS; f++) begin
        for (int x = 0; x < 3; x++) begin
          set.keys[f][x][NO_BANK] = install_pair(f, reference(set.conjunctions[x][0], f), 16'd0);
          for (int y = x; y < 3; y++) set.keys[f][x][y] = install_pair(f, reference(set.conjunctions[x][0], f), reference(set.conjunctions[y][1], f));
        end
      end
      return set;
    endfunction

    // A packet with the given number of updates in each of the set's banks, twelve at most
    function bit [127:0] excess_packet(acl_excess_set set, int counts [3]);
      bit [31:0] keys [NUM_FIELDS];
      int fields [NUM_FIELDS];
      int slots [$];
      for (int x = 0; x < 3; x++) repeat (counts[x]) slots.push_back(x);
      shuffled_fields(fields);
      fresh_keys(keys);

      // Pair the references in bank order, one key per field
      for (int n = 0; 2 * n < slots.size() && n < NUM_FIELDS; n++) begin
        int second;
        second = (2 * n + 1 < slots.size()) ? slots[2 * n + 1] : NO_BANK;
        keys[fields[n]] = set.keys[fields[n]][slots[2 * n]][second];
      end
      return packet_word(keys);
    endfunction

    // A conflict-free packet, now and then with two updates in one of the set's banks
    function bit [127:0] filler_packet(acl_excess_set set);
      bit [31:0] keys [NUM_FIELDS];
      bit [127:0] word;
      int max_updates;
      int excess;
      int update_count;
      if (random.chance(30)) begin
        int x;
        int f;
        x = random.range(0, 2);
        f = random.range(0, NUM_FIELDS - 1);
        fresh_keys(keys);
        keys[f] = set.keys[f][x][x];
        word = packet_word(keys);
      end else begin
        word = packet(60, 50, 2);
      end

      // Fall back to a packet that matches nothing
      plan.bank_load(word, max_updates, excess, update_count);
      if (max_updates > 2) begin
        fresh_keys(keys);
        word = packet_word(keys);
      end
      return word;
    endfunction

    // Count a packet's updates in every bank
    function void bank_counts(bit [127:0] word, output int counts [16]);
      bit [15:0] updates[$];
      plan.lookup(word, updates);
      foreach (counts[b]) counts[b] = 0;
      foreach (updates[i]) counts[updates[i][11:8]]++;
    endfunction

    // two updates in each of four banks

    // Four banks, one conjunction in each, and a key for every pair of them in every field
    function acl_spread_set add_spread_set(int banks [4]);
      acl_spread_set set;
      set = new();
      set.banks = banks;
      for (int x = 0; x < 4; x++) begin
        set.conjunctions[x] = free_conjunction(banks[x], banks[x]);
        set_attribute(set.conjunctions[x], 8'(1 << random.range(0, 7)), 8'(random.range(1, 254)), 16'(16'hd000 + 16 * banks[x] + x));
      end
      for (int f = 0; f < NUM_FIELDS; f++) begin
        for (int x = 0; x < 5; x++) begin
          for (int y = 0; y < 5; y++) begin
            if (x < 4 || y < 4) set.keys[f][x][y] = install_pair(f, spread_reference(set, x, 2 * f), spread_reference(set, y, 2 * f + 1));
          end
        end
      end
      return set;
    endfunction

    // Reference of one half of a key, or none
    function bit [15:0] spread_reference(acl_spread_set set, int x, int position);
      return (x < 4) ? reference(set.conjunctions[x], position % 8) : 16'd0;
    endfunction

    // A packet with two updates in each of the set's banks, at eight random positions
    function bit [127:0] spread_packet(acl_spread_set set);
      bit [31:0] keys [NUM_FIELDS];
      int positions [2 * NUM_FIELDS];
      int position_bank [2 * NUM_FIELDS];
      foreach (positions[n]) positions[n] = n;
      for (int n = 2 * NUM_FIELDS - 1; n > 0; n--) begin
        int other;
        int held;
        other = random.range(0, n);
        held = positions[n];
        positions[n] = positions[other];
        positions[other] = held;
      end
      foreach (position_bank[n]) position_bank[n] = 4;
      for (int n = 0; n < 8; n++) position_bank[positions[n]] = n / 2;
      fresh_keys(keys);
      for (int f = 0; f < NUM_FIELDS; f++) begin
        if (position_bank[2 * f] < 4 || position_bank[2 * f + 1] < 4) keys[f] = set.keys[f][position_bank[2 * f]][position_bank[2 * f + 1]];
      end
      return packet_word(keys);
    endfunction
  endclass

endpackage
