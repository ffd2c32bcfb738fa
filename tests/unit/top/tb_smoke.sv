// ============================================================================
// tb_smoke.sv : lookups and updates through the whole top
// ============================================================================

`timescale 1ps/1ps

module tb_smoke;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        lk_valid = 1'b0;
  logic [35:0] lk_key = '0;
  logic [9:0]  lk_tag = '0;
  logic        rs_valid;
  logic [9:0]  rs_tag;
  logic        rs_hit;
  logic [5:0]  rs_length;
  logic [15:0] rs_nexthop;
  logic        rs_error;
  logic        upd_valid = 1'b0;
  logic [63:0] upd_data = '0;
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

  // clk of 943 ps, high for 472
  initial begin
    forever begin
      #472 clk = 1'b1;
      #471 clk = 1'b0;
    end
  end
  initial forever begin #5003 pclk = ~pclk; end

  lpm_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .lk_valid(lk_valid), .lk_key(lk_key), .lk_tag(lk_tag),
    .rs_valid(rs_valid), .rs_tag(rs_tag), .rs_hit(rs_hit), .rs_length(rs_length),
    .rs_nexthop(rs_nexthop), .rs_error(rs_error),
    .upd_valid(upd_valid), .upd_data(upd_data), .upd_ready(upd_ready),
    .apb_addr(apb_addr), .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write),
    .apb_wdata(apb_wdata), .apb_rdata(apb_rdata), .apb_ready(apb_ready),
    .apb_slverr(apb_slverr), .apb_irq(apb_irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out)
  );

  int errors = 0;
  int checks = 0;
  int unsigned cycle = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 30) $display("FAIL @%0t cycle %0d: %s", $time, cycle, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // APB master, called and returning at a pclk negedge
  // --------------------------------------------------------------------------
  task automatic apb(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                     output bit [31:0] rdata, output bit err);
    int waits;
    apb_sel    = 1;
    apb_enable = 0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(negedge pclk);
    apb_enable = 1;
    waits = 0;
    while (!apb_ready && waits < 20000) begin
      @(negedge pclk);
      waits++;
    end
    check(waits < 20000, "APB access hangs");
    rdata = apb_rdata;
    err = apb_slverr;
    @(negedge pclk);
    apb_sel    = 0;
    apb_enable = 0;
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] wdata, input string what);
    bit [31:0] rdata;
    bit err;
    apb(1, addr, wdata, rdata, err);
    check(!err, $sformatf("%s: slverr", what));
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] rdata);
    bit err;
    apb(0, addr, 0, rdata, err);
    check(!err, $sformatf("read %h: slverr", addr));
  endtask

  // --------------------------------------------------------------------------
  // update stream, one beat per call
  // --------------------------------------------------------------------------
  logic accepted = 1'b0;
  always @(posedge clk) accepted <= upd_valid && upd_ready;

  task automatic send_beat(input bit [63:0] beat);
    int waits;
    @(negedge clk);
    upd_valid = 1;
    upd_data  = beat;
    waits = 0;
    do begin
      @(negedge clk);
      waits++;
    end while (!accepted && waits < 2000000);
    check(accepted, "update beat never accepted");
    upd_valid = 0;
  endtask

  // --------------------------------------------------------------------------
  // routes and reference lookup
  // --------------------------------------------------------------------------
  localparam int ROUTES = 48;
  typedef struct {
    int        grp;
    bit [35:0] key;
    bit [7:0]  bitmap;
    bit [12:0] leaf;
  } route_t;

  route_t      routes [ROUTES];
  bit          group_on [12];
  bit [5:0]    group_base [12];
  bit [1:0]    group_stride [12];
  bit [31:0]   leaf_data [bit [12:0]];
  bit          leaf_bad [bit [12:0]];
  bit [35:0]   probe [ROUTES];

  function automatic bit [35:0] mask_of(input bit [5:0] base);
    bit [35:0] m;
    m = '0;
    m[35:32] = 4'hF;
    for (int b = 0; b < 32; b++) if (b >= 32 - int'(base)) m[b] = 1'b1;
    return m;
  endfunction

  function automatic void reference(input bit [35:0] key, output bit hit, output bit [5:0] length,
                                    output bit [15:0] nexthop, output bit error);
    int best;
    bit [12:0] best_leaf;
    best = -1;
    best_leaf = '0;
    hit = 0;
    length = 0;
    nexthop = 0;
    error = 0;
    for (int r = 0; r < ROUTES; r++) begin
      int g;
      int pos;
      bit [12:0] leaf;
      g = routes[r].grp;
      if (!group_on[g]) continue;
      if ((key & mask_of(group_base[g])) != (routes[r].key & mask_of(group_base[g]))) continue;
      pos = 0;
      for (int s = 0; s < int'(group_stride[g]); s++) begin
        pos = (pos << 1) | key[31 - int'(group_base[g]) - s];
      end
      if (!routes[r].bitmap[pos]) continue;
      leaf = routes[r].leaf;
      for (int p = 0; p < pos; p++) leaf += 13'(routes[r].bitmap[p]);
      if (best < 0 || group_base[g] > group_base[best] ||
          (group_base[g] == group_base[best] && g > best)) begin
        best = g;
        best_leaf = leaf;
      end
    end
    if (best >= 0) begin
      hit = 1;
      length = 6'(group_base[best] + leaf_data[best_leaf][21:16]);
      nexthop = leaf_data[best_leaf][15:0];
      error = leaf_bad.exists(best_leaf);
      // an uncorrectable word is passed on as read: bits 0 and 1 inverted
      if (error) nexthop ^= 16'h0003;
    end
  endfunction

  // --------------------------------------------------------------------------
  // lookup traffic and result check
  // --------------------------------------------------------------------------
  bit          traffic = 0;
  bit          expect_miss = 0;
  bit          look_valid [int unsigned];
  bit [35:0]   look_key [int unsigned];
  bit [9:0]    look_tag [int unsigned];
  bit          look_miss [int unsigned];
  int          looked = 0;
  int          hits = 0;

  always @(negedge clk) begin
    cycle++;
    if (traffic && $urandom_range(0, 7) != 0) begin
      bit [35:0] k;
      k = probe[$urandom_range(0, ROUTES - 1)];
      if ($urandom_range(0, 3) == 0) begin
        for (int b = 0; b < 12; b++) k[b] = $urandom_range(0, 1);
      end
      lk_valid <= 1;
      lk_key   <= k;
      lk_tag   <= 10'($urandom);
    end else begin
      lk_valid <= 0;
      lk_key   <= 36'($urandom);
      lk_tag   <= 10'($urandom);
    end
  end

  always @(negedge clk) begin
    int unsigned n;
    bit hit;
    bit [5:0] length;
    bit [15:0] nexthop;
    bit error;
    #1;
    // the port takes lookups only once the core reset synchronizer has released
    look_valid[cycle] = lk_valid && dut.core_rst_n;
    look_key[cycle]   = lk_key;
    look_tag[cycle]   = lk_tag;
    look_miss[cycle]  = expect_miss;
    if (cycle > 12 && rst_n) begin
      n = cycle - 12;
      if (look_valid[n]) begin
        reference(look_key[n], hit, length, nexthop, error);
        if (look_miss[n]) begin
          hit     = 0;
          length  = 0;
          nexthop = 0;
          error   = 0;
        end
        looked++;
        if (hit) hits++;
        check(rs_valid && rs_tag == look_tag[n] && rs_hit == hit && rs_length == length &&
              rs_nexthop == nexthop && rs_error == error,
              $sformatf("lookup %h of cycle %0d: %0d %h %0d %0d %h %0d, expected hit %0d len %0d nh %h err %0d",
                        look_key[n], n, rs_valid, rs_tag, rs_hit, rs_length, rs_nexthop, rs_error,
                        hit, length, nexthop, error));
      end else begin
        if (rs_valid) $display("unexpected result: lk_valid was %0d", lk_valid);
        check(!rs_valid && rs_tag == 0 && !rs_hit && rs_length == 0 && rs_nexthop == 0 && !rs_error,
              "result port quiet without a lookup");
      end
      look_valid.delete(n);
      look_key.delete(n);
      look_tag.delete(n);
      look_miss.delete(n);
    end
  end

  // no output is unknown once both resets have been applied
  int unknown_checks = 0;
  always @(negedge clk) begin
    if (cycle > 40) begin
      unknown_checks++;
      check(!$isunknown({rs_valid, rs_tag, rs_hit, rs_length, rs_nexthop, rs_error, upd_ready,
                         apb_ready, apb_slverr, apb_irq, apb_rdata, scan_out}),
            $sformatf("unknown output: rs %b %h %b %h %h %b upd %b apb %b %b %b %h", rs_valid, rs_tag,
                      rs_hit, rs_length, rs_nexthop, rs_error, upd_ready, apb_ready, apb_slverr,
                      apb_irq, apb_rdata));
    end
  end

  // --------------------------------------------------------------------------
  // sequence
  // --------------------------------------------------------------------------
  bit [31:0] value;

  task automatic wait_disarmed();
    bit [31:0] rdata;
    @(negedge pclk);
    do reg_read(12'h080, rdata); while (rdata[0]);
  endtask

  task automatic configure(input int g, input bit [5:0] base, input bit [1:0] stride_m1);
    bit [31:0] rdata;
    bit err;
    reg_write(12'h104 + 12'(32 * g), $urandom, "seed 0 low");
    reg_write(12'h108 + 12'(32 * g), $urandom, "seed 0 high");
    reg_write(12'h10C + 12'(32 * g), $urandom, "seed 1 low");
    reg_write(12'h110 + 12'(32 * g), $urandom, "seed 1 high");
    reg_write(12'h114 + 12'(32 * g), $urandom, "seed 2 low");
    reg_write(12'h118 + 12'(32 * g), $urandom, "seed 2 high");
    reg_write(12'h100 + 12'(32 * g), {18'd0, base, 2'd0, stride_m1, 3'd0, 1'b1}, "enable");
    group_on[g]     = 1;
    group_base[g]   = base;
    group_stride[g] = stride_m1;
  endtask

  int       groups  [6] = '{0, 4, 5, 7, 9, 11};
  bit [5:0] bases   [6] = '{8, 16, 16, 24, 20, 32};
  bit [1:0] strides [6] = '{0, 0, 0, 0, 1, 0};

  initial begin
    int slot_next [12];
    int leaf_next;

    repeat (10) @(negedge clk);
    presetn = 1;
    repeat (20) @(negedge clk);
    rst_n = 1;

    // lookups during the memory clear are misses
    expect_miss = 1;
    for (int r = 0; r < ROUTES; r++) probe[r] = 36'($urandom);
    traffic = 1;
    repeat (300) @(negedge clk);
    traffic = 0;
    check(!dut.clear_done, "clear still running after the early lookups");
    repeat (20) @(negedge clk);
    expect_miss = 0;

    @(negedge pclk);
    reg_read(12'h004, value);
    check(value[0] == 0 && !dut.clear_done, "not ready during the clear");
    for (int i = 0; i < 6; i++) configure(groups[i], bases[i], strides[i]);
    while (!upd_ready) @(negedge clk);
    @(negedge pclk);
    reg_read(12'h004, value);
    check(value[0] == 1, "ready after the clear");

    // routes: nested prefixes of a few addresses, over six groups
    leaf_next = 16;
    for (int r = 0; r < ROUTES; r++) begin
      int i;
      bit [35:0] address;
      bit unique_key;
      i = r % 6;
      address = (r < 24) ? {4'(r % 3), 32'($urandom)} : probe[r - 23];
      do begin
        unique_key = 1;
        for (int q = 0; q < r; q++) begin
          if (routes[q].grp == groups[i] && routes[q].key == (address & mask_of(bases[i]))) unique_key = 0;
        end
        if (!unique_key) address = {4'(r % 3), 32'($urandom)};
      end while (!unique_key);
      probe[r] = address;
      routes[r].grp    = groups[i];
      routes[r].key    = address & mask_of(bases[i]);
      routes[r].bitmap = (strides[i] == 1) ? 8'b11 : 8'b1;
      routes[r].leaf   = 13'(leaf_next + 2047 * (r % 4));
      leaf_next += 2;
    end

    // leaves, then entries, then a fence
    for (int r = 0; r < ROUTES; r++) begin
      for (int p = 0; p < 2; p++) begin
        bit [12:0] a;
        bit [31:0] d;
        a = routes[r].leaf + 13'(p);
        d = {10'd0, 6'(p), 16'($urandom)};
        leaf_data[a] = d;
        send_beat({4'h1, 15'd0, a, d});
      end
    end
    for (int r = 0; r < ROUTES; r++) begin
      int g;
      g = routes[r].grp;
      send_beat({4'h3, 4'(g), 6'd0, 10'(slot_next[g]), 4'd0, routes[r].key});
      send_beat({43'd0, routes[r].bitmap, routes[r].leaf});
      slot_next[g] += 3;
    end
    send_beat({4'h6, 60'd0});
    @(negedge pclk);
    do reg_read(12'h010, value); while (value == 0);
    reg_read(12'h014, value);
    check(value == ROUTES, $sformatf("INSERTS %0d", value));
    reg_read(12'h018, value);
    check(value == 0, $sformatf("REJECTS %0d", value));
    for (int i = 0; i < 6; i++) begin
      reg_read(12'h11C + 12'(32 * groups[i]), value);
      check(value == ROUTES / 6, $sformatf("GROUP_ENTRIES of %0d: %0d", groups[i], value));
    end

    // lookups of every route and near misses
    traffic = 1;
    repeat (4000) @(negedge clk);

    // a leaf with an injected single error, then a double error, written
    // without traffic so that the reference knows when they land
    traffic = 0;
    repeat (20) @(negedge clk);
    @(negedge pclk);
    reg_write(12'h080, 32'h5, "inject leaf single");
    send_beat({4'h1, 15'd0, routes[0].leaf, leaf_data[routes[0].leaf]});
    wait_disarmed();
    reg_write(12'h080, 32'hD, "inject leaf double");
    send_beat({4'h1, 15'd0, routes[1].leaf, leaf_data[routes[1].leaf]});
    wait_disarmed();
    repeat (20) @(negedge clk);
    leaf_bad[routes[1].leaf] = 1;
    traffic = 1;
    repeat (4000) @(negedge clk);
    traffic = 0;
    repeat (30) @(negedge clk);
    @(negedge pclk);
    reg_read(12'h060, value);
    check(value > 0, $sformatf("ECC_LEAF_CORR %0d", value));
    reg_read(12'h064, value);
    check(value > 0, $sformatf("ECC_LEAF_UNCORR %0d", value));
    reg_read(12'h024, value);
    check(value == 32'(looked), $sformatf("LOOKUPS %0d, bench %0d", value, looked));
    reg_read(12'h008, value);
    check(value[0], "IRQ_STATUS ecc after an uncorrectable leaf");

    $display("smoke: %0d lookups, %0d hits", looked, hits);
    check(hits > 1000, "routes were found");
    if (errors == 0) begin
      $display("BENCH PASS tb_smoke: %0d checks", checks);
      $finish;
    end
    $display("BENCH FAIL tb_smoke: %0d errors in %0d checks", errors, checks);
    $fatal(1, "tb_smoke failed");
  end

  // a hung update or access ends the run
  initial begin
    #60_000_000;
    $display("BENCH FAIL tb_smoke: time limit reached at cycle %0d", cycle);
    $fatal(1, "tb_smoke timed out");
  end

endmodule
