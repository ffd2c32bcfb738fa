// ============================================================================
// tb_top.sv : registers, APB bridge and resets of the top
// ============================================================================

`timescale 1ps/1ps

module tb_top;
  import tb_pkg::*;

  // --------------------------------------------------------------------------
  // clocks and DUT
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        lk_valid = 1'b0;
  logic [35:0] lk_key = '0;
  logic [9:0]  lk_tag = '0;
  logic        rs_valid;
  logic [9:0]  rs_tag;
  logic        rs_hit;
  logic [5:0]  rs_length;
  logic [15:0] rs_nexthop;
  logic        rs_error;
  logic        upd_ready;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;
  logic [19:0] scan_out;

  int pclk_half = 5003;
  // clk of 943 ps, high for 472
  initial begin
    forever begin
      #472 clk = 1'b1;
      #471 clk = 1'b0;
    end
  end
  initial forever begin #(pclk_half) pclk = ~pclk; end

  lpm_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .lk_valid(lk_valid), .lk_key(lk_key), .lk_tag(lk_tag),
    .rs_valid(rs_valid), .rs_tag(rs_tag), .rs_hit(rs_hit), .rs_length(rs_length),
    .rs_nexthop(rs_nexthop), .rs_error(rs_error),
    .upd_valid(1'b0), .upd_data(64'd0), .upd_ready(upd_ready),
    .apb_addr(apb_addr), .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write),
    .apb_wdata(apb_wdata), .apb_rdata(apb_rdata), .apb_ready(apb_ready),
    .apb_slverr(apb_slverr), .apb_irq(apb_irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out)
  );

  // --------------------------------------------------------------------------
  // checks
  // --------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL @%0t cycle %0d: %s", $time, cycle, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // APB master: called at a pclk negedge, returns at a pclk negedge
  // --------------------------------------------------------------------------
  task automatic apb(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                     output bit [31:0] rdata, output bit err, output int waits,
                     output bit aborted);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    aborted    = 1'b0;
    waits      = 0;
    rdata      = '0;
    err        = 1'b0;
    @(negedge pclk);
    apb_enable = 1'b1;
    while (!apb_ready) begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      waits++;
      if (waits > 20000) begin
        check(0, $sformatf("APB access to %h hangs", addr));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted) begin
      rdata = apb_rdata;
      err   = apb_slverr;
    end
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] rdata, output bit err);
    int waits;
    bit aborted;
    apb(1'b0, addr, 32'd0, rdata, err, waits, aborted);
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] wdata, output bit err);
    int waits;
    bit aborted;
    bit [31:0] rdata;
    apb(1'b1, addr, wdata, rdata, err, waits, aborted);
  endtask

  task automatic expect_read(input bit [11:0] addr, input bit [31:0] value, input string what);
    bit [31:0] rdata;
    bit err;
    reg_read(addr, rdata, err);
    check(!err && rdata == value,
          $sformatf("%s: read %h = %h err %0d, expected %h", what, addr, rdata, err, value));
  endtask

  task automatic expect_write(input bit [11:0] addr, input bit [31:0] wdata, input bit slverr,
                              input string what);
    bit err;
    reg_write(addr, wdata, err);
    check(err == slverr, $sformatf("%s: write %h slverr %0d, expected %0d", what, addr, err, slverr));
  endtask

  // --------------------------------------------------------------------------
  // lookup traffic and scoreboard
  // --------------------------------------------------------------------------
  bit [5:0]    group_bases [12] = '{6'd8, 6'd12, 6'd16, 6'd16, 6'd20, 6'd24,
                                    6'd24, 6'd28, 6'd0, 6'd32, 6'd30, 6'd32};
  bit          group_on    [12] = '{1, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 0};
  bit          traffic = 0;
  int          idle_per_16 = 2;
  bit [35:0]   route [16];
  bit          bench_enable [12];
  bit [5:0]    bench_base [12];
  bit [38:0]   leaf_mem [8192];
  bit          leaf_unwritten [12][ENTRIES];
  bit          clear_at [int unsigned];
  bit          reset_at [int unsigned];
  bit          look_valid [int unsigned];
  bit [35:0]   look_key [int unsigned];
  bit [9:0]    look_tag [int unsigned];
  int          results_checked = 0;
  int          results_hit = 0;
  int          results_error = 0;
  int          lookups_counted = 0;
  int          exp_leaf_corr = 0;
  int          exp_leaf_uncorr = 0;
  int          exp_filter_corr = 0;
  int          exp_filter_uncorr = 0;
  int          ties_decided = 0;
  int          unwritten_hits = 0;
  bit [13:0]   exp_filter_addr = '0;
  bit [6:0]    exp_filter_syn = '0;
  bit [13:0]   exp_leaf_addr = '0;
  bit [6:0]    exp_leaf_syn = '0;
  int unsigned clear_done_cycle = 0;
  int unsigned core_release_cycle = 0;
  bit          last_clear = 0;

  function automatic bit [35:0] random_key();
    bit [35:0] k;
    int drop;
    k = route[$urandom_range(0, 15)];
    case ($urandom_range(0, 3))
      0:       drop = 32 - int'(group_bases[$urandom_range(0, 11)]);
      1:       drop = 16;
      default: drop = $urandom_range(0, 32);
    endcase
    for (int b = 0; b < drop; b++) k[b] = $urandom_range(0, 1);
    if ($urandom_range(0, 9) == 0) k[35:32] = 4'(k[35:32] + 1);
    return k;
  endfunction

  // reference decode
  function automatic void leaf_decode(input bit [38:0] code, output bit [31:0] data,
                                      output bit corrected, output bit uncorr);
    bit [5:0] s;
    bit       q;
    int       pos;
    int       i;
    bit [38:0] fixed;
    int       bit_at [64];
    s = '0;
    i = 0;
    for (int p = 0; p < 64; p++) bit_at[p] = -1;
    for (pos = 1; i < 32; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        bit_at[pos] = i;
        for (int j = 0; j < 6; j++) if (pos[j]) s[j] ^= code[i];
        i++;
      end
    end
    s ^= code[37:32];
    q = ^code;
    fixed = code;
    corrected = 0;
    uncorr = 0;
    if (q) begin
      if (s == 0 || (s & (s - 1)) == 0) begin
        corrected = 1;
      end else if (s <= 38 && bit_at[s] >= 0) begin
        fixed[bit_at[s]] ^= 1'b1;
        corrected = 1;
      end else begin
        uncorr = 1;
      end
    end else if (s != 0) begin
      uncorr = 1;
    end
    data = fixed[31:0];
  endfunction

  function automatic bit [6:0] leaf_syndrome(input bit [38:0] code);
    bit [5:0] s;
    int pos;
    int i;
    s = '0;
    i = 0;
    for (pos = 1; i < 32; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        for (int j = 0; j < 6; j++) if (pos[j]) s[j] ^= code[i];
        i++;
      end
    end
    return {^code, s ^ code[37:32]};
  endfunction

  // drive at the negedge; cycle counts negedges
  always @(negedge clk) begin
    cycle++;
    if (traffic && $urandom_range(0, 15) >= idle_per_16) begin
      lk_valid <= 1'b1;
      lk_key   <= random_key();
      lk_tag   <= 10'($urandom);
    end else begin
      lk_valid <= 1'b0;
      lk_key   <= 36'($urandom);
      lk_tag   <= 10'($urandom);
    end
  end

  // record slot state just after the negedge
  always @(negedge clk) begin
    #1;
    clear_at[cycle]   = dut.clear_done;
    reset_at[cycle]   = (reset_at.exists(cycle) && reset_at[cycle]) || !dut.core_rst_n;
    look_valid[cycle] = lk_valid;
    look_key[cycle]   = lk_key;
    look_tag[cycle]   = lk_tag;
    if (dut.clear_done && !last_clear) clear_done_cycle = cycle;
    last_clear = dut.clear_done;
    if (reset_at[cycle]) begin
      for (int a = 0; a < 8192; a++) leaf_mem[a] = '0;
      for (int g = 0; g < 12; g++) bench_enable[g] = 0;
      leaf_log.delete();
    end
  end

  // a reset asserted anywhere inside a cycle loses that cycle's slots
  always @(negedge dut.core_rst_n) begin
    reset_at[cycle] = 1'b1;
  end

  // result of the lookup driven 12 cycles earlier
  always @(negedge clk) begin
    int unsigned n;
    bit lost;
    bit exp_valid;
    bit exp_hit;
    bit exp_error;
    bit [5:0] exp_length;
    bit [15:0] exp_nexthop;
    int best;
    int best_entry;
    bit [12:0] best_leaf;
    #2;
    if (cycle > 14) begin
      n = cycle - 12;
      lost = 0;
      for (int unsigned c = n; c <= cycle; c++) if (reset_at[c]) lost = 1;
      while (leaf_log.size() > 0 && leaf_log[0].slot < n) begin
        leaf_mem[leaf_log[0].addr] = leaf_log[0].code;
        void'(leaf_log.pop_front());
      end
      exp_valid   = look_valid[n] && !lost;
      exp_hit     = 0;
      exp_error   = 0;
      exp_length  = 0;
      exp_nexthop = 0;
      if (exp_valid) begin
        best = -1;
        best_leaf = '0;
        for (int g = 0; g < 12; g++) begin
          for (int i = 0; i < ENTRIES; i++) begin
            if (entry_valid[g][i] && ((look_key[n] & mask_of(model_base[g])) == entry_key[g][i])
                && bench_enable[g]) begin
              exp_error |= entry_err[g][i];
              if (best >= 0 && bench_base[g] == bench_base[best]) ties_decided++;
              if (best < 0 || bench_base[g] >= bench_base[best]) begin
                best = g;
                best_leaf = entry_leaf[g][i];
                best_entry = i;
              end
            end
          end
        end
        // partition ECC events: first flagged hit of each partition, enabled or not
        if (clear_at[n + 8]) begin
          bit any_event;
          bit any_uncorr;
          any_event = 0;
          any_uncorr = 0;
          for (int p = 0; p < 4; p++) begin
            bit found;
            found = 0;
            for (int g = 3 * p; g < 3 * p + 3; g++) begin
              for (int i = 0; i < ENTRIES; i++) begin
                if (!found && entry_valid[g][i] && entry_ecc[g][i] != 0 &&
                    ((look_key[n] & mask_of(model_base[g])) == entry_key[g][i])) begin
                  found = 1;
                  if (entry_ecc[g][i] == 2) exp_filter_uncorr++;
                  else exp_filter_corr++;
                  // the log keeps an uncorrectable event first, then the lowest partition
                  if (!any_event || (!any_uncorr && entry_ecc[g][i] == 2)) begin
                    exp_filter_addr = {2'(p), 2'(g - 3 * p), 2'd1, 8'(i)};
                    exp_filter_syn  = 7'h40 | 7'(i);
                  end
                  any_event = 1;
                  any_uncorr |= (entry_ecc[g][i] == 2);
                end
              end
            end
          end
        end
        if (!clear_at[n + 9]) begin
          best = -1;
          exp_error = 0;
        end
        if (best >= 0) begin
          bit [31:0] data;
          bit corrected;
          bit uncorr;
          leaf_decode(leaf_mem[best_leaf], data, corrected, uncorr);
          exp_hit     = 1;
          exp_length  = 6'(bench_base[best] + data[21:16]);
          exp_nexthop = data[15:0];
          exp_error  |= uncorr;
          if (corrected) exp_leaf_corr++;
          if (uncorr) exp_leaf_uncorr++;
          if (corrected || uncorr) begin
            exp_leaf_addr = {1'b0, best_leaf};
            exp_leaf_syn  = leaf_syndrome(leaf_mem[best_leaf]);
          end
          if (leaf_unwritten[best][best_entry]) unwritten_hits++;
        end
      end
      if (exp_valid) lookups_counted++;
      check(rs_valid == exp_valid && rs_hit == exp_hit && rs_error == exp_error &&
            rs_length == exp_length && rs_nexthop == exp_nexthop &&
            rs_tag == (exp_valid ? look_tag[n] : 10'd0),
            $sformatf("result of cycle %0d: valid %0d tag %h hit %0d len %0d nh %h err %0d, expected %0d %h %0d %0d %h %0d",
                      n, rs_valid, rs_tag, rs_hit, rs_length, rs_nexthop, rs_error,
                      exp_valid, exp_valid ? look_tag[n] : 10'd0, exp_hit, exp_length, exp_nexthop, exp_error));
      if (exp_valid) results_checked++;
      if (exp_hit) results_hit++;
      if (exp_error) results_error++;
      look_valid.delete(n);
      look_key.delete(n);
      look_tag.delete(n);
      clear_at.delete(n);
      reset_at.delete(n);
    end
  end

  // --------------------------------------------------------------------------
  // helpers
  // --------------------------------------------------------------------------
  task automatic wait_clk(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_pclk(input int n);
    repeat (n) @(negedge pclk);
  endtask

  task automatic configure_group(input int g, input bit enable, input bit [5:0] base,
                                 input bit [1:0] stride_m1);
    expect_write(12'h100 + 12'(32 * g), {18'd0, base, 2'd0, stride_m1, 3'd0, enable}, 0,
                 $sformatf("configure group %0d", g));
    bench_enable[g] = enable;
    bench_base[g]   = base;
    model_base[g]   = base;
  endtask

  task automatic leaf_write(input bit [12:0] addr, input bit [38:0] code);
    op_t op;
    op = '{leaf: 1, part: 2'($urandom), code: 3'd0, grp: 2'd0, key: 36'($urandom),
           addr: 21'(addr), wdata: 192'(code)};
    op_queue.push_back(op);
  endtask

  task automatic table_read(input bit [1:0] part, input bit [2:0] code, input bit [20:0] addr);
    op_t op;
    op = '{leaf: 0, part: part, code: code, grp: 2'd0, key: 36'($urandom), addr: addr,
           wdata: 192'd0};
    op_queue.push_back(op);
  endtask

  task automatic request_ecc(input bit uncorr, input bit [1:0] memory_class,
                             input bit [11:0] addr, input bit [6:0] syn);
    req_ecc        = 1;
    req_ecc_uncorr = uncorr;
    req_ecc_class  = memory_class;
    req_ecc_addr   = addr;
    req_ecc_syn    = syn;
  endtask

  task automatic wait_ops();
    while (op_queue.size() > 0 || dut.u_setup.pending) @(negedge clk);
    wait_clk(16);
  endtask

  // --------------------------------------------------------------------------
  // phases
  // --------------------------------------------------------------------------
  bit [31:0] rdata;
  bit        err;
  int        waits;
  bit        aborted;
  int        cfg_before;
  int        acks_before;
  int        nacks_before;

  task automatic build_table();
    int leaf_next;
    leaf_next = 0;
    for (int r = 0; r < 16; r++) begin
      route[r] = {4'($urandom_range(0, 3)), 32'($urandom)};
    end
    for (int g = 0; g < 12; g++) begin
      model_base[g] = group_bases[g];
      for (int i = 0; i < ENTRIES; i++) begin
        bit [12:0] leaf;
        entry_valid[g][i] = ($urandom_range(0, 3) != 0);
        entry_key[g][i]   = route[2 * i + $urandom_range(0, 1)] & mask_of(group_bases[g]);
        // spread leaves over the four banks
        leaf = 13'($urandom);
        entry_leaf[g][i]  = leaf;
        // a few entries point at the ends of the banks, never written
        leaf_unwritten[g][i] = ($urandom_range(0, 11) == 0);
        if (leaf_unwritten[g][i]) begin
          entry_leaf[g][i] = {2'($urandom), ($urandom_range(0, 1) ? 11'h7FF : 11'h000)};
        end
        entry_err[g][i]   = ($urandom_range(0, 40) == 0);
        entry_ecc[g][i]   = ($urandom_range(0, 20) == 0) ? 2'($urandom_range(1, 2)) : 2'd0;
      end
      // group 3 repeats most of group 2, so that equal bases meet often
      if (g == 3) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if ($urandom_range(0, 3) != 0) begin
            entry_valid[3][i] = entry_valid[2][i];
            entry_key[3][i]   = entry_key[2][i] & mask_of(group_bases[3]);
          end
        end
      end
      // keep the keys of one group distinct
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < i; j++) begin
          if (entry_valid[g][j] && entry_key[g][j] == entry_key[g][i]) entry_valid[g][i] = 0;
        end
      end
    end
  endtask

  task automatic write_leaves();
    for (int g = 0; g < 12; g++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        bit [31:0] data;
        bit [38:0] code;
        int kind;
        int flip;
        if (leaf_unwritten[g][i]) continue;
        data = {10'd0, 6'($urandom_range(0, 3)), 16'($urandom)};
        code = leaf_encode(data);
        kind = $urandom_range(0, 9);
        flip = $urandom_range(0, 38);
        if (kind <= 2) code[flip] ^= 1'b1;
        if (kind == 3) begin
          int a;
          int b;
          a = $urandom_range(0, 38);
          b = (a + $urandom_range(1, 38)) % 39;
          code[a] ^= 1'b1;
          code[b] ^= 1'b1;
        end
        leaf_write(entry_leaf[g][i], code);
      end
    end
  endtask

  initial begin
    bit [31:0] value;
    int unsigned release_cycle;
    if (!$value$plusargs("pclk_half=%d", pclk_half)) pclk_half = 5003;
    $display("bench: pclk half period %0d ps", pclk_half);
    build_table();

    // ------------------------------------------------------------------------
    // both resets, then the memory clear
    // ------------------------------------------------------------------------
    #100;
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait_clk(20);
    presetn = 1'b1;
    wait_pclk(3);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    traffic = 1;

    // APB during the memory clear: registers answer, STATUS not ready
    @(negedge pclk);
    apb(0, 12'h000, 0, rdata, err, waits, aborted);
    if (err) begin
      // the core's ready flag may not have crossed yet
      wait_pclk(4);
      apb(0, 12'h000, 0, rdata, err, waits, aborted);
    end
    check(!err && rdata == 32'h4C50_4D01, $sformatf("ID %h err %0d", rdata, err));
    expect_read(12'h004, 32'h0, "STATUS during clear");

    // A group write made during the clear ends after it. Lookups stop with
    // the clear, so that none meets a group while it is being enabled.
    fork
      begin
        wait (dut.clear_done);
        traffic = 0;
      end
    join_none
    check(dut.clear_done == 0, "first group write inside the clear");
    for (int g = 0; g < 12; g++) begin
      configure_group(g, group_on[g], group_bases[g], 2'd0);
      if (g == 0) check(dut.clear_done == 1, "group write waited for the memory clear");
    end
    while (!dut.clear_done) @(negedge clk);
    wait_clk(2);
    check(clear_done_cycle - release_cycle >= 2048 && clear_done_cycle - release_cycle <= 2052,
          $sformatf("clear took %0d cycles", clear_done_cycle - release_cycle));
    expect_read(12'h004, 32'h1, "STATUS ready after clear");
    traffic = 0;
    wait_clk(20);
    expect_write(12'h008, 32'h7, 0, "IRQ_STATUS clear before the register tests");

    // ------------------------------------------------------------------------
    // registers
    // ------------------------------------------------------------------------
    expect_write(12'h000, 32'h1234_5678, 0, "write to ID");
    expect_read(12'h000, 32'h4C50_4D01, "ID unchanged");
    expect_read(12'h3FC, 32'h0, "unlisted address");
    expect_write(12'h3FC, 32'hFFFF_FFFF, 0, "write to unlisted address");
    expect_read(12'h02C, 32'h0, "unlisted address in the counter page");
    expect_write(12'h00C, 32'hFFFF_FFFF, 0, "IRQ_ENABLE all ones");
    expect_read(12'h00C, 32'h7, "IRQ_ENABLE width");
    expect_write(12'h00C, 32'h0, 0, "IRQ_ENABLE off");
    expect_read(12'h10F, 32'h0, "low address bits ignored");

    // wait states of plain reads, alone and back to back
    begin
      int alone;
      int min_b2b;
      int max_b2b;
      wait_pclk(10);
      apb(0, 12'h000, 0, rdata, err, waits, aborted);
      alone = waits;
      min_b2b = 1000;
      max_b2b = 0;
      for (int i = 0; i < 20; i++) begin
        apb(0, 12'h000, 0, rdata, err, waits, aborted);
        check(!err && rdata == 32'h4C50_4D01, "back-to-back read");
        if (waits < min_b2b) min_b2b = waits;
        if (waits > max_b2b) max_b2b = waits;
      end
      $display("APB read wait states: alone %0d, back to back %0d to %0d", alone, min_b2b, max_b2b);
      check(alone <= 6 && max_b2b <= 8, "APB read latency within the stated bound");
    end

    // group rules
    cfg_before  = cfg_requests;
    acks_before = cfg_acks;
    expect_write(12'h100 + 12'(32 * 6), {18'd0, 6'd25, 2'd0, 2'd3, 3'd0, 1'b0}, 0, "disabled empty group: new base");
    check(cfg_requests == cfg_before + 1 && cfg_acks == acks_before + 1 && cfg_last_grp == 6 &&
          cfg_last_word == 0 && cfg_last_data == {18'd0, 6'd25, 2'd0, 2'd3, 3'd0, 1'b0},
          "configuration request for the write");
    expect_read(12'h100 + 12'(32 * 6), {18'd0, 6'd25, 2'd0, 2'd3, 3'd0, 1'b0}, "group 6 control");
    expect_write(12'h104 + 12'(32 * 6), 32'hDEAD_BEEF, 0, "seed 0 low");
    check(cfg_last_word == 1 && cfg_last_data == 32'hDEAD_BEEF, "request for seed 0 low");
    expect_write(12'h108 + 12'(32 * 6), 32'hFFFF_FFF5, 0, "seed 0 high");
    check(cfg_last_word == 2 && cfg_last_data == 32'hFFFF_FFF5, "request for seed 0 high");
    expect_write(12'h10C + 12'(32 * 6), 32'h0123_4567, 0, "seed 1 low");
    expect_write(12'h110 + 12'(32 * 6), 32'h0000_0009, 0, "seed 1 high");
    expect_write(12'h114 + 12'(32 * 6), 32'h89AB_CDEF, 0, "seed 2 low");
    expect_write(12'h118 + 12'(32 * 6), 32'h0000_000C, 0, "seed 2 high");
    expect_read(12'h104 + 12'(32 * 6), 32'hDEAD_BEEF, "seed 0 low");
    expect_read(12'h108 + 12'(32 * 6), 32'h5, "seed 0 high");
    expect_read(12'h118 + 12'(32 * 6), 32'hC, "seed 2 high");
    check(dut.cfg_seed[6][0] == 36'h5_DEAD_BEEF && dut.cfg_seed[6][1] == 36'h9_0123_4567 &&
          dut.cfg_seed[6][2] == 36'hC_89AB_CDEF, "seeds to the setup unit");
    check(cfg_requests == cfg_before + 7 && cfg_acks == acks_before + 7,
          $sformatf("one request per accepted write: %0d", cfg_requests - cfg_before));
    // restore group 6 (disabled, base 24)
    expect_write(12'h100 + 12'(32 * 6), {18'd0, 6'd24, 2'd0, 2'd0, 3'd0, 1'b0}, 0, "group 6 back");

    // Enabled group: shape and seeds refused, enable may change. A refused
    // write reaches the setup unit with cfg_refuse high, ends in cfg_nack and
    // leaves the group's registers as they were.
    begin
      bit             enable_before;
      bit [5:0]       base_before;
      bit [1:0]       stride_before;
      bit [2:0][35:0] seed_before;
      cfg_before    = cfg_requests;
      acks_before   = cfg_acks;
      nacks_before  = cfg_nacks;
      enable_before = dut.cfg_enable[1];
      base_before   = dut.cfg_base[1];
      stride_before = dut.cfg_stride[1];
      seed_before   = dut.cfg_seed[1];
      expect_write(12'h100 + 12'(32 * 1), {18'd0, 6'd13, 2'd0, 2'd0, 3'd0, 1'b1}, 1, "enabled: new base");
      expect_write(12'h100 + 12'(32 * 1), {18'd0, 6'd12, 2'd0, 2'd1, 3'd0, 1'b1}, 1, "enabled: new stride");
      expect_write(12'h104 + 12'(32 * 1), 32'h1, 1, "enabled: seed");
      expect_write(12'h118 + 12'(32 * 1), 32'h1, 1, "enabled: seed high");
      check(cfg_requests == cfg_before + 4 && cfg_nacks == nacks_before + 4 && cfg_acks == acks_before,
            $sformatf("refused writes: %0d requests, %0d refused, %0d acknowledged",
                      cfg_requests - cfg_before, cfg_nacks - nacks_before, cfg_acks - acks_before));
      check(dut.cfg_enable[1] == enable_before && dut.cfg_base[1] == base_before &&
            dut.cfg_stride[1] == stride_before && dut.cfg_seed[1] == seed_before,
            "refused writes leave the configuration to the setup unit unchanged");
    end
    expect_read(12'h100 + 12'(32 * 1), {18'd0, 6'd12, 2'd0, 2'd0, 3'd0, 1'b1}, "group 1 unchanged");
    expect_read(12'h104 + 12'(32 * 1), 32'h0, "group 1 seed unchanged");
    expect_read(12'h118 + 12'(32 * 1), 32'h0, "group 1 seed high unchanged");
    expect_write(12'h100 + 12'(32 * 1), {18'd0, 6'd12, 2'd0, 2'd0, 3'd0, 1'b0}, 0, "enabled: disable");
    check(cfg_requests == cfg_before + 5 && cfg_acks == acks_before + 1 && cfg_last_grp == 1 &&
          cfg_last_word == 0 && cfg_last_data[0] == 0, "request for the disable");
    expect_write(12'h100 + 12'(32 * 1), {18'd0, 6'd12, 2'd0, 2'd0, 3'd0, 1'b1}, 0, "enable again");

    // non-empty disabled group
    status_entries[11] = 11'd5;
    wait_clk(3);
    expect_read(12'h11C + 12'(32 * 11), 32'd5, "GROUP_ENTRIES");
    cfg_before   = cfg_requests;
    nacks_before = cfg_nacks;
    expect_write(12'h11C + 12'(32 * 11), 32'd9, 0, "write to GROUP_ENTRIES ignored");
    check(cfg_requests == cfg_before, "no request for a write to GROUP_ENTRIES");
    expect_write(12'h100 + 12'(32 * 11), {18'd0, 6'd31, 2'd0, 2'd0, 3'd0, 1'b0}, 1, "non-empty: new base");
    expect_write(12'h10C + 12'(32 * 11), 32'h1, 1, "non-empty: seed");
    check(cfg_requests == cfg_before + 2 && cfg_nacks == nacks_before + 2, "non-empty: writes refused by the setup unit");
    expect_read(12'h100 + 12'(32 * 11), {18'd0, 6'd32, 2'd0, 2'd0, 3'd0, 1'b0}, "non-empty: base unchanged");
    expect_read(12'h10C + 12'(32 * 11), 32'h0, "non-empty: seed unchanged");
    expect_write(12'h100 + 12'(32 * 11), {18'd0, 6'd32, 2'd0, 2'd0, 3'd0, 1'b0}, 0, "non-empty: same shape");
    status_entries[11] = 11'd0;

    // group being rebuilt
    status_rebuilding  = 1;
    status_rebuild_grp = 4'd10;
    status_busy        = 1;
    status_last_result = 2'd2;
    wait_clk(3);
    expect_read(12'h004, {22'd0, 2'd2, 4'd10, 1'b0, 1'b1, 1'b1, 1'b1}, "STATUS rebuilding");
    cfg_before   = cfg_requests;
    acks_before  = cfg_acks;
    nacks_before = cfg_nacks;
    expect_write(12'h100 + 12'(32 * 10), {18'd0, 6'd30, 2'd0, 2'd0, 3'd0, 1'b1}, 1, "rebuilding: same control");
    check(cfg_requests == cfg_before + 1 && cfg_nacks == nacks_before + 1, "rebuilding: refused by the setup unit");
    expect_write(12'h11C + 12'(32 * 10), 32'd0, 1, "rebuilding: GROUP_ENTRIES");
    check(cfg_requests == cfg_before + 1, "rebuilding: GROUP_ENTRIES refused without a request");
    expect_write(12'h100 + 12'(32 * 9), {18'd0, 6'd32, 2'd0, 2'd0, 3'd0, 1'b1}, 0, "other group while rebuilding");
    check(cfg_acks == acks_before + 1, "other group acknowledged");
    seeds_from_rebuild();
    status_rebuilding  = 0;
    status_busy        = 0;
    status_last_result = 2'd0;

    // the answer and the register write wait for the configuration acknowledge
    cfg_delay = 400;
    @(negedge pclk);
    fork
      apb(1, 12'h100 + 12'(32 * 6), {18'd0, 6'd22, 2'd0, 2'd0, 3'd0, 1'b0}, rdata, err, waits, aborted);
      begin
        wait_clk(300);
        check(dut.cfg_req && dut.cfg_base[6] == 6'd24, "group register unchanged before the acknowledge");
      end
    join
    check(!err && waits * 2 * pclk_half >= 400 * 943,
          $sformatf("answer waited for the acknowledge: %0d pclk cycles", waits));
    check(dut.cfg_base[6] == 6'd22, "group register written with the acknowledge");
    cfg_delay = 3;

    // injection control
    expect_write(12'h080, 32'hB, 0, "ECC_INJECT arm");
    expect_read(12'h080, 32'hB, "ECC_INJECT armed");
    wait_clk(2);
    check(seen_inject_armed && seen_inject_class == 2'd1 && seen_inject_double, "injection to the setup unit");
    req_inject_done = 1;
    wait_clk(4);
    expect_read(12'h080, 32'hA, "ECC_INJECT disarmed after the write");

    // counters
    req_fence = 3;
    req_insert = 2;
    req_reject = 1;
    req_rebuild_start = 4;
    req_rebuild_cycles = 32'd12345;
    req_rebuild_done = 1;
    wait_clk(8);
    expect_read(12'h010, 32'd3, "FENCE_COUNT");
    expect_read(12'h014, 32'd2, "INSERTS");
    expect_read(12'h018, 32'd1, "REJECTS");
    expect_read(12'h01C, 32'd4, "REBUILDS");
    expect_read(12'h020, 32'd12345, "REBUILD_CYCLES");

    // interrupt: the reject above is pending but masked
    expect_read(12'h008, 32'h2, "IRQ_STATUS after a reject");
    check(apb_irq == 0, "masked interrupt");
    expect_write(12'h00C, 32'h2, 0, "IRQ_ENABLE reject");
    wait_pclk(4);
    check(apb_irq == 1, "interrupt raised");
    expect_write(12'h008, 32'h2, 0, "IRQ_STATUS clear");
    wait_pclk(4);
    check(apb_irq == 0, "interrupt cleared");
    expect_read(12'h008, 32'h0, "IRQ_STATUS cleared");
    req_rebuild_abandon = 1;
    wait_clk(4);
    expect_read(12'h008, 32'h4, "IRQ_STATUS abandon");
    check(apb_irq == 0, "abandon masked");
    expect_write(12'h008, 32'h7, 0, "IRQ_STATUS clear all");

    // ECC events of table operations: partition from the last table read
    table_read(2'd2, 3'd1, 21'h1ABCD);
    wait_ops();
    request_ecc(0, 2'd0, 12'h123, 7'h45);
    wait_clk(4);
    request_ecc(1, 2'd3, 12'h0AB, 7'h06);
    wait_clk(4);
    expect_read(12'h040, 32'd1, "ECC_INDEX_CORR");
    expect_read(12'h044, 32'd0, "ECC_INDEX_UNCORR");
    expect_read(12'h048, {18'd0, 2'd2, 12'h123}, "ECC_INDEX_ADDR with partition");
    expect_read(12'h04C, 32'h45, "ECC_INDEX_SYN");
    expect_read(12'h070, 32'd0, "ECC_SCRATCH_CORR");
    expect_read(12'h074, 32'd1, "ECC_SCRATCH_UNCORR");
    expect_read(12'h078, 32'h0AB, "ECC_SCRATCH_ADDR");
    expect_read(12'h07C, 32'h06, "ECC_SCRATCH_SYN");
    expect_read(12'h008, 32'h1, "IRQ_STATUS ecc");
    expect_write(12'h008, 32'h1, 0, "IRQ_STATUS clear ecc");

    // count saturation
    force dut.u_regs.g_log[0].u_log.corr_count = 32'hFFFF_FFFE;
    wait_clk(1);
    release dut.u_regs.g_log[0].u_log.corr_count;
    request_ecc(0, 2'd0, 12'h001, 7'h41);
    wait_clk(3);
    req_ecc = 1;
    wait_clk(3);
    req_ecc = 1;
    wait_clk(3);
    expect_read(12'h040, 32'hFFFF_FFFF, "ECC_INDEX_CORR saturates");

    // ------------------------------------------------------------------------
    // lookups through the top with leaf writes and table reads
    // ------------------------------------------------------------------------
    for (int g = 0; g < 12; g++) begin
      configure_group(g, group_on[g], group_bases[g], 2'd0);
    end
    traffic = 1;
    write_leaves();
    for (int i = 0; i < 20; i++) table_read(2'($urandom), 3'($urandom_range(0, 1)) == 0 ? 3'd1 : 3'd3, 21'($urandom));
    wait_ops();
    idle_per_16 = 1;
    wait_clk(3000);
    // leaf rewrites under traffic, one after another and back to back
    for (int k = 0; k < 40; k++) begin
      int g;
      int i;
      g = $urandom_range(0, 11);
      i = $urandom_range(0, ENTRIES - 1);
      leaf_write(entry_leaf[g][i], leaf_encode({10'd0, 6'($urandom_range(0, 3)), 16'($urandom)}));
      if ($urandom_range(0, 1)) wait_clk($urandom_range(0, 20));
    end
    wait_ops();
    wait_clk(2000);
    check(read_errors == 0 && reads_done == 21, $sformatf("table reads: %0d done, %0d errors", reads_done, read_errors));
    check(part_ops[0] + part_ops[1] + part_ops[2] + part_ops[3] == 21 && part_ops_in_lookup == 0,
          $sformatf("operations seen by partitions %0d %0d %0d %0d, in lookup slots %0d",
                    part_ops[0], part_ops[1], part_ops[2], part_ops[3], part_ops_in_lookup));

    // counts after the traffic stops
    traffic = 0;
    wait_clk(30);
    reg_read(12'h024, value, err);
    check(!err && value == 32'(lookups_counted), $sformatf("LOOKUPS %0d expected %0d", value, lookups_counted));
    expect_read(12'h060, 32'(exp_leaf_corr), "ECC_LEAF_CORR");
    expect_read(12'h064, 32'(exp_leaf_uncorr), "ECC_LEAF_UNCORR");
    expect_read(12'h050, 32'(exp_filter_corr), "ECC_FILTER_CORR");
    expect_read(12'h054, 32'(exp_filter_uncorr), "ECC_FILTER_UNCORR");
    expect_read(12'h058, 32'(exp_filter_addr), "ECC_FILTER_ADDR");
    expect_read(12'h05C, 32'(exp_filter_syn), "ECC_FILTER_SYN");
    expect_read(12'h068, 32'(exp_leaf_addr), "ECC_LEAF_ADDR");
    expect_read(12'h06C, 32'(exp_leaf_syn), "ECC_LEAF_SYN");
    $display("ties decided %0d, hits on unwritten leaves %0d", ties_decided, unwritten_hits);
    check(ties_decided > 20 && unwritten_hits > 20, "ties and cleared leaves exercised");
    $display("lookups: %0d checked, %0d hits, %0d errors; leaf ECC %0d/%0d, filter ECC %0d/%0d",
             results_checked, results_hit, results_error, exp_leaf_corr, exp_leaf_uncorr,
             exp_filter_corr, exp_filter_uncorr);
    check(results_hit > 1000 && results_error > 10 && exp_leaf_corr > 0 && exp_leaf_uncorr > 0,
          "traffic exercised hits, errors and corrections");

    // ------------------------------------------------------------------------
    // resets
    // ------------------------------------------------------------------------
    traffic = 1;
    reset_tests();
    traffic = 0;
    wait_clk(20);

    if (errors == 0) begin
      $display("BENCH PASS tb_top: %0d checks", checks);
      $finish;
    end
    $display("BENCH FAIL tb_top: %0d errors in %0d checks", errors, checks);
    $fatal(1, "tb_top failed");
  end

  // a hung access or reset ends the run
  initial begin
    #300_000_000;
    $display("BENCH FAIL tb_top: time limit reached at cycle %0d", cycle);
    $fatal(1, "tb_top timed out");
  end

  task automatic seeds_from_rebuild();
    req_seed_grp = 4'd10;
    req_seed_new = {36'hA_AAAA_AAAA, 36'h5_5555_5555, 36'h1_2345_6789};
    req_seed_we  = 1;
    wait_clk(4);
    expect_read(12'h104 + 12'(32 * 10), 32'h2345_6789, "seed 0 from the rebuild");
    expect_read(12'h110 + 12'(32 * 10), 32'h5, "seed 1 high from the rebuild");
    expect_read(12'h114 + 12'(32 * 10), 32'hAAAA_AAAA, "seed 2 from the rebuild");
  endtask

  // --------------------------------------------------------------------------
  // reset tests
  // --------------------------------------------------------------------------
  localparam int CORE_RESET_MIN_PS = 20000;   // two pclk periods
  localparam int APB_RESET_MIN_PS  = 10000;   // one pclk period

  int resets_running = 0;

  task automatic core_reset(input int length_ps);
    resets_running++;
    #(length_ps % 943);
    rst_n = 1'b0;
    #(length_ps);
    @(negedge clk);
    rst_n = 1'b1;
    resets_running--;
  endtask

  task automatic apb_reset(input int length_ps);
    resets_running++;
    #(length_ps % 997);
    presetn = 1'b0;
    #(length_ps);
    presetn = 1'b1;
    resets_running--;
  endtask

  task automatic wait_ready();
    int tries;
    tries = 0;
    do begin
      @(negedge pclk);
      apb(0, 12'h000, 0, rdata, err, waits, aborted);
      tries++;
    end while ((err || aborted) && tries < 50);
    check(!err && !aborted && rdata == 32'h4C50_4D01, "engine answers after reset");
  endtask

  task automatic reset_tests();
    int outcome_err;
    int outcome_ok;
    int stale;

    // core reset alone: access during the reset ends at once with an error
    fork
      core_reset(CORE_RESET_MIN_PS + 50000);
    join_none
    wait_pclk(4);
    @(negedge pclk);
    apb(0, 12'h000, 0, rdata, err, waits, aborted);
    check(err && rdata == 0 && waits == 0, $sformatf("access in core reset: err %0d data %h waits %0d", err, rdata, waits));
    apb(1, 12'h00C, 32'h7, rdata, err, waits, aborted);
    check(err && waits == 0, "write in core reset");
    wait (resets_running == 0);
    wait_ready();
    expect_read(12'h00C, 32'h0, "IRQ_ENABLE cleared by the core reset");
    check(clear_at.size() > 0, "bookkeeping");

    // core reset of minimum length while an access waits for the core
    cfg_delay = 3000;
    wait_clk(2100);
    @(negedge pclk);
    resets_running++;
    fork
      begin
        wait_pclk(20);
        core_reset(CORE_RESET_MIN_PS);
        resets_running--;
      end
    join_none
    apb(1, 12'h100 + 12'(32 * 6), {18'd0, 6'd24, 2'd0, 2'd0, 3'd0, 1'b0}, rdata, err, waits, aborted);
    check(err && rdata == 0 && waits < 30, $sformatf("access ended by core reset: err %0d waits %0d", err, waits));
    wait (resets_running == 0);
    cfg_delay = 3;
    wait_ready();

    // access in the first pclk cycle after the core reset ends
    fork
      core_reset(CORE_RESET_MIN_PS);
    join_none
    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1);
    @(negedge pclk);
    apb(0, 12'h00C, 0, rdata, err, waits, aborted);
    check(rdata == 0, $sformatf("first access after core reset: err %0d data %h", err, rdata));
    wait (resets_running == 0);
    wait_ready();

    // APB reset alone while a write waits for the configuration acknowledge
    wait_clk(2100);
    cfg_delay = 500;
    @(negedge pclk);
    resets_running++;
    fork
      begin
        wait_pclk(10);
        apb_reset(APB_RESET_MIN_PS);
        resets_running--;
      end
    join_none
    apb(1, 12'h100 + 12'(32 * 6), {18'd0, 6'd23, 2'd0, 2'd0, 3'd0, 1'b0}, rdata, err, waits, aborted);
    check(aborted, "master reset with the bridge");
    wait (resets_running == 0);
    @(negedge pclk);
    apb(0, 12'h000, 0, rdata, err, waits, aborted);
    check(!err && rdata == 32'h4C50_4D01,
          $sformatf("first access after APB reset gets its own answer: %h err %0d", rdata, err));
    $display("first access after APB reset waited %0d pclk cycles", waits);
    check(waits > 20, $sformatf("it waited for the abandoned write: %0d", waits));
    cfg_delay = 3;
    expect_read(12'h100 + 12'(32 * 6), {18'd0, 6'd23, 2'd0, 2'd0, 3'd0, 1'b0}, "abandoned write took effect");

    // sweep: reset asserted in every clk cycle of a transfer, each domain and both
    expect_write(12'h00C, 32'h5, 0, "IRQ_ENABLE for the sweep");
    stale = 0;
    outcome_err = 0;
    outcome_ok = 0;
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 90; offset++) begin
        bit core_hit;
        core_hit = 0;
        @(negedge pclk);
        resets_running++;
        fork
          begin
            repeat (offset) @(negedge clk);
            if (which != 1) begin
              core_hit = 1;
              fork
                core_reset(CORE_RESET_MIN_PS);
              join_none
            end
            if (which != 0) apb_reset(APB_RESET_MIN_PS);
            resets_running--;
          end
        join_none
        apb(0, 12'h00C, 0, rdata, err, waits, aborted);
        if (!aborted) begin
          if (err) begin
            outcome_err++;
            check(rdata == 0, "error answers carry zero");
          end else begin
            outcome_ok++;
            check(rdata == 32'h5 || rdata == 32'h0, $sformatf("sweep read %h", rdata));
          end
        end
        wait (resets_running == 0);
        // the next access must get its own answer
        wait_ready();
        if (rdata != 32'h4C50_4D01) stale++;
        if (core_hit) begin
          expect_write(12'h00C, 32'h5, 0, "IRQ_ENABLE again");
        end
      end
    end
    check(stale == 0, "no stale answers");
    $display("reset sweep: %0d answered, %0d refused", outcome_ok, outcome_err);
    check(outcome_ok > 0 && outcome_err > 0, "sweep reached both outcomes");

    // random resets of both domains with traffic on both ports
    for (int k = 0; k < 60; k++) begin
      int kind;
      kind = $urandom_range(0, 3);
      resets_running++;
      fork
        begin
          #($urandom_range(0, 60000));
          if (kind == 0 || kind == 2) begin
            fork
              core_reset(CORE_RESET_MIN_PS + $urandom_range(0, 30000));
            join_none
          end
          if (kind == 1 || kind == 2) apb_reset(APB_RESET_MIN_PS + $urandom_range(0, 20000));
          resets_running--;
        end
      join_none
      for (int a = 0; a < 4; a++) begin
        @(negedge pclk);
        apb(0, 12'h000, 0, rdata, err, waits, aborted);
        if (!aborted) begin
          check((err && rdata == 0) || (!err && rdata == 32'h4C50_4D01),
                $sformatf("random reset access: %h err %0d", rdata, err));
        end
      end
      wait (resets_running == 0);
      wait_ready();
    end
  endtask

endmodule
