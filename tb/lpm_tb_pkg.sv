// ============================================================================
// lpm_tb_pkg.sv : software model and scoreboard of the testbench
// ============================================================================

package lpm_tb_pkg;

  // ==========================================================================
  // Interface constants
  // ==========================================================================
  localparam int          GROUPS       = 12;
  localparam int          SLOTS        = 1024;
  localparam int          LEAVES       = 8192;
  localparam int          LATENCY      = 12;
  localparam int          CLEAR_CYCLES = 2048;
  localparam logic [31:0] ID_VALUE     = 32'h4C50_4D01;

  // opcodes
  localparam logic [3:0] OP_NOP     = 4'h0;
  localparam logic [3:0] OP_LEAF    = 4'h1;
  localparam logic [3:0] OP_ENTRY   = 4'h2;
  localparam logic [3:0] OP_INSERT  = 4'h3;
  localparam logic [3:0] OP_DELETE  = 4'h4;
  localparam logic [3:0] OP_REBUILD = 4'h5;
  localparam logic [3:0] OP_FENCE   = 4'h6;

  // registers
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h00C;
  localparam logic [11:0] REG_FENCE_COUNT    = 12'h010;
  localparam logic [11:0] REG_INSERTS        = 12'h014;
  localparam logic [11:0] REG_REJECTS        = 12'h018;
  localparam logic [11:0] REG_REBUILDS       = 12'h01C;
  localparam logic [11:0] REG_REBUILD_CYCLES = 12'h020;
  localparam logic [11:0] REG_LOOKUPS        = 12'h024;
  localparam logic [11:0] REG_ECC            = 12'h040;
  localparam logic [11:0] REG_ECC_INJECT     = 12'h080;
  localparam logic [11:0] REG_GROUP          = 12'h100;

  // offsets in a group's register block
  localparam logic [11:0] GROUP_CTRL    = 12'h000;
  localparam logic [11:0] GROUP_SEED    = 12'h004;
  localparam logic [11:0] GROUP_ENTRIES = 12'h01C;

  // offsets in an ECC log block
  localparam logic [11:0] ECC_CORR   = 12'h000;
  localparam logic [11:0] ECC_UNCORR = 12'h004;
  localparam logic [11:0] ECC_ADDR   = 12'h008;
  localparam logic [11:0] ECC_SYN    = 12'h00C;

  // memory classes
  localparam int CLASS_INDEX   = 0;
  localparam int CLASS_FILTER  = 1;
  localparam int CLASS_LEAF    = 2;
  localparam int CLASS_SCRATCH = 3;

  // STATUS last_result
  localparam int RESULT_DONE     = 0;
  localparam int RESULT_REJECTED = 1;
  localparam int RESULT_NO_MATCH = 2;
  localparam int RESULT_ILLEGAL  = 3;

  // IRQ_STATUS bits
  localparam int IRQ_ECC      = 0;
  localparam int IRQ_REJECTED = 1;
  localparam int IRQ_ABANDON  = 2;

  // syndromes {q, s} of codeword bit 0 flipped, of bits 0 and 1 flipped, and of check bits 0 and 1 flipped
  localparam logic [6:0] SYNDROME_SINGLE         = 7'h43;
  localparam logic [6:0] SYNDROME_SINGLE_SCRATCH = 7'h23;
  localparam logic [6:0] SYNDROME_DOUBLE         = 7'h06;
  localparam logic [6:0] SYNDROME_CHECK_DOUBLE   = 7'h03;

  // seed LFSR: x^36 + x^11 + 1, 36 steps a seed
  localparam logic [35:0] LFSR_RESET = 36'h9E3779B97;
  localparam logic [35:0] LFSR_TAPS  = 36'h000000801;

  // ==========================================================================
  // Result of a lookup
  // ==========================================================================
  typedef struct packed {
    logic        hit;
    logic [5:0]  length;
    logic [15:0] nexthop;
  } result_t;

  // ==========================================================================
  // Keys, masks and hash
  // ==========================================================================
  function automatic logic [31:0] prefix_mask(int length);
    logic [31:0] mask;
    mask = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      mask[31 - bit_index] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [35:0] key_mask(int base);
    return {4'hF, prefix_mask(base)};
  endfunction

  // {length, vrf, prefix} with the prefix cut to its length
  function automatic logic [41:0] route_key(logic [3:0] vrf, logic [31:0] address, int length);
    logic [5:0] length_field;
    length_field = length[5:0];
    return {length_field, vrf, address & prefix_mask(length)};
  endfunction

  function automatic int position_of(logic [35:0] key, int base, int stride);
    logic [31:0] address;
    if (stride == 1) begin
      return 0;
    end
    address = key[31:0] >> (33 - base - stride);
    return int'(address & ((32'd1 << (stride - 1)) - 1));
  endfunction

  function automatic logic [35:0] lfsr_advance(logic [35:0] state, int steps);
    for (int step = 0; step < steps; step++) begin
      state = state[35] ? ({state[34:0], 1'b0} ^ LFSR_TAPS) : {state[34:0], 1'b0};
    end
    return state;
  endfunction

  function automatic logic [35:0] rotate_left(logic [35:0] value, int amount);
    return (value << amount) | (value >> (36 - amount));
  endfunction

  function automatic logic [8:0] lpm_hash(logic [35:0] masked, logic [35:0] seed);
    logic [35:0] x;
    logic [35:0] a;
    logic [35:0] b;
    logic [35:0] c;
    logic [35:0] d;
    logic [35:0] e;
    x = masked ^ seed;
    a = x ^ (~rotate_left(x, 1) & rotate_left(x, 2));
    b = a ^ rotate_left(a, 7) ^ rotate_left(a, 17);
    c = b ^ rotate_left(seed, 13);
    d = c ^ (~rotate_left(c, 1) & rotate_left(c, 2));
    e = d ^ rotate_left(d, 5) ^ rotate_left(d, 23);
    return e[8:0] ^ e[18:10] ^ e[28:20] ^ {3'b000, e[35:30]};
  endfunction

  // ==========================================================================
  // Command beats
  // ==========================================================================
  function automatic logic [63:0] beat_entry(logic [3:0] opcode, int group, int slot, logic [35:0] key);
    logic [63:0] beat;
    beat          = '0;
    beat[63:60]   = opcode;
    beat[59:56]   = group[3:0];
    beat[49:40]   = slot[9:0];
    beat[35:0]    = key;
    return beat;
  endfunction

  function automatic logic [63:0] beat_pointer(logic [7:0] bitmap, logic [12:0] leaf);
    logic [63:0] beat;
    beat        = '0;
    beat[20:13] = bitmap;
    beat[12:0]  = leaf;
    return beat;
  endfunction

  function automatic logic [63:0] beat_leaf(int address, logic [31:0] data);
    logic [63:0] beat;
    beat        = '0;
    beat[63:60] = OP_LEAF;
    beat[44:32] = address[12:0];
    beat[31:0]  = data;
    return beat;
  endfunction

  function automatic logic [63:0] beat_simple(logic [3:0] opcode, int group);
    logic [63:0] beat;
    beat        = '0;
    beat[63:60] = opcode;
    beat[59:56] = group[3:0];
    return beat;
  endfunction

  function automatic logic [31:0] leaf_word(int offset, logic [15:0] nexthop);
    logic [5:0] offset_field;
    offset_field = offset[5:0];
    return {10'd0, offset_field, nexthop};
  endfunction

  // ==========================================================================
  // Scoreboard: longest-prefix match over the installed routes
  // ==========================================================================
  typedef struct packed {
    logic        present;
    logic [15:0] nexthop;
  } prior_t;

  // window kinds
  localparam int WINDOW_NONE    = 0;
  localparam int WINDOW_AUTO    = 1;
  localparam int WINDOW_CONFIRM = 2;
  localparam int WINDOW_LOOSE   = 3;
  localparam int WINDOW_CONFIG  = 4;

  class lpm_scoreboard;

    logic [15:0] routes [bit [41:0]];
    int          length_count [16][33];

    // state before the open window, for every route changed inside it
    prior_t      prior [bit [41:0]];
    int          prior_count [16][33];
    int          window;

    function new();
      clear();
    endfunction

    function void clear();
      routes.delete();
      foreach (length_count[vrf, length]) begin
        length_count[vrf][length] = 0;
      end
      settle();
    endfunction

    function void set(logic [3:0] vrf, logic [31:0] address, int length, bit present, logic [15:0] nexthop);
      bit [41:0] key;
      prior_t    earlier;
      key = route_key(vrf, address, length);
      if (!prior.exists(key)) begin
        earlier.present = routes.exists(key);
        earlier.nexthop = earlier.present ? routes[key] : 16'd0;
        prior[key]     = earlier;
        prior_count[vrf][length]++;
      end
      if (present) begin
        if (!routes.exists(key)) begin
          length_count[vrf][length]++;
        end
        routes[key] = nexthop;
      end else if (routes.exists(key)) begin
        routes.delete(key);
        length_count[vrf][length]--;
      end
    endfunction

    // the changes of the window are final
    function void settle();
      prior.delete();
      foreach (prior_count[vrf, length]) begin
        prior_count[vrf][length] = 0;
      end
      window = WINDOW_NONE;
    endfunction

    // the changes of the window did not happen
    function void revert();
      foreach (prior[key]) begin
        logic [3:0] vrf;
        int         length;
        vrf    = key[35:32];
        length = int'(key[41:36]);
        if (prior[key].present) begin
          if (!routes.exists(key)) begin
            length_count[vrf][length]++;
          end
          routes[key] = prior[key].nexthop;
        end else if (routes.exists(key)) begin
          routes.delete(key);
          length_count[vrf][length]--;
        end
      end
      settle();
    endfunction

    function result_t lookup(logic [35:0] key, bit earlier);
      logic [3:0] vrf;
      result_t    result;
      vrf    = key[35:32];
      result = '0;
      for (int length = 32; length >= 0; length--) begin
        bit [41:0] route;
        if (length_count[vrf][length] == 0 && !(earlier && prior_count[vrf][length] != 0)) begin
          continue;
        end
        route = route_key(vrf, key[31:0], length);
        if (earlier && prior.exists(route)) begin
          if (prior[route].present) begin
            result.hit     = 1'b1;
            result.length  = length[5:0];
            result.nexthop = prior[route].nexthop;
            return result;
          end
          continue;
        end
        if (routes.exists(route)) begin
          result.hit     = 1'b1;
          result.length  = length[5:0];
          result.nexthop = routes[route];
          return result;
        end
      end
      return result;
    endfunction

    // a route changed in the open window covers the key
    function bit covered(logic [35:0] key);
      logic [3:0] vrf;
      vrf = key[35:32];
      for (int length = 32; length >= 0; length--) begin
        if (prior_count[vrf][length] != 0 && prior.exists(route_key(vrf, key[31:0], length))) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

  endclass

  // ==========================================================================
  // Software side: groups, entries, leaves and the index degrees
  // ==========================================================================
  typedef struct packed {
    logic [35:0] masked;
    logic [9:0]  slot;
    logic [7:0]  bitmap;
    logic        flag;
    logic [12:0] leaf;
    int          run;
  } entry_t;

  typedef struct packed {
    int base;
    int length;
    int references;
  } run_t;

  // leaf push of one collapsed entry
  typedef struct packed {
    logic [7:0]       bitmap;
    logic             flag;
    int               count;
    logic [7:0][31:0] words;
  } plan_t;

  class lpm_software;

    // groups
    int          base        [GROUPS];
    int          stride      [GROUPS];
    bit          enabled     [GROUPS];
    logic [35:0] seed        [GROUPS][3];
    bit          seeds_known [GROUPS];

    // routes: route key -> next hop
    logic [15:0] routes [bit [41:0]];
    bit [41:0]   route_list [$];
    int          route_index [bit [41:0]];

    // entries: {group, masked key} -> entry
    entry_t      entries [bit [39:0]];
    bit [39:0]   entry_list [$];
    int          entry_index [bit [39:0]];
    bit          slot_used [GROUPS][SLOTS];
    int          entry_count [GROUPS];

    // leaves
    bit          leaf_used [LEAVES];
    int          leaves_free;
    int          leaf_cursor;
    run_t        runs [int];
    string       run_name [int];
    int          run_of [string];
    int          next_run;

    // index degrees per group, table and {lane, word}
    int          degree [GROUPS][3][512];

    function new();
      clear();
    endfunction

    function void clear();
      routes.delete();
      route_list.delete();
      route_index.delete();
      entries.delete();
      entry_list.delete();
      entry_index.delete();
      runs.delete();
      run_name.delete();
      run_of.delete();
      next_run    = 1;
      leaves_free = LEAVES;
      leaf_cursor = 0;
      foreach (leaf_used[index]) begin
        leaf_used[index] = 1'b0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        base[group]        = 0;
        stride[group]      = 1;
        enabled[group]     = 1'b0;
        seeds_known[group] = 1'b0;
        entry_count[group] = 0;
        for (int table_index = 0; table_index < 3; table_index++) begin
          seed[group][table_index] = '0;
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_used[group][slot] = 1'b0;
        end
        clear_degrees(group);
      end
    endfunction

    function void clear_degrees(int group);
      for (int table_index = 0; table_index < 3; table_index++) begin
        for (int cells = 0; cells < 512; cells++) begin
          degree[group][table_index][cells] = 0;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Groups
    // ------------------------------------------------------------------------
    function int group_of(int length);
      for (int group = 0; group < GROUPS; group++) begin
        if (enabled[group] && length >= base[group] && length < base[group] + stride[group]) begin
          return group;
        end
      end
      return -1;
    endfunction

    function logic [35:0] masked_of(int group, logic [35:0] key);
      return key & key_mask(base[group]);
    endfunction

    // key field of an entry, with the single-leaf flag
    function logic [35:0] stored_key(int group, entry_t entry);
      logic [35:0] key;
      key = entry.masked;
      if (entry.flag) begin
        key[31 - base[group]] = 1'b1;
      end
      return key;
    endfunction

    function bit [39:0] entry_id(int group, logic [35:0] masked);
      logic [3:0] group_field;
      group_field = group[3:0];
      return {group_field, masked};
    endfunction

    // ------------------------------------------------------------------------
    // Routes
    // ------------------------------------------------------------------------
    function void route_set(bit [41:0] key, logic [15:0] nexthop);
      if (!routes.exists(key)) begin
        route_index[key] = route_list.size();
        route_list.push_back(key);
      end
      routes[key] = nexthop;
    endfunction

    function void route_remove(bit [41:0] key);
      int        index;
      bit [41:0] last;
      if (!routes.exists(key)) begin
        return;
      end
      routes.delete(key);
      index = route_index[key];
      last  = route_list[route_list.size() - 1];
      route_list[index] = last;
      route_index[last] = index;
      void'(route_list.pop_back());
      route_index.delete(key);
    endfunction

    // route keys of one collapsed entry
    function void entry_routes(int group, logic [35:0] masked, ref bit [41:0] found [$]);
      found.delete();
      for (int extra = 0; extra < stride[group]; extra++) begin
        for (int value = 0; value < (1 << extra); value++) begin
          logic [31:0] address;
          bit [41:0]   key;
          address = masked[31:0];
          if (extra > 0) begin
            address = address | (32'(value) << (32 - base[group] - extra));
          end
          key = route_key(masked[35:32], address, base[group] + extra);
          if (routes.exists(key)) begin
            found.push_back(key);
          end
        end
      end
    endfunction

    // leaf push within the stride
    function plan_t plan_entry(int group, logic [35:0] masked);
      plan_t       plan;
      int          positions;
      logic [31:0] leaf_of [8];
      bit          same;
      plan      = '0;
      positions = 1 << (stride[group] - 1);
      for (int position = 0; position < positions; position++) begin
        for (int extra = stride[group] - 1; extra >= 0; extra--) begin
          logic [31:0] address;
          bit [41:0]   key;
          address = masked[31:0];
          if (extra > 0) begin
            address = address | (32'(position >> (stride[group] - 1 - extra)) << (32 - base[group] - extra));
          end
          key = route_key(masked[35:32], address, base[group] + extra);
          if (routes.exists(key)) begin
            plan.bitmap[position] = 1'b1;
            leaf_of[position]     = leaf_word(extra, routes[key]);
            break;
          end
        end
      end
      for (int position = 0; position < positions; position++) begin
        if (plan.bitmap[position]) begin
          plan.words[plan.count] = leaf_of[position];
          plan.count++;
        end
      end
      same = plan.count > 0;
      for (int index = 1; index < plan.count; index++) begin
        if (plan.words[index] != plan.words[0]) begin
          same = 1'b0;
        end
      end
      if (stride[group] > 1 && same) begin
        plan.flag  = 1'b1;
        plan.count = 1;
      end
      return plan;
    endfunction

    // ------------------------------------------------------------------------
    // Leaf runs, shared by content
    // ------------------------------------------------------------------------
    function string run_content(plan_t plan);
      string text;
      text = $sformatf("%0d", plan.count);
      for (int index = 0; index < plan.count; index++) begin
        text = {text, $sformatf(":%08h", plan.words[index])};
      end
      return text;
    endfunction

    // returns the run, 0 when the leaves ran out; fresh when its leaves must be written
    function int run_take(plan_t plan, output bit fresh);
      string name;
      int    start;
      int    run;
      run_t  record;
      fresh = 1'b0;
      name  = run_content(plan);
      if (run_of.exists(name)) begin
        run = run_of[name];
        runs[run].references++;
        return run;
      end
      if (leaves_free < plan.count) begin
        return 0;
      end
      start = -1;
      for (int step = 0; step < LEAVES; step++) begin
        int  candidate;
        bit  free;
        candidate = (leaf_cursor + step) % LEAVES;
        free      = 1'b1;
        for (int index = 0; index < plan.count; index++) begin
          if (leaf_used[(candidate + index) % LEAVES]) begin
            free = 1'b0;
            break;
          end
        end
        if (free) begin
          start = candidate;
          break;
        end
      end
      if (start < 0) begin
        return 0;
      end
      for (int index = 0; index < plan.count; index++) begin
        leaf_used[(start + index) % LEAVES] = 1'b1;
      end
      leaves_free      -= plan.count;
      leaf_cursor       = (start + plan.count) % LEAVES;
      run               = next_run;
      next_run++;
      record.base       = start;
      record.length     = plan.count;
      record.references = 1;
      runs[run]         = record;
      run_name[run]     = name;
      run_of[name]      = run;
      fresh             = 1'b1;
      return run;
    endfunction

    function void run_release(int run);
      if (!runs.exists(run)) begin
        return;
      end
      runs[run].references--;
      if (runs[run].references == 0) begin
        for (int index = 0; index < runs[run].length; index++) begin
          leaf_used[(runs[run].base + index) % LEAVES] = 1'b0;
        end
        leaves_free += runs[run].length;
        run_of.delete(run_name[run]);
        run_name.delete(run);
        runs.delete(run);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Filter slots
    // ------------------------------------------------------------------------
    function int slot_take(int group, int hint);
      if (entry_count[group] >= SLOTS) begin
        return -1;
      end
      if (hint >= 0 && hint < SLOTS && !slot_used[group][hint]) begin
        slot_used[group][hint] = 1'b1;
        return hint;
      end
      for (int attempt = 0; attempt < 32; attempt++) begin
        int slot;
        slot = $urandom_range(0, SLOTS - 1);
        if (!slot_used[group][slot]) begin
          slot_used[group][slot] = 1'b1;
          return slot;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!slot_used[group][slot]) begin
          slot_used[group][slot] = 1'b1;
          return slot;
        end
      end
      return -1;
    endfunction

    function void entry_store(int group, entry_t entry);
      bit [39:0] id;
      id = entry_id(group, entry.masked);
      if (!entries.exists(id)) begin
        entry_index[id] = entry_list.size();
        entry_list.push_back(id);
        entry_count[group]++;
      end
      entries[id] = entry;
    endfunction

    function void entry_remove(int group, logic [35:0] masked);
      bit [39:0] id;
      bit [39:0] last;
      int        index;
      id = entry_id(group, masked);
      if (!entries.exists(id)) begin
        return;
      end
      slot_used[group][entries[id].slot] = 1'b0;
      entries.delete(id);
      index = entry_index[id];
      last  = entry_list[entry_list.size() - 1];
      entry_list[index] = last;
      entry_index[last] = index;
      void'(entry_list.pop_back());
      entry_index.delete(id);
      entry_count[group]--;
    endfunction

    // ------------------------------------------------------------------------
    // Index cells and degrees
    // ------------------------------------------------------------------------
    // cell of each table as {lane, word}
    function void cells_of(int group, logic [35:0] masked, output int cells [3]);
      cells_with(masked, seed[group], cells);
    endfunction

    function void cells_with(logic [35:0] masked, logic [35:0] seeds [3], output int cells [3]);
      logic [8:0] hash_value [3];
      for (int table_index = 0; table_index < 3; table_index++) begin
        hash_value[table_index] = lpm_hash(masked, seeds[table_index]);
      end
      for (int table_index = 0; table_index < 3; table_index++) begin
        cells[table_index] = int'({hash_value[0][8:7], hash_value[table_index][6:0]});
      end
    endfunction

    // A new collapsed key of the group whose cells under the given seeds lie in
    // the lane and words asked for (-1 for any), and whose insert under the
    // present seeds needs no rebuild. Returns all ones when none was found.
    function logic [35:0] key_search(int group, logic [3:0] vrf, logic [35:0] seeds [3], int lane, int word0, int word1,
                                     int word2, int tries);
      int words [3];
      words = '{word0, word1, word2};
      for (int attempt = 0; attempt < tries; attempt++) begin
        logic [35:0] masked;
        int          cells [3];
        bit          fits;
        masked = masked_of(group, {vrf, 32'($urandom())});
        cells_with(masked, seeds, cells);
        fits = lane < 0 || cells[0] / 128 == lane;
        for (int table_index = 0; table_index < 3; table_index++) begin
          if (words[table_index] >= 0 && cells[table_index] % 128 != words[table_index]) begin
            fits = 1'b0;
          end
        end
        if (fits && !entries.exists(entry_id(group, masked)) && !needs_rebuild(group, masked)) begin
          return masked;
        end
      end
      return '1;
    endfunction

    // 1 when an insert of the key must start a rebuild
    function bit needs_rebuild(int group, logic [35:0] masked);
      int cells [3];
      bit free;
      bit full;
      cells_of(group, masked, cells);
      free = 1'b0;
      full = 1'b0;
      for (int table_index = 0; table_index < 3; table_index++) begin
        if (degree[group][table_index][cells[table_index]] == 0) begin
          free = 1'b1;
        end
        if (degree[group][table_index][cells[table_index]] >= 15) begin
          full = 1'b1;
        end
      end
      return !free || full;
    endfunction

    function void degrees_add(int group, logic [35:0] masked, int amount);
      int cells [3];
      cells_of(group, masked, cells);
      for (int table_index = 0; table_index < 3; table_index++) begin
        degree[group][table_index][cells[table_index]] += amount;
      end
    endfunction

    function void degrees_recount(int group);
      clear_degrees(group);
      foreach (entries[id]) begin
        if (int'(id[39:36]) == group) begin
          degrees_add(group, entries[id].masked, 1);
        end
      end
    endfunction

    // the key reads index word (table, word) of the group
    function bit reads_word(int group, logic [35:0] key, int table_index, int word);
      logic [8:0] hash_value;
      hash_value = lpm_hash(masked_of(group, key), seed[group][table_index]);
      return int'(hash_value[6:0]) == word;
    endfunction

    function int route_count();
      return route_list.size();
    endfunction

  endclass

endpackage
