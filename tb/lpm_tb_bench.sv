// ============================================================================
// lpm_tb_bench.sv : stimulus, checks and tests of the testbench
// ============================================================================

package lpm_tb_bench;

  timeunit      1ns;
  timeprecision 1ps;

  import lpm_tb_pkg::*;

  class lpm_bench;

    // ========================================================================
    // Port values, copied to and from the design by the top module
    // ========================================================================
    virtual lpm_tb_clocks clocks;

    logic        rst_n      = 1'b0;
    logic        presetn    = 1'b0;
    logic        lk_valid   = 1'b0;
    logic [35:0] lk_key     = '0;
    logic [9:0]  lk_tag     = '0;
    logic        upd_valid  = 1'b0;
    logic [63:0] upd_data   = '0;
    logic [11:0] apb_addr   = '0;
    logic        apb_sel    = 1'b0;
    logic        apb_enable = 1'b0;
    logic        apb_write  = 1'b0;
    logic [31:0] apb_wdata  = '0;

    logic        rs_valid;
    logic [9:0]  rs_tag;
    logic        rs_hit;
    logic [5:0]  rs_length;
    logic [15:0] rs_nexthop;
    logic        rs_error;
    logic        upd_ready;
    logic [31:0] apb_rdata;
    logic        apb_ready;
    logic        apb_slverr;
    logic        apb_irq;

    // ========================================================================
    // Bench state
    // ========================================================================
    localparam int LK_OFF     = 0;
    localparam int LK_RANDOM  = 1;
    localparam int LK_PATTERN = 2;

    // minimum reset lengths: rst_n 64 clk and 4 pclk cycles, presetn 4 pclk cycles
    localparam int CORE_RESET_MINIMUM = 64;
    localparam int APB_RESET_CYCLES   = 4;

    // the update stream may take this long after the clear before upd_ready rises
    localparam int CLEAR_SLACK    = 64;

    // lookups on the first two clk edges after the release of rst_n are not accepted
    localparam int RELEASE_CYCLES = 2;

    // An APB access may still complete normally this many pclk cycles after rst_n
    // falls, while the fall passes the synchronizer into the pclk domain.
    localparam int APB_RESET_NOTICE = 3;

    // Configuration writes raced with an INSERT: the register written, the
    // write's start in clk cycles after the INSERT is queued, and the lead of
    // the INSERT over the earliest write. The INSERT ends about 260 cycles
    // after it is queued when lookups take 63 of 64 cycles.
    localparam int RACE_BASE         = 0;
    localparam int RACE_SEED         = 1;
    localparam int RACE_LEAD         = 128;
    localparam int RACE_OFFSETS [13] = '{-128, -64, -24, -8, 0, 8, 24, 56, 96, 144, 192, 256, 352};

    // Probes of a forced rebuild: none, or a GROUP_CTRL or seed write that waits
    // for the rebuild. A write judged at once completes within PROBE_QUICK pclk
    // cycles, against about a thousand for a rebuild.
    localparam int PROBE_NONE  = 0;
    localparam int PROBE_CTRL  = 1;
    localparam int PROBE_SEED  = 2;
    localparam int PROBE_QUICK = 16;

    // The shortest rebuild with a new index: seed draws and scratch clear,
    // 512 gather reads at least 12 cycles apart, the encode pass and the 258
    // idle slots of the write-back.
    localparam int REBUILD_LEAST = 259 + 511 * 12 + 514 + 258;

    // waits in pclk and clk cycles
    localparam int APB_TIMEOUT    = 20000;
    localparam int WAIT_TIMEOUT   = 3000000;

    typedef struct {
      bit          valid;
logic [9:0]  tag;
      logic [35:0] key;
      result_t     now;
      result_t     earlier;
      bit          loose;
      bit          error_allowed;
      bit          error_required;
      bit          traced;
      longint      issued;
    } expect_t;

    // a traced result, with the expected results before and after the open window
    typedef struct {
      longint      issued;
      result_t     seen;
      result_t     earlier;
      result_t     later;
    } trace_t;

    typedef struct {
      logic [63:0] data;
      int          command;
      bit          first;
      bit          last;
      int          window;
    } beat_t;

    typedef struct {
      int          command;
      logic [3:0]  vrf;
      logic [31:0] address;
      int          length;
      bit          present;
      logic [15:0] nexthop;
    } edit_t;

    lpm_software   sw;
    lpm_scoreboard sb;
    longint        watchdog_cycles    = 0;
    int            core_reset_cycles  = 0;

    real           clk_period         = 0.943;
    real           pclk_period        = 10.0;
    string         test_name;
    int            seed_value         = 0;

    longint        cycle              = 0;
    int            errors             = 0;
    longint        results_seen       = 0;
    longint        results_checked    = 0;
    longint        results_loose      = 0;
    longint        results_error      = 0;
    longint        lookups_issued     = 0;
    longint        lookups_base       = 0;
    bit            x_checks           = 0;
    int            reset_cycles       = 0;
    longint        release_cycle      = 0;
    realtime       core_reset_fall    = 0;
    realtime       apb_start          = 0;
    realtime       apb_done           = 0;

    // lookup source
    int            lk_mode            = 0;
    int            lk_density         = 0;
    int            lk_run             = 0;
    int            lk_round_robin     = 0;
    int            lk_rr_index        = 0;
    logic [9:0]    next_tag           = '0;
    logic [35:0]   lk_queue [$];
    logic [3:0]    vrf_pool [$];

    // result pipeline
    expect_t       expect_pipe [16];

    // update stream
    beat_t         upd_queue [$];
    edit_t         edit_queue [$];
    edit_t         changed [$];
    int            command_serial     = 0;
    bit            upd_taken          = 0;
    int            upd_gap            = 0;
    int            upd_gap_max        = 0;
    bit            burst              = 0;
    int            burst_rebuilds     = 0;
    int            burst_group        = 0;

    // error tolerance
    bit            error_any          = 0;
    bit            error_index_active = 0;
    int            error_index_group  = 0;
    int            error_index_word [3];
    logic [35:0]   error_keys [$];

    // APB
    bit            apb_lock           = 0;
    longint        apb_start_cycle    = 0;
    longint        apb_done_cycle     = 0;

    // last command beat accepted
    longint        last_beat_cycle    = 0;

    // lookups and idle slots traced for one configuration write
    bit            trace_on           = 0;
    trace_t        trace_results [$];
    longint        trace_idle [$];

    // expected counters
    int            inserts_done       = 0;
    int            rejects_expected   = 0;
    int            fences_done        = 0;
    int            rebuilds_known     = 0;
    int            rebuild_inserts    = 0;
    int            rebuild_cycles_seen [$];

    // command kinds sent by the software side
    int            sent_inserts       = 0;
    int            sent_entries       = 0;
    int            sent_deletes       = 0;
    int            sent_flag_changes  = 0;
    int            sent_leaves        = 0;

    // seeds
    bit            seeds_note_done    = 0;
    logic [35:0]   seed_readback [GROUPS][3];

    // lookups aimed at the routes of one group, and slots asked for by a directed case
    bit [41:0]     focus_routes [$];
    int            focus_index        = 0;
    int            directed_slots [$];

    // IRQ_STATUS.abandon cleared since the last rebuild that may have been abandoned
    bit            abandon_clear      = 1;

    // an error was injected since the last core reset
    bit            ecc_injected       = 0;

    // rs_error of the results of watched keys, in lookup order
    logic [35:0]   watch_keys [$];
    logic [35:0]   watch_seen [$];
    bit            watch_errors [$];

    function new(virtual lpm_tb_clocks clocks);
      real value;
      this.clocks = clocks;
      sw          = new();
      sb          = new();
      if ($value$plusargs("period_ns=%f", value)) begin
        clk_period = value;
      end
      core_reset_cycles = CORE_RESET_MINIMUM;
      if (real'(core_reset_cycles) * clk_period < APB_RESET_CYCLES * pclk_period) begin
        core_reset_cycles = int'($ceil(APB_RESET_CYCLES * pclk_period / clk_period)) + 1;
      end
endfunction

    // ========================================================================
    // Messages
    // ========================================================================
    function void fail(string text);
      errors++;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
      if (errors == 2000) begin
        $display("BENCH FAIL %0d errors, stopped", errors);
        $finish;
      end
    endfunction

    function void note(string text);
      $display("NOTE cycle %0d: %s", cycle, text);
    endfunction

    // Lookup source and command gaps. The simulator drops an assignment to a
    // member that is followed by a loop around a waiting task call and then by
    // another assignment, so these settings go through function calls.
    function void lookups_set(int mode, int density, int round_robin);
      lk_mode        = mode;
      lk_density     = density;
      lk_round_robin = round_robin;
    endfunction

    function void gaps_set(int most);
      upd_gap_max = most;
    endfunction

    function logic [35:0] pick_key();
      int          choice;
      bit [41:0]   route;
      int          length;
      logic [31:0] address;
      logic [3:0]  vrf;
      choice = $urandom_range(0, 99);
      if (focus_routes.size() > 0 && choice < lk_round_robin) begin
        focus_index = (focus_index + 1) % focus_routes.size();
        route   = focus_routes[focus_index];
        length  = int'(route[41:36]);
        address = (route[31:0] & prefix_mask(length)) | ($urandom() & ~prefix_mask(length));
        return {route[35:32], address};
      end
      if (sw.route_count() > 0 && choice < lk_round_robin) begin
        lk_rr_index = (lk_rr_index + 1) % sw.route_count();
        route   = sw.route_list[lk_rr_index];
        length  = int'(route[41:36]);
        address = (route[31:0] & prefix_mask(length)) | ($urandom() & ~prefix_mask(length));
        return {route[35:32], address};
      end
      if (sw.route_count() > 0 && choice < 85) begin
        route   = sw.route_list[$urandom_range(0, sw.route_count() - 1)];
        length  = int'(route[41:36]);
        address = (route[31:0] & prefix_mask(length)) | ($urandom() & ~prefix_mask(length));
        if (choice < 25 && length > 0) begin
          address[32 - length] = ~address[32 - length];
        end
        return {route[35:32], address};
      end
      vrf = (vrf_pool.size() > 0 && choice < 95) ? vrf_pool[$urandom_range(0, vrf_pool.size() - 1)] : 4'($urandom());
      return {vrf, 32'($urandom())};
    endfunction

    task drive_ports();
      bit issue;

      // lookups
      case (lk_mode)
        LK_RANDOM:  issue = $urandom_range(0, 63) < lk_density || (lk_queue.size() > 0 && lk_density == 0);
        LK_PATTERN: issue = (cycle % 64) != 63;
        default:    issue = lk_queue.size() > 0;
      endcase
      if (lk_run >= 63) begin
        issue = 1'b0;
      end
      if (issue) begin
        lk_valid = 1'b1;
        lk_key   = lk_queue.size() > 0 ? lk_queue.pop_front() : pick_key();
        lk_tag   = next_tag;
        next_tag = next_tag + 1'b1;
        lk_run++;
      end else begin
        lk_valid = 1'b0;
        lk_key   = {4'($urandom()), 32'($urandom())};
        lk_tag   = 10'($urandom());
        lk_run   = 0;
      end

      // update beats
      if (upd_taken || !upd_valid) begin
        upd_taken = 1'b0;
        if (upd_gap > 0) begin
          upd_gap--;
          upd_valid = 1'b0;
        end else if (upd_queue.size() > 0) begin
          upd_valid = 1'b1;
          upd_data  = upd_queue[0].data;
        end else begin
          upd_valid = 1'b0;
        end
        if (!upd_valid) begin
          upd_data = {32'($urandom()), 32'($urandom())};
        end
      end
    endtask

    function void sample_ports();
      cycle++;
      if (cycle >= watchdog_cycles) begin
        $display("ERROR watchdog: no verdict after %0d cycles", cycle);
        $display("BENCH FAIL watchdog");
        $finish;
      end
      if (x_checks && $isunknown({rs_valid, rs_tag, rs_hit, rs_length, rs_nexthop, rs_error, upd_ready})) begin
        fail("a result or upd_ready output is unknown");
      end
      if (rst_n !== 1'b1) begin
        reset_cycles++;
        foreach (expect_pipe[index]) begin
          expect_pipe[index].valid = 1'b0;
        end
        if (reset_cycles > 2 && rs_valid !== 1'b0) begin
          fail("rs_valid is not low during rst_n");
        end
        if (reset_cycles > 2 && upd_ready !== 1'b0) begin
          fail("upd_ready is not low during rst_n");
        end
        return;
      end
      reset_cycles = 0;
      if (upd_valid && upd_ready === 1'b1) begin
        accept_beat();
      end
      check_result();
      record_lookup();
    endfunction

    function void accept_beat();
      beat_t beat;
      bit    changes;
      beat = upd_queue.pop_front();
      upd_taken = 1'b1;
      if (beat.last) begin
        upd_gap         = upd_gap_max > 0 ? $urandom_range(0, upd_gap_max) : 0;
        last_beat_cycle = cycle;
      end
      if (!beat.first) begin
        return;
      end

      // the command before this one is complete
      if (sb.window == WINDOW_AUTO) begin
        sb.settle();
      end
      changes = 1'b0;
      while (edit_queue.size() > 0 && edit_queue[0].command < beat.command) begin
        void'(edit_queue.pop_front());
      end
      while (edit_queue.size() > 0 && edit_queue[0].command == beat.command) begin
        edit_t edit;
        edit = edit_queue.pop_front();
        if (!changes && (sb.window == WINDOW_CONFIRM || sb.window == WINDOW_CONFIG)) begin
          fail("bench: a route change started inside an unresolved window");
        end
        changes = 1'b1;
        sb.set(edit.vrf, edit.address, edit.length, edit.present, edit.nexthop);
      end
      if (changes && sb.window != WINDOW_LOOSE) begin
        sb.window = beat.window;
      end
    endfunction

    function bit error_allowed(logic [35:0] key);
      if (error_any) begin
        return 1'b1;
      end
      if (error_index_active) begin
        for (int table_index = 0; table_index < 3; table_index++) begin
          if (sw.reads_word(error_index_group, key, table_index, error_index_word[table_index])) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function bit error_required(logic [35:0] key);
      foreach (error_keys[index]) begin
        if (error_keys[index] == key) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void record_lookup();
      expect_t entry;
      entry.valid = lk_valid && cycle - release_cycle >= RELEASE_CYCLES;
      if (entry.valid) begin
        entry.tag            = lk_tag;
        entry.key            = lk_key;
        entry.now            = sb.lookup(lk_key, 1'b0);
        entry.earlier         = sb.window != WINDOW_NONE ? sb.lookup(lk_key, 1'b1) : entry.now;
        entry.loose          = sb.window == WINDOW_LOOSE && sb.covered(lk_key);
        entry.error_allowed  = error_allowed(lk_key);
        entry.error_required = error_keys.size() > 0 && error_required(lk_key);
        entry.traced         = trace_on;
        entry.issued         = cycle;
        lookups_issued++;
      end else if (trace_on && cycle - release_cycle >= RELEASE_CYCLES) begin
        trace_idle.push_back(cycle);
      end
      expect_pipe[cycle % 16] = entry;
    endfunction

    function string result_text(result_t result);
      if (!result.hit) begin
        return "miss";
      end
      return $sformatf("hit /%0d nh %04h", result.length, result.nexthop);
    endfunction

    function void check_result();
      expect_t entry;
      result_t seen;
      entry = expect_pipe[(cycle - LATENCY) % 16];
if (!entry.valid) begin
        if (rs_valid !== 1'b0) begin
          fail($sformatf("rs_valid high with no lookup %0d cycles before (tag %03h)", LATENCY, rs_tag));
        end else if ({rs_tag, rs_hit, rs_length, rs_nexthop, rs_error} !== '0) begin
          fail("rs_ outputs not zero while rs_valid is low");
        end
        return;
      end
      if (rs_valid !== 1'b1) begin
        fail($sformatf("no result %0d cycles after the lookup of %09h (tag %03h)", LATENCY, entry.key, entry.tag));
        return;
      end
      results_seen++;
      if (rs_tag !== entry.tag) begin
        fail($sformatf("rs_tag %03h, expected %03h", rs_tag, entry.tag));
      end
      foreach (watch_keys[index]) begin
        if (watch_keys[index] == entry.key) begin
          watch_seen.push_back(entry.key);
          watch_errors.push_back(rs_error === 1'b1);
          break;
        end
      end
      if (rs_error === 1'b1) begin
        results_error++;
        if (!entry.error_allowed) begin
          fail($sformatf("rs_error for key %09h, which reads no damaged word", entry.key));
        end
        return;
      end
      if (entry.error_required) begin
        fail($sformatf("no rs_error for key %09h, which reads a damaged word", entry.key));
      end
      if (rs_hit !== 1'b1 && (rs_length !== '0 || rs_nexthop !== '0)) begin
        fail("rs_length or rs_nexthop not zero on a miss");
      end
      seen = {rs_hit, rs_length, rs_nexthop};
      if (entry.traced) begin
        trace_t traced;
        traced.issued  = entry.issued;
        traced.seen    = seen;
        traced.earlier = entry.earlier;
        traced.later   = entry.now;
        trace_results.push_back(traced);
        results_checked++;
        return;
      end
      if (entry.loose) begin
        results_loose++;
        return;
      end
      results_checked++;
      if (seen !== entry.now && seen !== entry.earlier) begin
        if (entry.now == entry.earlier) begin
          fail($sformatf("key %09h: %s, expected %s", entry.key, result_text(seen), result_text(entry.now)));
        end else begin
          fail($sformatf("key %09h: %s, expected %s or %s", entry.key, result_text(seen), result_text(entry.now),
                         result_text(entry.earlier)));
        end
      end
    endfunction

    // ========================================================================
    // Waiting
    // ========================================================================
    task cycles(int count);
      repeat (count) @(negedge clocks.clk);
    endtask

    task pclk_cycles(int count);
      repeat (count) @(negedge clocks.pclk);
    endtask

    // presetn held over its minimum number of rising edges, released after a falling edge
    task apb_reset_hold();
      repeat (APB_RESET_CYCLES) @(posedge clocks.pclk);
      @(negedge clocks.pclk);
    endtask

    task lookups_drain();
      int guard;
      guard = 0;
      while (lk_queue.size() > 0) begin
        @(negedge clocks.clk);
        guard++;
        if (guard > WAIT_TIMEOUT) begin
          fail("lookup queue does not drain");
          break;
        end
      end
      cycles(LATENCY + 3);
    endtask

    task wait_ready_high();
      int guard;
      guard = 0;
      while (upd_ready !== 1'b1) begin
        @(negedge clocks.clk);
        guard++;
        if (guard > WAIT_TIMEOUT) begin
          fail("upd_ready stays low");
          break;
        end
      end
    endtask

    task wait_beats_sent();
      int guard;
      guard = 0;
      while (upd_queue.size() > 0) begin
        @(negedge clocks.clk);
        guard++;
        if (guard > WAIT_TIMEOUT) begin
          fail("command beats are not accepted");
          break;
        end
      end
      cycles(1);
    endtask

    // ========================================================================
    // APB master
    // ========================================================================
    task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit slverr, output int waits,
                                output bit aborted, input bit at_edge = 1'b0);
      while (apb_lock) begin
        @(negedge clocks.pclk);
      end
      apb_lock = 1'b1;
      rdata    = '0;
      slverr   = 1'b0;
      waits    = 0;
      aborted  = 1'b0;
      if (!at_edge) begin
        @(negedge clocks.pclk);
      end
      if (presetn !== 1'b1) begin
        aborted  = 1'b1;
        apb_lock = 1'b0;
        return;
      end

      // setup phase
      apb_start       = $realtime;
      apb_start_cycle = cycle;
      apb_sel         = 1'b1;
      apb_enable      = 1'b0;
      apb_write       = write;
      apb_addr        = address;
      apb_wdata       = wdata;
      @(negedge clocks.pclk);

      // access phase
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
      end else begin
        apb_enable = 1'b1;
        forever begin
          #(pclk_period / 4.0);
          if (presetn !== 1'b1) begin
            aborted = 1'b1;
            break;
          end
          if (apb_ready === 1'b1) begin
            apb_done       = $realtime;
            apb_done_cycle = cycle;
            rdata          = apb_rdata;
            slverr         = apb_slverr;
            if ($isunknown(apb_slverr) || (!write && $isunknown(apb_rdata))) begin
              fail($sformatf("APB %s of %03h completes with unknown data or slverr", write ? "write" : "read", address));
            end
            break;
          end
          if (apb_ready !== 1'b0) begin
            fail("apb_ready is unknown");
          end
          @(negedge clocks.pclk);
          waits++;
          if (waits > APB_TIMEOUT) begin
            fail($sformatf("APB access to %03h not answered", address));
            aborted = 1'b1;
            break;
          end
        end
        if (!aborted) begin
          @(negedge clocks.pclk);
        end
      end
      apb_sel    = 1'b0;
      apb_enable = 1'b0;
      apb_write  = 1'b0;
      apb_lock   = 1'b0;
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      bit slverr;
      bit aborted;
      int waits;
      apb_transfer(1'b0, address, '0, data, slverr, waits, aborted);
      if (aborted || slverr) begin
        fail($sformatf("read of %03h: slverr %0d aborted %0d", address, slverr, aborted));
      end
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit          slverr;
      bit          aborted;
      int          waits;
      apb_transfer(1'b1, address, data, unused, slverr, waits, aborted);
      if (aborted || slverr) begin
        fail($sformatf("write of %08h to %03h: slverr %0d aborted %0d", data, address, slverr, aborted));
      end
      if (address == REG_IRQ_STATUS && data[IRQ_ABANDON]) begin
        abandon_clear = 1'b1;
      end
    endtask

    task reg_write_refused(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit          slverr;
      bit          aborted;
      int          waits;
      apb_transfer(1'b1, address, data, unused, slverr, waits, aborted);
      if (aborted || !slverr) begin
        fail($sformatf("write of %08h to %03h is not refused with apb_slverr", data, address));
      end
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) begin
        fail($sformatf("%s (%03h) reads %0d (%08h), expected %0d (%08h)", what, address, data, data, expected, expected));
      end
    endtask

    function logic [11:0] group_reg(int group, logic [11:0] offset);
      return REG_GROUP + 12'(group * 32) + offset;
    endfunction

    function logic [11:0] ecc_reg(int class_index, logic [11:0] offset);
      return REG_ECC + 12'(class_index * 16) + offset;
    endfunction

    // ========================================================================
    // Update stream
    // ========================================================================
    function void edit_add(logic [3:0] vrf, logic [31:0] address, int length, bit present, logic [15:0] nexthop);
      edit_t edit;
      edit.command = command_serial + 1;
      edit.vrf     = vrf;
      edit.address = address;
      edit.length  = length;
      edit.present = present;
      edit.nexthop = nexthop;
      edit_queue.push_back(edit);
    endfunction

    function void command_push(logic [63:0] beat0, logic [63:0] beat1, int beats, int window);
      beat_t beat;
      command_serial++;
      beat.command = command_serial;
      beat.window  = window;
      beat.data    = beat0;
      beat.first   = 1'b1;
      beat.last    = beats == 1;
      upd_queue.push_back(beat);
      if (beats == 2) begin
        beat.data  = beat1;
        beat.first = 1'b0;
        beat.last  = 1'b1;
        upd_queue.push_back(beat);
      end
    endfunction

    // the result of the last command, once the engine is idle
    task command_done(output int result);
      logic [31:0] status;
      wait_beats_sent();
      cycles(4);
      forever begin
        wait_ready_high();
        reg_read(REG_STATUS, status);
        if (status[1] === 1'b0 && status[0] === 1'b1) begin
          result = int'(status[9:8]);
          break;
        end
        cycles(64);
      end
      if (sb.window == WINDOW_AUTO) begin
        sb.settle();
      end
    endtask

    task command_expect(input logic [63:0] beat0, input logic [63:0] beat1, input int beats,
                                  input int expected, input string what);
      int result;
      command_push(beat0, beat1, beats, WINDOW_NONE);
      command_done(result);
      if (result != expected) begin
        fail($sformatf("%s: last_result %0d, expected %0d", what, result, expected));
      end
    endtask

    task fence();
      command_push(beat_simple(OP_FENCE, 0), '0, 1, WINDOW_NONE);
      fences_done++;
    endtask

    task leaf_write(int address, logic [31:0] data);
      command_push(beat_leaf(address, data), '0, 1, WINDOW_NONE);
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================
    function logic [31:0] ctrl_value(int base, int stride, bit enable);
      logic [31:0] value;
      value        = '0;
      value[0]     = enable;
      value[5:4]   = 2'(stride - 1);
      value[13:8]  = 6'(base);
      return value;
    endfunction

    task seeds_write(int group, logic [35:0] seeds [3]);
      for (int table_index = 0; table_index < 3; table_index++) begin
        reg_write(group_reg(group, GROUP_SEED + 12'(8 * table_index)), seeds[table_index][31:0]);
        reg_write(group_reg(group, GROUP_SEED + 12'(8 * table_index + 4)), {28'd0, seeds[table_index][35:32]});
      end
    endtask

    task seeds_read(int group, output logic [35:0] seeds [3]);
      logic [31:0] low;
      logic [31:0] high;
      for (int table_index = 0; table_index < 3; table_index++) begin
        reg_read(group_reg(group, GROUP_SEED + 12'(8 * table_index)), low);
        reg_read(group_reg(group, GROUP_SEED + 12'(8 * table_index + 4)), high);
        seeds[table_index] = {high[3:0], low};
      end
    endtask

    task configure_group(int group, int base, int stride);
      logic [31:0] value;
      logic [35:0] seeds [3];
      logic [35:0] readback [3];
      reg_read(group_reg(group, GROUP_CTRL), value);
      if (value[0] === 1'b1) begin
        reg_write(group_reg(group, GROUP_CTRL), value & ~32'd1);
      end
      for (int table_index = 0; table_index < 3; table_index++) begin
        seeds[table_index] = {4'($urandom()), 32'($urandom())};
      end
      seeds_write(group, seeds);
      reg_write(group_reg(group, GROUP_CTRL), ctrl_value(base, stride, 1'b1));
      reg_read(group_reg(group, GROUP_CTRL), value);
      if (value[13:0] !== ctrl_value(base, stride, 1'b1)) begin
        fail($sformatf("GROUP_CTRL(%0d) reads %08h after writing %08h", group, value, ctrl_value(base, stride, 1'b1)));
      end
      seeds_read(group, readback);
      for (int table_index = 0; table_index < 3; table_index++) begin
        if (readback[table_index] !== seeds[table_index]) begin
          fail($sformatf("seed %0d of group %0d reads %09h, written %09h", table_index, group, readback[table_index],
                         seeds[table_index]));
end
sw.seed[group][table_index]    = seeds[table_index];
seed_readback[group][table_index] = readback[table_index];
      end
      sw.base[group]        = base;
      sw.stride[group]      = stride;
      sw.enabled[group]     = 1'b1;
      sw.seeds_known[group] = 1'b1;
      sw.degrees_recount(group);
    endtask

    // twelve disjoint ranges over lengths 0 to 32, dealt to the groups in random order
    task configure_all_groups();
      int bases   [12] = '{0, 1, 3, 6, 10, 14, 17, 21, 25, 27, 30, 32};
      int strides [12] = '{1, 2, 3, 4, 4, 3, 4, 4, 2, 3, 2, 1};
      int order   [12];
      for (int index = 0; index < GROUPS; index++) begin
        order[index] = index;
      end
      for (int index = GROUPS - 1; index > 0; index--) begin
        int other;
        int swap;
        other        = $urandom_range(0, index);
        swap         = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
      for (int index = 0; index < GROUPS; index++) begin
        configure_group(order[index], bases[index], strides[index]);
      end
    endtask

    // seeds of rebuild attempt number attempt since the reset
    function void lfsr_seeds(int attempt, output logic [35:0] seeds [3]);
      logic [35:0] state;
      state = lfsr_advance(LFSR_RESET, 108 * (attempt - 1));
      for (int table_index = 0; table_index < 3; table_index++) begin
        state              = lfsr_advance(state, 36);
        seeds[table_index] = state;
      end
    endfunction

    // after a rebuild the seeds are those of its last attempt, or the old ones when it was abandoned
    task seeds_refresh(int group, bit abandoned);
      logic [35:0] seeds [3];
      logic [35:0] predicted [3];
      int          attempts;
      bit          same;
      bit          match;
      rebuilds_sample(attempts);
      seeds_read(group, seeds);
      lfsr_seeds(attempts, predicted);
      same  = 1'b1;
      match = 1'b1;
      for (int table_index = 0; table_index < 3; table_index++) begin
        if (seeds[table_index] !== seed_readback[group][table_index]) begin
          same = 1'b0;
        end
        if (seeds[table_index] !== predicted[table_index]) begin
          match = 1'b0;
        end
      end
      if (abandoned) begin
        if (!same) begin
          fail($sformatf("seed registers of group %0d changed by an abandoned rebuild", group));
        end
        return;
      end
      if (!match) begin
        if (same && !seeds_note_done) begin
          note("the seed registers keep their value after a rebuild; the seeds of the LFSR are taken");
          seeds_note_done = 1'b1;
        end else if (!same) begin
          fail($sformatf("seed 0 of group %0d reads %09h after rebuild attempt %0d, neither the LFSR's %09h nor %09h",
                         group, seeds[0], attempts, predicted[0], seed_readback[group][0]));
        end
      end
      for (int table_index = 0; table_index < 3; table_index++) begin
        seed_readback[group][table_index] = seeds[table_index];
      end
      for (int table_index = 0; table_index < 3; table_index++) begin
        sw.seed[group][table_index] = predicted[table_index];
      end
      sw.seeds_known[group] = 1'b1;
      sw.degrees_recount(group);
    endtask

    task rebuilds_sample(output int count);
      logic [31:0] value;
      reg_read(REG_REBUILDS, value);
      count = int'(value);
    endtask

    // ========================================================================
    // Routes and entries
    // ========================================================================
    function void changes_to_scoreboard();
      foreach (changed[index]) begin
        sb.set(changed[index].vrf, changed[index].address, changed[index].length, changed[index].present,
               changed[index].nexthop);
      end
    endfunction

    function void edits_from_changes();
      foreach (changed[index]) begin
        edit_add(changed[index].vrf, changed[index].address, changed[index].length, changed[index].present,
                 changed[index].nexthop);
      end
    endfunction

    function void edits_of_entry(int group, logic [35:0] masked, bit present);
      bit [41:0] keys [$];
      sw.entry_routes(group, masked, keys);
      foreach (keys[index]) begin
        edit_add(keys[index][35:32], keys[index][31:0], int'(keys[index][41:36]), present, sw.routes[keys[index]]);
      end
    endfunction

    function void routes_of_entry_drop(int group, logic [35:0] masked);
      bit [41:0] keys [$];
      sw.entry_routes(group, masked, keys);
      foreach (keys[index]) begin
        sw.route_remove(keys[index]);
      end
    endfunction

    // Brings one collapsed entry in line with the software routes. The routes
    // changed by the caller are in changed. Returns 0 done, 1 refused by the
    // software (nothing sent), 2 rejected by the engine (its routes are gone).
    task entry_update(input int group, input logic [35:0] masked, input int slot_hint, output int status);
      bit [39:0] id;
      bit        has;
      plan_t     plan;
      entry_t    old_entry;
      entry_t    entry;
      bit        fresh;
      int        run;
      int        slot;
      bit        rebuild_expected;
      int        window;

      status = 0;
      id     = sw.entry_id(group, masked);
      has    = sw.entries.exists(id);
      plan   = sw.plan_entry(group, masked);
      window = burst ? WINDOW_LOOSE : WINDOW_AUTO;
      if (has) begin
        old_entry = sw.entries[id];
      end

      // nothing installed, nothing to install
      if (!has && plan.bitmap == '0) begin
        changes_to_scoreboard();
        return;
      end

      // last route of the entry gone
      if (has && plan.bitmap == '0) begin
        sent_deletes++;
        edits_from_changes();
        command_push(beat_entry(OP_DELETE, group, int'(old_entry.slot), sw.stored_key(group, old_entry)), '0, 1, window);
        sw.degrees_add(group, masked, -1);
        sw.run_release(old_entry.run);
        sw.entry_remove(group, masked);
        return;
      end

      run = sw.run_take(plan, fresh);
      if (run == 0) begin
        status = 1;
        return;
      end
      entry.masked = masked;
      entry.bitmap = plan.bitmap;
      entry.flag   = plan.flag;
      entry.leaf   = 13'(sw.runs[run].base);
      entry.run    = run;

      // same entry and leaves: the change cannot be seen
      if (has && old_entry.flag == plan.flag && old_entry.bitmap == plan.bitmap && old_entry.run == run) begin
        sw.run_release(run);
        changes_to_scoreboard();
        return;
      end

      if (fresh) begin
        for (int index = 0; index < plan.count; index++) begin
          leaf_write((sw.runs[run].base + index) % LEAVES, plan.words[index]);
        end
        sent_leaves += plan.count;
      end

      // new bitmap or leaves for the same key
      if (has && old_entry.flag == plan.flag) begin
        sent_entries++;
        entry.slot = old_entry.slot;
        edits_from_changes();
        command_push(beat_entry(OP_ENTRY, group, int'(entry.slot), sw.stored_key(group, entry)),
                     beat_pointer(entry.bitmap, entry.leaf), 2, window);
        sw.run_release(old_entry.run);
        sw.entry_store(group, entry);
        return;
      end

      // the single-leaf flag changes: delete and insert again
      if (has) begin
        sent_flag_changes++;
        foreach (changed[index]) begin
          edit_add(changed[index].vrf, changed[index].address, changed[index].length, 1'b0, 16'd0);
        end
        edits_of_entry(group, masked, 1'b0);
        command_push(beat_entry(OP_DELETE, group, int'(old_entry.slot), sw.stored_key(group, old_entry)), '0, 1, window);
        sw.degrees_add(group, masked, -1);
        sw.run_release(old_entry.run);
        sw.entry_remove(group, masked);
        slot_hint = int'(old_entry.slot);
      end

      slot = sw.slot_take(group, slot_hint);
      if (slot < 0) begin
        sw.run_release(run);
        if (has) begin
          routes_of_entry_drop(group, masked);
          status = 2;
        end else begin
          status = 1;
        end
        return;
      end
      entry.slot       = 10'(slot);
      rebuild_expected = sw.needs_rebuild(group, masked);
      sent_inserts++;
      if (has) begin
        edits_of_entry(group, masked, 1'b1);
      end else begin
        edits_from_changes();
      end
      command_push(beat_entry(OP_INSERT, group, slot, sw.stored_key(group, entry)),
                   beat_pointer(entry.bitmap, entry.leaf), 2, burst ? WINDOW_LOOSE : WINDOW_CONFIRM);
      sw.entry_store(group, entry);
      sw.degrees_add(group, masked, 1);
      if (burst) begin
        inserts_done++;
        if (rebuild_expected) begin
          burst_rebuilds++;
        end
        burst_group = group;
        return;
      end
      insert_resolve(group, masked, rebuild_expected, status);
    endtask

    // outcome of an insert: done, or rejected after an abandoned rebuild
    task insert_resolve(input int group, input logic [35:0] masked, input bit rebuild_expected, output int status);
      int result;
      int count;
      bit rebuilt;
      bit known;
      known = sw.seeds_known[group];
      command_done(result);
      rebuilds_sample(count);
      rebuilt        = count != rebuilds_known;
      rebuilds_known = count;
      if (known && rebuilt != rebuild_expected) begin
        fail($sformatf("insert of %09h in group %0d: rebuild %0d, the index degrees give %0d", masked, group, rebuilt,
                       rebuild_expected));
      end
      if (rebuilt) begin
        rebuild_inserts++;
      end
      status = 0;
      if (result == RESULT_DONE) begin
        sb.settle();
        inserts_done++;
      end else if (result == RESULT_REJECTED) begin
        entry_t entry;
        note($sformatf("insert of %09h in group %0d rejected (rebuild %0d)", masked, group, rebuilt));
        entry = sw.entries[sw.entry_id(group, masked)];
        sb.revert();
        sw.degrees_add(group, masked, -1);
        sw.run_release(entry.run);
        sw.entry_remove(group, masked);
        routes_of_entry_drop(group, masked);
        rejects_expected++;
        status = 2;
      end else begin
        fail($sformatf("insert of %09h: last_result %0d", masked, result));
        sb.revert();
        status = 2;
      end
      if (rebuilt && result == RESULT_DONE && abandon_clear) begin
        irq_expect(IRQ_ABANDON, 1'b0, "insert rebuilt with a new index");
      end
      if (rebuilt && result != RESULT_DONE) begin
        abandon_clear = 1'b0;
      end
      if (rebuilt) begin
        seeds_refresh(group, result != RESULT_DONE);
      end
    endtask

    task route_change(input logic [3:0] vrf, input logic [31:0] address, input int length, input bit present,
                                input logic [15:0] nexthop, output int status, input int slot_hint = -1);
      int          group;
      bit [41:0]   key;
      bit          had;
      logic [15:0] old_nexthop;
      logic [35:0] masked;
      edit_t       edit;
      status = 1;
      group  = sw.group_of(length);
      if (group < 0) begin
        fail($sformatf("bench: no group for length %0d", length));
        return;
      end
      address     = address & prefix_mask(length);
      key         = route_key(vrf, address, length);
      had         = sw.routes.exists(key);
      old_nexthop = had ? sw.routes[key] : 16'd0;
      if (had == present && (!present || old_nexthop == nexthop)) begin
        status = 0;
        return;
      end
      if (present) begin
        sw.route_set(key, nexthop);
      end else begin
        sw.route_remove(key);
      end
      masked       = sw.masked_of(group, {vrf, address});
      edit.vrf     = vrf;
      edit.address = address;
      edit.length  = length;
      edit.present = present;
      edit.nexthop = nexthop;
      changed.delete();
      changed.push_back(edit);
      entry_update(group, masked, slot_hint, status);
      if (status == 1) begin
        if (had) begin
          sw.route_set(key, old_nexthop);
        end else begin
          sw.route_remove(key);
        end
      end
    endtask

    task route_add(input logic [3:0] vrf, input logic [31:0] address, input int length,
                             input logic [15:0] nexthop, output int status, input int slot_hint = -1);
      route_change(vrf, address, length, 1'b1, nexthop, status, slot_hint);
    endtask

    task route_delete(input logic [3:0] vrf, input logic [31:0] address, input int length, output int status);
      route_change(vrf, address, length, 1'b0, 16'd0, status);
    endtask

    // every route of one collapsed entry at once
    task entry_fill(input int group, input logic [35:0] masked, input logic [15:0] nexthops [8],
                              output int status);
      int stride;
      stride = sw.stride[group];
      changed.delete();
      for (int position = 0; position < (1 << (stride - 1)); position++) begin
        edit_t       edit;
        logic [31:0] address;
        address = masked[31:0];
        if (stride > 1) begin
          address = address | (32'(position) << (33 - sw.base[group] - stride));
        end
        edit.vrf     = masked[35:32];
        edit.address = address;
        edit.length  = sw.base[group] + stride - 1;
        edit.present = 1'b1;
        edit.nexthop = nexthops[position];
        changed.push_back(edit);
        sw.route_set(route_key(edit.vrf, address, edit.length), edit.nexthop);
      end
      entry_update(group, masked, -1, status);
      if (status == 1) begin
        foreach (changed[index]) begin
          sw.route_remove(route_key(changed[index].vrf, changed[index].address, changed[index].length));
        end
      end
    endtask

    function logic [15:0] random_nexthop();
      return $urandom_range(0, 3) == 0 ? 16'($urandom_range(1, 6)) : 16'($urandom());
    endfunction

    function logic [3:0] random_vrf();
      return vrf_pool[$urandom_range(0, vrf_pool.size() - 1)];
    endfunction

    task route_add_random(input int group, output int status);
      int length;
      length = sw.base[group] + $urandom_range(0, sw.stride[group] - 1);
      route_add(random_vrf(), $urandom(), length, random_nexthop(), status);
    endtask

    // a route with a new collapsed key whose insert must (or must not) rebuild
    function bit route_find(input int group, input bit rebuild, output logic [3:0] vrf,
                                      output logic [31:0] address, output int length);
      for (int attempt = 0; attempt < 200000; attempt++) begin
        logic [35:0] masked;
        vrf     = random_vrf();
        address = $urandom();
        length  = sw.base[group] + $urandom_range(0, sw.stride[group] - 1);
        masked  = sw.masked_of(group, {vrf, address});
        if (sw.entries.exists(sw.entry_id(group, masked))) begin
          continue;
        end
        if (!sw.seeds_known[group] || sw.needs_rebuild(group, masked) == rebuild) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    task route_delete_random(output int status);
      bit [41:0] key;
      status = 1;
      if (sw.route_count() == 0) begin
        return;
      end
      key = sw.route_list[$urandom_range(0, sw.route_count() - 1)];
      route_delete(key[35:32], key[31:0], int'(key[41:36]), status);
    endtask

    task route_renumber_random(output int status);
      bit [41:0] key;
      status = 1;
      if (sw.route_count() == 0) begin
        return;
      end
      key = sw.route_list[$urandom_range(0, sw.route_count() - 1)];
      route_add(key[35:32], key[31:0], int'(key[41:36]), random_nexthop(), status);
    endtask

    // back-to-back commands whose intermediate states are not checked
    task burst_begin();
      wait_beats_sent();
      burst          = 1'b1;
      burst_rebuilds = 0;
    endtask

    task burst_end();
      int result;
      int count;
      command_done(result);
      burst = 1'b0;
      reg_expect(REG_REJECTS, rejects_expected, "REJECTS after back-to-back commands");
      rebuilds_sample(count);
      if ((count != rebuilds_known) != (burst_rebuilds > 0)) begin
        fail($sformatf("back-to-back commands: REBUILDS moved by %0d, the index degrees give %0d rebuilding inserts",
                       count - rebuilds_known, burst_rebuilds));
      end
      sb.settle();
      if (count != rebuilds_known) begin
        rebuilds_known = count;
        seeds_refresh(burst_group, 1'b0);
      end
    endtask

    // ========================================================================
    // Lookup sweeps
    // ========================================================================
    function void lookup_push_routes(int group = -1);
      foreach (sw.route_list[index]) begin
        bit [41:0]   route;
        int          length;
        logic [31:0] address;
        route  = sw.route_list[index];
        length = int'(route[41:36]);
        if (group >= 0 && sw.group_of(length) != group) begin
          continue;
        end
        address = (route[31:0] & prefix_mask(length)) | ($urandom() & ~prefix_mask(length));
        lk_queue.push_back({route[35:32], address});
        if (length > 0) begin
          address[32 - length] = ~address[32 - length];
          lk_queue.push_back({route[35:32], address});
        end
      end
    endfunction

    task lookup_all_routes();
      int saved;
      saved   = lk_mode;
      lk_mode = LK_OFF;
      lookup_push_routes();
      for (int index = 0; index < 64; index++) begin
        lk_queue.push_back({4'($urandom()), 32'($urandom())});
      end
      lookups_drain();
      lk_mode = saved;
    endtask

    // the LOOKUPS counter against the lookups issued around its read
    task lookups_counter_check(string what);
      longint earlier;
      longint after;
      logic [31:0] value;
      logic [31:0] low;
      logic [31:0] span;
      earlier = lookups_issued - lookups_base;
      reg_read(REG_LOOKUPS, value);
      after = lookups_issued - lookups_base;
      low   = 32'(earlier - LATENCY - 2);
      span  = 32'(after - earlier + LATENCY + 4);
      if (32'(value - low) > span) begin
        fail($sformatf("%s: LOOKUPS reads %0d, lookups issued %0d to %0d", what, value, earlier, after));
      end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    function void core_state_lost();
      sb.clear();
      sw.clear();
      edit_queue.delete();
      lookups_base      = lookups_issued;
      burst             = 1'b0;
      inserts_done      = 0;
      rejects_expected  = 0;
      fences_done       = 0;
      rebuilds_known    = 0;
      error_any         = 1'b0;
      error_index_active = 1'b0;
      error_keys.delete();
      focus_routes.delete();
      abandon_clear     = 1'b1;
      ecc_injected      = 1'b0;
    endfunction

    // rst_n changes just after a falling edge of clk, so the port engine sees
    // the same value as the next rising edge
    task core_reset_set(bit value);
      @(negedge clocks.clk);
      rst_n = value;
      if (!value) begin
        core_reset_fall = $realtime;
        core_state_lost();
      end else begin
        release_cycle = cycle + 1;
      end
    endtask

    task wait_clear_done(string what);
      longint elapsed;
      wait_ready_high();
      elapsed = cycle + 1 - release_cycle;
      note($sformatf("%s: upd_ready rose %0d cycles after the release of rst_n", what, elapsed));
      if (elapsed < CLEAR_CYCLES) begin
        fail($sformatf("%s: upd_ready high %0d cycles after the release of rst_n, before the memory clear ends",
                       what, elapsed));
      end
      if (elapsed > CLEAR_CYCLES + CLEAR_SLACK) begin
        fail($sformatf("%s: upd_ready rose only %0d cycles after the release of rst_n", what, elapsed));
      end
    endtask

    // both resets at their minimum lengths, with lookups running through them
    task power_on_reset();
      x_checks    = 1'b0;
      rst_n       = 1'b0;
      presetn     = 1'b0;
      core_state_lost();
      lk_mode     = LK_RANDOM;
      lk_density  = 48;
      cycles(4);
      apb_reset_hold();
      presetn = 1'b1;
      cycles(core_reset_cycles);
      core_reset_set(1'b1);
      x_checks = 1'b1;
      wait_clear_done("power-on reset");
      reg_expect(REG_ID, ID_VALUE, "ID");
    endtask

    // ========================================================================
    // Error injection helpers
    // ========================================================================
    task ecc_read(input int class_index, output int corrected, output int uncorrectable,
                            output logic [31:0] address, output logic [31:0] syndrome);
      logic [31:0] value;
      cycles(100);
      reg_read(ecc_reg(class_index, ECC_CORR), value);
      corrected = int'(value);
      reg_read(ecc_reg(class_index, ECC_UNCORR), value);
      uncorrectable = int'(value);
      reg_read(ecc_reg(class_index, ECC_ADDR), address);
      reg_read(ecc_reg(class_index, ECC_SYN), syndrome);
    endtask

    function void index_cells_note(int group, logic [35:0] masked);
      int cells [3];
      sw.cells_of(group, masked, cells);
      note($sformatf("index write of masked key %09h in group %0d, seeds %09h %09h %09h: lane %0d, words %02h %02h %02h",
                     masked, group, sw.seed[group][0], sw.seed[group][1], sw.seed[group][2], cells[0] / 128, cells[0] % 128,
                     cells[1] % 128, cells[2] % 128));
    endfunction

    task ecc_arm(int class_index, bit double_error);
      logic [31:0] value;
      value = {28'd0, double_error, 2'(class_index), 1'b1};
      ecc_injected = 1'b1;
      reg_write(REG_ECC_INJECT, value);
      reg_expect(REG_ECC_INJECT, value, "ECC_INJECT after arming");
    endtask

    task ecc_disarmed(string what);
      logic [31:0] value;
      reg_read(REG_ECC_INJECT, value);
      if (value[0] !== 1'b0) begin
        fail($sformatf("%s: ECC_INJECT still armed after the table write", what));
      end
    endtask

    task lookup_key_times(logic [35:0] key, int count);
      for (int index = 0; index < count; index++) begin
        lk_queue.push_back(key);
      end
      lookups_drain();
    endtask

    task irq_expect(int bit_index, bit expected, string what);
      logic [31:0] value;
      reg_read(REG_IRQ_STATUS, value);
      if (value[bit_index] !== expected) begin
        fail($sformatf("%s: IRQ_STATUS bit %0d is %0d", what, bit_index, value[bit_index]));
      end
    endtask

    // ========================================================================
    // Test: basic operation
    // ========================================================================
    task test_basic();
      int          status;
      int          result;
      logic [31:0] value;

      vrf_pool = '{4'd0, 4'd1, 4'd2, 4'd7};
      power_on_reset();
      registers_reset_check("after the power-on reset");

      configure_all_groups();
      for (int group = 0; group < GROUPS; group++) begin
        reg_expect(group_reg(group, GROUP_ENTRIES), 0, "GROUP_ENTRIES of an empty group");
      end

      lk_mode    = LK_RANDOM;
      lk_density = 48;

      // a leaf run across the top of the leaf memory
      begin
        int          group;
        logic [35:0] masked;
        logic [15:0] nexthops [8];
        group  = sw.group_of(6);
        masked = sw.masked_of(group, {random_vrf(), 32'($urandom())});
        for (int position = 0; position < 8; position++) begin
          nexthops[position] = 16'h7000 + 16'(position);
        end
        sw.leaf_cursor = LEAVES - 2;
        entry_fill(group, masked, nexthops, status);
        note($sformatf("entry %09h in group %0d with its 8 leaves from %0d, across the wrap", masked, group,
                       sw.entries[sw.entry_id(group, masked)].leaf));
      end

      // routes of every length in several VRFs
      for (int length = 0; length <= 32; length++) begin
        for (int count = 0; count < 3; count++) begin
          route_add(random_vrf(), $urandom(), length, random_nexthop(), status);
        end
      end

      // nested prefixes across groups
      for (int chain = 0; chain < 6; chain++) begin
        logic [31:0] address;
        logic [3:0]  vrf;
        address = $urandom();
        vrf     = random_vrf();
        for (int length = 0; length <= 32; length += 1 + $urandom_range(0, 5)) begin
          route_add(vrf, address, length, random_nexthop(), status);
        end
        route_add(vrf, address, 32, random_nexthop(), status);
      end

      // one prefix in every VRF of the pool
      for (int count = 0; count < 4; count++) begin
        logic [31:0] address;
        int          length;
        address = $urandom();
        length  = $urandom_range(8, 28);
        foreach (vrf_pool[index]) begin
          route_add(vrf_pool[index], address, length, random_nexthop(), status);
        end
      end
      fence();
      command_done(result);
      reg_expect(REG_FENCE_COUNT, fences_done, "FENCE_COUNT");
      lookup_all_routes();
      note($sformatf("%0d routes in %0d entries, %0d leaves used", sw.route_count(), sw.entry_list.size(),
                     LEAVES - sw.leaves_free));

      // next-hop changes, deletes and adds
      for (int count = 0; count < 30; count++) begin
        route_renumber_random(status);
      end
      for (int count = 0; count < 50; count++) begin
        route_delete_random(status);
      end
      for (int count = 0; count < 40; count++) begin
        route_add_random($urandom_range(0, GROUPS - 1), status);
      end
      fence();
      fence();
      command_done(result);
      reg_expect(REG_FENCE_COUNT, fences_done, "FENCE_COUNT");
      lookup_all_routes();

      // NOP, illegal opcodes and groups
      command_expect(beat_simple(OP_NOP, 0), '0, 1, RESULT_DONE, "NOP");
      for (int opcode = 7; opcode < 16; opcode++) begin
        command_expect(beat_simple(4'(opcode), 0), '0, 1, RESULT_ILLEGAL, $sformatf("opcode %0d", opcode));
        rejects_expected++;
      end
      for (int group = 12; group < 16; group++) begin
        command_expect(beat_simple(OP_REBUILD, group), '0, 1, RESULT_ILLEGAL, $sformatf("REBUILD of group %0d", group));
        rejects_expected++;
        command_expect(beat_entry(OP_DELETE, group, 5, '0), '0, 1, RESULT_ILLEGAL, $sformatf("DELETE in group %0d", group));
        rejects_expected++;
      end
      reg_expect(REG_REJECTS, rejects_expected, "REJECTS after illegal commands");

      // rejected commands raise the interrupt
      irq_expect(IRQ_REJECTED, 1'b1, "after rejected illegal commands");
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_write(REG_IRQ_ENABLE, 32'h2);
      reg_expect(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
      irq_expect(IRQ_REJECTED, 1'b0, "after the W1C write");
      if (apb_irq !== 1'b0) begin
        fail("apb_irq high before any event");
      end
      begin
        bit [39:0]   id;
        entry_t      entry;
        int          group;
        logic [35:0] other;
        id    = sw.entry_list[$urandom_range(0, sw.entry_list.size() - 1)];
        group = int'(id[39:36]);
        entry = sw.entries[id];
        other = entry.masked ^ {4'd0, 32'h1 << (32 - sw.base[group])};
        if (sw.base[group] == 0) begin
          other = entry.masked ^ 36'h8_0000_0000;
        end
        command_expect(beat_entry(OP_INSERT, group, int'(entry.slot), other), beat_pointer(8'h01, entry.leaf), 2,
                       RESULT_REJECTED, "INSERT into a used slot");
        rejects_expected++;
      end
      irq_expect(IRQ_REJECTED, 1'b1, "after a rejected insert");
      pclk_cycles(6);
      if (apb_irq !== 1'b1) begin
        fail("apb_irq low with an enabled interrupt pending");
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);
      pclk_cycles(6);
      if (apb_irq !== 1'b0) begin
        fail("apb_irq high with the interrupt disabled");
      end
      reg_write(REG_IRQ_ENABLE, 32'h2);
      reg_write(REG_IRQ_STATUS, 32'h2);
      irq_expect(IRQ_REJECTED, 1'b0, "after the W1C write");
      pclk_cycles(6);
      if (apb_irq !== 1'b0) begin
        fail("apb_irq high after IRQ_STATUS was cleared");
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // a group switched off and on again
      begin
        int        group;
        bit [41:0] keys [$];
        group = sw.group_of(int'(sw.route_list[0][41:36]));
        foreach (sw.route_list[index]) begin
          if (sw.group_of(int'(sw.route_list[index][41:36])) == group) begin
            keys.push_back(sw.route_list[index]);
          end
        end
        group_switch(group, 1'b0, keys);
        lookup_all_routes();
        group_switch(group, 1'b1, keys);
        lookup_all_routes();
      end

      // register access rules
      reg_write(REG_ID, 32'h1234_5678);
      reg_expect(REG_ID, ID_VALUE, "ID after a write");
      reg_write(REG_FENCE_COUNT, 32'hFFFF);
      reg_expect(REG_FENCE_COUNT, fences_done, "FENCE_COUNT after a write");
      reg_write(12'h0F0, 32'hA5A5_A5A5);
      reg_read(12'h0F0, value);
      reg_read(12'h028, value);

      // final state
      lk_mode = LK_OFF;
      lookup_all_routes();
      basic_counters_check();
    endtask

    task basic_counters_check();
      reg_expect(REG_INSERTS, inserts_done, "INSERTS");
      reg_expect(REG_REJECTS, rejects_expected, "REJECTS");
      reg_expect(REG_REBUILDS, rebuilds_known, "REBUILDS");
      reg_expect(REG_FENCE_COUNT, fences_done, "FENCE_COUNT");
      for (int group = 0; group < GROUPS; group++) begin
        if (sw.enabled[group]) begin
          reg_expect(group_reg(group, GROUP_ENTRIES), sw.entry_count[group], $sformatf("GROUP_ENTRIES(%0d)", group));
        end
      end
      lookups_drain();
      lookups_counter_check("LOOKUPS at rest");
      ecc_logs_clean("at rest");
    endtask

    // every ECC log reads zero while nothing was injected since the core reset
    task ecc_logs_clean(string what);
      if (ecc_injected) begin
        return;
      end
      for (int class_index = CLASS_INDEX; class_index <= CLASS_SCRATCH; class_index++) begin
        for (int offset = 0; offset < 16; offset += 4) begin
          reg_expect(ecc_reg(class_index, 12'(offset)), 0, $sformatf("%s: ECC log of class %0d, word %0d", what,
                                                                        class_index, offset / 4));
        end
      end
      irq_expect(IRQ_ECC, 1'b0, what);
    endtask

    // every register at its reset value once the clear is done, with no command sent
    task registers_reset_check(string what);
      reg_expect(REG_ID, ID_VALUE, {what, ": ID"});
      reg_expect(REG_STATUS, 32'h1, {what, ": STATUS"});
      for (logic [11:0] address = REG_IRQ_STATUS; address <= REG_REBUILD_CYCLES; address += 12'h4) begin
        reg_expect(address, 0, $sformatf("%s: register %03h", what, address));
      end
      lookups_counter_check({what, ": LOOKUPS"});
      for (int class_index = CLASS_INDEX; class_index <= CLASS_SCRATCH; class_index++) begin
        for (int offset = 0; offset < 16; offset += 4) begin
          reg_expect(ecc_reg(class_index, 12'(offset)), 0, $sformatf("%s: ECC log of class %0d, word %0d", what,
                                                                        class_index, offset / 4));
        end
      end
      reg_expect(REG_ECC_INJECT, 0, {what, ": ECC_INJECT"});
      for (int group = 0; group < GROUPS; group++) begin
        for (int offset = 0; offset < 32; offset += 4) begin
          reg_expect(group_reg(group, 12'(offset)), 0, $sformatf("%s: register %0d of group %0d", what, offset / 4,
                                                                     group));
        end
      end
    endtask

    // values that a reset must clear, in every group and control register
    task registers_preset();
      for (int group = 0; group < GROUPS; group++) begin
        logic [35:0] seeds [3];
        for (int table_index = 0; table_index < 3; table_index++) begin
          seeds[table_index] = {4'($urandom_range(1, 15)), 32'($urandom())};
        end
        seeds_write(group, seeds);
        reg_write(group_reg(group, GROUP_CTRL), ctrl_value(1 + group, 2 + group % 3, 1'b0));
        reg_expect(group_reg(group, GROUP_CTRL), ctrl_value(1 + group, 2 + group % 3, 1'b0), "GROUP_CTRL preset");
      end
      reg_write(REG_IRQ_ENABLE, 32'h7);
      reg_write(REG_ECC_INJECT, {28'd0, 1'b1, 2'(CLASS_LEAF), 1'b1});
      ecc_injected = 1'b1;
    endtask

    // enable or disable a group: its routes come and go together
    task group_switch(input int group, input bit enable, input bit [41:0] keys [$]);
      if (sb.window != WINDOW_NONE) begin
        fail("bench: group switched inside an open window");
      end
      foreach (keys[index]) begin
        sb.set(keys[index][35:32], keys[index][31:0], int'(keys[index][41:36]), enable, sw.routes[keys[index]]);
      end
      sb.window = WINDOW_CONFIG;
      reg_write(group_reg(group, GROUP_CTRL), ctrl_value(sw.base[group], sw.stride[group], enable));
      cycles(64);
      sb.settle();
    endtask

    // ========================================================================
    // Test: sustained workload
    // ========================================================================
    task test_workload();
      int          status;
      int          result;
      int          group;
      int          rebuild_target;
      longint      start_cycle;
      longint      start_results;
      longint      window_cycles;
      longint      window_results;
      int          start_inserts;
      int          start_rebuilds;
      int          min_cycles;
      int          max_cycles;
      logic [31:0] value;
      real         rate;
      real         insert_rate;
      int          window_inserts;
      logic [3:0]  vrf;
      logic [31:0] address;
      int          length;
      int          commands;

      if (!$value$plusargs("rebuilds=%d", rebuild_target)) begin
        rebuild_target = 1;
      end
      if (!$value$plusargs("cycles=%d", min_cycles)) begin
        min_cycles = 40000;
      end
      max_cycles = 600000;
      vrf_pool   = '{4'd0, 4'd3, 4'd5};
      power_on_reset();
      configure_all_groups();

      // the group that takes the rebuilds: a stride of 2 gives many collapsed keys
      group = sw.group_of(25);

      // preload at a light lookup rate
      lookups_set(LK_RANDOM, 40, lk_round_robin);
      for (int count = 0; count < 120; count++) begin
        route_add_random($urandom_range(0, GROUPS - 1), status);
      end
      for (int count = 0; count < 100; count++) begin
        if (route_find(group, 1'b0, vrf, address, length)) begin
          route_add(vrf, address, length, random_nexthop(), status);
        end
      end
      lookup_all_routes();
      note($sformatf("preload: %0d routes, %0d entries in the rebuild group %0d", sw.route_count(), sw.entry_count[group],
                     group));

      // measured window at 63 lookups in 64 cycles
      lk_mode = LK_PATTERN;
      cycles(128);
      lookups_counter_check("LOOKUPS at the window start");
      reg_read(REG_INSERTS, value);
      start_inserts = int'(value);
      rebuilds_sample(start_rebuilds);
      start_cycle     = cycle;
      start_results   = results_seen;
      rebuild_inserts = 0;
      gaps_set(8);
      commands = 0;
      while (1) begin
        int choice;
        window_cycles = cycle - start_cycle;
        if (window_cycles >= min_cycles && rebuild_inserts >= rebuild_target && commands >= 80) begin
          break;
        end
        if (window_cycles >= max_cycles) begin
          break;
        end
        commands++;
        choice = $urandom_range(0, 99);
        if (commands > 20 && choice < 30 && rebuild_inserts < rebuild_target) begin
          if (route_find(group, 1'b1, vrf, address, length)) begin
            route_add(vrf, address, length, random_nexthop(), status);
            read_rebuild_cycles();
          end
        end else if (choice < 45) begin
          route_add_random($urandom_range(0, GROUPS - 1), status);
        end else if (choice < 65) begin
          route_delete_random(status);
        end else if (choice < 85) begin
          route_renumber_random(status);
        end else begin
          fence();
          command_done(result);
        end
      end
      window_cycles  = cycle - start_cycle;
      window_results = results_seen - start_results;
      lookups_counter_check("LOOKUPS at the window end");
      reg_read(REG_INSERTS, value);
      window_inserts = int'(value) - start_inserts;
      rebuilds_sample(status);

      rate        = real'(window_results) * 1000.0 / real'(window_cycles);
      insert_rate = real'(window_inserts) * 1000000.0 / real'(window_cycles);
      $display("workload window: %0d cycles, %0d lookups answered, %0d route changes, %0d inserts", window_cycles,
               window_results, commands, window_inserts);
      $display("workload window: %0d rebuild attempts, %0d inserts rebuilt", status - start_rebuilds, rebuild_inserts);
      $display("FIGURE lookups_per_kcycle %0.3f", rate);
      $display("FIGURE inserts_per_mcycle %0.1f", insert_rate);
      $display("FIGURE inserts_per_second %0.0f", insert_rate * 1000.0 / clk_period);
      foreach (rebuild_cycles_seen[index]) begin
        $display("FIGURE rebuild_cycles %0d", rebuild_cycles_seen[index]);
      end
      if (rate < 984.0) begin
        fail($sformatf("lookup rate %0.3f per 1,000 cycles, below 984", rate));
      end
      if (rebuild_inserts < rebuild_target) begin
        fail($sformatf("only %0d inserts started a rebuild in the window", rebuild_inserts));
      end
      if (rebuild_cycles_seen.size() == 0) begin
        fail("no rebuild cycle count was read");
      end

      // final sweep
      upd_gap_max = 3;
      lk_mode     = LK_OFF;
      fence();
      command_done(result);
      lookup_all_routes();
      basic_counters_check();
    endtask

    task read_rebuild_cycles();
      logic [31:0] value;
      if (rebuild_inserts > rebuild_cycles_seen.size()) begin
        reg_read(REG_REBUILD_CYCLES, value);
        note($sformatf("REBUILD_CYCLES %0d", value));
        if (value == 0) begin
          fail("REBUILD_CYCLES is zero after a rebuild");
        end
        rebuild_cycles_seen.push_back(int'(value));
      end
    endtask

    // ========================================================================
    // Test: rebuilds under lookups
    // ========================================================================
    task forced_rebuild(input int group, input int probe);
      int          result;
      int          count;
      int          earlier;
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] seed_written;
      logic [31:0] seed_after;
      bit          seen;
      bit          probe_checked;
      bit          seed_judged;
      longint      started;
      longint      finished;
      rebuilds_sample(earlier);
      reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_ABANDON);
      command_push(beat_simple(OP_REBUILD, group), '0, 1, WINDOW_NONE);
      wait_beats_sent();
      started = last_beat_cycle;
      seen          = 1'b0;
      probe_checked = 1'b0;
      seed_judged   = 1'b0;
      while (probe != PROBE_NONE) begin
        reg_read(REG_STATUS, status);
        if (status[1] !== 1'b1) begin
          break;
        end
        if (status[2] === 1'b1) begin
          if (status[7:4] !== 4'(group)) begin
            fail($sformatf("STATUS rebuild group %0d, expected %0d", status[7:4], group));
          end
          seen = 1'b1;
          if (!probe_checked) begin
            rebuild_probe(group, probe, probe_checked, seed_judged, seed_written, seed_after);
          end
        end
        cycles(200);
      end
      command_done(result);
      finished = cycle;
      rebuilds_sample(count);
      if (count == earlier) begin
        fail($sformatf("REBUILD of group %0d: REBUILDS did not move", group));
      end
      rebuilds_known = count;
      if (result != RESULT_DONE) begin
        fail($sformatf("REBUILD of group %0d: last_result %0d", group, result));
        reg_read(REG_REJECTS, value);
        rejects_expected = int'(value);
        abandon_clear    = 1'b0;
      end else begin
        irq_expect(IRQ_ABANDON, 1'b0, $sformatf("REBUILD of group %0d with a new index", group));
      end
      if (probe != PROBE_NONE && !seen) begin
        fail("STATUS never showed the rebuild");
      end
      if (probe != PROBE_NONE && !probe_checked) begin
        fail("the writes during the rebuild could not be checked");
      end
      reg_read(REG_REBUILD_CYCLES, value);
      note($sformatf("forced rebuild of group %0d: %0d attempts, REBUILD_CYCLES %0d", group, count - earlier, value));
      if (value == 0) begin
        fail("REBUILD_CYCLES is zero after a rebuild");
      end
      if (longint'(value) > finished - started) begin
        fail($sformatf("REBUILD of group %0d: REBUILD_CYCLES reads %0d, the command took %0d cycles from its beat",
                       group, value, finished - started));
      end
      if (result == RESULT_DONE && value < REBUILD_LEAST) begin
        fail($sformatf("REBUILD of group %0d: REBUILD_CYCLES reads %0d, below the %0d of the shortest rebuild", group,
                       value, REBUILD_LEAST));
      end
      seeds_refresh(group, result != RESULT_DONE);

      // refused seed write against the seed that the rebuild left
      if (seed_judged) begin
        if (seed_after !== seed_readback[group][0][31:0]) begin
          fail($sformatf("seed 0 of group %0d read %08h after the refused write and %08h after the REBUILD", group,
                         seed_after, seed_readback[group][0][31:0]));
        end
        if (seed_after === seed_written) begin
          fail($sformatf("seed 0 of group %0d took the value %08h of a write refused with apb_slverr", group,
                         seed_written));
        end
      end
    endtask

    // Writes made while STATUS shows the rebuild of group. GROUP_ENTRIES is
    // judged at once and refused. A GROUP_CTRL or seed write waits for the end
    // of the rebuild and is then judged by the group's state alone, so its own
    // base and stride are taken and a seed of an enabled or non-empty group is
    // refused. Returns checked when the rebuild was still running after the
    // first write, and seed_judged with the seed read after a seed write that
    // was held.
    task rebuild_probe(input int group, input int probe, output bit checked, output bit seed_judged,
                       output logic [31:0] seed_written, output logic [31:0] seed_after);
      logic [11:0] address;
      logic [31:0] written;
      logic [31:0] status;
      logic [31:0] unused;
      bit          slverr;
      bit          aborted;
      int          entries_waits;
      int          waits;
      string       what;

      checked      = 1'b0;
      seed_judged  = 1'b0;
      seed_written = '0;
      seed_after   = '0;

      // read-only register, judged at once
      apb_transfer(1'b1, group_reg(group, GROUP_ENTRIES), ~32'(sw.entry_count[group]), unused, slverr, entries_waits,
                   aborted);
      reg_read(REG_STATUS, status);
      if (aborted || entries_waits > PROBE_QUICK) begin
        fail($sformatf("write to GROUP_ENTRIES(%0d) during the rebuild completed after %0d pclk cycles, aborted %0d",
                       group, entries_waits, aborted));
      end
      if (status[2] !== 1'b1 || status[7:4] !== 4'(group)) begin
        return;
      end
      checked = 1'b1;
      if (!slverr) begin
        fail($sformatf("write to GROUP_ENTRIES(%0d) during the rebuild was not refused with apb_slverr", group));
      end
      reg_expect(group_reg(group, GROUP_ENTRIES), sw.entry_count[group], "GROUP_ENTRIES after a refused write");

      // configuration write held until the rebuild has ended
      if (probe == PROBE_CTRL) begin
        address = group_reg(group, GROUP_CTRL);
        written = ctrl_value(sw.base[group], sw.stride[group], sw.enabled[group]);
        what    = $sformatf("GROUP_CTRL(%0d) write of its own base and stride", group);
      end else begin
        address = group_reg(group, GROUP_SEED);
        written = seed_readback[group][0][31:0] ^ ($urandom() | 32'h1);
        what    = $sformatf("GROUP_SEED0_LO(%0d) write", group);
      end
      apb_transfer(1'b1, address, written, unused, slverr, waits, aborted);
      reg_read(REG_STATUS, status);
      if (aborted) begin
        fail($sformatf("%s during the rebuild aborted", what));
        return;
      end
      if (status[2] !== 1'b0) begin
        fail($sformatf("%s completed after %0d pclk cycles while the rebuild was still running", what, waits));
      end
      note($sformatf("rebuild of group %0d: GROUP_ENTRIES write answered after %0d pclk cycles, %s after %0d", group,
                     entries_waits, what, waits));

      // judged after the rebuild
      if (probe == PROBE_CTRL) begin
        if (slverr) begin
          fail($sformatf("%s during the rebuild was refused with apb_slverr", what));
        end
        reg_expect(address, written, $sformatf("GROUP_CTRL(%0d) after its own value was written", group));
      end else begin
        if (!slverr) begin
          fail($sformatf("%s during the rebuild was not refused with apb_slverr", what));
        end
        reg_read(address, seed_after);
        seed_written = written;
        seed_judged  = status[2] === 1'b0;
      end
    endtask

    // keys placed on cells of the next rebuild attempt, inserted, then rebuilt by force
    task directed_rebuild(input string what, input int group, input logic [35:0] keys [$], input int attempts_expected);
      int          status;
      int          earlier;
      int          count;
      int          saved;
      rebuilds_sample(earlier);
      foreach (keys[index]) begin
        int slot_hint;
        slot_hint = index < directed_slots.size() ? directed_slots[index] : -1;
        route_add(keys[index][35:32], keys[index][31:0], sw.base[group], random_nexthop(), status, slot_hint);
        if (status != 0) begin
          fail($sformatf("%s: insert of %09h refused or rejected", what, keys[index]));
        end else if (slot_hint >= 0 && int'(sw.entries[sw.entry_id(group, keys[index])].slot) != slot_hint) begin
          fail($sformatf("bench: %s: key %09h did not get slot %03h", what, keys[index], slot_hint));
        end
      end
      directed_slots.delete();
      rebuilds_sample(count);
      if (count != earlier) begin
        fail($sformatf("%s: the inserts started a rebuild, so the planned seeds are lost", what));
        rebuilds_known = count;
        return;
      end

      // the group's keys in most lookups, so that the write-back window sees each of them
      saved          = lk_round_robin;
      lk_round_robin = 90;
      focus_on(group);
      forced_rebuild(group, PROBE_NONE);
      focus_routes.delete();
      lk_round_robin = saved;
      if (rebuilds_known - count != attempts_expected) begin
        fail($sformatf("%s: %0d rebuild attempts, expected %0d", what, rebuilds_known - count, attempts_expected));
      end
      lookup_all_routes();
      note($sformatf("%s: %0d keys in group %0d, %0d attempts", what, keys.size(), group, rebuilds_known - count));
    endtask

    // lookups drawn in turn from the routes of one group
    function void focus_on(int group);
      focus_routes.delete();
      focus_index = 0;
      foreach (sw.route_list[index]) begin
        if (sw.group_of(int'(sw.route_list[index][41:36])) == group) begin
          focus_routes.push_back(sw.route_list[index]);
        end
      end
    endfunction

    task directed_rebuilds();
      logic [35:0] seeds [3];
      logic [35:0] keys [$];
      logic [35:0] key;
      int          cells [3];
      int          other [3];
      int          lane;
      int          word;
      int          count;
      int          status;

      // a gathered cell count of 16: the first attempt fails, the second succeeds
      configure_group(0, 20, 1);
      rebuilds_sample(count);
      lfsr_seeds(count + 1, seeds);
      lane = $urandom_range(0, 3);
      word = $urandom_range(0, 127);
      keys.delete();
      while (keys.size() < 16) begin
        key = sw.key_search(0, vrf_pool[0], seeds, lane, word, -1, -1, 100000);
        if (key === '1) begin
          fail("no key found for a gathered count of 16");
          break;
        end
        if (!(key inside {keys})) begin
          keys.push_back(key);
        end
      end
      directed_rebuild("gathered count of 16", 0, keys, 2);

      // R2: k1 and k2 share their table 1 cell, k2 and k3 their table 0 cell
      configure_group(1, 28, 1);
      rebuilds_sample(count);
      lfsr_seeds(count + 1, seeds);
      keys.delete();
      key = sw.key_search(1, vrf_pool[0], seeds, -1, -1, -1, -1, 1);
      sw.cells_with(key, seeds, cells);
      keys.push_back(key);
      key = sw.key_search(1, vrf_pool[0], seeds, cells[0] / 128, -1, cells[1] % 128, -1, 1000000);
      sw.cells_with(key, seeds, other);
      keys.push_back(key);
      key = sw.key_search(1, vrf_pool[0], seeds, cells[0] / 128, other[0] % 128, -1, -1, 1000000);
      keys.push_back(key);
      if ('1 inside {keys}) begin
        fail("no keys found for the reverse replay case");
      end else begin
        directed_rebuild("reverse replay of three keys", 1, keys, 1);
      end

      // R3: two keys on neighbouring table 0 words peel one after the other into one table 1 cell
      configure_group(3, 30, 1);
      rebuilds_sample(count);
      lfsr_seeds(count + 1, seeds);
      keys.delete();
      key = sw.key_search(3, vrf_pool[0], seeds, -1, -1, -1, -1, 1);
      sw.cells_with(key, seeds, cells);
      keys.push_back(key);
      key = sw.key_search(3, vrf_pool[0], seeds, cells[0] / 128, (cells[0] + 1) % 128, cells[1] % 128, -1, 2000000);
      keys.push_back(key);
      if ('1 inside {keys}) begin
        fail("no keys found for consecutive peels on one partner cell");
      end else begin
        directed_rebuild("consecutive peels on one partner cell", 3, keys, 1);
      end

      // Two peel rounds: a and c share their table 1 and table 2 cells, b and e
      // their table 1 cell. Only b and e peel in the first round, in table 2,
      // which frees the table 0 cells of a and c for the second round. The slots
      // of b and e give their table 2 cells a value with bit 1 set.
      configure_group(8, 23, 1);
      rebuilds_sample(count);
      lfsr_seeds(count + 1, seeds);
      begin
        logic [35:0] found [4];
        int          cells_a [3];
        int          cells_b [3];
        int          cells_c [3];
        int          cells_e [3];
        bit          placed;
        placed = 1'b0;
        for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
          found[0] = sw.key_search(8, vrf_pool[0], seeds, -1, -1, -1, -1, 1);
          sw.cells_with(found[0], seeds, cells_a);
          lane     = cells_a[0] / 128;
          found[1] = sw.key_search(8, vrf_pool[0], seeds, lane, -1, cells_a[1] % 128, cells_a[2] % 128, 2000000);
          found[2] = sw.key_search(8, vrf_pool[0], seeds, lane, cells_a[0] % 128, -1, -1, 100000);
          if (found[0] === '1 || found[1] === '1 || found[2] === '1) begin
            continue;
          end
          sw.cells_with(found[1], seeds, cells_c);
          sw.cells_with(found[2], seeds, cells_b);
          found[3] = sw.key_search(8, vrf_pool[0], seeds, lane, cells_c[0] % 128, cells_b[1] % 128, -1, 2000000);
          if (found[3] === '1) begin
            continue;
          end
          sw.cells_with(found[3], seeds, cells_e);
          placed = cells_c[0] != cells_a[0] && cells_b[1] != cells_a[1] && cells_b[2] != cells_a[2]
                   && cells_e[2] != cells_a[2] && cells_e[2] != cells_b[2];
        end
        if (!placed) begin
          fail("no keys found for a peel of two rounds");
        end else begin
          int slot;
          keys = '{found[0], found[1], found[2], found[3]};
          directed_slots.delete();
          while (directed_slots.size() < 4) begin
            slot = 4 * $urandom_range(0, 255) + $urandom_range(0, 1);
            if (directed_slots.size() >= 2) begin
              slot = slot + 2;
            end
            if (!(slot inside {directed_slots})) begin
              directed_slots.push_back(slot);
            end
          end
          directed_rebuild("peel of two rounds", 8, keys, 1);
          for (int index = 0; index < 8; index++) begin
            route_add_random(8, status);
          end
          lookup_all_routes();
        end
      end
    endtask

    task test_rebuild();
      int          status;
      int          result;
      int          group;
      int          inserts;
      logic [3:0]  vrf;
      logic [31:0] address;
      int          length;

      vrf_pool = '{4'd1, 4'd2, 4'd6};
      power_on_reset();
      configure_group(4, 16, 2);
      configure_group(9, 8, 4);
      configure_group(2, 24, 3);
      group = 4;

      lookups_set(LK_RANDOM, 40, 40);
      for (int count = 0; count < 20; count++) begin
        route_add_random(9, status);
        route_add_random(2, status);
      end
      directed_rebuilds();

      // load until inserts start rebuilds
      inserts = 0;
      while (rebuild_inserts < 3 && inserts < 700) begin
        bit force_rebuild;
        force_rebuild = inserts % 12 == 11 && sw.seeds_known[group];
        if (route_find(group, force_rebuild, vrf, address, length)) begin
          route_add(vrf, address, length, random_nexthop(), status);
        end
        inserts++;
      end
      note($sformatf("group %0d holds %0d entries after %0d inserts, %0d of which rebuilt", group, sw.entry_count[group],
                     inserts, rebuild_inserts));
      if (rebuild_inserts == 0) begin
        fail("no insert started a rebuild");
      end
      lookup_all_routes();

      // forced rebuilds with every key of the group looked up throughout
      lk_round_robin = 90;
      focus_on(group);
      forced_rebuild(group, PROBE_CTRL);
      lookup_all_routes();
      forced_rebuild(group, PROBE_CTRL);
      focus_routes.delete();
      lookup_all_routes();

      // deletes, then a rebuild of the thinner group
      for (int count = 0; count < 60; count++) begin
        route_delete_random(status);
      end
      forced_rebuild(group, PROBE_SEED);
      lookup_all_routes();

      // rebuilds of an empty group and of a group with one entry
      configure_group(7, 32, 1);
      forced_rebuild(7, PROBE_SEED);
      route_add(vrf_pool[0], $urandom(), 32, 16'h0777, status);
      forced_rebuild(7, PROBE_NONE);
      lookup_all_routes();

      lk_mode = LK_OFF;
      fence();
      command_done(result);
      lookup_all_routes();
      basic_counters_check();
    endtask

    // ========================================================================
    // Configuration writes against commands and lookups
    // ========================================================================
    // tracing of lookups and idle slots
    function void trace_set(bit on);
      trace_on = on;
      if (on) begin
        trace_results.delete();
        trace_idle.delete();
      end
    endfunction

    // One INSERT into a disabled empty group, raced by a write of its base or
    // of seed 0 that starts on the bus offset cycles after the INSERT is
    // queued. A write that starts after the INSERT's last beat must wait for
    // it and is then refused. An earlier one may land on either side, and the
    // model follows the design's choice.
    task race_trial(input int kind, input int group, input logic [35:0] masked, input int run,
                    input logic [15:0] nexthop, input int offset, input int other_base, output bit taken,
                    output bit late);
      logic [11:0] address;
      logic [31:0] earlier;
      logic [31:0] written;
      logic [31:0] readback;
      logic [31:0] mask;
      logic [31:0] unused;
      bit          slverr;
      bit          aborted;
      int          waits;
      int          result;
      int          base;
      int          saved [3];
      longint      start;
      bit [41:0]   route;
      bit [41:0]   keys [$];
      entry_t      entry;
      string       what;

      base = sw.base[group];
      if (kind == RACE_BASE) begin
        address = group_reg(group, GROUP_CTRL);
        mask    = 32'h0000_3FFF;
        earlier = ctrl_value(base, 1, 1'b0);
        written = ctrl_value(other_base, 1, 1'b0);
        what    = $sformatf("base write at offset %0d", offset);
      end else begin
        address = group_reg(group, GROUP_SEED);
        mask    = 32'hFFFF_FFFF;
        earlier = sw.seed[group][0][31:0];
        written = earlier ^ ($urandom() | 32'h1);
        what    = $sformatf("seed write at offset %0d", offset);
      end
      entry        = '0;
      entry.masked = masked;
      entry.slot   = 10'(sw.slot_take(group, -1));
      entry.bitmap = 8'h01;
      entry.leaf   = 13'(sw.runs[run].base);
      entry.run    = run;

      // INSERT and write under lookups in 63 of 64 cycles, from one phase of the idle slots
      saved = '{lk_mode, lk_density, lk_round_robin};
      lookups_set(LK_PATTERN, lk_density, lk_round_robin);
      cycles(64 - int'(cycle % 64));
      fork
        begin
          cycles(RACE_LEAD);
          command_push(beat_entry(OP_INSERT, group, int'(entry.slot), masked), beat_pointer(entry.bitmap, entry.leaf),
                       2, WINDOW_NONE);
        end
        begin
          cycles(RACE_LEAD + offset);
          apb_transfer(1'b1, address, written, unused, slverr, waits, aborted);
          start = apb_start_cycle;
        end
      join
      command_done(result);
      lookups_set(saved[0], saved[1], saved[2]);
      if (result == RESULT_DONE) begin
        inserts_done++;
      end else begin
        fail($sformatf("%s: INSERT of %09h into group %0d: last_result %0d", what, masked, group, result));
      end
      if (aborted) begin
        fail($sformatf("%s: APB write of %03h aborted", what, address));
      end
      taken = !slverr && !aborted;
      late  = start > last_beat_cycle;
      if (taken && late) begin
        fail($sformatf("%s: write of %08h to %03h started %0d cycles after the INSERT's last beat and was not refused",
                       what, written, address, start - last_beat_cycle));
      end
      reg_read(address, readback);
      if (taken && (readback & mask) !== written) begin
        fail($sformatf("%s: %03h reads %08h after a write of %08h that was taken", what, address, readback, written));
      end
      if (!taken && (readback & mask) !== earlier) begin
        fail($sformatf("%s: %03h reads %08h after a write of %08h refused with apb_slverr, was %08h", what, address,
                       readback, written, earlier));
      end
      reg_expect(group_reg(group, GROUP_ENTRIES), 1, {what, ": GROUP_ENTRIES"});

      // the model follows the order that the design chose
      if (taken && kind == RACE_BASE) begin
        sw.base[group] = other_base;
      end
      if (taken && kind == RACE_SEED) begin
        sw.seed[group][0][31:0] = written;
      end
      sw.entry_store(group, entry);
      sw.degrees_recount(group);
      route = route_key(masked[35:32], masked[31:0], sw.base[group]);
      sw.route_set(route, nexthop);
      keys.push_back(route);

      // every lookup of the key hits with the final base and seeds
      sw.enabled[group] = 1'b1;
      group_switch(group, 1'b1, keys);
      for (int count = 0; count < 4; count++) begin
        lk_queue.push_back({masked[35:32], masked[31:0] | ($urandom() & ~prefix_mask(sw.base[group]))});
      end
      lookups_drain();
      group_switch(group, 1'b0, keys);
      sw.enabled[group] = 1'b0;

      // back to an empty group with the first base and seeds
      command_expect(beat_entry(OP_DELETE, group, int'(entry.slot), masked), '0, 1, RESULT_DONE, {what, ": DELETE"});
      sw.entry_remove(group, masked);
      sw.route_remove(route);
      if (taken) begin
        reg_write(address, earlier);
        sw.base[group]          = base;
        sw.seed[group][0][31:0] = earlier;
      end
      sw.degrees_recount(group);
    endtask

    // writes of one kind at every offset of the sweep, each trial with a new key
    task race_series(input int kind, input int group, input int base, input int other_base);
      logic [35:0] seeds [3];
      logic [15:0] nexthop;
      plan_t       plan;
      bit          fresh;
      bit          taken;
      bit          late;
      int          run;
      int          result;
      int          count;
      int          lowest;
      int          late_count;
      string       taken_at;

      // disabled and empty, with known seeds
      for (int table_index = 0; table_index < 3; table_index++) begin
        seeds[table_index] = {4'($urandom()), 32'($urandom())};
      end
      seeds_write(group, seeds);
      reg_write(group_reg(group, GROUP_CTRL), ctrl_value(base, 1, 1'b0));
      for (int table_index = 0; table_index < 3; table_index++) begin
        sw.seed[group][table_index]       = seeds[table_index];
        seed_readback[group][table_index] = seeds[table_index];
      end
      sw.base[group]        = base;
      sw.stride[group]      = 1;
      sw.enabled[group]     = 1'b0;
      sw.seeds_known[group] = 1'b1;
      sw.degrees_recount(group);

      // one leaf shared by every trial
      nexthop       = 16'h5A00 + 16'(group);
      plan          = '0;
      plan.bitmap   = 8'h01;
      plan.count    = 1;
      plan.words[0] = leaf_word(0, nexthop);
      run           = sw.run_take(plan, fresh);
      if (run == 0) begin
        fail("bench: no leaf left for the configuration races");
        return;
      end
      if (fresh) begin
        leaf_write(sw.runs[run].base, plan.words[0]);
        command_done(result);
      end

      // keys legal at both bases
      lowest     = base < other_base ? base : other_base;
      late_count = 0;
      taken_at   = "";
      foreach (RACE_OFFSETS[index]) begin
        logic [35:0] masked;
        masked = {random_vrf(), 32'($urandom()) & prefix_mask(lowest)};
        race_trial(kind, group, masked, run, nexthop, RACE_OFFSETS[index], other_base, taken, late);
        late_count += int'(late);
        if (taken) begin
          taken_at = {taken_at, $sformatf(" %0d", RACE_OFFSETS[index])};
        end
      end
      sw.run_release(run);
      rebuilds_sample(count);
      if (count != rebuilds_known) begin
        fail($sformatf("configuration races in group %0d: REBUILDS moved by %0d", group, count - rebuilds_known));
        rebuilds_known = count;
      end
      reg_expect(group_reg(group, GROUP_ENTRIES), 0, "GROUP_ENTRIES after the configuration races");
      note($sformatf("R10: %s writes to group %0d at %0d offsets of an INSERT, %0d after its last beat, taken at%s",
                     kind == RACE_BASE ? "base" : "seed", group, $size(RACE_OFFSETS), late_count,
                     taken_at == "" ? " none" : taken_at));
    endtask

    // Judges the traced results against one write that started on the bus in
    // cycle start and completed in cycle done. A lookup issued before the first
    // idle slot after start sees the state before the write, one issued after
    // done the state after it, and in between the results change once, across
    // an idle slot.
    function void trace_judge(string what, longint start, longint done, output longint first_idle,
                              output longint last_old, output longint first_new);
      int wrong;
      int old_count;
      int new_count;
      bit between;
      first_idle = -1;
      last_old   = -1;
      first_new  = -1;
      wrong      = 0;
      old_count  = 0;
      new_count  = 0;
      foreach (trace_idle[index]) begin
        if (trace_idle[index] > start) begin
          first_idle = trace_idle[index];
          break;
        end
      end
      if (first_idle < 0) begin
        fail($sformatf("bench: %s: no idle slot traced after the write started", what));
        return;
      end
      foreach (trace_results[index]) begin
        trace_t traced;
        bit     old_seen;
        bit     new_seen;
        string  expected;
        traced   = trace_results[index];
        old_seen = traced.seen === traced.earlier;
        new_seen = traced.seen === traced.later;
        if (traced.earlier == traced.later) begin
          if (new_seen) begin
            continue;
          end
          old_seen = 1'b0;
          expected = result_text(traced.later);
        end else if (traced.issued < first_idle) begin
          new_seen = 1'b0;
          expected = $sformatf("%s, as it comes before the first idle slot after the write started (cycle %0d)",
                               result_text(traced.earlier), first_idle);
        end else if (traced.issued > done) begin
          old_seen = 1'b0;
          expected = $sformatf("%s, as it comes after the write completed (cycle %0d)", result_text(traced.later),
                               done);
        end else if (first_new >= 0) begin
          old_seen = 1'b0;
          expected = $sformatf("%s, as the lookup of cycle %0d saw it", result_text(traced.later), first_new);
        end else begin
          expected = $sformatf("%s or %s", result_text(traced.earlier), result_text(traced.later));
        end
        if (old_seen) begin
          last_old = traced.issued;
          old_count++;
        end else if (new_seen) begin
          if (first_new < 0) begin
            first_new = traced.issued;
          end
          new_count++;
        end else begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("%s: lookup issued in cycle %0d: %s, expected %s", what, traced.issued,
                           result_text(traced.seen), expected));
          end
        end
      end
      if (wrong > 4) begin
        fail($sformatf("%s: %0d lookups wrong in all", what, wrong));
      end
      if (old_count == 0 || new_count == 0) begin
        fail($sformatf("%s: %0d lookups saw the state before the write and %0d the state after it", what, old_count,
                       new_count));
        return;
      end
      between = 1'b0;
      foreach (trace_idle[index]) begin
        if (trace_idle[index] > last_old && trace_idle[index] < first_new) begin
          between = 1'b1;
        end
      end
      if (!between) begin
        fail($sformatf("%s: the result changed between the lookups of cycles %0d and %0d, with no idle slot between",
                       what, last_old, first_new));
      end
    endfunction

    // GROUP_CTRL written under lookups of one route in 63 of 64 cycles
    task switch_under_lookups(input int group, input bit enable, input bit [41:0] route);
      logic [31:0] unused;
      bit          slverr;
      bit          aborted;
      int          waits;
      int          length;
      longint      start;
      longint      done;
      longint      first_idle;
      longint      last_old;
      longint      first_new;
      int          saved [3];
      string       what;

      what   = $sformatf("disable of group %0d under lookups", group);
      length = int'(route[41:36]);
      if (enable) begin
        what = $sformatf("enable of group %0d under lookups", group);
      end
      if (sb.window != WINDOW_NONE) begin
        fail("bench: group switched inside an open window");
      end
      lk_queue.delete();
      for (int count = 0; count < 640; count++) begin
        lk_queue.push_back({route[35:32], (route[31:0] & prefix_mask(length)) | ($urandom() & ~prefix_mask(length))});
      end
      sb.set(route[35:32], route[31:0], length, enable, sw.routes[route]);
      sb.window = WINDOW_CONFIG;
      trace_set(1'b1);
      saved = '{lk_mode, lk_density, lk_round_robin};
      lookups_set(LK_PATTERN, lk_density, lk_round_robin);
      cycles(96 + $urandom_range(0, 63));
      apb_transfer(1'b1, group_reg(group, GROUP_CTRL), ctrl_value(sw.base[group], sw.stride[group], enable), unused,
                   slverr, waits, aborted);
      start = apb_start_cycle;
      done  = apb_done_cycle;
      cycles(96);
      trace_set(1'b0);
      lookups_set(saved[0], saved[1], saved[2]);
      lk_queue.delete();
      cycles(LATENCY + 3);
      sb.settle();
      sw.enabled[group] = enable;
      if (slverr || aborted) begin
        fail($sformatf("%s: slverr %0d aborted %0d", what, slverr, aborted));
      end
      trace_judge(what, start, done, first_idle, last_old, first_new);
      note($sformatf("R10: %s: write from cycle %0d to %0d, first idle slot %0d, last old result %0d, first new %0d",
                     what, start, done, first_idle, last_old, first_new));
    endtask

    // ========================================================================
    // Test: design-review cases R4, R5, R8, R10 and R11
    // ========================================================================
    task test_review();
      int          status;
      int          result;
      int          group_word;
      int          group_index;
      int          group_config;
      logic [31:0] value;

      vrf_pool = '{4'd0, 4'd4};
      power_on_reset();
      group_word   = 3;
      group_index  = 8;
      group_config = 10;
      configure_group(group_word, 24, 1);
      configure_group(group_index, 16, 1);
      configure_group(group_config, 8, 2);
      configure_group(0, 0, 4);
      lookups_set(LK_RANDOM, 40, 30);
      for (int count = 0; count < 12; count++) begin
        route_add_random(0, status);
        route_add_random(group_config, status);
      end

      // R4: both halves of filter words written and deleted in turn
      begin
        logic [31:0] first  [24];
        logic [31:0] second [24];
        int          slots  [24];
        for (int word = 0; word < 24; word++) begin
          slots[word]  = (word % 2) * 512 + 2 * $urandom_range(0, 255);
          first[word]  = $urandom();
          second[word] = $urandom();
          while (sw.slot_used[group_word][slots[word]] || sw.slot_used[group_word][slots[word] + 1]) begin
            slots[word] = (slots[word] + 2) % SLOTS;
          end
          route_add(4'd0, first[word], 24, random_nexthop(), status, slots[word]);
          route_add(4'd4, second[word], 24, random_nexthop(), status, slots[word] + 1);
        end
        lookup_all_routes();
        for (int word = 0; word < 24; word++) begin
          route_delete(4'd0, first[word], 24, status);
          lk_queue.push_back({4'd4, second[word]});
          lk_queue.push_back({4'd0, first[word]});
          route_add(4'd0, first[word], 24, random_nexthop(), status, slots[word]);
          route_add(4'd4, second[word], 24, random_nexthop(), status);
          route_delete(4'd4, second[word], 24, status);
          lk_queue.push_back({4'd4, second[word]});
          lk_queue.push_back({4'd0, first[word]});
          route_add(4'd4, second[word], 24, random_nexthop(), status, slots[word] + 1);
          route_add(4'd0, first[word], 24, random_nexthop(), status);
        end
        lookup_all_routes();
        reg_expect(group_reg(group_word, GROUP_ENTRIES), sw.entry_count[group_word], "GROUP_ENTRIES after R4");
        note("R4: both halves of 24 filter words written, deleted and looked up in turn");
      end

      // R5: deletes of absent and deleted keys, rejected entry writes
      begin
        bit [39:0]   id;
        entry_t      entry;
        logic [35:0] key;
        int          free_slot;
        int          rejects;
        for (int count = 0; count < 8; count++) begin
          key       = sw.masked_of(group_word, {4'd0, 32'($urandom())});
          free_slot = $urandom_range(0, SLOTS - 1);
          while (sw.slot_used[group_word][free_slot]) begin
            free_slot = (free_slot + 1) % SLOTS;
          end
          command_expect(beat_entry(OP_DELETE, group_word, free_slot, key), '0, 1, RESULT_NO_MATCH,
                         "DELETE of an empty slot");
          id    = sw.entry_list[$urandom_range(0, sw.entry_list.size() - 1)];
          while (int'(id[39:36]) != group_word) begin
            id = sw.entry_list[$urandom_range(0, sw.entry_list.size() - 1)];
          end
          entry = sw.entries[id];
          command_expect(beat_entry(OP_DELETE, group_word, int'(entry.slot), key), '0, 1, RESULT_NO_MATCH,
                         "DELETE of another key");
          command_expect(beat_entry(OP_ENTRY, group_word, free_slot, key), beat_pointer(8'h01, 13'd5), 2, RESULT_REJECTED,
                         "ENTRY of an empty slot");
          rejects_expected++;
          command_expect(beat_entry(OP_ENTRY, group_word, int'(entry.slot), key), beat_pointer(8'h01, 13'd5), 2,
                         RESULT_REJECTED, "ENTRY with another key");
          rejects_expected++;
          command_expect(beat_entry(OP_INSERT, group_word, int'(entry.slot), key), beat_pointer(8'h01, 13'd5), 2,
                         RESULT_REJECTED, "INSERT into a used slot");
          rejects_expected++;
          command_expect(beat_entry(OP_INSERT, group_word, free_slot, key), beat_pointer(8'h00, 13'd5), 2, RESULT_REJECTED,
                         "INSERT with a zero bitmap");
          rejects_expected++;
          command_expect(beat_entry(OP_ENTRY, group_word, int'(entry.slot), sw.stored_key(group_word, entry)),
                         beat_pointer(8'h00, entry.leaf), 2, RESULT_REJECTED, "ENTRY with a zero bitmap");
          rejects_expected++;
  end

        // a delete repeated after it took effect
        for (int count = 0; count < 8; count++) begin
          id = sw.entry_list[$urandom_range(0, sw.entry_list.size() - 1)];
          while (int'(id[39:36]) != group_word) begin
            id = sw.entry_list[$urandom_range(0, sw.entry_list.size() - 1)];
          end
          entry = sw.entries[id];
          route_delete(entry.masked[35:32], entry.masked[31:0], 24, status);
          command_expect(beat_entry(OP_DELETE, group_word, int'(entry.slot), entry.masked), '0, 1, RESULT_NO_MATCH,
                         "DELETE repeated");
        end
        reg_read(REG_REJECTS, value);
        rejects = int'(value);
        if (rejects != rejects_expected) begin
          note($sformatf("REJECTS counts %0d deletes without a match", rejects - rejects_expected));
          rejects_expected = rejects;
        end
        for (int count = 0; count < 40; count++) begin
          route_add_random(group_word, status);
        end
        lookup_all_routes();
        note("R5: deletes of absent and deleted keys and rejected writes, then 40 inserts");
      end

      // R8: back-to-back commands on one index word and on one filter word
      begin
        logic [31:0] addresses [$];
        logic [35:0] masked;
        int          cells [3];
        int          target;
        int          word_slot;
        // next hops whose leaves already exist, so no leaf write separates the commands
        route_add(4'd0, 32'h0A0A_0000, 16, 16'h0101, status);
        route_add(4'd0, 32'h0A0B_0000, 16, 16'h0202, status);
        masked = sw.masked_of(group_index, {4'd0, 32'h0A0A_0000});
        sw.cells_of(group_index, masked, cells);
        target = cells[0] % 128;
        while (addresses.size() < 4) begin
          logic [31:0] candidate;
          int          other [3];
          candidate = {$urandom_range(0, 65535), 16'h0000};
          masked    = sw.masked_of(group_index, {4'd0, candidate});
          sw.cells_of(group_index, masked, other);
          if (other[0] % 128 == target && !sw.entries.exists(sw.entry_id(group_index, masked))
              && !sw.needs_rebuild(group_index, masked)) begin
            addresses.push_back(candidate);
          end
        end
        word_slot = 2 * $urandom_range(0, 511);
        while (sw.slot_used[group_index][word_slot] || sw.slot_used[group_index][word_slot + 1]) begin
          word_slot = (word_slot + 2) % SLOTS;
        end
        upd_gap_max = 0;
        burst_begin();
        route_add(4'd0, addresses[0], 16, 16'h0101, status, word_slot);
        route_add(4'd0, addresses[1], 16, 16'h0202, status, word_slot + 1);
        route_delete(4'd0, addresses[0], 16, status);
        route_add(4'd0, addresses[2], 16, 16'h0101, status, word_slot);
        route_add(4'd0, addresses[1], 16, 16'h0101, status);
        route_add(4'd0, addresses[3], 16, 16'h0202, status);
        route_delete(4'd0, addresses[2], 16, status);
        route_add(4'd0, addresses[0], 16, 16'h0202, status);
        burst_end();
        upd_gap_max = 3;
        lookup_all_routes();
        reg_expect(group_reg(group_index, GROUP_ENTRIES), sw.entry_count[group_index], "GROUP_ENTRIES after R8");
        note($sformatf("R8: back-to-back commands on index word %02h of table 0 and filter word %03h", target,
                       word_slot / 2));
      end

      // R10: configuration writes to a live group
      begin
        logic [35:0] seeds [3];
        logic [35:0] readback [3];
        bit [41:0]   keys [$];
        int          group;
        group = group_config;
        reg_write_refused(group_reg(group, GROUP_CTRL), ctrl_value(sw.base[group] + 1, sw.stride[group], 1'b1));
        reg_write_refused(group_reg(group, GROUP_CTRL), ctrl_value(sw.base[group], sw.stride[group] + 1, 1'b1));
        for (int index = 0; index < 6; index++) begin
          reg_write_refused(group_reg(group, GROUP_SEED + 12'(4 * index)), $urandom());
        end
        reg_expect(group_reg(group, GROUP_CTRL), ctrl_value(sw.base[group], sw.stride[group], 1'b1),
                   "GROUP_CTRL after refusals");
        seeds_read(group, readback);
        for (int table_index = 0; table_index < 3; table_index++) begin
          if (readback[table_index] !== sw.seed[group][table_index]) begin
            fail("a refused seed write changed the seed");
          end
        end
        lookup_all_routes();

        // disabled but not empty
        foreach (sw.route_list[index]) begin
          if (sw.group_of(int'(sw.route_list[index][41:36])) == group) begin
            keys.push_back(sw.route_list[index]);
          end
        end
        group_switch(group, 1'b0, keys);
        sw.enabled[group] = 1'b0;
        reg_write_refused(group_reg(group, GROUP_SEED), $urandom());
        reg_write_refused(group_reg(group, GROUP_CTRL), ctrl_value(sw.base[group] + 1, sw.stride[group], 1'b0));
        lookup_all_routes();
        sw.enabled[group] = 1'b1;
        group_switch(group, 1'b1, keys);
        lookup_all_routes();

        // disabled and empty: the same writes are taken
        for (int table_index = 0; table_index < 3; table_index++) begin
          seeds[table_index] = {4'($urandom()), 32'($urandom())};
        end
        reg_write(group_reg(5, GROUP_CTRL), ctrl_value(12, 2, 1'b0));
        seeds_write(5, seeds);
        reg_write(group_reg(5, GROUP_CTRL), ctrl_value(13, 3, 1'b0));
        reg_expect(group_reg(5, GROUP_CTRL), ctrl_value(13, 3, 1'b0), "GROUP_CTRL of a disabled empty group");
        reg_write_refused(group_reg(5, GROUP_CTRL), ctrl_value(31, 4, 1'b0));
        reg_write_refused(group_reg(5, GROUP_CTRL), ctrl_value(32, 2, 1'b0));
        reg_expect(group_reg(5, GROUP_CTRL), ctrl_value(13, 3, 1'b0), "GROUP_CTRL after lengths above 32");
        note("R10: configuration writes to enabled and to non-empty groups refused");
        seeds_read(5, readback);
        for (int table_index = 0; table_index < 3; table_index++) begin
          if (readback[table_index] !== seeds[table_index]) begin
            fail("a seed write to a disabled empty group was lost");
          end
        end
      end

      // R10: a group disabled and enabled again under lookups of its route
      begin
        logic [3:0]  vrf;
        logic [31:0] address;
        bit [41:0]   route;
        configure_group(9, 28, 2);
        vrf     = random_vrf();
        address = $urandom() & prefix_mask(29);
        route_add(vrf, address, 29, 16'h1234, status);
        if (status != 0) begin
          fail("bench: the route for the switch under lookups was not installed");
        end
        route = route_key(vrf, address, 29);
        switch_under_lookups(9, 1'b0, route);
        switch_under_lookups(9, 1'b1, route);
        route_delete(vrf, address, 29, status);
        lookup_all_routes();
      end

      // R10: base and seed writes raced with an INSERT into the same group
      race_series(RACE_BASE, 6, 20, 18);
      race_series(RACE_SEED, 7, 22, 22);

      // R11: one forced reseed of a loaded group
      begin
        logic [35:0] earlier [3];
        logic [35:0] after [3];
        seeds_read(group_word, earlier);
        lk_round_robin = 90;
        forced_rebuild(group_word, PROBE_CTRL);
        seeds_read(group_word, after);
        note($sformatf("seed 0 of group %0d: %09h before the rebuild, %09h after", group_word, earlier[0], after[0]));
        lk_round_robin = 30;
        lookup_all_routes();
      end

      lk_mode = LK_OFF;
      fence();
      command_done(result);
      lookup_all_routes();
      basic_counters_check();
    endtask

    // ========================================================================
    // Test: error injection into each memory class
    // ========================================================================
    task ecc_counts_expect(input int class_index, input int corrected_before, input int uncorrectable_before,
                                     input int corrected_low, input int corrected_high, input int uncorrectable_low,
                                     input int uncorrectable_high, input logic [6:0] syndrome, input bit check_address,
                                     input logic [31:0] address_a, input logic [31:0] address_b,
                                     input logic [31:0] address_c, input string what);
      int          corrected;
      int          uncorrectable;
      logic [31:0] address;
      logic [31:0] logged;
      int          delta_corrected;
      int          delta_uncorrectable;
      ecc_read(class_index, corrected, uncorrectable, address, logged);
      delta_corrected     = corrected - corrected_before;
      delta_uncorrectable = uncorrectable - uncorrectable_before;
      note($sformatf("%s: corrected +%0d, uncorrectable +%0d, address %03h, syndrome %02h", what, delta_corrected,
                     delta_uncorrectable, address, logged));
      if (delta_corrected < corrected_low || delta_corrected > corrected_high) begin
        fail($sformatf("%s: corrected count moved by %0d, expected %0d to %0d", what, delta_corrected, corrected_low,
                       corrected_high));
      end
      if (delta_uncorrectable < uncorrectable_low || delta_uncorrectable > uncorrectable_high) begin
        fail($sformatf("%s: uncorrectable count moved by %0d, expected %0d to %0d", what, delta_uncorrectable,
                       uncorrectable_low, uncorrectable_high));
      end
      if (logged[6:0] !== syndrome || logged[31:7] !== '0) begin
        fail($sformatf("%s: syndrome %02h, expected %02h", what, logged, syndrome));
      end
      if (check_address && address !== address_a && address !== address_b && address !== address_c) begin
        fail($sformatf("%s: error address %03h, expected %03h, %03h or %03h", what, address, address_a, address_b,
                       address_c));
      end
    endtask

    function logic [31:0] index_error_address(int group, int table_index, int word);
      logic [1:0] partition;
      logic [1:0] local_group;
      partition   = 2'(group / 3);
      local_group = 2'(group % 3);
      return {20'd0, partition, local_group, 2'(table_index), 8'(word)};
    endfunction

    function logic [31:0] filter_error_address(int group, int slot);
      logic [1:0] partition;
      logic [1:0] local_group;
      partition   = 2'(group / 3);
      local_group = 2'(group % 3);
      return {20'd0, partition, local_group, 1'b0, 1'(slot >> 9), 8'(slot >> 1)};
    endfunction

    // index, double error: flagged, and a command reading it rebuilds the group
    task index_double_error(int group);
      int          status;
      int          result;
      int          corrected;
      int          uncorrectable;
      logic [31:0] address;
      logic [31:0] syndrome;
      logic [3:0]  vrf;
      logic [31:0] prefix;
      int          length;
      logic [35:0] key;
      logic [35:0] masked;
      int          cells [3];
      int          count;
      int          earlier;
      entry_t      entry;
      logic [31:0] addresses [3];
      localparam int LOOKS = 20;

      lk_mode = LK_OFF;
      void'(route_find(group, 1'b0, vrf, prefix, length));
      masked = sw.masked_of(group, {vrf, prefix});
      sw.cells_of(group, masked, cells);
      for (int table_index = 0; table_index < 3; table_index++) begin
        addresses[table_index]          = index_error_address(group, table_index, cells[table_index] % 128);
        error_index_word[table_index]   = cells[table_index] % 128;
      end
      error_index_group  = group;
      index_cells_note(group, masked);
      ecc_read(CLASS_INDEX, corrected, uncorrectable, address, syndrome);
      ecc_arm(CLASS_INDEX, 1'b1);
      error_index_active = 1'b1;
      route_add(vrf, prefix, length, 16'h2222, status);
      ecc_disarmed("index double");
      key = {vrf, prefix};
      error_keys.push_back(key);
      lookup_key_times(key, LOOKS);
      ecc_counts_expect(CLASS_INDEX, corrected, uncorrectable, 0, 0, LOOKS, 3 * LOOKS, SYNDROME_DOUBLE, 1'b1, addresses[0],
                        addresses[1], addresses[2], "index double error");
      irq_expect(IRQ_ECC, 1'b1, "index double error");
      error_keys.delete();
      lk_mode = LK_RANDOM;
      lookup_all_routes();

      // a delete of the key meets the word: aborted, and the group is rebuilt
      entry = sw.entries[sw.entry_id(group, masked)];
      rebuilds_sample(earlier);
      ecc_read(CLASS_INDEX, corrected, uncorrectable, address, syndrome);
      reg_write(REG_IRQ_STATUS, 32'h1);
      command_push(beat_entry(OP_DELETE, group, int'(entry.slot), sw.stored_key(group, entry)), '0, 1, WINDOW_NONE);
      command_done(result);
      if (result != 1) begin
        fail($sformatf("delete meeting an uncorrectable index word: last_result %0d, expected 1", result));
      end
      rejects_expected++;
      rebuilds_sample(count);
      rebuilds_known = count;
      if (count == earlier) begin
        fail("an uncorrectable index word met by a delete started no rebuild");
      end
      irq_expect(IRQ_ECC, 1'b1, "delete meeting an uncorrectable index word");
      reg_read(ecc_reg(CLASS_INDEX, ECC_UNCORR), address);
      if (int'(address) <= uncorrectable) begin
        fail("the delete's uncorrectable index read was not counted");
      end
      seeds_refresh(group, 1'b0);
      error_index_active = 1'b0;
      lookup_all_routes();
      route_delete(vrf, prefix, length, status);
      lookup_all_routes();
    endtask

    task test_ecc();
      int          status;
      int          result;
      int          group;
      int          corrected;
      int          uncorrectable;
      logic [31:0] address;
      logic [31:0] syndrome;
      logic [3:0]  vrf;
      logic [31:0] prefix;
      int          length;
      logic [35:0] key;
      logic [35:0] masked;
      int          cells [3];
      int          count;
      int          earlier;
      entry_t      entry;
      logic [31:0] addresses [3];
      int          index_uncorrectable;
      localparam int LOOKS = 20;

      vrf_pool = '{4'd2, 4'd3};
      power_on_reset();
      group = 7;
      configure_group(group, 20, 1);
      configure_group(1, 12, 3);
      lookups_set(LK_RANDOM, 40, 20);
      for (int index = 0; index < 50; index++) begin
        route_add_random(group, status);
        route_add_random(1, status);
      end
      lookup_all_routes();
      reg_write(REG_IRQ_ENABLE, 32'h1);
      irq_expect(IRQ_ECC, 1'b0, "before any injection");

      // index, single error: corrected on every read
      lk_mode = LK_OFF;
      void'(route_find(group, 1'b0, vrf, prefix, length));
      masked = sw.masked_of(group, {vrf, prefix});
      sw.cells_of(group, masked, cells);
      for (int table_index = 0; table_index < 3; table_index++) begin
        addresses[table_index] = index_error_address(group, table_index, cells[table_index] % 128);
      end
      index_cells_note(group, masked);
      ecc_read(CLASS_INDEX, corrected, uncorrectable, address, syndrome);
      ecc_arm(CLASS_INDEX, 1'b0);
      route_add(vrf, prefix, length, 16'h1111, status);
      ecc_disarmed("index single");
      key = {vrf, prefix};
      lookup_key_times(key, LOOKS);
      ecc_counts_expect(CLASS_INDEX, corrected, uncorrectable, LOOKS, 3 * LOOKS, 0, 0, SYNDROME_SINGLE, 1'b1, addresses[0],
                        addresses[1], addresses[2], "index single error");
      route_delete(vrf, prefix, length, status);
      lookup_key_times(key, 4);
      ecc_read(CLASS_INDEX, corrected, uncorrectable, address, syndrome);
      lookup_key_times(key, LOOKS);
      ecc_counts_expect(CLASS_INDEX, corrected, uncorrectable, 0, 0, 0, 0, SYNDROME_SINGLE, 1'b0, '0, '0, '0,
                        "index word rewritten by a delete");
      lk_mode = LK_RANDOM;
      lookup_all_routes();

      index_double_error(group);

      // filter, single error: corrected, and kept when the other half is written
      lk_mode = LK_OFF;
      reg_write(REG_IRQ_STATUS, 32'h1);
      void'(route_find(group, 1'b0, vrf, prefix, length));
      masked = sw.masked_of(group, {vrf, prefix});
      ecc_read(CLASS_FILTER, corrected, uncorrectable, address, syndrome);
      ecc_arm(CLASS_FILTER, 1'b0);
      route_add(vrf, prefix, length, 16'h3333, status);
      ecc_disarmed("filter single");
      entry = sw.entries[sw.entry_id(group, masked)];
      key   = {vrf, prefix};
      lookup_key_times(key, LOOKS);
      addresses[0] = filter_error_address(group, int'(entry.slot));
      ecc_counts_expect(CLASS_FILTER, corrected, uncorrectable, LOOKS, LOOKS, 0, 0, SYNDROME_SINGLE, 1'b1, addresses[0],
                        addresses[0], addresses[0], "filter single error");
      begin
        logic [3:0]  other_vrf;
        logic [31:0] other_prefix;
        int          other_length;
        void'(route_find(group, 1'b0, other_vrf, other_prefix, other_length));
        if (!sw.slot_used[group][int'(entry.slot) ^ 1]) begin
          route_add(other_vrf, other_prefix, other_length, 16'h3334, status, int'(entry.slot) ^ 1);
          ecc_read(CLASS_FILTER, corrected, uncorrectable, address, syndrome);
          lookup_key_times(key, LOOKS);
          ecc_counts_expect(CLASS_FILTER, corrected, uncorrectable, LOOKS, LOOKS, 0, 0, SYNDROME_SINGLE, 1'b0, '0, '0, '0,
                            "filter single error after a write to the other half");
          lookup_key_times({other_vrf, other_prefix}, 4);
        end
      end
      route_add(vrf, prefix, length, 16'h3335, status);
      lookup_key_times(key, 4);
      ecc_read(CLASS_FILTER, corrected, uncorrectable, address, syndrome);
      lookup_key_times(key, LOOKS);
      ecc_counts_expect(CLASS_FILTER, corrected, uncorrectable, 0, 0, 0, 0, SYNDROME_SINGLE, 1'b0, '0, '0, '0,
                        "filter entry rewritten");

      // filter, double error: flagged, a delete is aborted, an entry write repairs it
      void'(route_find(group, 1'b0, vrf, prefix, length));
      masked = sw.masked_of(group, {vrf, prefix});
      ecc_read(CLASS_FILTER, corrected, uncorrectable, address, syndrome);
      ecc_arm(CLASS_FILTER, 1'b1);
      error_any = 1'b1;
      route_add(vrf, prefix, length, 16'h4444, status);
      ecc_disarmed("filter double");
      entry = sw.entries[sw.entry_id(group, masked)];
      key   = {vrf, prefix};
      error_keys.push_back(key);
      lookup_key_times(key, LOOKS);
      addresses[0] = filter_error_address(group, int'(entry.slot));
      ecc_counts_expect(CLASS_FILTER, corrected, uncorrectable, 0, 0, LOOKS, LOOKS, SYNDROME_DOUBLE, 1'b1, addresses[0],
                        addresses[0], addresses[0], "filter double error");
      irq_expect(IRQ_ECC, 1'b1, "filter double error");
      reg_write(REG_IRQ_STATUS, 32'h1);
      pclk_cycles(6);
      if (apb_irq !== 1'b0) begin
        fail("apb_irq high after IRQ_STATUS.ecc was cleared");
      end
      ecc_read(CLASS_FILTER, corrected, uncorrectable, address, syndrome);
      command_push(beat_entry(OP_DELETE, group, int'(entry.slot), sw.stored_key(group, entry)), '0, 1, WINDOW_NONE);
      command_done(result);
      irq_expect(IRQ_ECC, 1'b1, "delete meeting an uncorrectable filter entry");
      pclk_cycles(6);
      if (apb_irq !== 1'b1) begin
        fail("apb_irq low with IRQ_STATUS.ecc set and enabled");
      end
      lookup_key_times(key, LOOKS);
      ecc_counts_expect(CLASS_FILTER, corrected, uncorrectable, 0, 0, LOOKS + 1, LOOKS + 1, SYNDROME_DOUBLE, 1'b1,
                        addresses[0], addresses[0], addresses[0], "aborted delete");
      error_keys.delete();

      // a rebuild that gathers the damaged entry is abandoned and keeps the old index and seeds
      begin
        logic [35:0] seeds_before [3];
        logic [35:0] seeds_after [3];
        logic [3:0]  other_vrf;
        logic [31:0] other_prefix;
        int          other_length;
        reg_write(REG_IRQ_STATUS, 32'h7);
        seeds_read(group, seeds_before);
        rebuilds_sample(earlier);
        command_push(beat_simple(OP_REBUILD, group), '0, 1, WINDOW_NONE);
        command_done(result);
        rebuilds_sample(count);
        rebuilds_known = count;
        if (count == earlier) begin
          fail("a rebuild meeting an uncorrectable entry was not counted");
        end
        irq_expect(IRQ_ABANDON, 1'b1, "rebuild meeting an uncorrectable entry");
        abandon_clear = 1'b0;
        seeds_read(group, seeds_after);
        for (int table_index = 0; table_index < 3; table_index++) begin
          if (seeds_after[table_index] !== seeds_before[table_index]) begin
            fail("an abandoned rebuild changed the seeds");
          end
        end
        reg_read(REG_REJECTS, address);
        if (int'(address) != rejects_expected) begin
          note($sformatf("REJECTS counts the abandoned forced rebuild (%0d)", int'(address) - rejects_expected));
          rejects_expected = int'(address);
        end
        lk_mode = LK_RANDOM;
        lookup_all_routes();
        lk_mode = LK_OFF;

        // an insert that needs a rebuild is rejected, and its entry emptied
        if (!sw.seeds_known[group]) begin
          fail("the seeds are unknown, so no insert that needs a rebuild can be chosen");
        end else if (route_find(group, 1'b1, other_vrf, other_prefix, other_length)) begin
          reg_write(REG_IRQ_STATUS, 32'h7);
          route_add(other_vrf, other_prefix, other_length, 16'h4445, status);
          if (status != 2) begin
            fail("an insert whose rebuild met an uncorrectable entry was not rejected");
          end
          irq_expect(IRQ_REJECTED, 1'b1, "insert whose rebuild was abandoned");
          irq_expect(IRQ_ABANDON, 1'b1, "insert whose rebuild was abandoned");
          lookup_key_times({other_vrf, other_prefix}, 4);
          reg_write(REG_IRQ_STATUS, 32'h7);
        end
      end

      command_push(beat_entry(OP_ENTRY, group, int'(entry.slot), sw.stored_key(group, entry)),
                   beat_pointer(entry.bitmap, entry.leaf), 2, WINDOW_NONE);
      command_done(result);
      error_any = 1'b0;
      lookup_key_times(key, LOOKS);
      route_delete(vrf, prefix, length, status);
      reg_write(REG_IRQ_STATUS, 32'h1);
      lk_mode = LK_RANDOM;
      lookup_all_routes();

      // leaf, single and double errors
      for (int double_error = 0; double_error < 2; double_error++) begin
        string what;
        what = double_error ? "leaf double error" : "leaf single error";
        lk_mode = LK_OFF;
        void'(route_find(group, 1'b0, vrf, prefix, length));
        masked = sw.masked_of(group, {vrf, prefix});
        ecc_read(CLASS_LEAF, corrected, uncorrectable, address, syndrome);
        ecc_arm(CLASS_LEAF, double_error);
        route_add(vrf, prefix, length, 16'h5000 + 16'(double_error), status);
        ecc_disarmed(what);
        entry = sw.entries[sw.entry_id(group, masked)];
        key   = {vrf, prefix};
        if (double_error) begin
          error_keys.push_back(key);
          error_any = 1'b1;
        end
        lookup_key_times(key, LOOKS);
        addresses[0] = {19'd0, entry.leaf};
        if (double_error) begin
          ecc_counts_expect(CLASS_LEAF, corrected, uncorrectable, 0, 0, LOOKS, LOOKS, SYNDROME_DOUBLE, 1'b1, addresses[0],
                            addresses[0], addresses[0], what);
          irq_expect(IRQ_ECC, 1'b1, what);
          reg_write(REG_IRQ_STATUS, 32'h1);
        end else begin
          ecc_counts_expect(CLASS_LEAF, corrected, uncorrectable, LOOKS, LOOKS, 0, 0, SYNDROME_SINGLE, 1'b1, addresses[0],
                            addresses[0], addresses[0], what);
        end
        error_keys.delete();

        // a leaf write repairs the word without reading it
        leaf_write(int'(entry.leaf), leaf_word(0, 16'h5000 + 16'(double_error)));
        command_done(result);
        error_any = 1'b0;
        lookup_key_times(key, 4);
        ecc_read(CLASS_LEAF, corrected, uncorrectable, address, syndrome);
        lookup_key_times(key, LOOKS);
        ecc_counts_expect(CLASS_LEAF, corrected, uncorrectable, 0, 0, 0, 0, double_error ? SYNDROME_DOUBLE : SYNDROME_SINGLE,
                          1'b0, '0, '0, '0, {what, " repaired"});
        route_delete(vrf, prefix, length, status);
      end

      // rebuild cells during a forced rebuild
      lk_mode        = LK_RANDOM;
      lk_round_robin = 90;
      ecc_read(CLASS_SCRATCH, corrected, uncorrectable, address, syndrome);
      ecc_arm(CLASS_SCRATCH, 1'b0);
      forced_rebuild(group, PROBE_NONE);
      ecc_disarmed("rebuild cell single");
      ecc_counts_expect(CLASS_SCRATCH, corrected, uncorrectable, 1, 1000000, 0, 0, SYNDROME_SINGLE_SCRATCH, 1'b0, '0, '0,
                        '0, "rebuild cell single error");
      lookup_all_routes();

      ecc_read(CLASS_INDEX, corrected, index_uncorrectable, address, syndrome);
      ecc_read(CLASS_SCRATCH, corrected, uncorrectable, address, syndrome);
      rebuilds_sample(earlier);
      ecc_arm(CLASS_SCRATCH, 1'b1);
      error_any = 1'b1;
      command_push(beat_simple(OP_REBUILD, group), '0, 1, WINDOW_NONE);
      shadow_error_check(group, uncorrectable);
      command_done(result);
      error_any = 1'b0;
      ecc_disarmed("rebuild cell double");
      rebuilds_sample(count);
      rebuilds_known = count;
      note($sformatf("rebuild with an uncorrectable cell: %0d attempts", count - earlier));
      if (count - earlier < 2) begin
        fail("an uncorrectable rebuild cell did not start a new rebuild");
      end
      ecc_counts_expect(CLASS_SCRATCH, corrected, uncorrectable, 0, 1000000, 1, 1000000, SYNDROME_DOUBLE, 1'b0, '0, '0, '0,
                        "rebuild cell double error");
      irq_expect(IRQ_ECC, 1'b1, "rebuild cell double error");
      ecc_read(CLASS_INDEX, corrected, uncorrectable, address, syndrome);
      if (uncorrectable > index_uncorrectable && syndrome !== {25'd0, SYNDROME_CHECK_DOUBLE}) begin
        fail($sformatf("index word written from an uncorrectable rebuild cell reads with syndrome %02h", syndrome));
      end
      seeds_refresh(group, 1'b0);
      lookup_all_routes();
      lk_mode = LK_OFF;
      ecc_every_group();
      index_table_errors();

      // double index error in local group 0
      index_double_error(0);
      lk_mode = LK_RANDOM;
      lookup_all_routes();

      lk_mode        = LK_OFF;
      lk_round_robin = 0;
      fence();
      command_done(result);
      lookup_all_routes();
      basic_counters_check();
    endtask

    // Lookups through the uncorrectable rebuild cell of a write-back. Once the
    // write-back has logged the cell's scratch word, a key for each of the
    // word's two cells is looked up in turn. The damaged cell gives its key
    // rs_error through the shadow slot until the seed switch, and after the
    // switch both keys read the index word written from it, so every pair of
    // results holds at least one rs_error.
    task shadow_error_check(input int group, input int uncorrectable_before);
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] address;
      logic [35:0] seeds [3];
      logic [35:0] keys [2];
      int          attempts;
      int          attempts_after;
      int          single;
      int          none;
      bit          logged;
      localparam int PAIRS = 6;

      // the write-back's event in the scratch log
      wait_beats_sent();
      logged   = 1'b0;
      attempts = 0;
      forever begin
        rebuilds_sample(attempts);
        reg_read(ecc_reg(CLASS_SCRATCH, ECC_UNCORR), value);
        if (int'(value) > uncorrectable_before) begin
          logged = 1'b1;
          break;
        end
        reg_read(REG_STATUS, status);
        if (status[1] !== 1'b1) begin
          break;
        end
      end
      if (!logged) begin
        fail("shadow slot: the rebuild ended before an uncorrectable rebuild cell was logged");
        return;
      end
      reg_read(ecc_reg(CLASS_SCRATCH, ECC_ADDR), address);
      rebuilds_sample(attempts_after);
      if (address[31:8] !== '0) begin
        fail($sformatf("shadow slot: rebuild cell logged at %03h, outside table 0, the only one flipped", address));
        return;
      end
      if (attempts_after != attempts) begin
        fail($sformatf("shadow slot: REBUILDS moved from %0d to %0d while the log was read", attempts, attempts_after));
        return;
      end

      // One key for each cell of the logged word under the attempt's seeds.
      // Under the old seeds neither may read the index word that the
      // write-back damages in place, so only the shadow cell can flag them
      // before the switch.
      if (!sw.seeds_known[group]) begin
        fail("shadow slot: the seeds of the group are not known");
        return;
      end
      lfsr_seeds(attempts, seeds);
      for (int half = 0; half < 2; half++) begin
        int cells [3];
        keys[half] = '1;
        for (int attempt = 0; attempt < 64; attempt++) begin
          logic [35:0] masked;
          masked = sw.key_search(group, vrf_pool[0], seeds, int'({address[0], 1'(half)}), int'(address[7:1]), -1, -1,
                                 100000);
          if (masked === '1) begin
            break;
          end
          sw.cells_of(group, masked, cells);
          if (cells[0] % 128 != int'(address[7:1])) begin
            keys[half] = masked;
            break;
          end
        end
        if (keys[half] === '1) begin
          fail($sformatf("shadow slot: no key found for cell %0d of scratch word %02h", half, address[7:0]));
          return;
        end
      end
      watch_keys = '{keys[0], keys[1]};
      watch_seen.delete();
      watch_errors.delete();
      for (int index = 0; index < PAIRS; index++) begin
        lk_queue.push_back(keys[0]);
        lk_queue.push_back(keys[1]);
      end
      lookups_drain();
      watch_keys.delete();

      // the repair rebuild that follows keeps the damaged word until its own write-back
      rebuilds_sample(attempts_after);
      if (attempts_after > attempts + 1) begin
        fail($sformatf("shadow slot: REBUILDS moved from %0d to %0d before the lookups ended", attempts, attempts_after));
      end
      if (watch_seen.size() != 2 * PAIRS) begin
        fail($sformatf("shadow slot: %0d results of the %0d lookups", watch_seen.size(), 2 * PAIRS));
        return;
      end
      single = 0;
      none   = 0;
      for (int index = 0; index < PAIRS; index++) begin
        if (watch_seen[2 * index] != keys[0] || watch_seen[2 * index + 1] != keys[1]) begin
          fail("shadow slot: results out of lookup order");
          return;
        end
        if (!watch_errors[2 * index] && !watch_errors[2 * index + 1]) begin
          none++;
          fail($sformatf("shadow slot: no rs_error for key %09h or %09h, the cells of uncorrectable scratch word %02h",
                         keys[0], keys[1], address[7:0]));
        end
        if (watch_errors[2 * index] != watch_errors[2 * index + 1]) begin
          single++;
        end
      end
      if (single == 0 && none == 0) begin
        fail($sformatf("shadow slot: keys %09h and %09h both gave rs_error in every pair, so all came after the switch",
                       keys[0], keys[1]));
      end
      note($sformatf("shadow slot: bad cell in scratch word %02h of table 0, rs_error on one key alone in %0d of %0d",
                     address[7:0], single, PAIRS));
    endtask

    // a single index error and a single filter error in every group, each removed by a delete
    task ecc_every_group();
      int          bases   [GROUPS] = '{24, 12, 26, 27, 29, 30, 16, 20, 22, 32, 8, 19};
      int          strides [GROUPS] = '{2, 3, 1, 2, 1, 2, 3, 1, 2, 1, 4, 1};
      int          status;
      int          corrected;
      int          uncorrectable;
      logic [31:0] address;
      logic [31:0] syndrome;
      logic [3:0]  vrf;
      logic [31:0] prefix;
      int          length;
      logic [35:0] masked;
      logic [35:0] key;
      int          cells [3];
      logic [31:0] addresses [3];
      entry_t      entry;
      localparam int LOOKS = 8;

      for (int group = 0; group < GROUPS; group++) begin
        if (!sw.enabled[group]) begin
          configure_group(group, bases[group], strides[group]);
        end
        for (int class_index = CLASS_INDEX; class_index <= CLASS_FILTER; class_index++) begin
          string what;
          what = $sformatf("%s single error in group %0d", class_index == CLASS_INDEX ? "index" : "filter", group);
          if (!route_find(group, 1'b0, vrf, prefix, length)) begin
            fail($sformatf("%s: no route found", what));
            continue;
          end
          masked = sw.masked_of(group, {vrf, prefix});
          key    = {vrf, prefix};
          sw.cells_of(group, masked, cells);
          ecc_read(class_index, corrected, uncorrectable, address, syndrome);
          ecc_arm(class_index, 1'b0);
          route_add(vrf, prefix, length, 16'h6000 + 16'(2 * group + class_index), status);
          ecc_disarmed(what);
          if (status != 0) begin
            fail($sformatf("%s: insert of %09h not done", what, masked));
            continue;
          end
          entry = sw.entries[sw.entry_id(group, masked)];
          for (int table_index = 0; table_index < 3; table_index++) begin
            addresses[table_index] = class_index == CLASS_INDEX
                                   ? index_error_address(group, table_index, cells[table_index] % 128)
                                   : filter_error_address(group, int'(entry.slot));
          end
          lookup_key_times(key, LOOKS);
          ecc_counts_expect(class_index, corrected, uncorrectable, LOOKS, class_index == CLASS_INDEX ? 3 * LOOKS : LOOKS, 0,
                            0, SYNDROME_SINGLE, 1'b1, addresses[0], addresses[1], addresses[2], what);
          route_delete(vrf, prefix, length, status);
          lookup_key_times(key, 2);
        end
      end
    endtask

    // ========================================================================
    // Errors put into stored index words through the SRAM model
    // ========================================================================

    // code position of a data bit: the positions that are not powers of two, in order
    function int data_position(int data_bit);
      int position;
      int count;
      position = 0;
      count    = -1;
      while (count < data_bit) begin
        position++;
        if ((position & (position - 1)) != 0) begin
          count++;
        end
      end
      return position;
    endfunction

    // Inverts the bits of mask in one stored index word and returns the word as
    // it was. No table write may fall on the same clock edge.
    task index_word_flip(input int group, input int table_index, input int word, input logic [63:0] mask,
                         output logic [63:0] old_word);
      int taken;
      @(negedge clocks.clk);
      taken = fakeram7_128x64_backdoor::taken;
      fakeram7_128x64_backdoor::name_parts[0] = $sformatf("u_part%0d", group / 3);
      fakeram7_128x64_backdoor::name_parts[1] = $sformatf("g_group[%0d]", group % 3);
      fakeram7_128x64_backdoor::name_parts[2] = $sformatf("g_index[%0d]", table_index);
      fakeram7_128x64_backdoor::address       = word;
      fakeram7_128x64_backdoor::mask          = mask;
      fakeram7_128x64_backdoor::asked++;
      cycles(2);
      old_word = fakeram7_128x64_backdoor::word;
      if (fakeram7_128x64_backdoor::taken != taken + 1) begin
        fail($sformatf("back-door access to word %02h of table %0d in group %0d reached %0d memories, not one", word,
                       table_index, group, fakeram7_128x64_backdoor::taken - taken));
      end
    endtask

    // A new entry in lane 0 whose word in the table has address bit 1 set. The
    // stored word gets a single error, or a double one, with its bit 21 high
    // afterwards; lookups and the index log must show what the code promises.
    task index_stored_error(int group, int table_index, bit double_error);
      string       what;
      logic [35:0] masked;
      int          cells [3];
      int          word;
      int          status;
      int          first_bit;
      logic [63:0] mask;
      logic [63:0] stored;
      logic [63:0] seen;
      logic [6:0]  syndrome_expected;
      logic [31:0] address_expected;
      int          corrected;
      int          uncorrectable;
      logic [31:0] address;
      logic [31:0] syndrome;
      localparam int LOOKS = 8;

      what   = $sformatf("index table %0d %s error in group %0d", table_index, double_error ? "double" : "single", group);
      masked = '1;
      for (int attempt = 0; attempt < 100000 && masked === '1; attempt++) begin
        logic [35:0] candidate;
        candidate = sw.masked_of(group, {random_vrf(), 32'($urandom())});
        sw.cells_of(group, candidate, cells);
        if (cells[0] / 128 == 0 && ((cells[table_index] % 128) & 2) != 0
            && !sw.entries.exists(sw.entry_id(group, candidate)) && !sw.needs_rebuild(group, candidate)) begin
          masked = candidate;
        end
      end
      if (masked === '1) begin
        fail($sformatf("%s: no key found", what));
        return;
      end
      route_add(masked[35:32], masked[31:0], sw.base[group], 16'h7000 + 16'(group * 4 + table_index * 2 + double_error),
                status);
      if (status != 0) begin
        fail($sformatf("%s: insert of %09h not done", what, masked));
        return;
      end
      sw.cells_of(group, masked, cells);
      word             = cells[table_index] % 128;
      address_expected = index_error_address(group, table_index, word);
      index_cells_note(group, masked);

      // the entry's cell in the stored word is in use
      index_word_flip(group, table_index, word, '0, stored);
      if (stored[3:0] == 4'd0) begin
        fail($sformatf("%s: word %02h reads %016h through the back-door, with a free lane 0 cell", what, word, stored));
      end
      first_bit = stored[21] ? 22 : 21;
      mask      = 64'(1) << first_bit;
      if (double_error) begin
        mask[0]           = 1'b1;
        syndrome_expected = {1'b0, 6'(data_position(first_bit) ^ data_position(0))};
      end else begin
        syndrome_expected = {1'b1, 6'(data_position(first_bit))};
      end

      reg_write(REG_IRQ_STATUS, 32'h1);
      ecc_read(CLASS_INDEX, corrected, uncorrectable, address, syndrome);
      if (double_error) begin
        error_index_active  = 1'b1;
        error_index_group   = group;
        error_index_word    = '{-1, -1, -1};
        error_index_word[table_index] = word;
        error_keys.push_back(masked);
      end
      index_word_flip(group, table_index, word, mask, seen);
      lookup_key_times(masked, LOOKS);
      if (double_error) begin
        ecc_counts_expect(CLASS_INDEX, corrected, uncorrectable, 0, 0, LOOKS, LOOKS, syndrome_expected, 1'b1,
                          address_expected, address_expected, address_expected, what);
      end else begin
        ecc_counts_expect(CLASS_INDEX, corrected, uncorrectable, LOOKS, LOOKS, 0, 0, syndrome_expected, 1'b1,
                          address_expected, address_expected, address_expected, what);
      end
      irq_expect(IRQ_ECC, double_error, what);
      reg_write(REG_IRQ_STATUS, 32'h1);

      // the word put back is clean again
      index_word_flip(group, table_index, word, mask, seen);
      if (seen !== (stored ^ mask)) begin
        fail($sformatf("%s: word %02h held %016h, written %016h", what, word, seen, stored ^ mask));
      end
      error_keys.delete();
      error_index_active = 1'b0;
      lookup_key_times(masked, 2);
      ecc_read(CLASS_INDEX, corrected, uncorrectable, address, syndrome);
      lookup_key_times(masked, LOOKS);
      ecc_counts_expect(CLASS_INDEX, corrected, uncorrectable, 0, 0, 0, 0, syndrome_expected, 1'b1, address_expected,
                        address_expected, address_expected, {what, " removed"});
      route_delete(masked[35:32], masked[31:0], sw.base[group], status);
    endtask

    // tables 1 and 2 of local groups 0 and 2, which the injection does not reach
    task index_table_errors();
      int groups [2] = '{0, 2};
      foreach (groups[index]) begin
        for (int table_index = 1; table_index < 3; table_index++) begin
          index_stored_error(groups[index], table_index, 1'b0);
          index_stored_error(groups[index], table_index, 1'b1);
        end
      end
    endtask

    // ========================================================================
    // Test: resets alone, together and during APB transfers
    // ========================================================================

    // the access takes apb_slverr with zero data, or completes normally
    task apb_read_either(input logic [11:0] address, input logic [31:0] expected, input string what,
                                   input bit at_edge = 1'b0, input bit want_error = 1'b0);
      logic [31:0] data;
      bit          slverr;
      bit          aborted;
      int          waits;
      apb_transfer(1'b0, address, '0, data, slverr, waits, aborted, at_edge);
      if (aborted) begin
        fail($sformatf("%s: access aborted", what));
      end else if (!slverr && apb_start < core_reset_fall
                   && apb_done > core_reset_fall + APB_RESET_NOTICE * pclk_period) begin
        fail($sformatf("%s: an access in flight when rst_n fell completed without apb_slverr %0.1f ns later", what,
                       apb_done - core_reset_fall));
      end else if (slverr) begin
        if (data !== '0) begin
          fail($sformatf("%s: apb_slverr with rdata %08h", what, data));
        end
      end else if (want_error) begin
        fail($sformatf("%s: no apb_slverr while the core is in reset", what));
      end else if (data !== expected) begin
        fail($sformatf("%s: reads %08h, expected %08h", what, data, expected));
      end
    endtask

    task reset_setup(int routes);
      int status;
      configure_group(2, 16, 2);
      configure_group(6, 24, 1);
      for (int index = 0; index < routes; index++) begin
        route_add_random(2, status);
        route_add_random(6, status);
      end
    endtask

    task test_reset();
      int          result;
      logic [31:0] data;
      bit          slverr;
      bit          aborted;
      int          waits;
      int          handshake;
      longint      start;
      logic [31:0] fences_before;

      vrf_pool = '{4'd0, 4'd1};
      power_on_reset();
      lk_mode    = LK_RANDOM;
      lk_density = 48;
      reset_setup(20);
      lookup_all_routes();

      // length of one register access in clk cycles
      start = cycle;
      reg_read(REG_ID, data);
      handshake = int'(cycle - start) + 4;
      note($sformatf("one APB access takes about %0d clk cycles", handshake));

      // rst_n alone during a rebuild, with a fence held on the stream and lookups running
      lk_mode    = LK_PATTERN;
      command_push(beat_simple(OP_REBUILD, 2), '0, 1, WINDOW_NONE);
      wait_beats_sent();
      command_push(beat_simple(OP_FENCE, 0), '0, 1, WINDOW_NONE);
      reg_read(REG_FENCE_COUNT, fences_before);
      cycles(50);
      fork
        apb_read_either(REG_ID, ID_VALUE, "read across the assertion of rst_n");
        begin
          cycles(handshake / 3);
          core_reset_set(1'b0);
        end
      join
      pclk_cycles(4);
      apb_transfer(1'b0, REG_ID, '0, data, slverr, waits, aborted);
      if (!slverr || data !== '0 || waits != 0) begin
        fail($sformatf("read during rst_n: slverr %0d rdata %08h after %0d wait states", slverr, data, waits));
      end
      apb_transfer(1'b1, REG_IRQ_ENABLE, 32'h7, data, slverr, waits, aborted);
      if (!slverr || waits != 0) begin
        fail("write during rst_n not refused at once");
      end
      cycles(core_reset_cycles);
      if (upd_queue.size() != 1) begin
        fail("the fence held on the stream was taken during rst_n");
      end

      // release with an APB setup phase already on the bus
      @(negedge clocks.pclk);
      fork
        apb_read_either(REG_ID, ID_VALUE, "read in the first pclk cycle after rst_n", 1'b1);
        core_reset_set(1'b1);
      join
      wait_clear_done("rst_n alone");
      wait_beats_sent();
      reg_read(REG_FENCE_COUNT, data);
      if (data !== 32'd1 && data !== fences_before + 1) begin
        fail($sformatf("FENCE_COUNT %0d after a fence held across rst_n", data));
      end
      fences_done = int'(data);
      lk_mode = LK_RANDOM;
      reset_setup(10);
      lookup_all_routes();

      // presetn alone at each clk cycle of an access; the core and its table run on
      for (int offset = 0; offset <= handshake; offset++) begin
        bit write;
        write = offset % 2;
        fork
          begin
            apb_transfer(write, write ? REG_IRQ_ENABLE : REG_ID, 32'h5, data, slverr, waits, aborted);
          end
          begin
            cycles(offset);
            presetn = 1'b0;
          end
        join
        apb_reset_hold();
        presetn = 1'b1;
        apb_read_either(REG_ID, ID_VALUE, "read in the first pclk cycle after presetn", 1'b1);
        reg_write(REG_IRQ_ENABLE, 32'(offset % 8));
        reg_expect(REG_IRQ_ENABLE, 32'(offset % 8), "IRQ_ENABLE after presetn");
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);
      lookup_all_routes();
      fence();
      command_done(result);

      // rst_n alone at each clk cycle of an access; odd offsets release it at its minimum length
      lk_mode = LK_RANDOM;
      for (int offset = 0; offset <= handshake; offset++) begin
        fork
          apb_read_either(REG_ID, ID_VALUE, "read across the assertion of rst_n");
          begin
            cycles(offset);
            core_reset_set(1'b0);
            if (offset % 2) begin
              cycles(core_reset_cycles - 1);
              core_reset_set(1'b1);
            end
          end
        join
        if (offset % 2) begin
          apb_read_either(REG_ID, ID_VALUE, "read after rst_n");
        end else begin
          cycles(core_reset_cycles);
          @(negedge clocks.pclk);
          fork
            apb_read_either(REG_ID, ID_VALUE, "read in the first pclk cycle after rst_n", 1'b1);
            core_reset_set(1'b1);
          join
        end
        cycles($urandom_range(0, 40));
      end
      wait_clear_done("rst_n sweep");

      // both together at every third cycle of an access, released in three ways
      registers_preset();
      for (int offset = 0; offset <= handshake; offset++) begin
        fork
          begin
            apb_transfer(1'b0, REG_ID, '0, data, slverr, waits, aborted);
          end
          begin
            cycles(offset);
            presetn = 1'b0;
            core_reset_set(1'b0);
          end
        join
        case (offset % 3)
          0: begin
            // presetn at its minimum while the core stays in reset
            apb_reset_hold();
            presetn = 1'b1;
            apb_read_either(REG_ID, ID_VALUE, "read after presetn with rst_n held", 1'b1, 1'b1);
            cycles(core_reset_cycles);
            core_reset_set(1'b1);
          end
          1: begin
            // each at its minimum length, presetn released first
            fork
              begin
                apb_reset_hold();
                presetn = 1'b1;
                apb_read_either(REG_ID, ID_VALUE, "read in the first pclk cycle after presetn", 1'b1);
              end
              begin
                cycles(core_reset_cycles - 1);
                core_reset_set(1'b1);
              end
            join
          end
          default: begin
            // released together with an access in the first pclk cycle
            cycles(core_reset_cycles);
            @(negedge clocks.pclk);
            presetn = 1'b1;
            fork
              apb_read_either(REG_ID, ID_VALUE, "read in the first pclk cycle after both resets", 1'b1);
              core_reset_set(1'b1);
            join
          end
        endcase
        cycles($urandom_range(0, 40));
      end
      wait_clear_done("both resets");
      registers_reset_check("after both resets");

      // the engine works normally afterwards
      lk_mode = LK_RANDOM;
      reset_setup(20);
      lookup_all_routes();
      lk_mode = LK_OFF;
      fence();
      command_done(result);
      lookup_all_routes();
      basic_counters_check();
    endtask

    // ========================================================================
    // Test: a group enabled in the first access after rst_n
    // ========================================================================

    // The write completes without apb_slverr while the partitions still clear
    // their tables, so the group must hit once routes are in it.
    task test_clear_config();
      int          status;
      int          result;
      logic [31:0] unused;
      bit          slverr;
      bit          aborted;
      int          waits;
      int          group;
      logic [35:0] seeds [3];

      group    = 1;
      vrf_pool = '{4'd0, 4'd1};
      x_checks = 1'b0;
      rst_n    = 1'b0;
      presetn  = 1'b0;
      core_state_lost();
      lk_mode  = LK_OFF;
      cycles(4);
      apb_reset_hold();
      presetn = 1'b1;
      cycles(core_reset_cycles);
      @(negedge clocks.pclk);
      fork
        apb_transfer(1'b1, group_reg(group, GROUP_CTRL), ctrl_value(16, 2, 1'b1), unused, slverr, waits, aborted, 1'b1);
        core_reset_set(1'b1);
      join
      while (slverr && !aborted && cycle - release_cycle < CLEAR_CYCLES / 4) begin
        apb_transfer(1'b1, group_reg(group, GROUP_CTRL), ctrl_value(16, 2, 1'b1), unused, slverr, waits, aborted);
      end
      x_checks = 1'b1;
      if (slverr || aborted) begin
        fail("GROUP_CTRL write after the release of rst_n not accepted");
      end
      note($sformatf("GROUP_CTRL(%0d) written %0d cycles after the release of rst_n", group, cycle - release_cycle));
      seeds = '{36'd0, 36'd0, 36'd0};
      sw.seed[group]        = seeds;
      sw.base[group]        = 16;
      sw.stride[group]      = 2;
      sw.enabled[group]     = 1'b1;
      sw.seeds_known[group] = 1'b1;
      sw.degrees_recount(group);
      wait_clear_done("clear_config");
      reg_expect(group_reg(group, GROUP_CTRL), ctrl_value(16, 2, 1'b1), "GROUP_CTRL after the clear");

      for (int index = 0; index < 20; index++) begin
        route_add_random(group, status);
      end
      fence();
      command_done(result);
      lookup_all_routes();
    endtask

    // ========================================================================
    // Test: one full group and every leaf
    // ========================================================================
    task test_fill();
      int          status;
      int          result;
      int          group;
      int          filled;
      int          attempts;
      logic [15:0] nexthops [8];
      longint      start;

      vrf_pool = '{4'd0, 4'd1, 4'd2, 4'd3};
      power_on_reset();
      group = 5;
      configure_group(group, 16, 4);
      lk_mode = LK_OFF;
      start   = cycle;
      filled  = 0;
      attempts = 0;
      while (filled < SLOTS && attempts < 2 * SLOTS) begin
        logic [35:0] masked;
        masked = sw.masked_of(group, {random_vrf(), 32'($urandom())});
        if (sw.entries.exists(sw.entry_id(group, masked))) begin
          continue;
        end
        for (int position = 0; position < 8; position++) begin
          nexthops[position] = 16'(filled * 8 + position);
        end
        entry_fill(group, masked, nexthops, status);
        attempts++;
        if (status == 0) begin
          filled++;
        end
        if (attempts % 128 == 0) begin
          note($sformatf("fill: %0d entries after %0d attempts, %0d inserts rebuilt", filled, attempts, rebuild_inserts));
        end
      end
      note($sformatf("fill: %0d entries, %0d leaves used, %0d inserts rebuilt, %0d cycles", filled,
                     LEAVES - sw.leaves_free, rebuild_inserts, cycle - start));
      if (filled != SLOTS) begin
        fail($sformatf("the group holds %0d entries, not %0d", filled, SLOTS));
      end
      if (sw.leaves_free != 0) begin
        fail($sformatf("%0d leaves still free", sw.leaves_free));
      end

      // software refuses a route once the leaves are gone
      begin
        entry_fill(group, sw.masked_of(group, {4'd9, 32'h1234_0000}), nexthops, status);
        if (status != 1) begin
          fail("a route beyond the last leaf was not refused by the software");
        end
      end
      fence();
      command_done(result);
      lookup_all_routes();
      basic_counters_check();
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    task run();
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "basic";
      end
      if (!$value$plusargs("seed=%d", seed_value)) begin
        seed_value = 1;
      end
      if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
        watchdog_cycles = test_name == "fill" ? 60000000 : 4000000;
      end
      void'($urandom(seed_value));
      lk_mode        = LK_OFF;
      lk_density     = 0;
      lk_round_robin = 0;
      upd_gap_max    = 3;
      next_tag       = '0;
      foreach (expect_pipe[index]) begin
        expect_pipe[index].valid = 1'b0;
      end
      $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed_value, clk_period);
      case (test_name)
        "basic":    test_basic();
        "workload": test_workload();
        "rebuild":  test_rebuild();
        "review":   test_review();
        "ecc":      test_ecc();
        "reset":    test_reset();
        "fill":     test_fill();
        "clear_config": test_clear_config();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase
      cycles(LATENCY + 4);
      $display("%0d cycles, %0d results, %0d checked exactly, %0d loose, %0d with rs_error, %0d commands", cycle,
               results_seen, results_checked, results_loose, results_error, command_serial);
    $display("software side sent %0d inserts, %0d entry writes, %0d deletes, %0d flag changes, %0d leaf writes",
             sent_inserts, sent_entries, sent_deletes, sent_flag_changes, sent_leaves);
    $display("FIGURE cycles %0d", cycle);
if (results_checked == 0) begin
        fail("no result was checked");
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    endtask

  endclass

endpackage
