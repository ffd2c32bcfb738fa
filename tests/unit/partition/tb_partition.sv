// ============================================================================
// tb_partition.sv : unit testbench of the partition
// ============================================================================

`timescale 1ns/1ps

module tb_partition;

  // ==========================================================================
  // Partition under test
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         bc_valid    = 1'b0;
  logic [35:0]  bc_key      = '0;
  logic         bc_sel      = 1'b0;
  logic [2:0]   bc_op       = '0;
  logic [1:0]   bc_grp      = '0;
  logic [20:0]  bc_addr     = '0;
  logic [2:0]   bc_wmask    = '0;
  logic [191:0] bc_wdata    = '0;
  logic         bc_sh_valid = 1'b0;
  logic [1:0]   bc_sh_grp   = '0;
  logic [9:0]   bc_sh_slot  = '0;
  logic         bc_sh_err   = 1'b0;
  logic [2:0]   gr_hit;
  logic [2:0]   gr_err;
  logic [38:0]  gr_leaf;
  logic [191:0] gr_rdata;
  logic         gr_ecc_valid;
  logic         gr_ecc_uncorr;
  logic         gr_ecc_class;
  logic [11:0]  gr_ecc_addr;
  logic [6:0]   gr_ecc_syn;
  logic [3:0]   scan_out;

  lpm_partition dut (
    .clk, .rst_n,
    .bc_valid, .bc_key, .bc_sel, .bc_op, .bc_grp, .bc_addr, .bc_wmask, .bc_wdata,
    .bc_sh_valid, .bc_sh_grp, .bc_sh_slot, .bc_sh_err,
    .gr_hit, .gr_err, .gr_leaf, .gr_rdata,
    .gr_ecc_valid, .gr_ecc_uncorr, .gr_ecc_class, .gr_ecc_addr, .gr_ecc_syn,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'b0), .scan_out
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Reference functions
  // ==========================================================================

  function automatic logic [35:0] rotate_left(input logic [35:0] value, input int amount);
    logic [35:0] rotated;
    for (int i = 0; i < 36; i++) rotated[(i + amount) % 36] = value[i];
    return rotated;
  endfunction

  function automatic logic [8:0] ref_hash(input logic [35:0] key, input logic [35:0] seed);
    logic [35:0] x, a, b, c, d, e;
    x = key ^ seed;
    a = x ^ (~rotate_left(x, 1) & rotate_left(x, 2));
    b = a ^ rotate_left(a, 7) ^ rotate_left(a, 17);
    c = b ^ rotate_left(seed, 13);
    d = c ^ (~rotate_left(c, 1) & rotate_left(c, 2));
    e = d ^ rotate_left(d, 5) ^ rotate_left(d, 23);
    return e[8:0] ^ e[18:10] ^ e[28:20] ^ {3'b000, e[35:30]};
  endfunction

  function automatic logic [35:0] ref_mask(input int base);
    logic [35:0] mask;
    mask = '0;
    mask[35:32] = 4'hF;
    for (int i = 0; i < base; i++) mask[31 - i] = 1'b1;
    return mask;
  endfunction

  function automatic int ref_position(input logic [35:0] key, input int base, input int stride);
    int position;
    position = 0;
    for (int i = 0; i < stride - 1; i++) position = (position << 1) | int'(key[31 - base - i]);
    return position;
  endfunction

  function automatic bit ref_flag(input logic [35:0] key, input int base);
    if (base >= 32) return 0;
    return key[31 - base];
  endfunction

  // data bit i sits at the (i+1)-th code position that is not a power of two
  int data_position [57];

  initial begin
    int position;
    int count;
    position = 0;
    count    = 0;
    while (count < 57) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        data_position[count] = position;
        count++;
      end
    end
  end

  function automatic logic [63:0] ref_encode(input logic [56:0] data);
    logic [5:0] check;
    check = '0;
    for (int i = 0; i < 57; i++) begin
      for (int j = 0; j < 6; j++) begin
        if (data_position[i][j]) check[j] ^= data[i];
      end
    end
    return {^{check, data}, check, data};
  endfunction

  typedef struct {
    logic [56:0] data;
    logic [6:0]  syn;
    bit          corr;
    bit          uncorr;
  } decoded_t;

  function automatic decoded_t ref_decode(input logic [63:0] code);
    decoded_t   result;
    logic [5:0] syndrome;
    bit         parity;
    syndrome = code[62:57];
    for (int i = 0; i < 57; i++) begin
      for (int j = 0; j < 6; j++) begin
        if (data_position[i][j]) syndrome[j] ^= code[i];
      end
    end
    parity        = ^code;
    result.data   = code[56:0];
    result.syn    = {parity, syndrome};
    result.corr   = 0;
    result.uncorr = 0;
    if (parity) begin
      result.corr = 1;
      for (int i = 0; i < 57; i++) begin
        if (data_position[i] == int'(syndrome)) result.data[i] = ~result.data[i];
      end
    end else if (syndrome != 0) begin
      result.uncorr = 1;
    end
    return result;
  endfunction

  // ==========================================================================
  // Table model
  // ==========================================================================

  logic [63:0]  model_index  [3][3][128];
  logic [127:0] model_filter [3][2][256];
  bit           model_enable [3];
  int           model_base   [3];
  int           model_stride [3];
  logic [35:0]  model_seed   [3][3];
  bit           clearing;

  task automatic clear_model();
    for (int g = 0; g < 3; g++) begin
      for (int t = 0; t < 3; t++) begin
        for (int a = 0; a < 128; a++) model_index[g][t][a] = '0;
      end
      for (int m = 0; m < 2; m++) begin
        for (int w = 0; w < 256; w++) model_filter[g][m][w] = '0;
      end
      model_enable[g] = 0;
      model_base[g]   = 0;
      model_stride[g] = 1;
      for (int t = 0; t < 3; t++) model_seed[g][t] = '0;
    end
  endtask

  // ==========================================================================
  // Slot records and checks
  // ==========================================================================

  typedef struct {
    bit           lookup;
    bit           read;
    logic [191:0] rdata;
    logic [2:0]   hit;
    logic [2:0]   err;
    logic [38:0]  leaf;
    bit           ecc_valid;
    bit           ecc_uncorr;
    bit           ecc_class;
    logic [11:0]  ecc_addr;
    logic [6:0]   ecc_syn;
    bit           sh_valid;
    logic [1:0]   sh_grp;
    logic [9:0]   sh_slot;
    bit           sh_err;
  } slot_t;

  slot_t slots [$];
  int    slot_base;
  int    slot_now;
  int    errors      = 0;
  int    print_limit = 30;
  int    checks      = 0;

  // run statistics
  int count_lookups;
  int count_hits;
  int count_flagged;
  int count_shadowed;
  int count_reads;
  int count_index_corrected;
  int count_index_uncorrectable;
  int count_filter_corrected;
  int count_filter_uncorrectable;
  int count_single_leaf;
  int count_popcount;
  int count_several_events;

  task automatic fail(input string what);
    errors++;
    if (errors < print_limit) $display("ERROR slot %0d t=%0t: %s", slot_now - 6, $time, what);
  endtask

  task automatic check_slot(input slot_t expected);
    checks++;
    if (gr_hit !== expected.hit) fail($sformatf("gr_hit %b expected %b", gr_hit, expected.hit));
    if (gr_err !== expected.err) fail($sformatf("gr_err %b expected %b", gr_err, expected.err));
    if (gr_leaf !== expected.leaf) fail($sformatf("gr_leaf %h expected %h", gr_leaf, expected.leaf));
    if (gr_ecc_valid !== expected.ecc_valid) begin
      fail($sformatf("gr_ecc_valid %b expected %b", gr_ecc_valid, expected.ecc_valid));
    end
    if (expected.ecc_valid &&
        {gr_ecc_uncorr, gr_ecc_class, gr_ecc_addr, gr_ecc_syn} !==
        {expected.ecc_uncorr, expected.ecc_class, expected.ecc_addr, expected.ecc_syn}) begin
      fail($sformatf("ecc event %b %b %h %h expected %b %b %h %h",
                     gr_ecc_uncorr, gr_ecc_class, gr_ecc_addr, gr_ecc_syn,
                     expected.ecc_uncorr, expected.ecc_class, expected.ecc_addr, expected.ecc_syn));
    end
    if (expected.read && gr_rdata !== expected.rdata) begin
      fail($sformatf("gr_rdata %h expected %h", gr_rdata, expected.rdata));
    end
    if (scan_out !== 4'b0) fail("scan_out not low");
  endtask

  // One slot a cycle: the slot six back leaves E8 and is checked, and the
  // shadow of the slot two back is driven beside the new one.
  task automatic drive(input slot_t expected, input bit valid, input logic [35:0] key,
                       input bit sel, input logic [2:0] op, input logic [1:0] grp,
                       input logic [20:0] addr, input logic [2:0] wmask,
                       input logic [191:0] wdata);
    slot_t shadow_record;
    @(negedge clk);
    if (slot_now - 6 >= slot_base) begin
      check_slot(slots[0]);
      void'(slots.pop_front());
      slot_base++;
    end
    bc_valid = valid;
    bc_key   = key;
    bc_sel   = sel;
    bc_op    = op;
    bc_grp   = grp;
    bc_addr  = addr;
    bc_wmask = wmask;
    bc_wdata = wdata;
    slots.push_back(expected);
    if (slot_now - 2 >= slot_base) begin
      shadow_record = slots[slot_now - 2 - slot_base];
      bc_sh_valid   = shadow_record.sh_valid;
      bc_sh_grp     = shadow_record.sh_grp;
      bc_sh_slot    = shadow_record.sh_slot;
      bc_sh_err     = shadow_record.sh_err;
    end else begin
      bc_sh_valid = 0;
    end
    slot_now++;
  endtask

  function automatic slot_t empty_slot();
    slot_t empty;
    empty = '{default: 0};
    return empty;
  endfunction

  // ==========================================================================
  // Expected lookup result
  // ==========================================================================

  function automatic slot_t expect_lookup(input logic [35:0] key, input bit shadow_valid,
                                          input logic [1:0] shadow_group,
                                          input logic [9:0] shadow_slot, input bit shadow_error);
    slot_t       expected;
    bit          event_uncorr   [12];
    bit          event_corr     [12];
    logic [11:0] event_addr     [12];
    logic [6:0]  event_syndrome [12];
    int          events;

    expected          = empty_slot();
    expected.lookup   = 1;
    expected.sh_valid = shadow_valid;
    expected.sh_grp   = shadow_group;
    expected.sh_slot  = shadow_slot;
    expected.sh_err   = shadow_error;
    for (int i = 0; i < 12; i++) begin
      event_uncorr[i] = 0;
      event_corr[i]   = 0;
    end

    for (int g = 0; g < 3; g++) begin
      logic [35:0]  masked;
      logic [35:0]  mask;
      logic [8:0]   hash [3];
      logic [9:0]   slot;
      decoded_t     index_word [3];
      decoded_t     entry_word;
      logic [127:0] filter_word;
      int           lane;
      int           position;
      int           count;
      bit           match;
      bit           present;
      bit           index_uncorr;
      bit           single_leaf;

      if (!model_enable[g] || clearing) continue;
      mask   = ref_mask(model_base[g]);
      masked = key & mask;
      for (int t = 0; t < 3; t++) hash[t] = ref_hash(masked, model_seed[g][t]);
      lane = hash[0][8:7];

      // index words
      slot         = '0;
      index_uncorr = 0;
      for (int t = 0; t < 3; t++) begin
        index_word[t]           = ref_decode(model_index[g][t][hash[t][6:0]]);
        slot                   ^= index_word[t].data[14*lane + 4 +: 10];
        index_uncorr           |= index_word[t].uncorr;
        event_uncorr[4*g + t]   = index_word[t].uncorr;
        event_corr[4*g + t]     = index_word[t].corr;
        event_addr[4*g + t]     = {2'(g), 2'(t), 1'b0, hash[t][6:0]};
        event_syndrome[4*g + t] = index_word[t].syn;
      end
      if (shadow_valid && shadow_group == 2'(g)) begin
        slot          = shadow_slot;
        index_uncorr |= shadow_error;
      end

      // filter entry
      filter_word             = model_filter[g][slot[9]][slot[8:1]];
      entry_word              = ref_decode(slot[0] ? filter_word[127:64] : filter_word[63:0]);
      event_uncorr[4*g + 3]   = entry_word.uncorr;
      event_corr[4*g + 3]     = entry_word.corr;
      event_addr[4*g + 3]     = {2'(g), 1'b0, slot[9:1]};
      event_syndrome[4*g + 3] = entry_word.syn;
      expected.err[g]         = index_uncorr | entry_word.uncorr;

      // compare and leaf offset
      match       = ((entry_word.data[56:21] ^ key) & mask) == 0;
      position    = ref_position(key, model_base[g], model_stride[g]);
      present     = entry_word.data[13 + position];
      single_leaf = ref_flag(entry_word.data[56:21], model_base[g]) && model_stride[g] > 1;
      count       = 0;
      for (int i = 0; i < position; i++) count += entry_word.data[13 + i];
      if (single_leaf) count = 0;
      if (match && present) begin
        if (single_leaf) count_single_leaf++;
        else if (count > 0) count_popcount++;
        expected.hit[g]           = 1;
        expected.leaf[13*g +: 13] = 13'(entry_word.data[12:0] + count);
      end
    end

    events = 0;
    for (int i = 0; i < 12; i++) events += event_uncorr[i] | event_corr[i];
    if (events > 1) count_several_events++;

    // first uncorrectable event, else first corrected one
    for (int i = 0; i < 12 && !expected.ecc_valid; i++) begin
      if (event_uncorr[i]) begin
        expected.ecc_valid  = 1;
        expected.ecc_uncorr = 1;
        expected.ecc_class  = (i % 4 == 3);
        expected.ecc_addr   = event_addr[i];
        expected.ecc_syn    = event_syndrome[i];
      end
    end
    for (int i = 0; i < 12 && !expected.ecc_valid; i++) begin
      if (event_corr[i]) begin
        expected.ecc_valid  = 1;
        expected.ecc_uncorr = 0;
        expected.ecc_class  = (i % 4 == 3);
        expected.ecc_addr   = event_addr[i];
        expected.ecc_syn    = event_syndrome[i];
      end
    end
    return expected;
  endfunction

  // ==========================================================================
  // Slot tasks
  // ==========================================================================

  task automatic lookup(input logic [35:0] key, input bit shadow_valid = 0,
                        input logic [1:0] shadow_group = 0, input logic [9:0] shadow_slot = 0,
                        input bit shadow_error = 0);
    slot_t expected;
    expected = expect_lookup(key, shadow_valid, shadow_group, shadow_slot, shadow_error);
    count_lookups++;
    if (expected.hit != 0) count_hits++;
    if (expected.err != 0) count_flagged++;
    if (shadow_valid) count_shadowed++;
    if (expected.ecc_valid) begin
      if (expected.ecc_uncorr && expected.ecc_class) count_filter_uncorrectable++;
      else if (expected.ecc_uncorr) count_index_uncorrectable++;
      else if (expected.ecc_class) count_filter_corrected++;
      else count_index_corrected++;
    end
    drive(expected, 1, key, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic idle();
    drive(empty_slot(), 0, $urandom, 0, 0, 0, $urandom, 0, {6{$urandom}});
  endtask

  // an operation for another partition has no effect
  task automatic foreign_op(input logic [2:0] op, input logic [1:0] g, input logic [20:0] addr,
                            input logic [191:0] wdata);
    drive(empty_slot(), 0, 0, 0, op, g, addr, 3'b111, wdata);
  endtask

  task automatic index_write(input int g, input int a0, input int a1, input int a2,
                             input logic [2:0] wmask, input logic [63:0] w0,
                             input logic [63:0] w1, input logic [63:0] w2);
    if (!clearing) begin
      if (wmask[0]) model_index[g][0][a0] = w0;
      if (wmask[1]) model_index[g][1][a1] = w1;
      if (wmask[2]) model_index[g][2][a2] = w2;
    end
    drive(empty_slot(), 0, 0, 1, 2, 2'(g), {7'(a2), 7'(a1), 7'(a0)}, wmask, {w2, w1, w0});
  endtask

  task automatic index_read(input int g, input int a0, input int a1, input int a2);
    slot_t expected;
    expected       = empty_slot();
    expected.read  = !clearing;
    expected.rdata = {model_index[g][2][a2], model_index[g][1][a1], model_index[g][0][a0]};
    count_reads++;
    drive(expected, 0, 0, 1, 1, 2'(g), {7'(a2), 7'(a1), 7'(a0)}, $urandom, {6{$urandom}});
  endtask

  task automatic filter_write(input int g, input int half, input int word, input logic [127:0] data);
    if (!clearing) model_filter[g][half][word] = data;
    drive(empty_slot(), 0, 0, 1, 4, 2'(g), {12'(0), 1'(half), 8'(word)}, 0, {64'(0), data});
  endtask

  task automatic filter_read(input int g, input int half, input int word);
    slot_t expected;
    expected       = empty_slot();
    expected.read  = !clearing;
    expected.rdata = {64'd0, model_filter[g][half][word]};
    count_reads++;
    drive(expected, 0, 0, 1, 3, 2'(g), {12'h5A5, 1'(half), 8'(word)}, 0, {6{$urandom}});
  endtask

  task automatic config_write(input int g, input bit enable, input int stride, input int base,
                              input logic [35:0] s0, input logic [35:0] s1, input logic [35:0] s2);
    logic [191:0] data;
    data          = '0;
    data[0]       = enable;
    data[2:1]     = 2'(stride - 1);
    data[8:3]     = 6'(base);
    data[44:9]    = s0;
    data[80:45]   = s1;
    data[116:81]  = s2;
    if (!clearing) begin
      model_enable[g]  = enable;
      model_stride[g]  = stride;
      model_base[g]    = base;
      model_seed[g][0] = s0;
      model_seed[g][1] = s1;
      model_seed[g][2] = s2;
    end
    drive(empty_slot(), 0, 0, 1, 5, 2'(g), $urandom, 0, data);
  endtask

  task automatic flush();
    repeat (8) idle();
  endtask

  // ==========================================================================
  // Table building
  // ==========================================================================

  typedef struct {
    int          g;
    logic [35:0] key;
    logic [7:0]  bitmap;
    logic [12:0] pointer;
    logic [9:0]  slot;
  } entry_t;

  entry_t entries [$];
  bit     slot_used [3][1024];

  // As the setup unit does: the first free cell of the three is set so that
  // the cells XOR to the slot. Two keys of one group can share all three
  // words and the lane, so a lane at the top count is left alone.
  task automatic insert(input int g, input logic [35:0] key, input logic [7:0] bitmap,
                        input logic [12:0] pointer, output bit inserted);
    logic [35:0]  masked;
    logic [8:0]   hash [3];
    logic [56:0]  data [3];
    logic [9:0]   slot;
    logic [9:0]   others;
    logic [127:0] filter_word;
    int           lane;
    int           free;

    masked = key & ref_mask(model_base[g]);
    for (int t = 0; t < 3; t++) hash[t] = ref_hash(masked, model_seed[g][t]);
    lane = hash[0][8:7];
    for (int t = 0; t < 3; t++) data[t] = ref_decode(model_index[g][t][hash[t][6:0]]).data;
    free = -1;
    for (int t = 2; t >= 0; t--) begin
      if (data[t][14*lane +: 4] == 0) free = t;
    end
    for (int t = 0; t < 3; t++) begin
      if (data[t][14*lane +: 4] == 4'hF) free = -1;
    end
    inserted = 0;
    if (free < 0) return;

    do slot = 10'($urandom); while (slot_used[g][slot]);
    slot_used[g][slot] = 1;
    others = '0;
    for (int t = 0; t < 3; t++) begin
      if (t != free) others ^= data[t][14*lane + 4 +: 10];
    end
    data[free][14*lane + 4 +: 10] = slot ^ others;
    for (int t = 0; t < 3; t++) data[t][14*lane +: 4] = data[t][14*lane +: 4] + 1;

    // filter entry first, then the index words
    filter_word = model_filter[g][slot[9]][slot[8:1]];
    if (slot[0]) filter_word[127:64] = ref_encode({key, bitmap, pointer});
    else filter_word[63:0] = ref_encode({key, bitmap, pointer});
    filter_write(g, slot[9], slot[8:1], filter_word);
    index_write(g, hash[0][6:0], hash[1][6:0], hash[2][6:0], 3'b111,
                ref_encode(data[0]), ref_encode(data[1]), ref_encode(data[2]));
    entries.push_back('{g, key, bitmap, pointer, slot});
    inserted = 1;
  endtask

  // a lookup key below an entry, random beneath the base
  function automatic logic [35:0] key_below(input entry_t entry);
    logic [35:0] key;
    logic [35:0] mask;
    mask = ref_mask(model_base[entry.g]);
    key  = {$urandom, $urandom};
    return (entry.key & mask) | (key & ~mask);
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit inserted;
    int inserted_count;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("print_limit=%d", print_limit));
    void'($urandom(seed));
    clear_model();
    slot_base = 0;
    slot_now  = 0;

    // ------------------------------------------------------------------------
    // Reset and memory clear
    // ------------------------------------------------------------------------

    // operations during the clear are ignored
    rst_n = 0;
    repeat (3) @(negedge clk);
    rst_n    = 1;
    clearing = 1;
    for (int c = 0; c < 270; c++) begin
      if (c == 10) config_write(0, 1, 2, 8, 36'h1, 36'h2, 36'h3);
      else if (c == 12) index_write(1, 5, 6, 7, 3'b111, '1, '1, '1);
      else if (c == 200) index_write(2, 9, 9, 9, 3'b111, 64'h1234, 64'h5678, 64'h9ABC);
      else if (c == 254) filter_write(0, 1, 3, '1);
      else if (c % 3 == 0) lookup({$urandom, $urandom});
      else idle();
      if (gr_hit !== 0 || gr_err !== 0 || gr_ecc_valid !== 0) fail("output active during clear");
    end
    clearing = 0;
    flush();

    // every word reads as zero after the clear
    for (int g = 0; g < 3; g++) begin
      for (int a = 0; a < 128; a++) index_read(g, a, 127 - a, (a * 5) % 128);
      for (int m = 0; m < 2; m++) begin
        for (int w = 0; w < 256; w++) filter_read(g, m, w);
      end
    end
    flush();

    // ------------------------------------------------------------------------
    // Table operations
    // ------------------------------------------------------------------------

    // index write masks and back-to-back reads
    index_write(1, 3, 4, 5, 3'b010, 64'hAAAA, 64'hBBBB, 64'hCCCC);
    index_read(1, 3, 4, 5);
    filter_read(1, 0, 7);
    index_read(1, 3, 4, 5);
    index_write(1, 3, 4, 5, 3'b101, 64'h1111, 64'h2222, 64'h3333);
    index_read(1, 3, 4, 5);
    filter_write(2, 1, 200, {4{32'hDEADBEEF}});
    filter_write(2, 1, 201, {4{32'hFEEDFACE}});
    filter_read(2, 1, 200);
    filter_read(2, 1, 201);
    index_read(1, 3, 4, 5);
    foreign_op(2, 1, {7'd5, 7'd4, 7'd3}, '1);
    foreign_op(4, 2, 21'h0C8, '1);
    foreign_op(5, 0, 0, '1);
    index_read(1, 3, 4, 5);
    filter_read(2, 1, 200);
    flush();

    // back to zero
    index_write(1, 3, 4, 5, 3'b111, 0, 0, 0);
    filter_write(2, 1, 200, 0);
    filter_write(2, 1, 201, 0);
    flush();

    // With zero index words every key of group 0 reaches slot 0, so an entry
    // there would hit if the configuration written during the clear had
    // been taken.
    begin
      logic [35:0] key;
      key = 36'h9_AB00_0000;
      filter_write(0, 0, 0, {64'd0, ref_encode({key, 8'h03, 13'd77})});
      flush();
      for (int i = 0; i < 8; i++) lookup((key & ref_mask(8)) | 36'(i * 36'h0012_3457));
      config_write(0, 1, 2, 8, 36'h1, 36'h2, 36'h3);
      for (int i = 0; i < 8; i++) lookup((key & ref_mask(8)) | 36'(i * 36'h0012_3457));
      config_write(0, 0, 2, 8, 36'h1, 36'h2, 36'h3);
      for (int i = 0; i < 4; i++) lookup((key & ref_mask(8)) | 36'(i * 36'h0012_3457));
      filter_write(0, 0, 0, 0);
      flush();
    end

    // ------------------------------------------------------------------------
    // Groups and entries
    // ------------------------------------------------------------------------

    config_write(0, 1, 3, 16, {$urandom, $urandom}, {$urandom, $urandom}, {$urandom, $urandom});
    config_write(1, 1, 1, 24, {$urandom, $urandom}, {$urandom, $urandom}, {$urandom, $urandom});
    config_write(2, 1, 4, 8,  {$urandom, $urandom}, {$urandom, $urandom}, {$urandom, $urandom});
    flush();

    // every fourth multi-leaf entry carries the single-leaf flag
    inserted_count = 0;
    for (int i = 0; i < 240; i++) begin
      int          g;
      int          stride;
      logic [35:0] key;
      logic [35:0] mask;
      logic [7:0]  bitmap;
      g      = i % 3;
      stride = model_stride[g];
      mask   = ref_mask(model_base[g]);
      key    = {$urandom, $urandom} & mask;
      bitmap = 8'($urandom) & 8'((1 << (1 << (stride - 1))) - 1);
      if (bitmap == 0) bitmap = 1;
      if (stride > 1 && i % 4 == 1) begin
        key[31 - model_base[g]] = 1'b1;
        bitmap = 8'((1 << (1 << (stride - 1))) - 1);
      end
      insert(g, key, bitmap, 13'($urandom), inserted);
      if (inserted) inserted_count++;
      if (i % 5 == 0) lookup(key_below(entries[$]));
    end
    $display("inserted %0d entries", inserted_count);
    flush();

    // every entry
    foreach (entries[i]) begin
      lookup(key_below(entries[i]));
      lookup(key_below(entries[i]));
    end
    flush();

    // configuration takes effect on the next slot
    begin
      entry_t      entry;
      logic [35:0] s0, s1, s2;
      entry = entries[1];
      s0    = model_seed[1][0];
      s1    = model_seed[1][1];
      s2    = model_seed[1][2];
      lookup(key_below(entry));
      config_write(1, 0, 1, 24, s0, s1, s2);
      lookup(key_below(entry));
      config_write(1, 1, 1, 24, s0, s1, s2);
      lookup(key_below(entry));
      lookup(key_below(entry));
      flush();
    end

    // shadow slots, right and wrong, with and without error
    foreach (entries[i]) begin
      case (i % 4)
        0: lookup(key_below(entries[i]), 1, 2'(entries[i].g), entries[i].slot, 0);
        1: lookup(key_below(entries[i]), 1, 2'(entries[i].g), entries[i].slot, 1);
        2: lookup(key_below(entries[i]), 1, 2'(entries[i].g), 10'($urandom), 0);
        3: lookup(key_below(entries[i]), 1, 2'((entries[i].g + 1) % 3), 10'($urandom), 1);
      endcase
    end
    flush();

    // ------------------------------------------------------------------------
    // Single and double errors
    // ------------------------------------------------------------------------

    foreach (entries[i]) begin
      entry_t       entry;
      logic [35:0]  masked;
      logic [8:0]   hash [3];
      logic [63:0]  word;
      logic [127:0] filter_word;
      int           t;
      int           first_bit;
      int           second_bit;
      entry = entries[i];
      if (i % 3 == 0) begin
        // index word
        masked = entry.key & ref_mask(model_base[entry.g]);
        for (int j = 0; j < 3; j++) hash[j] = ref_hash(masked, model_seed[entry.g][j]);
        t         = $urandom_range(0, 2);
        word      = model_index[entry.g][t][hash[t][6:0]];
        first_bit = $urandom_range(0, 63);
        word[first_bit] = ~word[first_bit];
        if (i % 2 == 0) begin
          do second_bit = $urandom_range(0, 63); while (second_bit == first_bit);
          word[second_bit] = ~word[second_bit];
        end
        index_write(entry.g, hash[0][6:0], hash[1][6:0], hash[2][6:0], 3'(1 << t), word, word, word);
      end else if (i % 3 == 1) begin
        // filter entry
        filter_word = model_filter[entry.g][entry.slot[9]][entry.slot[8:1]];
        first_bit   = 64 * entry.slot[0] + $urandom_range(0, 63);
        filter_word[first_bit] = ~filter_word[first_bit];
        if (i % 2 == 0) begin
          do second_bit = 64 * entry.slot[0] + $urandom_range(0, 63); while (second_bit == first_bit);
          filter_word[second_bit] = ~filter_word[second_bit];
        end
        filter_write(entry.g, entry.slot[9], entry.slot[8:1], filter_word);
      end
      lookup(key_below(entry));
      if (i % 7 == 0) idle();
    end
    flush();
    foreach (entries[i]) lookup(key_below(entries[i]));
    flush();

    // ------------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------------

    for (int c = 0; c < 6000; c++) begin
      int choice;
      choice = $urandom_range(0, 99);
      if (choice < 45) begin
        lookup(key_below(entries[$urandom_range(0, entries.size() - 1)]));
      end else if (choice < 55) begin
        lookup({$urandom, $urandom});
      end else if (choice < 62) begin
        entry_t entry;
        entry = entries[$urandom_range(0, entries.size() - 1)];
        lookup(key_below(entry), 1, 2'($urandom_range(0, 2)),
               ($urandom_range(0, 1) ? entry.slot : 10'($urandom)), $urandom_range(0, 3) == 0);
      end else if (choice < 70) begin
        index_read($urandom_range(0, 2), $urandom_range(0, 127), $urandom_range(0, 127),
                   $urandom_range(0, 127));
      end else if (choice < 78) begin
        filter_read($urandom_range(0, 2), $urandom_range(0, 1), $urandom_range(0, 255));
      end else if (choice < 80) begin
        // one or two bits of a live index word
        int          g;
        int          t;
        int          address;
        int          first_bit;
        logic [63:0] word;
        g         = $urandom_range(0, 2);
        t         = $urandom_range(0, 2);
        address   = $urandom_range(0, 127);
        word      = model_index[g][t][address];
        first_bit = $urandom_range(0, 63);
        word[first_bit] = ~word[first_bit];
        if ($urandom_range(0, 1)) word[(first_bit + 17) % 64] = ~word[(first_bit + 17) % 64];
        index_write(g, address, address, address, 3'(1 << t), word, word, word);
      end else if (choice < 82) begin
        // one or two bits of a filter word
        int           g;
        int           half;
        int           word;
        int           first_bit;
        logic [127:0] filter_word;
        g           = $urandom_range(0, 2);
        half        = $urandom_range(0, 1);
        word        = $urandom_range(0, 255);
        filter_word = model_filter[g][half][word];
        first_bit   = $urandom_range(0, 127);
        filter_word[first_bit] = ~filter_word[first_bit];
        if ($urandom_range(0, 1)) filter_word[first_bit ^ 5] = ~filter_word[first_bit ^ 5];
        filter_write(g, half, word, filter_word);
      end else if (choice < 84) begin
        foreign_op(3'($urandom_range(1, 5)), 2'($urandom_range(0, 2)), 21'($urandom),
                   {6{$urandom}});
      end else begin
        idle();
      end
    end
    flush();

    // ------------------------------------------------------------------------
    // Reset in mid-traffic
    // ------------------------------------------------------------------------

    for (int c = 0; c < 20; c++) lookup(key_below(entries[c]));
    #2 rst_n = 0;
    #1;
    if (gr_hit !== 0 || gr_err !== 0 || gr_ecc_valid !== 0) fail("outputs not low in reset");
    repeat (4) @(negedge clk);
    rst_n = 1;
    slots.delete();
    slot_base = slot_now;
    clear_model();
    clearing = 1;
    for (int c = 0; c < 270; c++) begin
      if (c % 2 == 0) lookup(key_below(entries[c % entries.size()]));
      else idle();
    end
    clearing = 0;
    flush();

    // everything empty again
    foreach (entries[i]) begin
      if (i < 40) lookup(key_below(entries[i]));
    end
    for (int g = 0; g < 3; g++) begin
      for (int a = 0; a < 128; a += 9) index_read(g, a, a, a);
    end
    for (int g = 0; g < 3; g++) begin
      for (int w = 0; w < 256; w += 13) filter_read(g, w % 2, w);
    end
    flush();

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    $display("checks %0d: lookups %0d hits %0d flagged %0d shadowed %0d reads %0d",
             checks, count_lookups, count_hits, count_flagged, count_shadowed, count_reads);
    $display("single-leaf hits %0d, hits with popcount > 0 %0d, lookups with several events %0d",
             count_single_leaf, count_popcount, count_several_events);
    $display("ECC events: index corrected %0d uncorrectable %0d, filter corrected %0d uncorrectable %0d",
             count_index_corrected, count_index_uncorrectable, count_filter_corrected,
             count_filter_uncorrectable);

    // The run must have reached each kind of case, or it proves little.
    if (count_hits < 500 || count_flagged < 50 || count_shadowed < 100 ||
        count_index_corrected < 20 || count_index_uncorrectable < 20 ||
        count_filter_corrected < 20 || count_filter_uncorrectable < 20 || count_reads < 1000 ||
        count_single_leaf < 20 || count_popcount < 50 || count_several_events < 20) begin
      fail("too few cases of some kind in the run");
    end

    if (errors == 0) begin
      $display("BENCH PASS tb_partition: %0d checks", checks);
      $finish;
    end
    $display("BENCH FAIL tb_partition: %0d errors in %0d checks", errors, checks);
    $fatal(1, "tb_partition failed");
  end

endmodule
