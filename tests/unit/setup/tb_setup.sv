// ============================================================================
// tb_setup.sv : unit testbench of the setup unit
// ============================================================================

`timescale 1ns/1ps

module tb_setup;
  import lpm_pkg::*;

  // ==========================================================================
  // Setup unit under test
  // ==========================================================================

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                              rst_n;
  logic                              upd_valid;
  logic [63:0]                       upd_data;
  logic                              upd_ready;
  logic                              clear_done;
  logic                              lk_valid_e1;
  logic [KEY_W-1:0]                  lk_key_e1;
  logic                              op_valid;
  logic                              op_leaf;
  logic [1:0]                        op_part;
  logic [2:0]                        op_code;
  logic [1:0]                        op_grp;
  logic [KEY_W-1:0]                  op_key;
  logic [20:0]                       op_addr;
  logic [2:0]                        op_wmask;
  logic [191:0]                      op_wdata;
  logic                              rd_valid;
  logic [191:0]                      rd_data;
  logic [PARTS-1:0]                  sh_valid;
  logic [1:0]                        sh_grp;
  logic [SLOT_W-1:0]                 sh_slot;
  logic                              sh_err;
  logic [GROUPS-1:0]                 cfg_enable;
  logic [GROUPS-1:0][5:0]            cfg_base;
  logic [GROUPS-1:0][1:0]            cfg_stride;
  logic [GROUPS-1:0][2:0][KEY_W-1:0] cfg_seed;
  logic                              cfg_req;
  logic [3:0]                        cfg_req_grp;
  logic [2:0]                        cfg_req_word;
  logic [31:0]                       cfg_req_data;
  logic                              cfg_refuse;
  logic                              cfg_ack;
  logic                              cfg_nack;
  logic                              seed_we;
  logic [3:0]                        seed_grp;
  logic [2:0][KEY_W-1:0]             seed_new;
  logic                              busy;
  logic                              rebuilding;
  logic [3:0]                        rebuild_grp;
  logic [1:0]                        last_result;
  logic [GROUPS-1:0][10:0]           entries;
  logic                              ev_fence;
  logic                              ev_insert;
  logic                              ev_reject;
  logic                              ev_rebuild_start;
  logic                              ev_rebuild_abandon;
  logic                              ev_rebuild_done;
  logic [31:0]                       rebuild_cycles;
  logic                              ecc_valid;
  logic                              ecc_uncorr;
  logic [1:0]                        ecc_class;
  logic [11:0]                       ecc_addr;
  logic [6:0]                        ecc_syn;
  logic                              inject_armed;
  logic [1:0]                        inject_class;
  logic                              inject_double;
  logic                              inject_done;

  lpm_setup dut (.*, .scan_en(1'b0));

  // ==========================================================================
  // Reference functions
  // ==========================================================================

  function automatic logic [35:0] rotate_left(logic [35:0] v, int n);
    return (v << n) | (v >> (36 - n));
  endfunction

  function automatic logic [8:0] ref_hash(logic [35:0] key, logic [35:0] seed);
    logic [35:0] x, a, b, c, d, e;
    x = key ^ seed;
    a = x ^ (~rotate_left(x, 1) & rotate_left(x, 2));
    b = a ^ rotate_left(a, 7) ^ rotate_left(a, 17);
    c = b ^ rotate_left(seed, 13);
    d = c ^ (~rotate_left(c, 1) & rotate_left(c, 2));
    e = d ^ rotate_left(d, 5) ^ rotate_left(d, 23);
    return e[8:0] ^ e[18:10] ^ e[28:20] ^ {3'b000, e[35:30]};
  endfunction

  function automatic logic [35:0] ref_mask(logic [5:0] base);
    logic [35:0] m;
    m = 36'hF_0000_0000;
    for (int i = 0; i < 32; i++) begin
      if (i >= 32 - int'(base)) m[i] = 1'b1;
    end
    return m;
  endfunction

  // code position of data bit i, the (i+1)-th that is not a power of two
  function automatic int data_position(int i);
    int p, n;
    p = 0;
    n = -1;
    while (n < i) begin
      p++;
      if ((p & (p - 1)) != 0) n++;
    end
    return p;
  endfunction

  // generic extended Hamming code, k data bits, r Hamming bits
  function automatic logic [63:0] ref_encode(logic [63:0] data, int k, int r);
    int check;
    int ones;
    logic [63:0] code;
    check = 0;
    ones = 0;
    for (int i = 0; i < k; i++) begin
      if (data[i]) begin
        check ^= data_position(i);
        ones++;
      end
    end
    for (int j = 0; j < r; j++) begin
      if ((check >> j) & 1) ones++;
    end
    code = data & ((64'd1 << k) - 1);
    for (int j = 0; j < r; j++) begin
      code[k + j] = (check >> j) & 1;
    end
    code[k + r] = ones & 1;
    return code;
  endfunction

  // status: 0 clean, 1 corrected, 2 uncorrectable
  function automatic logic [63:0] ref_decode(logic [63:0] code, int k, int r, output int status);
    int check;
    int stored;
    int q;
    logic [63:0] data;
    data = code & ((64'd1 << k) - 1);
    check = 0;
    for (int i = 0; i < k; i++) begin
      if (data[i]) check ^= data_position(i);
    end
    stored = 0;
    for (int j = 0; j < r; j++) begin
      stored |= int'(code[k + j]) << j;
    end
    check ^= stored;
    q = 0;
    for (int i = 0; i <= k + r; i++) begin
      q ^= int'(code[i]);
    end
    if ((q == 0) && (check == 0)) begin
      status = 0;
    end else if ((q == 0) || (check > k + r)) begin
      status = 2;
    end else begin
      status = 1;
      for (int i = 0; i < k; i++) begin
        if (data_position(i) == check) data[i] = ~data[i];
      end
    end
    return data;
  endfunction

  function automatic logic [35:0] lfsr_draw(ref logic [35:0] state);
    for (int i = 0; i < 36; i++) begin
      state = {state[34:0], 1'b0} ^ (state[35] ? 36'h0_0000_0801 : 36'd0);
    end
    return state;
  endfunction

  function automatic int part_of(int g);
    return g / 3;
  endfunction

  function automatic int local_of(int g);
    return g % 3;
  endfunction

  // ==========================================================================
  // Table model: partitions, leaves, registers
  // ==========================================================================

  logic [63:0]   index_memory  [12][3][128];
  logic [127:0]  filter_memory [12][2][256];
  logic [38:0]   leaf_memory   [8192];
  logic          part_enable [12];
  logic [1:0]    part_stride [12];
  logic [5:0]    part_base   [12];
  logic [35:0]   part_seed   [12][3];
  int            cfg_writes_seen;

  // per slot records, indexed by cycle mod 16
  typedef struct {
    bit           lookup;
    logic [35:0]  key;
    bit           op;
    bit           leaf;
    logic [1:0]   part;
    logic [2:0]   code;
    logic [1:0]   grp;
    logic [20:0]  addr;
    logic [2:0]   wmask;
    logic [191:0] wdata;
  } slot_t;

  slot_t         slots [16];
  bit            read_plan_valid [16];
  logic [191:0]  read_plan_data  [16];
  longint        cycle;

  // lookup checking of one group
  int            check_grp;
  bit            check_lookups;
  bit            expect_sh_err;
  int            key_count;
  logic [35:0]   key_list  [1024];
  int            slot_list [1024];
  int            key_index [logic [35:0]];
  int            lookups_checked;
  int            lookups_shadowed;
  int            lookups_shadow_error;
  int            errors;
  longint        last_switch_cycle;
  longint        last_shadow_slot;
  longint        first_plain_after_switch;

  // one idle slot every idle_period cycles
  int            idle_period;
  bit            check_from_writeback;
  longint        writeback_start_cycle;
  longint        phase_cycles [16];
  bit            trace;
  bit            random_keys;

  // ECC events
  int            ecc_events;
  int            ecc_uncorr_events;
  logic [1:0]    last_ecc_class;
  logic [11:0]   last_ecc_addr;

  // event counts
  int            count_fence;
  int            count_insert;
  int            count_reject;
  int            count_start;
  int            count_abandon;
  int            count_done;
  int            count_seed_write;
  int            count_inject;
  longint        rebuild_cycle_total;
  int            count_fail_degree;
  int            count_fail_peel;
  int            rebuild_cycle_count;

  // configuration push of the register model, with its CFG_WRITEs and the
  // end of the last command (the cycle in which busy fell)
  bit            push_open;
  int            push_writes;
  int            push_group_writes;
  longint        push_write_cycle;
  longint        push_answer_cycle;
  bit            busy_before;
  longint        command_end_cycle;

  // probes into the rebuild
  int            forward_hits;
  int            peel_log_count;
  int            peel_log [64][4];
  bit            peel_logging;

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // resolve the slot of a key from the index model
  function automatic int model_slot(int g, logic [35:0] key, output int worst);
    logic [35:0] m;
    logic [8:0]  h [3];
    int          lane;
    int          slot;
    int          status;
    logic [63:0] d;
    m = key & ref_mask(part_base[g]);
    for (int t = 0; t < 3; t++) h[t] = ref_hash(m, part_seed[g][t]);
    lane = int'(h[0][8:7]);
    slot = 0;
    worst = 0;
    for (int t = 0; t < 3; t++) begin
      d = ref_decode(index_memory[g][t][h[t][6:0]], 57, 6, status);
      if (status > worst) worst = status;
      slot ^= int'(d[14*lane + 4 +: 10]);
    end
    return slot;
  endfunction

  // ==========================================================================
  // Cycle model
  // ==========================================================================

  always @(posedge clk) begin
    int     s;
    int     g;
    int     worst;
    int     resolved;
    int     wanted;
    slot_t  record;
    int     found;

    if (!rst_n) begin
      cycle <= 0;
      for (int i = 0; i < 16; i++) begin
        slots[i].lookup    = 0;
        slots[i].op        = 0;
        read_plan_valid[i] = 0;
      end
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      cycle <= cycle + 1;

      // operation of the cycle that just ended
      if (op_valid) begin
        if (lk_valid_e1) fail("operation in a lookup slot");
        slots[cycle % 16].op    = 1;
        slots[cycle % 16].leaf  = op_leaf;
        slots[cycle % 16].part  = op_part;
        slots[cycle % 16].code  = op_code;
        slots[cycle % 16].grp   = op_grp;
        slots[cycle % 16].addr  = op_addr;
        slots[cycle % 16].wmask = op_wmask;
        slots[cycle % 16].wdata = op_wdata;
      end else begin
        slots[cycle % 16].op = 0;
      end
      slots[cycle % 16].lookup = lk_valid_e1;
      slots[cycle % 16].key    = lk_key_e1;

      // read data planned for this cycle
      rd_valid <= read_plan_valid[(cycle + 1) % 16];
      rd_data  <= read_plan_data[(cycle + 1) % 16];
      read_plan_valid[(cycle + 1) % 16] = 0;

      // slot four cycles back: its shadow is on the sh_ flops now
      if (cycle >= 4) begin
        s      = int'((cycle - 3) % 16);
        record = slots[s];
        if (record.op) begin
          g = int'(record.part) * 3 + int'(record.grp);
          if (trace) begin
            $display("%0d: slot %0d op leaf %0d code %0d group %0d addr %h wmask %b wdata %h",
                     cycle, cycle - 3, record.leaf, record.code, g, record.addr, record.wmask,
                     record.wdata[127:0]);
          end
          if (record.leaf) begin
            leaf_memory[record.addr[12:0]] = record.wdata[38:0];
          end else begin
            case (record.code)
              OP_IDX_READ: begin
                read_plan_valid[(s + 8) % 16] = 1;
                read_plan_data[(s + 8) % 16]  = {index_memory[g][2][record.addr[20:14]],
                                                 index_memory[g][1][record.addr[13:7]],
                                                 index_memory[g][0][record.addr[6:0]]};
              end
              OP_IDX_WRITE: begin
                if (record.wmask[0]) index_memory[g][0][record.addr[6:0]]   = record.wdata[63:0];
                if (record.wmask[1]) index_memory[g][1][record.addr[13:7]]  = record.wdata[127:64];
                if (record.wmask[2]) index_memory[g][2][record.addr[20:14]] = record.wdata[191:128];
              end
              OP_FLT_READ: begin
                read_plan_valid[(s + 8) % 16] = 1;
                read_plan_data[(s + 8) % 16]  = {64'd0,
                                                 filter_memory[g][record.addr[8]][record.addr[7:0]]};
              end
              OP_FLT_WRITE: begin
                filter_memory[g][record.addr[8]][record.addr[7:0]] = record.wdata[127:0];
              end
              OP_CFG_WRITE: begin
                part_enable[g]  = record.wdata[0];
                part_stride[g]  = record.wdata[2:1];
                part_base[g]    = record.wdata[8:3];
                part_seed[g][0] = record.wdata[44:9];
                part_seed[g][1] = record.wdata[80:45];
                part_seed[g][2] = record.wdata[116:81];
                cfg_writes_seen++;
              end
              default: begin
              end
            endcase
          end
        end

        // lookup of a known key of the checked group
        if (record.lookup && check_lookups && (!check_from_writeback ||
            (writeback_start_cycle >= 0 && cycle - 3 > writeback_start_cycle))) begin
          g = check_grp;
          found = key_index.exists(record.key) ? key_index[record.key] : -1;
          if (sh_valid[part_of(g)] && (sh_grp == 2'(local_of(g)))) begin
            resolved = int'(sh_slot);
            lookups_shadowed++;
            last_shadow_slot = cycle - 3;
            if (sh_err) lookups_shadow_error++;
            if (sh_err && !expect_sh_err) fail("unexpected shadow error");
          end else begin
            resolved = model_slot(g, record.key, worst);
            if (last_switch_cycle > 0 && first_plain_after_switch < 0) begin
              first_plain_after_switch = cycle - 3;
            end
            if (worst == 2 && !expect_sh_err) fail("lookup met an uncorrectable index word");
          end
          if (found >= 0) begin
            lookups_checked++;
            wanted = slot_list[found];
            if (resolved != wanted && !expect_sh_err) begin
              fail($sformatf("lookup of key %h gave slot %0d, expected %0d",
                             record.key, resolved, wanted));
            end
          end
        end else if (|sh_valid && !record.lookup) begin
          fail("shadow for an idle slot");
        end
      end
    end
  end

  // ==========================================================================
  // Lookup source
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      lk_valid_e1 <= 1'b0;
      lk_key_e1   <= '0;
    end else begin
      if ((idle_period > 0) && ((cycle % idle_period) == idle_period - 1)) begin
        lk_valid_e1 <= 1'b0;
      end else begin
        lk_valid_e1 <= 1'b1;
        if (random_keys || key_count == 0) begin
          lk_key_e1 <= {$urandom, $urandom} & 36'hF_FFFF_FFFF;
        end else begin
          lk_key_e1 <= key_list[$urandom_range(key_count - 1)];
        end
      end
    end
  end

  // ==========================================================================
  // Register model and event monitors
  // ==========================================================================

  bit reset_seen = 0;
  always @(negedge rst_n) reset_seen = 1;

  // Refusal rules of the registers for a write of group word 0 to 6, on
  // their own configuration and the unit's entry counts.
  function automatic bit register_refuse(int g, logic [2:0] word, logic [31:0] data);
    bit live;
    if (g < 0 || g >= GROUPS) return 0;
    live = cfg_enable[g] || (entries[g] != 0);
    if (rebuilding && (int'(rebuild_grp) == g)) return 1;
    if (word != 3'd0) return live;
    if (live && ((data[13:8] != cfg_base[g]) || (data[5:4] != cfg_stride[g]))) return 1;
    return int'(data[13:8]) + int'(data[5:4]) > 32;
  endfunction

  // the registers' group configuration with one word written, laid out as
  // the CFG_WRITE data
  function automatic logic [116:0] merged_config(int g, logic [2:0] word, logic [31:0] data);
    logic        enable;
    logic [1:0]  stride;
    logic [5:0]  base;
    logic [35:0] seed [3];
    int          t;
    enable = cfg_enable[g];
    stride = cfg_stride[g];
    base   = cfg_base[g];
    for (int i = 0; i < 3; i++) seed[i] = cfg_seed[g][i];
    t = (int'(word) - 1) / 2;
    case (word)
      3'd0: begin
        enable = data[0];
        stride = data[5:4];
        base   = data[13:8];
      end
      3'd1, 3'd3, 3'd5: seed[t][31:0]  = data;
      3'd2, 3'd4, 3'd6: seed[t][35:32] = data[3:0];
      default: begin
      end
    endcase
    return {seed[2], seed[1], seed[0], base, stride, enable};
  endfunction

  // The verdict is registered, so it is a cycle old, and the group's
  // registers change only with the acknowledge.
  always @(posedge clk) begin
    logic [116:0] merged;
    cfg_refuse <= register_refuse(int'(cfg_req_grp), cfg_req_word, cfg_req_data);
    if (rst_n) begin
      if (cfg_ack) begin
        merged = merged_config(int'(cfg_req_grp), cfg_req_word, cfg_req_data);
        cfg_enable[cfg_req_grp]  <= merged[0];
        cfg_stride[cfg_req_grp]  <= merged[2:1];
        cfg_base[cfg_req_grp]    <= merged[8:3];
        cfg_seed[cfg_req_grp][0] <= merged[44:9];
        cfg_seed[cfg_req_grp][1] <= merged[80:45];
        cfg_seed[cfg_req_grp][2] <= merged[116:81];
      end
      if (seed_we) begin
        cfg_seed[seed_grp] <= seed_new;
        count_seed_write++;
      end
      if (ev_fence) count_fence++;
      if (ev_insert) count_insert++;
      if (ev_reject) count_reject++;
      if (ev_rebuild_start) count_start++;
      if (ev_rebuild_abandon) count_abandon++;
      if (ev_rebuild_done) begin
        count_done++;
        rebuild_cycle_total += rebuild_cycles;
        rebuild_cycle_count++;
      end
      if (inject_done) begin
        count_inject++;
        inject_armed <= 1'b0;
      end
      if (ecc_valid) begin
        ecc_events++;
        if (ecc_uncorr) ecc_uncorr_events++;
        last_ecc_class = ecc_class;
        last_ecc_addr  = ecc_addr;
      end

      // partner reads forwarded in the peel, and the order of the peels
      if (dut.u_rebuild.state == 4) begin
        if (dut.u_rebuild.g_port[0].u_port.mod_valid && dut.u_rebuild.g_port[0].u_port.forward) begin
          forward_hits++;
        end
        if (dut.u_rebuild.g_port[1].u_port.mod_valid && dut.u_rebuild.g_port[1].u_port.forward) begin
          forward_hits++;
        end
        if (dut.u_rebuild.g_port[2].u_port.mod_valid && dut.u_rebuild.g_port[2].u_port.forward) begin
          forward_hits++;
        end
      end
      if (peel_logging && dut.u_rebuild.u_scan.send && !dut.u_rebuild.u_scan.replay &&
          peel_log_count < 64) begin
        peel_log[peel_log_count][0] = int'(dut.u_rebuild.u_scan.round);
        peel_log[peel_log_count][1] = int'(dut.u_rebuild.u_scan.table_index);
        peel_log[peel_log_count][2] = int'(dut.u_rebuild.u_scan.word);
        peel_log[peel_log_count][3] = int'(dut.u_rebuild.u_scan.half);
        peel_log_count++;
      end

      // control outputs and status
      if (reset_seen && $isunknown({upd_ready, op_valid, sh_valid, cfg_ack, cfg_nack, seed_we, busy,
                                    rebuilding, last_result, ev_fence, ev_insert, ev_reject,
                                    ev_rebuild_start, ev_rebuild_abandon, ev_rebuild_done,
                                    ecc_valid, inject_done, rd_valid})) begin
        fail("control output unknown");
      end
      if (op_valid && $isunknown({op_leaf, op_code, op_part, op_grp})) fail("operation fields unknown");
      if (rebuilding && upd_ready) fail("update stream ready during a rebuild");
      if (rebuilding && !busy) fail("not busy during a rebuild");

      // failed attempts, phase times, write-back start and switch slot
      if (dut.u_rebuild.gather_fail) count_fail_degree++;
      if (dut.u_rebuild.scan_fail) count_fail_peel++;
      if (dut.u_rebuild.shadow_enable && writeback_start_cycle < 0) begin
        writeback_start_cycle = cycle;
      end
      if (rebuilding) begin
        phase_cycles[int'(dut.u_rebuild.state)]++;
      end
      if (dut.u_rebuild.u_writeback.switch_fire) begin
        last_switch_cycle = cycle;
      end
    end
  end

  // ==========================================================================
  // Push monitor
  // ==========================================================================

  // Every CFG_WRITE belongs to the push in progress or, while its group is
  // rebuilt, to the rebuild's switch. A push's CFG_WRITE carries the
  // registers' configuration merged with the written word, and its answer
  // comes one cycle after it. Samples are those of the cycle that just ended.
  always @(posedge clk) begin
    int g;
    if (!rst_n) begin
      push_open   = 0;
      busy_before = 0;
    end else begin
      if (busy_before && !busy) command_end_cycle = cycle;
      busy_before = busy;

      if (cfg_req && !push_open) begin
        push_open         = 1;
        push_writes       = 0;
        push_group_writes = 0;
        push_write_cycle  = -1;
        push_answer_cycle = -1;
      end

      if (op_valid && !op_leaf) begin
        g = int'(op_part) * 3 + int'(op_grp);
        if (op_code == OP_CFG_WRITE) begin
          if (rebuilding && (int'(rebuild_grp) == g)) begin
            if (push_open && (g == int'(cfg_req_grp))) push_group_writes++;
          end else if (!push_open || (g != int'(cfg_req_grp))) begin
            fail($sformatf("CFG_WRITE for group %0d without a push", g));
          end else begin
            push_writes++;
            push_group_writes++;
            push_write_cycle = cycle;
            if (op_wdata[116:0] !== merged_config(g, cfg_req_word, cfg_req_data)) begin
              fail($sformatf("CFG_WRITE of a push of word %0d data %h to group %0d: %h, expected %h",
                             cfg_req_word, cfg_req_data, g, op_wdata[116:0],
                             merged_config(g, cfg_req_word, cfg_req_data)));
            end
          end
        end else if (cfg_ack && (g == int'(cfg_req_grp))) begin
          fail($sformatf("table operation for group %0d in the cycle of its push's acknowledge", g));
        end
      end

      if (cfg_ack || cfg_nack) begin
        if (!push_open) fail("push answer without a request");
        if (cfg_ack && cfg_nack) fail("push both acknowledged and refused");
        if (cfg_ack && ((push_writes != 1) || (push_write_cycle != cycle - 1))) begin
          fail($sformatf("acknowledge after %0d CFG_WRITEs, the last at cycle %0d",
                         push_writes, push_write_cycle));
        end
        if (cfg_nack && (push_writes != 0)) fail("refused push issued a CFG_WRITE");
        push_answer_cycle = cycle;
        push_open         = 0;
      end
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic send_beats(logic [63:0] beats [$]);
    foreach (beats[i]) begin
      upd_valid <= 1'b1;
      upd_data  <= beats[i];
      @(posedge clk);
      while (!upd_ready) @(posedge clk);
    end
    upd_valid <= 1'b0;
    upd_data  <= '0;

    // The command is done when the stream is ready again, and the model
    // applies a slot's operation three cycles after the slot.
    @(posedge clk);
    while (!upd_ready) @(posedge clk);
    wait_cycles(6);
  endtask

  function automatic logic [63:0] beat_first(int op, int g, int slot, logic [35:0] key);
    return (64'(op) << 60) | (64'(g) << 56) | (64'(slot) << 40) | 64'(key);
  endfunction

  task automatic command_insert(int g, int slot, logic [35:0] key, int bitmap, int leaf);
    logic [63:0] beats [$];
    beats.push_back(beat_first(3, g, slot, key));
    beats.push_back((64'(bitmap) << 13) | 64'(leaf));
    send_beats(beats);
  endtask

  task automatic command_entry(int g, int slot, logic [35:0] key, int bitmap, int leaf);
    logic [63:0] beats [$];
    beats.push_back(beat_first(2, g, slot, key));
    beats.push_back((64'(bitmap) << 13) | 64'(leaf));
    send_beats(beats);
  endtask

  task automatic command_delete(int g, int slot, logic [35:0] key);
    logic [63:0] beats [$];
    beats.push_back(beat_first(4, g, slot, key));
    send_beats(beats);
  endtask

  task automatic command_rebuild(int g);
    logic [63:0] beats [$];
    beats.push_back(beat_first(5, g, 0, 36'd0));
    send_beats(beats);
  endtask

  task automatic command_beat(logic [63:0] beat);
    logic [63:0] beats [$];
    beats.push_back(beat);
    send_beats(beats);
  endtask

  // A push as the registers make it, with group, word and data held until
  // the answer.
  task automatic push(int g, logic [2:0] word, logic [31:0] data, output bit accepted);
    cfg_req      <= 1'b1;
    cfg_req_grp  <= 4'(g);
    cfg_req_word <= word;
    cfg_req_data <= data;
    @(posedge clk);
    while (!(cfg_ack || cfg_nack)) @(posedge clk);
    accepted = cfg_ack;
    cfg_req <= 1'b0;
    @(posedge clk);
  endtask

  task automatic push_expect(int g, logic [2:0] word, logic [31:0] data, bit accept, string label);
    bit accepted;
    push(g, word, data, accepted);
    if (accepted != accept) begin
      fail($sformatf("%s: push of word %0d to group %0d %s", label, word, g,
                     accepted ? "accepted" : "refused"));
    end
  endtask

  function automatic logic [31:0] control_word(bit enable, int base, int stride);
    return {18'd0, 6'(base), 2'd0, 2'(stride - 1), 3'd0, enable};
  endfunction

  // The group is disabled first, since its seeds and shape are refused
  // while it is enabled.
  task automatic configure(int g, int base, int stride, logic [35:0] s0, logic [35:0] s1,
                           logic [35:0] s2);
    logic [35:0] seeds [3];
    seeds = '{s0, s1, s2};
    push_expect(g, 3'd0, control_word(0, cfg_base[g], int'(cfg_stride[g]) + 1), 1, "disable");
    for (int t = 0; t < 3; t++) begin
      push_expect(g, 3'(2 * t + 1), seeds[t][31:0], 1, "seed low");
      push_expect(g, 3'(2 * t + 2), {28'd0, seeds[t][35:32]}, 1, "seed high");
    end
    push_expect(g, 3'd0, control_word(1, base, stride), 1, "enable");
    wait_cycles(80);
  endtask

  // the registers and the partition hold the same configuration
  task automatic check_configuration(int g, string label);
    wait_cycles(4);
    if (part_enable[g] != cfg_enable[g] || part_base[g] != cfg_base[g] ||
        part_stride[g] != cfg_stride[g] || part_seed[g][0] != cfg_seed[g][0] ||
        part_seed[g][1] != cfg_seed[g][1] || part_seed[g][2] != cfg_seed[g][2]) begin
      fail($sformatf("%s: registers and partition differ for group %0d", label, g));
    end
  endtask

  // ==========================================================================
  // Group checks
  // ==========================================================================

  // Every non-empty entry resolves to its slot, and every degree equals
  // its count of keys. Entries written straight into the filter model
  // (preloaded) are not in the unit's entry count.
  task automatic check_group(int g, string label, bit allow_damage = 0, bit check_entries = 1,
                             int preloaded = 0);
    int          counts [3][512];
    int          degree;
    int          status;
    int          worst;
    int          n;
    int          bad;
    logic [63:0] d;
    logic [35:0] m;
    logic [8:0]  h [3];
    int          lane;
    bad = 0;
    n   = 0;
    for (int t = 0; t < 3; t++) begin
      for (int c = 0; c < 512; c++) counts[t][c] = 0;
    end

    // entries
    for (int slot = 0; slot < 1024; slot++) begin
      d = ref_decode(slot[0] ? filter_memory[g][slot[9]][slot[8:1]][127:64]
                             : filter_memory[g][slot[9]][slot[8:1]][63:0], 57, 6, status);
      if (d[20:13] != 0) begin
        n++;
        m = d[56:21] & ref_mask(part_base[g]);
        for (int t = 0; t < 3; t++) h[t] = ref_hash(m, part_seed[g][t]);
        lane = int'(h[0][8:7]);
        for (int t = 0; t < 3; t++) counts[t][int'(h[t][6:0]) * 4 + lane]++;
        if (model_slot(g, d[56:21], worst) != slot) begin
          bad++;
          if (bad < 5) begin
            fail($sformatf("%s: key %h at slot %0d resolves to %0d", label, d[56:21], slot,
                           model_slot(g, d[56:21], worst)));
          end
        end
        if (worst == 2 && !allow_damage) fail($sformatf("%s: uncorrectable index word", label));
      end
    end

    // degrees
    for (int t = 0; t < 3; t++) begin
      for (int a = 0; a < 128; a++) begin
        d = ref_decode(index_memory[g][t][a], 57, 6, status);
        if (status == 2 && allow_damage) continue;
        if (status != 0) fail($sformatf("%s: index word %0d/%0d not clean", label, t, a));
        for (int l = 0; l < 4; l++) begin
          degree = int'(d[14*l +: 4]);
          if (degree != counts[t][a*4+l]) begin
            bad++;
            if (bad < 5) begin
              fail($sformatf("%s: degree of cell %0d/%0d/%0d is %0d, %0d keys",
                             label, t, a, l, degree, counts[t][a*4+l]));
            end
          end
        end
      end
    end
    if (bad != 0) fail($sformatf("%s: %0d faults in group %0d", label, bad, g));
    if (check_entries && entries[g] != 11'(n - preloaded)) begin
      fail($sformatf("%s: entries %0d, filter holds %0d, %0d of them preloaded", label,
                     entries[g], n, preloaded));
    end
  endtask

  // entry of a slot in the filter model
  function automatic logic [56:0] model_entry(int g, int slot, output int status);
    logic [63:0] d;
    d = ref_decode(slot[0] ? filter_memory[g][slot[9]][slot[8:1]][127:64]
                           : filter_memory[g][slot[9]][slot[8:1]][63:0], 57, 6, status);
    return d[56:0];
  endfunction

  // write entries straight into the filter model
  task automatic preload(int g, int n, int base);
    int          used [1024];
    int          slot;
    logic [35:0] key;
    logic [63:0] code;
    bit          duplicate;
    for (int i = 0; i < 1024; i++) used[i] = 0;
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 256; w++) filter_memory[g][m][w] = '0;
    end
    key_count = 0;
    key_index.delete();
    for (int i = 0; i < n; i++) begin
      do slot = $urandom_range(1023); while (used[slot]);
      used[slot] = 1;
      do begin
        key = {$urandom, $urandom} & ref_mask(6'(base));
        duplicate = key_index.exists(key);
      end while (duplicate);
      code = ref_encode({7'd0, key, 8'h01, 13'(i)}, 57, 6);
      if (slot[0]) filter_memory[g][slot[9]][slot[8:1]][127:64] = code;
      else         filter_memory[g][slot[9]][slot[8:1]][63:0]   = code;
      key_list[key_count]  = key;
      slot_list[key_count] = slot;
      key_index[key]       = key_count;
      key_count++;
    end
  endtask

  task automatic add_entry(int g, int slot, logic [35:0] key);
    logic [63:0] code;
    code = ref_encode({7'd0, key, 8'h01, 13'(slot)}, 57, 6);
    if (slot[0]) filter_memory[g][slot[9]][slot[8:1]][127:64] = code;
    else         filter_memory[g][slot[9]][slot[8:1]][63:0]   = code;
    key_list[key_count]  = key;
    slot_list[key_count] = slot;
    key_index[key]       = key_count;
    key_count++;
  endtask

  task automatic clear_group(int g);
    for (int t = 0; t < 3; t++) begin
      for (int a = 0; a < 128; a++) index_memory[g][t][a] = '0;
    end
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 256; w++) filter_memory[g][m][w] = '0;
    end
    key_count = 0;
    key_index.delete();
  endtask

  // seeds that the next rebuild attempt will draw
  function automatic void next_seeds(int attempts_ahead, output logic [35:0] s [3]);
    logic [35:0] state;
    state = dut.u_rebuild.u_lfsr.state;
    for (int a = 0; a <= attempts_ahead; a++) begin
      for (int t = 0; t < 3; t++) s[t] = lfsr_draw(state);
    end
  endfunction

  // placement of a masked key under seeds
  function automatic void place(logic [35:0] m, logic [35:0] s [3], output int lane,
                                output int a [3]);
    logic [8:0] h [3];
    for (int t = 0; t < 3; t++) h[t] = ref_hash(m, s[t]);
    lane = int'(h[0][8:7]);
    for (int t = 0; t < 3; t++) a[t] = int'(h[t][6:0]);
  endfunction

  // ==========================================================================
  // Rebuild with lookups checked
  // ==========================================================================

  task automatic timed_rebuild(int g, string label, bit from_writeback, output int attempts,
                               output longint took, output bit ok);
    int     starts0;
    int     done0;
    longint t0;
    starts0                  = count_start;
    done0                    = count_done;
    t0                       = cycle;
    last_switch_cycle        = 0;
    first_plain_after_switch = -1;
    writeback_start_cycle    = -1;
    check_from_writeback     = from_writeback;
    check_grp                = g;
    check_lookups            = 1;
    command_rebuild(g);
    wait_cycles(12);
    check_lookups = 0;
    attempts = count_start - starts0;
    took     = (count_done > done0) ? longint'(rebuild_cycles) : cycle - t0;
    ok       = (count_done > done0);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // The reset is raised first, so that it has a falling edge that the
  // rebuild's gated flops see too.
  task automatic reset_dut();
    rst_n         <= 1'b1;
    @(posedge clk);
    rst_n         <= 1'b0;
    upd_valid     <= 1'b0;
    upd_data      <= '0;
    clear_done    <= 1'b0;
    cfg_req       <= 1'b0;
    cfg_req_grp   <= '0;
    cfg_req_word  <= '0;
    cfg_req_data  <= '0;
    inject_armed  <= 1'b0;
    inject_class  <= '0;
    inject_double <= 1'b0;
    for (int g = 0; g < 12; g++) begin
      cfg_enable[g]  <= 1'b0;
      cfg_base[g]    <= '0;
      cfg_stride[g]  <= '0;
      cfg_seed[g]    <= '0;
      part_enable[g] = 0;
      part_base[g]   = 0;
      part_stride[g] = 0;
      for (int t = 0; t < 3; t++) part_seed[g][t] = 0;
      clear_group(g);
    end
    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(20);
    clear_done <= 1'b1;
    wait_cycles(5);
  endtask

  // commands one by one, with their results
  task automatic test_commands();
    int status;
    logic [56:0] e;
    logic [35:0] k1, k2, k3;
    int n0;
    $display("--- commands");
    idle_period = 4;
    configure(0, 24, 1, 36'h1_2345_6789, 36'h9_8765_4321, 36'h5_5555_AAAA);

    // NOP, FENCE, illegal opcode, illegal group
    n0 = count_fence;
    command_beat(64'h0);
    if (last_result != 0) fail("NOP result");
    command_beat(64'h6 << 60);
    if (last_result != 0 || count_fence != n0 + 1) fail("FENCE");
    n0 = count_reject;
    command_beat(64'h9 << 60);
    if (last_result != 3 || count_reject != n0 + 1) fail("illegal opcode");
    command_insert(12, 5, 36'h0, 1, 0);
    if (last_result != 3) fail("illegal group");
    command_beat(beat_first(5, 13, 0, 0));
    if (last_result != 3) fail("illegal group rebuild");

    // LEAF
    command_beat((64'h1 << 60) | (64'h1ABC << 32) | 64'hDEAD_BEEF);
    wait_cycles(20);
    if (leaf_memory[13'h1ABC] !== ref_encode(64'hDEAD_BEEF, 32, 6)) fail("LEAF word");
    if (last_result != 0) fail("LEAF result");

    // INSERT, both halves of one word
    k1 = 36'h3_0A01_0200;
    k2 = 36'h3_0A01_0300;
    k3 = 36'h3_0A01_0400;
    key_count = 0;
    n0 = count_insert;
    command_insert(0, 42, k1, 8'h01, 100);
    if (last_result != 0 || count_insert != n0 + 1) fail("INSERT k1");
    command_insert(0, 43, k2, 8'h03, 200);
    if (last_result != 0) fail("INSERT k2");
    key_list[0]  = k1;
    slot_list[0] = 42;
    key_list[1]  = k2;
    slot_list[1] = 43;
    key_count = 2;
    check_group(0, "two inserts");
    e = model_entry(0, 42, status);
    if (e != {k1, 8'h01, 13'd100}) fail("entry of k1");
    e = model_entry(0, 43, status);
    if (e != {k2, 8'h03, 13'd200}) fail("entry of k2");

    // INSERT into a full slot, and with a zero bitmap
    command_insert(0, 42, k3, 8'h01, 7);
    if (last_result != 1) fail("INSERT into a full slot");
    command_insert(0, 44, k3, 8'h00, 7);
    if (last_result != 1) fail("INSERT with no bitmap");
    check_group(0, "rejected inserts");

    // ENTRY: change, empty slot, other key, zero bitmap
    command_entry(0, 42, k1, 8'h0F, 300);
    if (last_result != 0) fail("ENTRY");
    e = model_entry(0, 42, status);
    if (e != {k1, 8'h0F, 13'd300}) fail("entry after ENTRY");
    command_entry(0, 44, k3, 8'h01, 0);
    if (last_result != 1) fail("ENTRY of an empty slot");
    command_entry(0, 42, k3, 8'h01, 0);
    if (last_result != 1) fail("ENTRY with another key");
    command_entry(0, 42, k1, 8'h00, 0);
    if (last_result != 1) fail("ENTRY with no bitmap");
    e = model_entry(0, 43, status);
    if (e != {k2, 8'h03, 13'd200}) fail("neighbour half after ENTRY");

    // DELETE: other key, empty slot, then the real one twice
    command_delete(0, 42, k3);
    if (last_result != 2) fail("DELETE of another key");
    command_delete(0, 44, k3);
    if (last_result != 2) fail("DELETE of an empty slot");
    command_delete(0, 42, k1);
    if (last_result != 0) fail("DELETE");
    command_delete(0, 42, k1);
    if (last_result != 2) fail("second DELETE");
    key_list[0]  = k2;
    slot_list[0] = 43;
    key_count = 1;
    check_group(0, "after deletes");
    e = model_entry(0, 43, status);
    if (e != {k2, 8'h03, 13'd200}) fail("neighbour half after DELETE");
    command_insert(0, 42, k3, 8'h01, 9);
    key_list[1]  = k3;
    slot_list[1] = 42;
    key_count = 2;
    check_group(0, "insert after delete");

    // REBUILD of the small group
    n0 = count_done;
    command_rebuild(0);
    if (last_result != 0 || count_done != n0 + 1) fail("REBUILD");
    if (cfg_seed[0][0] != part_seed[0][0]) fail("seeds of registers and partition differ");
    check_group(0, "small rebuild");
  endtask

  // the three keys of R2 and the consecutive peels of R3
  task automatic test_directed_peels();
    logic [35:0] s [3];
    logic [35:0] k [6];
    int lane [6];
    int a [6][3];
    int tries;
    int n0;
    int expected_peel [3][4];
    $display("--- R2 three-key replay case");
    idle_period = 4;
    clear_group(1);
    configure(1, 32, 1, 36'h0_0000_1111, 36'h0_0000_2222, 36'h0_0000_3333);
    next_seeds(0, s);
    $display("seeds of the next attempt: %h %h %h", s[0], s[1], s[2]);

    // k1 any; k2 shares k1's table 1 cell; k3 shares k2's table 0 cell
    k[0] = {$urandom, $urandom};
    place(k[0], s, lane[0], a[0]);
    tries = 0;
    do begin
      k[1] = {$urandom, $urandom};
      place(k[1], s, lane[1], a[1]);
      tries++;
    end while (!(lane[1] == lane[0] && a[1][1] == a[0][1] && a[1][0] != a[0][0] &&
                 a[1][2] != a[0][2]));
    do begin
      k[2] = {$urandom, $urandom};
      place(k[2], s, lane[2], a[2]);
      tries++;
    end while (!(lane[2] == lane[0] && a[2][0] == a[1][0] && a[2][1] > a[1][1] &&
                 a[2][2] != a[0][2] && a[2][2] != a[1][2]));
    $display("keys after %0d tries: lane %0d, k1 (%0d,%0d,%0d) k2 (%0d,%0d,%0d) k3 (%0d,%0d,%0d)",
             tries, lane[0], a[0][0], a[0][1], a[0][2], a[1][0], a[1][1], a[1][2],
             a[2][0], a[2][1], a[2][2]);
    add_entry(1, 100, k[0]);
    add_entry(1, 513, k[1]);
    add_entry(1, 7, k[2]);
    peel_log_count = 0;
    peel_logging   = 1;
    n0 = count_start;
    command_rebuild(1);
    peel_logging = 0;
    if (count_start != n0 + 1) fail("R2 case took more than one attempt");
    expected_peel[0] = '{1, 0, a[0][0] * 2 + lane[0] / 2, lane[0] % 2};
    expected_peel[1] = '{1, 1, a[1][1] * 2 + lane[0] / 2, lane[0] % 2};
    expected_peel[2] = '{1, 1, a[2][1] * 2 + lane[0] / 2, lane[0] % 2};
    if (peel_log_count != 3) fail($sformatf("R2 case peeled %0d cells", peel_log_count));
    for (int i = 0; i < 3; i++) begin
      $display("peel %0d: round %0d table %0d word %0d half %0d", i, peel_log[i][0],
               peel_log[i][1], peel_log[i][2], peel_log[i][3]);
      for (int j = 0; j < 4; j++) begin
        if (peel_log[i][j] != expected_peel[i][j]) fail("R2 peel order differs from k1, k2, k3");
      end
    end
    check_group(1, "R2 three keys", 0, 0);

    $display("--- R3 consecutive peels on one partner cell");
    clear_group(1);
    next_seeds(0, s);
    // k1, k2: table 0 cells alone, one table 1 cell shared
    k[0] = {$urandom, $urandom};
    place(k[0], s, lane[0], a[0]);
    do begin
      k[1] = {$urandom, $urandom};
      place(k[1], s, lane[1], a[1]);
    end while (!(lane[1] == lane[0] && a[1][1] == a[0][1] && a[1][0] != a[0][0] &&
                 a[1][2] != a[0][2]));
    // k3, k4: one table 0 word, both halves, sharing the table 1 word
    do begin
      k[2] = {$urandom, $urandom};
      place(k[2], s, lane[2], a[2]);
    end while (!(lane[2] % 2 == 0 && a[2][0] != a[0][0] && a[2][0] != a[1][0]));
    do begin
      k[3] = {$urandom, $urandom};
      place(k[3], s, lane[3], a[3]);
    end while (!(lane[3] == lane[2] + 1 && a[3][0] == a[2][0] && a[3][1] == a[2][1]));
    add_entry(1, 11, k[0]);
    add_entry(1, 12, k[1]);
    add_entry(1, 900, k[2]);
    add_entry(1, 901, k[3]);
    forward_hits = 0;
    peel_log_count = 0;
    peel_logging   = 1;
    command_rebuild(1);
    peel_logging = 0;
    for (int i = 0; i < peel_log_count; i++) begin
      $display("peel %0d: round %0d table %0d word %0d half %0d", i, peel_log[i][0],
               peel_log[i][1], peel_log[i][2], peel_log[i][3]);
    end
    $display("forwarded reads in the R3 peel: %0d", forward_hits);
    if (forward_hits == 0) fail("R3 case did not forward in the peel");
    check_group(1, "R3 consecutive peels", 0, 0);
    clear_group(1);
    command_rebuild(1);
    check_group(1, "empty group", 0, 0);
  endtask

  // A gathered count of 16 fails the first attempt (S2), and a pair that
  // shares all its cells under every seed abandons the insert (S3).
  localparam logic [35:0] PINNED_SEED = 36'h5_A5A5_1234;

  task automatic test_failures();
    logic [35:0] s [3];
    logic [35:0] k [20];
    int lane [20];
    int a [20][3];
    int n0, d0, r0, f0;
    $display("--- gathered count of 16, then a reseed");
    idle_period = 2;
    clear_group(2);
    configure(2, 32, 1, 36'h1, 36'h2, 36'h3);
    next_seeds(0, s);
    k[0] = {$urandom, $urandom};
    place(k[0], s, lane[0], a[0]);
    add_entry(2, 0, k[0]);
    for (int i = 1; i < 16; i++) begin
      do begin
        k[i] = {$urandom, $urandom};
        place(k[i], s, lane[i], a[i]);
      end while (!(lane[i] == lane[0] && a[i][0] == a[0][0]));
      add_entry(2, i * 3, k[i]);
    end
    n0 = count_start;
    f0 = count_fail_degree;
    command_rebuild(2);
    $display("attempts: %0d, %0d failed on the gathered count", count_start - n0, count_fail_degree - f0);
    if (count_start - n0 != 2) fail("count of 16 did not fail exactly the first attempt");
    if (count_fail_degree - f0 != 1) fail("the first attempt did not fail on the gathered count");
    if (last_result != 0) fail("rebuild after reseed");
    check_group(2, "after reseed", 0, 0);

    $display("--- pair sharing all cells under pinned seeds: abandon");
    for (int t = 0; t < 3; t++) s[t] = PINNED_SEED;
    do begin
      k[0] = {$urandom, $urandom};
      k[1] = {$urandom, $urandom};
      place(k[0], s, lane[0], a[0]);
      place(k[1], s, lane[1], a[1]);
    end while (!(lane[0] == lane[1] && a[0][0] == a[1][0] && k[0] != k[1]));
    // The group uses the pinned seeds too, so the second insert finds its
    // three cells taken and every attempt meets the same pair.
    clear_group(8);
    configure(8, 32, 1, PINNED_SEED, PINNED_SEED, PINNED_SEED);
    force dut.u_rebuild.u_lfsr.seed = PINNED_SEED;
    n0 = count_start;
    d0 = count_reject;
    r0 = count_abandon;
    command_insert(8, 700, k[0], 1, 0);
    if (last_result != 0) fail("first insert of the pair");
    command_insert(8, 701, k[1], 1, 0);
    release dut.u_rebuild.u_lfsr.seed;
    $display("attempts: %0d, abandons %0d, result %0d", count_start - n0, count_abandon - r0, last_result);
    if (count_abandon != r0 + 1) fail("no abandon after eight attempts");
    if (count_start - n0 != 8) fail("not eight attempts");
    if (last_result != 1 || count_reject != d0 + 1) fail("abandoned insert not rejected");
    if (filter_memory[8][1][94][127:64] != 64'd0) fail("abandoned insert left its entry");
    check_group(8, "after abandoned insert");
  endtask

  // forced rebuilds of a full group, lookups checked throughout
  task automatic test_full_groups(int period, int count, int key_total);
    int     fail_degree_before;
    int     fail_peel_before;
    int     attempts;
    longint took;
    bit     ok;
    int     ok_count;
    int     attempt_sum;
    longint cycle_sum;
    int     histogram [9];

    $display("--- full group rebuilds, one idle slot in %0d, %0d keys", period, key_total);
    fail_degree_before = count_fail_degree;
    fail_peel_before   = count_fail_peel;
    idle_period        = period;
    random_keys        = 0;
    ok_count           = 0;
    attempt_sum        = 0;
    cycle_sum          = 0;
    for (int i = 0; i < 9; i++) histogram[i] = 0;
    configure(3, 24, 1, 36'h0_1357_9BDF, 36'h0_2468_ACE0, 36'h0_0F0F_F0F0);
    for (int i = 0; i < 16; i++) phase_cycles[i] = 0;

    // Each new key set is rebuilt twice. The lookups of the first rebuild
    // are checked from its write-back on, and those of the second, which
    // finds the index of the first, in every cycle.
    for (int r = 0; r < count; r++) begin
      if (r % 2 == 0) preload(3, key_total, 24);
      lookups_checked  = 0;
      lookups_shadowed = 0;
      timed_rebuild(3, "full", (r % 2 == 0), attempts, took, ok);
      attempt_sum += attempts;
      if (attempts <= 8) histogram[attempts]++;
      if (ok) begin
        ok_count++;
        cycle_sum += took;
        check_group(3, $sformatf("full rebuild %0d", r), 0, 0);
      end
      if (lookups_shadowed == 0) fail("no lookup used the shadow");
      if (first_plain_after_switch >= 0 && first_plain_after_switch <= last_switch_cycle) begin
        fail("lookup before the switch slot without shadow");
      end
      if (last_shadow_slot > last_switch_cycle) fail("shadow after the switch slot");
      $display("rebuild %0d: attempts %0d, cycles %0d, %s, lookups %0d (%0d shadowed), rounds %0d",
               r, attempts, took, ok ? "done" : "abandoned", lookups_checked, lookups_shadowed,
               dut.u_rebuild.u_scan.rounds);
    end
    if (ok_count == 0) fail("no full rebuild finished");

    $display("idle 1/%0d: %0d rebuilds, %0d done, %0d attempts, mean cycles per rebuild %.0f",
             period, count, ok_count, attempt_sum, real'(cycle_sum) / (ok_count > 0 ? ok_count : 1));
    for (int i = 1; i <= 8; i++) begin
      if (histogram[i] != 0) $display("  %0d attempts: %0d", i, histogram[i]);
    end
    $display("  failed attempts: %0d by a count of 16, %0d by the peel",
             count_fail_degree - fail_degree_before, count_fail_peel - fail_peel_before);
    $display("  cycles per rebuild by phase: seed %0d clear %0d gather %0d peel %0d assign %0d",
             phase_cycles[1] / count, phase_cycles[2] / count, phase_cycles[3] / count,
             phase_cycles[4] / count, phase_cycles[5] / count);
    $display("  encode %0d write-back %0d settle %0d fail %0d",
             phase_cycles[6] / count, phase_cycles[7] / count, phase_cycles[8] / count,
             phase_cycles[9] / count);
  endtask

  // Random inserts and deletes by command, with the keys that a command
  // does not touch looked up in every cycle of it. A preloaded group starts
  // with entries written straight into the filter model and indexed by one
  // rebuild, which reaches a high load in far fewer rebuilds than inserts
  // from empty do.
  task automatic test_random_commands(int g, int operations, int period, int insert_percent,
                                      int preloaded);
    logic [35:0] keys [1024];
    int          at   [1024];
    int          used [1024];
    int          taken [logic [35:0]];
    int          n;
    int          most;
    int          slot;
    int          i;
    logic [35:0] key;
    int          rebuilds0;
    int          rejected;

    $display("--- %0d random inserts and deletes from %0d entries, one idle slot in %0d",
             operations, preloaded, period);
    idle_period = period;
    random_keys = 0;
    clear_group(g);
    configure(g, 20, 3, 36'h7_7777_0000, 36'h0_1111_2222, 36'h3_3333_4444);
    for (int j = 0; j < 1024; j++) used[j] = 0;
    n = 0;

    // preloaded entries
    if (preloaded > 0) begin
      preload(g, preloaded, 20);
      command_rebuild(g);
      if (last_result != 0) fail("rebuild of the preloaded group");
      check_group(g, "preloaded", 0, 1, preloaded);
      for (int j = 0; j < key_count; j++) begin
        keys[n]       = key_list[j];
        at[n]         = slot_list[j];
        used[at[n]]   = 1;
        taken[keys[n]] = 1;
        n++;
      end
    end

    most                 = n;
    rejected             = 0;
    rebuilds0            = count_start;
    lookups_checked      = 0;
    check_grp            = g;
    check_from_writeback = 0;
    for (int op = 0; op < operations; op++) begin
      if (n > 0 && ($urandom_range(99) >= insert_percent || n >= 1020)) begin
        // delete
        i = $urandom_range(n - 1);
        set_lookup_keys(keys, at, n, i);
        check_lookups = 1;
        command_delete(g, at[i], keys[i]);
        check_lookups = 0;
        if (last_result != 0) fail("random delete");
        used[at[i]] = 0;
        taken.delete(keys[i] & ref_mask(6'd20));
        keys[i] = keys[n - 1];
        at[i]   = at[n - 1];
        n--;
      end else begin
        // insert, with the single-leaf flag at random
        do slot = $urandom_range(1023); while (used[slot]);
        do key = {$urandom, $urandom} & ref_mask(6'd20); while (taken.exists(key));
        taken[key] = 1;
        key[11]    = $urandom_range(1);
        set_lookup_keys(keys, at, n, -1);
        check_lookups = 1;
        command_insert(g, slot, key, $urandom_range(1, 255), $urandom_range(8191));
        check_lookups = 0;
        if (last_result == 0) begin
          used[slot] = 1;
          keys[n]    = key;
          at[n]      = slot;
          n++;
        end else begin
          rejected++;
          taken.delete(key & ref_mask(6'd20));
        end
      end
      if (n > most) most = n;
      if (op % 100 == 0 || op == operations - 1) begin
        check_group(g, $sformatf("random op %0d", op), 0, 1, preloaded);
        $display("op %0d: %0d entries, %0d rebuild attempts, %0d rejected inserts, %0d lookups checked",
                 op, n, count_start - rebuilds0, rejected, lookups_checked);
      end
    end
    $display("most entries %0d", most);
    if (preloaded > 0 && most < 1020) fail($sformatf("the group reached %0d entries, not 1020", most));
  endtask

  // keys for the lookup checker, one left out
  task automatic set_lookup_keys(logic [35:0] keys [1024], int at [1024], int n, int skip);
    key_index.delete();
    key_count = 0;
    for (int j = 0; j < n; j++) begin
      if (j != skip) begin
        key_list[key_count]  = keys[j];
        slot_list[key_count] = at[j];
        key_index[keys[j]]   = key_count;
        key_count++;
      end
    end
  endtask

  // classes: 0 index, 1 filter, 2 leaf, 3 scratch
  task automatic arm_injection(int memory_class, bit double_error);
    inject_class  <= 2'(memory_class);
    inject_double <= double_error;
    inject_armed  <= 1'b1;
  endtask

  // error injection and uncorrectable reads
  task automatic test_ecc();
    logic [35:0] k1, k2, k3, m3;
    logic [8:0]  h3;
    int          status;
    int          e0, u0, n0, d0, a0, i0;
    logic [56:0] e;
    logic [63:0] w;

    $display("--- ECC");
    idle_period = 3;
    clear_group(5);
    configure(5, 24, 1, 36'h0_ABCD_0001, 36'h0_ABCD_0002, 36'h0_ABCD_0003);
    k1 = 36'h1_0B00_0100;
    k2 = 36'h1_0B00_0200;

    // single error in a filter write, corrected on the next read
    i0 = count_inject;
    arm_injection(1, 0);
    command_insert(5, 20, k1, 1, 1);
    if (count_inject != i0 + 1) fail("filter injection not done");
    w = filter_memory[5][0][10][63:0];
    void'(ref_decode(w, 57, 6, status));
    if (status != 1) fail("injected filter word not single error");
    e0 = ecc_events;
    command_entry(5, 20, k1, 3, 1);
    if (last_result != 0 || ecc_events != e0 + 1 || last_ecc_class != 1) fail("corrected filter read");
    key_list[0]  = k1;
    slot_list[0] = 20;
    key_count    = 1;
    check_group(5, "after corrected filter");

    // double error in the filter: DELETE aborts, ENTRY repairs (S4)
    arm_injection(1, 1);
    command_entry(5, 20, k1, 1, 1);
    u0 = ecc_uncorr_events;
    n0 = count_reject;
    command_delete(5, 20, k1);
    if (last_result != 1 || ecc_uncorr_events != u0 + 1 || count_reject != n0 + 1) begin
      fail("DELETE of an unreadable entry");
    end
    command_insert(5, 20, k2, 1, 1);
    if (last_result != 1) fail("INSERT over an unreadable entry");
    command_entry(5, 20, k1, 5, 2);
    if (last_result != 0) fail("ENTRY repair");
    e = model_entry(5, 20, status);
    if (status != 0 || e != {k1, 8'h05, 13'd2}) fail("repaired entry");
    check_group(5, "after repair");

    // double error in an index word: DELETE aborts and the group is rebuilt
    i0 = count_inject;
    arm_injection(0, 1);
    command_insert(5, 30, k2, 1, 1);
    if (count_inject != i0 + 1) fail("index injection not done");
    key_list[1]  = k2;
    slot_list[1] = 30;
    key_count    = 2;
    d0 = count_done;
    u0 = ecc_uncorr_events;
    command_delete(5, 30, k2);
    $display("delete over an unreadable index word: result %0d, rebuilds %0d",
             last_result, count_done - d0);
    if (last_result != 1 || count_done != d0 + 1 || ecc_uncorr_events != u0 + 1) begin
      fail("DELETE over an unreadable index word");
    end
    check_group(5, "after index repair");

    // INSERT over an uncorrectable index word writes nothing and rebuilds
    k3 = 36'h1_0B00_0300;
    m3 = k3 & ref_mask(6'd24);
    h3 = ref_hash(m3, part_seed[5][1]);
    index_memory[5][1][h3[6:0]] = index_memory[5][1][h3[6:0]] ^ 64'h0000_0000_0000_0030;
    d0 = count_done;
    command_insert(5, 31, k3, 1, 1);
    e = model_entry(5, 31, status);
    if (last_result != 1 || count_done != d0 + 1 || e[20:13] != 0) begin
      fail("INSERT over an unreadable index word");
    end
    check_group(5, "after insert repair");

    // uncorrectable entry in a gather abandons the rebuild
    w = filter_memory[5][1][100][63:0];
    filter_memory[5][1][100][63:0] = ref_encode({7'd0, 36'h1_0B00_0900, 8'h01, 13'd0}, 57, 6) ^ 64'h3;
    a0 = count_abandon;
    command_rebuild(5);
    if (count_abandon != a0 + 1 || last_result != 1) fail("gather of an unreadable entry");
    filter_memory[5][1][100][63:0] = w;
    check_group(5, "after abandoned gather");

    // single scratch error in the encode pass
    i0 = count_inject;
    arm_injection(3, 0);
    e0 = ecc_events;
    expect_sh_err = 0;
    command_rebuild(5);
    if (count_inject != i0 + 1) fail("scratch injection not done");
    $display("single scratch error: %0d events, class %0d", ecc_events - e0, last_ecc_class);
    if (ecc_events != e0 + 1 || last_ecc_class != 3) fail("corrected scratch cell");
    check_group(5, "after corrected scratch cell");

    // double scratch error in the write-back (S6)
    arm_injection(3, 1);
    d0 = count_done;
    n0 = count_start;
    expect_sh_err = 1;
    command_rebuild(5);
    expect_sh_err = 0;
    $display("double scratch error: %0d attempts, %0d switches", count_start - n0, count_done - d0);
    if (count_done != d0 + 2) fail("damaged write-back not followed by a new rebuild");
    check_group(5, "after repair of a damaged write-back");

    // leaf
    arm_injection(2, 1);
    command_beat((64'h1 << 60) | (64'h0005 << 32) | 64'h1234_5678);
    wait_cycles(20);
    if (leaf_memory[5] !== (ref_encode(64'h1234_5678, 32, 6) ^ 39'h3)) fail("leaf injection");
  endtask

  // table operation for the group in the slot that just ended
  function automatic bit table_operation_for(int g);
    return op_valid && !op_leaf && (op_code != OP_CFG_WRITE) && (int'(op_part) * 3 + int'(op_grp) == g);
  endfunction

  // configuration pushes during a rebuild and during a command
  task automatic test_config_push();
    int          c0;
    bit          accepted;
    longint      end0;
    longint      open_cycle;
    longint      first_operation;
    logic [35:0] seeds [3];
    logic [35:0] key;

    $display("--- configuration pushes");
    idle_period = 64;
    preload(6, 300, 24);
    configure(6, 24, 1, 36'h0_1234_0000, 36'h0_5678_0000, 36'h0_9ABC_0000);
    for (int t = 0; t < 3; t++) seeds[t] = cfg_seed[6][t];

    // A push for another group is written during the rebuild. One for the
    // rebuilt group, which the registers refuse while it is rebuilt, waits
    // for the command and is merged with the new seeds.
    end0 = command_end_cycle;
    fork
      command_rebuild(6);
      begin
        wait (rebuilding);
        wait_cycles(3000);
        c0 = cfg_writes_seen;
        push(7, 3'd0, control_word(1, 16, 1), accepted);
        wait_cycles(8);
        if (!accepted) fail("push during a rebuild refused");
        if (cfg_writes_seen != c0 + 1) fail("push during a rebuild not written");
        if (!rebuilding) fail("push waited for the rebuild");
        if (part_base[7] != 16 || !part_enable[7]) fail("pushed configuration");
        push(6, 3'd0, control_word(1, 24, 1), accepted);
      end
    join
    $display("push for the rebuilt group answered at %0d, rebuild command done at %0d",
             push_answer_cycle, command_end_cycle);
    if (!accepted) fail("push after the rebuild refused");
    if (command_end_cycle == end0 || push_answer_cycle <= command_end_cycle) begin
      fail("push for the rebuilt group answered before the command finished");
    end
    if (push_group_writes != 2) begin
      fail($sformatf("%0d CFG_WRITEs for the rebuilt group, not its switch and the push", push_group_writes));
    end
    if (cfg_seed[6][0] == seeds[0]) fail("rebuild kept its seeds");
    check_configuration(6, "push after a rebuild");
    check_group(6, "rebuild with a push", 0, 0);

    // a push for the group of a command waits for the command
    end0 = command_end_cycle;
    fork
      command_insert(6, 1000, 36'h9_0B0C_0D00, 1, 1);
      begin
        wait (dut.u_command.active);
        wait_cycles(10);
        push(6, 3'd0, control_word(1, 24, 1), accepted);
      end
    join
    $display("push acknowledged at %0d, insert done at %0d", push_answer_cycle, command_end_cycle);
    if (!accepted) fail("push after an insert refused");
    if (command_end_cycle == end0 || push_answer_cycle <= command_end_cycle) begin
      fail("push for the command's group did not wait");
    end

    // refused seed, base and shape pushes
    wait_cycles(4);
    c0 = cfg_writes_seen;
    seeds[0] = cfg_seed[6][0];
    push_expect(6, 3'd1, 32'h0BAD_5EED, 0, "seed of a live group");
    push_expect(6, 3'd0, control_word(1, 20, 1), 0, "base of a live group");
    push_expect(11, 3'd0, control_word(0, 32, 2), 0, "base 32 with stride 2");
    wait_cycles(8);
    if (cfg_writes_seen != c0) fail("refused pushes written");
    if (cfg_seed[6][0] != seeds[0] || cfg_base[6] != 24 || cfg_base[11] != 0) begin
      fail("refused pushes changed the registers");
    end
    check_configuration(6, "refused pushes");
    check_configuration(11, "refused pushes");

    // Bits outside the fields are dropped, and a high seed word leaves the
    // low one as it is.
    idle_period = 4;
    push_expect(11, 3'd0, 32'hFFFF_D4EE, 1, "control with unlisted bits");
    push_expect(11, 3'd3, 32'h1357_9BDF, 1, "seed 1 low");
    push_expect(11, 3'd4, 32'h5A5A_5A5B, 1, "seed 1 high with unlisted bits");
    if (cfg_enable[11] || cfg_base[11] != 20 || cfg_stride[11] != 2) fail("control word merged");
    if (cfg_seed[11][1] != 36'hB_1357_9BDF || cfg_seed[11][0] != 0) fail("seed words merged");
    check_configuration(11, "merged pushes");

    // A command that arrives while a push is loaded waits until the
    // registers hold it. No slot is idle until both wait, then every one is.
    idle_period = 0;
    key = 36'h2_ABCD_E000;
    fork
      push(11, 3'd1, 32'h2468_ACE1, accepted);
      begin
        wait_cycles(30);
        command_insert(11, 77, key, 1, 5);
      end
      begin
        wait_cycles(30);
        wait (busy);
        wait_cycles(30);
        open_cycle  = cycle;
        idle_period = 1;
      end
      begin
        do @(posedge clk); while (!table_operation_for(11));
        first_operation = cycle;
      end
    join
    idle_period = 4;
    $display("slots open at %0d, push answered at %0d, first operation of the insert at %0d",
             open_cycle, push_answer_cycle, first_operation);
    if (!accepted) fail("push before an insert refused");
    if (push_answer_cycle <= open_cycle) fail("push answered without an idle slot");
    if (first_operation <= push_answer_cycle) fail("insert operated before the registers held the push");
    if (last_result != 0) fail("insert after a push");
    if (cfg_seed[11][0] != 36'h0_2468_ACE1) fail("seed pushed before the insert");
    check_configuration(11, "push before an insert");
    check_group(11, "insert after a push");

    // A push that waits for an INSERT into the empty group is refused once
    // the INSERT has counted its entry.
    command_delete(11, 77, key);
    if (last_result != 0 || entries[11] != 0) fail("delete before the refused push");
    end0     = command_end_cycle;
    seeds[0] = cfg_seed[11][0];
    c0       = cfg_writes_seen;
    fork
      command_insert(11, 78, key, 1, 6);
      begin
        do @(posedge clk); while (!table_operation_for(11));
        push(11, 3'd1, 32'h1111_2222, accepted);
      end
    join
    $display("push answered at %0d, insert done at %0d", push_answer_cycle, command_end_cycle);
    if (accepted) fail("seed push accepted after the insert filled the group");
    if (command_end_cycle == end0 || push_answer_cycle <= command_end_cycle) begin
      fail("push judged before the insert finished");
    end
    if (cfg_writes_seen != c0) fail("push during an insert written");
    if (entries[11] != 1 || cfg_seed[11][0] != seeds[0]) fail("registers after the refused push");
    check_configuration(11, "push refused after an insert");
    check_group(11, "insert with a refused push");
  endtask

  // core reset in the middle of a rebuild, then normal work
  task automatic test_reset();
    $display("--- reset during a rebuild");
    idle_period = 2;
    preload(10, 600, 24);
    configure(10, 24, 1, 36'h0_AAAA_0001, 36'h0_AAAA_0002, 36'h0_AAAA_0003);
    fork
      command_rebuild(10);
      begin
        wait (rebuilding);
        wait (dut.u_rebuild.state == 4);
        wait_cycles(200);
        reset_dut();
      end
    join
    if (rebuilding || busy) fail("rebuild survived the reset");
    if (dut.u_rebuild.u_scan.state != 0 || dut.u_rebuild.u_gather.state != 0) begin
      fail("rebuild phase state after reset");
    end
    configure(0, 24, 1, 36'h1_2345_6789, 36'h9_8765_4321, 36'h5_5555_AAAA);
    command_insert(0, 5, 36'h3_0A01_0200, 1, 1);
    if (last_result != 0) fail("insert after reset");
    command_rebuild(0);
    if (last_result != 0) fail("rebuild after reset");
    check_group(0, "after reset");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Without a plusarg every case runs. +commands, +peels, +failures, +ecc,
  // +push, +reset, +random, +fill, +full2 and +full64 pick cases, and
  // +count2=N and +count64=N set the number of full rebuilds.
  int count2;
  int count64;
  int cases_run;

  initial begin
    bit run_all;

    errors                   = 0;
    cases_run                = 0;
    trace                    = $test$plusargs("trace");
    idle_period              = 4;
    random_keys              = 0;
    check_lookups            = 0;
    expect_sh_err            = 0;
    key_count                = 0;
    last_switch_cycle        = 0;
    first_plain_after_switch = -1;
    writeback_start_cycle    = -1;
    check_from_writeback     = 0;
    peel_logging             = 0;
    if (!$value$plusargs("count2=%d", count2)) count2 = 2;
    if (!$value$plusargs("count64=%d", count64)) count64 = 2;
    run_all = !($test$plusargs("commands") || $test$plusargs("peels") ||
                $test$plusargs("failures") || $test$plusargs("ecc") || $test$plusargs("push") ||
                $test$plusargs("reset") || $test$plusargs("random") || $test$plusargs("fill") ||
                $test$plusargs("full2") || $test$plusargs("full64"));
    reset_dut();

    if (run_all || $test$plusargs("commands")) begin
      test_commands();
      cases_run++;
    end
    if (run_all || $test$plusargs("peels")) begin
      test_directed_peels();
      cases_run++;
    end
    if (run_all || $test$plusargs("failures")) begin
      test_failures();
      cases_run++;
    end
    if (run_all || $test$plusargs("ecc")) begin
      test_ecc();
      cases_run++;
    end
    if (run_all || $test$plusargs("push")) begin
      test_config_push();
      cases_run++;
    end
    if (run_all || $test$plusargs("reset")) begin
      test_reset();
      cases_run++;
    end
    if (run_all || $test$plusargs("random")) begin
      test_random_commands(4, 600, 2, 75, 0);
      cases_run++;
    end
    if (run_all || $test$plusargs("fill")) begin
      test_random_commands(9, 90, 2, 90, 990);
      cases_run++;
    end
    if (run_all || $test$plusargs("full2")) begin
      test_full_groups(2, count2, 1000);
      cases_run++;
    end
    if (run_all || $test$plusargs("full64")) begin
      test_full_groups(64, count64, 1000);
      cases_run++;
    end

    if (errors == 0 && cases_run > 0) begin
      $display("BENCH PASS tb_setup: %0d cases", cases_run);
      $finish;
    end
    $display("BENCH FAIL tb_setup: %0d errors in %0d cases", errors, cases_run);
    $fatal(1, "tb_setup failed");
  end

  // A hung command ends the run. The default of 5 ms is four times a full
  // run, and +time_limit=NS raises it for longer ones.
  initial begin
    longint time_limit;
    if (!$value$plusargs("time_limit=%d", time_limit)) time_limit = 5_000_000;
    #(time_limit);
    $display("BENCH FAIL tb_setup: time limit reached at cycle %0d", cycle);
    $fatal(1, "tb_setup timed out");
  end

endmodule
