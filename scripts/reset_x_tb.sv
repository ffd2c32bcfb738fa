// ============================================================================
// reset_x_tb.sv : four-state traffic through every reset, no unknowns
// ============================================================================

module reset_x_tb;

  // clk's half period, 471.5 ps, needs a step below 1 ps
  timeunit      1ns;
  timeprecision 100fs;

  import lpm_pkg::*;

  // ==========================================================================
  // Timing and limits
  // ==========================================================================

  // shortest resets, Hornblende-LPM interface, section 7
  localparam int  CORE_RESET_CLK  = 64;
  localparam int  CORE_RESET_PCLK = 4;
  localparam int  APB_RESET_PCLK  = 4;
  localparam real CLK_PERIOD      = 0.943;
  localparam real PCLK_PERIOD     = 10.0;
  localparam real PCLK_OFFSET     = 3.1713;
  localparam real DRIVE_DELAY     = 0.001;

  localparam int  LOOKUP_LATENCY  = 12;
  localparam int  IDLE_RUN        = 63;
  localparam int  APB_TIMEOUT     = 400;
  localparam int  COMMAND_TIMEOUT = 20000;

  // register addresses
  localparam logic [11:0] ADDRESS_ID             = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS         = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_STATUS     = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE     = 12'h00C;
  localparam logic [11:0] ADDRESS_FENCE_COUNT    = 12'h010;
  localparam logic [11:0] ADDRESS_INSERTS        = 12'h014;
  localparam logic [11:0] ADDRESS_REJECTS        = 12'h018;
  localparam logic [11:0] ADDRESS_REBUILDS       = 12'h01C;
  localparam logic [11:0] ADDRESS_REBUILD_CYCLES = 12'h020;
  localparam logic [11:0] ADDRESS_LOOKUPS        = 12'h024;
  localparam logic [11:0] ADDRESS_ECC_LOG        = 12'h040;
  localparam logic [11:0] ADDRESS_ECC_INJECT     = 12'h080;
  localparam logic [11:0] ADDRESS_GROUP          = 12'h100;

  // command opcodes
  localparam logic [3:0] OPCODE_NOP     = 4'h0;
  localparam logic [3:0] OPCODE_LEAF    = 4'h1;
  localparam logic [3:0] OPCODE_ENTRY   = 4'h2;
  localparam logic [3:0] OPCODE_INSERT  = 4'h3;
  localparam logic [3:0] OPCODE_DELETE  = 4'h4;
  localparam logic [3:0] OPCODE_REBUILD = 4'h5;
  localparam logic [3:0] OPCODE_FENCE   = 4'h6;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        pclk       = 1'b0;
  logic        rst_n      = 1'bx;
  logic        presetn    = 1'bx;

  logic        lk_valid   = 1'b0;
  logic [35:0] lk_key     = 'x;
  logic [9:0]  lk_tag     = 'x;
  logic        upd_valid  = 1'b0;
  logic [63:0] upd_data   = 'x;
  logic [11:0] apb_addr   = 'x;
  logic        apb_sel    = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write  = 1'bx;
  logic [31:0] apb_wdata  = 'x;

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
  logic [19:0] scan_out;

  // pclk starts out of phase with clk, and its period is no multiple of clk's
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // Every flop and memory word starts unknown. Scan and test mode are off,
  // and the scan inputs stay unknown.
  lpm_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .lk_valid   (lk_valid),
    .lk_key     (lk_key),
    .lk_tag     (lk_tag),
    .rs_valid   (rs_valid),
    .rs_tag     (rs_tag),
    .rs_hit     (rs_hit),
    .rs_length  (rs_length),
    .rs_nexthop (rs_nexthop),
    .rs_error   (rs_error),
    .upd_valid  (upd_valid),
    .upd_data   (upd_data),
    .upd_ready  (upd_ready),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('x),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Findings
  // ==========================================================================

  int    failures   = 0;
  string phase      = "power-up";
  bit    core_armed = 1'b0;
  bit    apb_armed  = 1'b0;
  bit    reported [string];

  // Each signal is reported once, at its first unknown sample.
  function automatic void expect_known(string name, bit unknown, string clock_name);
    if (unknown && !reported.exists(name)) begin
      reported[name] = 1'b1;
      failures++;
      $display("FAIL %s is unknown at %0.3f ns (%s, %s)", name, $realtime, clock_name, phase);
    end
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("FAIL %s at %0.3f ns (%s)", text, $realtime, phase);
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Outputs are sampled at the rising edge of their own clock, as a receiver
  // takes them, from the first release of their own reset on.
  localparam int OUTPUTS = 11;

  always @(posedge clk) begin
    if (core_armed) begin
      expect_known("rs_valid", $isunknown(rs_valid), "clk");
      expect_known("upd_ready", $isunknown(upd_ready), "clk");
      if (rs_valid === 1'b1) begin
        expect_known("rs_tag", $isunknown(rs_tag), "clk, rs_valid high");
        expect_known("rs_hit", $isunknown(rs_hit), "clk, rs_valid high");
        expect_known("rs_length", $isunknown(rs_length), "clk, rs_valid high");
        expect_known("rs_nexthop", $isunknown(rs_nexthop), "clk, rs_valid high");
        expect_known("rs_error", $isunknown(rs_error), "clk, rs_valid high");
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_armed) begin
      expect_known("apb_ready", $isunknown(apb_ready), "pclk");
      expect_known("apb_slverr", $isunknown(apb_slverr), "pclk");
      expect_known("apb_irq", $isunknown(apb_irq), "pclk");
      if ((apb_sel === 1'b1) && (apb_enable === 1'b1) && (apb_write === 1'b0) && (apb_ready === 1'b1)) begin
        expect_known("apb_rdata", $isunknown(apb_rdata), "pclk, completed read");
      end
    end
  end

  // ==========================================================================
  // SRAM enables
  // ==========================================================================

  localparam int LEAF_SRAMS      = 4;
  localparam int SCRATCH_SRAMS   = 3;
  localparam int GROUP_SRAMS     = 5;
  localparam int PARTITION_SRAMS = PART_GRP * GROUP_SRAMS;
  localparam int TOP_SRAMS       = LEAF_SRAMS + SCRATCH_SRAMS;
  localparam int SRAMS           = TOP_SRAMS + PARTS * PARTITION_SRAMS;

  logic [SRAMS-1:0] sram_clock;
  logic [SRAMS-1:0] sram_enable;
  logic [SRAMS-1:0] sram_write;
  string            sram_name [SRAMS];

  for (genvar b = 0; b < LEAF_SRAMS; b++) begin : g_leaf_probe
    assign sram_clock[b]  = dut.u_leaf.g_bank[b].u_sram.u_ram.clk;
    assign sram_enable[b] = dut.u_leaf.g_bank[b].u_sram.u_ram.ce_in;
    assign sram_write[b]  = dut.u_leaf.g_bank[b].u_sram.u_ram.we_in;
    initial sram_name[b] = $sformatf("dut.u_leaf.g_bank[%0d].u_sram.u_ram", b);
  end

  for (genvar t = 0; t < SCRATCH_SRAMS; t++) begin : g_scratch_probe
    localparam int I = LEAF_SRAMS + t;
    assign sram_clock[I]  = dut.u_setup.u_rebuild.g_port[t].u_port.u_ram.u_ram.clk;
    assign sram_enable[I] = dut.u_setup.u_rebuild.g_port[t].u_port.u_ram.u_ram.ce_in;
    assign sram_write[I]  = dut.u_setup.u_rebuild.g_port[t].u_port.u_ram.u_ram.we_in;
    initial sram_name[I] = $sformatf("dut.u_setup.u_rebuild.g_port[%0d].u_port.u_ram.u_ram", t);
  end

  // three index and two filter SRAMs in each group of a partition
  `define RESET_X_PARTITION_SRAMS(N) \
    for (genvar g = 0; g < PART_GRP; g++) begin : g_part``N``_sram_probe \
      localparam int FIRST = TOP_SRAMS + N * PARTITION_SRAMS + GROUP_SRAMS * g; \
      for (genvar t = 0; t < 3; t++) begin : g_index \
        assign sram_clock[FIRST+t]  = dut.u_part``N.g_group[g].u_group.g_index[t].u_index.u_ram.clk; \
        assign sram_enable[FIRST+t] = dut.u_part``N.g_group[g].u_group.g_index[t].u_index.u_ram.ce_in; \
        assign sram_write[FIRST+t]  = dut.u_part``N.g_group[g].u_group.g_index[t].u_index.u_ram.we_in; \
        initial sram_name[FIRST+t] = $sformatf("dut.u_part%0d.g_group[%0d].u_group.g_index[%0d].u_index.u_ram", N, g, t); \
      end \
      assign sram_clock[FIRST+3]  = dut.u_part``N.g_group[g].u_group.u_filter0.u_ram.clk; \
      assign sram_enable[FIRST+3] = dut.u_part``N.g_group[g].u_group.u_filter0.u_ram.ce_in; \
      assign sram_write[FIRST+3]  = dut.u_part``N.g_group[g].u_group.u_filter0.u_ram.we_in; \
      initial sram_name[FIRST+3] = $sformatf("dut.u_part%0d.g_group[%0d].u_group.u_filter0.u_ram", N, g); \
      assign sram_clock[FIRST+4]  = dut.u_part``N.g_group[g].u_group.u_filter1.u_ram.clk; \
      assign sram_enable[FIRST+4] = dut.u_part``N.g_group[g].u_group.u_filter1.u_ram.ce_in; \
      assign sram_write[FIRST+4]  = dut.u_part``N.g_group[g].u_group.u_filter1.u_ram.we_in; \
      initial sram_name[FIRST+4] = $sformatf("dut.u_part%0d.g_group[%0d].u_group.u_filter1.u_ram", N, g); \
    end

  `RESET_X_PARTITION_SRAMS(0)
  `RESET_X_PARTITION_SRAMS(1)
  `RESET_X_PARTITION_SRAMS(2)
  `RESET_X_PARTITION_SRAMS(3)

  // sampled at the SRAM's own clock pin, where the macro takes them
  for (genvar i = 0; i < SRAMS; i++) begin : g_sram_check
    always @(posedge sram_clock[i]) begin
      if (core_armed) begin
        expect_known({sram_name[i], ".ce_in"}, $isunknown(sram_enable[i]), "clk");
        expect_known({sram_name[i], ".we_in"}, $isunknown(sram_write[i]), "clk");
      end
    end
  end

  // ==========================================================================
  // Clock gate enables
  // ==========================================================================

  localparam int APB_GATE       = 0;
  localparam int TOP_GATES      = 32;
  localparam int GROUP_GATES    = 5;
  localparam int PARTITION_GATES = 6 + PART_GRP * GROUP_GATES;
  localparam int GATES          = TOP_GATES + PARTS * PARTITION_GATES;

  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] gate_enable;
  string            gate_name [GATES];

  `define RESET_X_GATE(I, PATH) \
    assign gate_clock[I]  = dut.PATH.clk; \
    assign gate_enable[I] = dut.PATH.enable; \
    initial gate_name[I] = `"dut.PATH`";

  // the bridge's request gate is the only one on pclk
  `RESET_X_GATE(APB_GATE, u_apb.u_request_gate)
  `RESET_X_GATE(1, u_setup.u_rebuild_gate)
  `RESET_X_GATE(2, u_operation.u_read_gate)
  `RESET_X_GATE(3, u_operation.u_leaf_gate)
  `RESET_X_GATE(4, u_regs.u_capture_gate)
  `RESET_X_GATE(5, u_regs.u_answer_gate)
  `RESET_X_GATE(6, u_regs.u_rebuild_cycles_gate)
  `RESET_X_GATE(7, u_regs.u_fence_count.u_gate)
  `RESET_X_GATE(8, u_regs.u_insert_count.u_gate)
  `RESET_X_GATE(9, u_regs.u_reject_count.u_gate)
  `RESET_X_GATE(10, u_regs.u_rebuild_count.u_gate)
  `RESET_X_GATE(11, u_regs.u_lookup_count.u_gate)

  for (genvar g = 0; g < GROUPS; g++) begin : g_register_gate_probe
    assign gate_clock[12+g]  = dut.u_regs.g_group[g].u_group.u_gate.clk;
    assign gate_enable[12+g] = dut.u_regs.g_group[g].u_group.u_gate.enable;
    initial gate_name[12+g] = $sformatf("dut.u_regs.g_group[%0d].u_group.u_gate", g);
  end

  for (genvar c = 0; c < 4; c++) begin : g_log_gate_probe
    assign gate_clock[24+c]  = dut.u_regs.g_log[c].u_log.u_gate.clk;
    assign gate_enable[24+c] = dut.u_regs.g_log[c].u_log.u_gate.enable;
    initial gate_name[24+c] = $sformatf("dut.u_regs.g_log[%0d].u_log.u_gate", c);
  end

  for (genvar n = 0; n < PARTS; n++) begin : g_broadcast_gate_probe
    assign gate_clock[28+n]  = dut.g_part[n].u_broadcast.u_operation_gate.clk;
    assign gate_enable[28+n] = dut.g_part[n].u_broadcast.u_operation_gate.enable;
    initial gate_name[28+n] = $sformatf("dut.g_part[%0d].u_broadcast.u_operation_gate", n);
  end

  // six gates of the partition's operation path, five in each group
  `define RESET_X_GROUP_GATE(I, N, GATE) \
    assign gate_clock[I]  = dut.u_part``N.g_group[g].u_group.GATE.clk; \
    assign gate_enable[I] = dut.u_part``N.g_group[g].u_group.GATE.enable; \
    initial gate_name[I] = $sformatf("dut.u_part%0d.g_group[%0d].u_group.%s", N, g, `"GATE`");

  `define RESET_X_PARTITION_GATES(N) \
    `RESET_X_GATE(TOP_GATES + N * PARTITION_GATES + 0, u_part``N.u_gate_wdata) \
    `RESET_X_GATE(TOP_GATES + N * PARTITION_GATES + 1, u_part``N.u_gate_data_e4) \
    `RESET_X_GATE(TOP_GATES + N * PARTITION_GATES + 2, u_part``N.u_gate_data_e5) \
    `RESET_X_GATE(TOP_GATES + N * PARTITION_GATES + 3, u_part``N.u_gate_data_e6) \
    `RESET_X_GATE(TOP_GATES + N * PARTITION_GATES + 4, u_part``N.u_gate_data_e7) \
    `RESET_X_GATE(TOP_GATES + N * PARTITION_GATES + 5, u_part``N.u_gate_rdata) \
    for (genvar g = 0; g < PART_GRP; g++) begin : g_part``N``_gate_probe \
      localparam int FIRST = TOP_GATES + N * PARTITION_GATES + 6 + GROUP_GATES * g; \
      `RESET_X_GROUP_GATE(FIRST + 0, N, u_gate_config) \
      `RESET_X_GROUP_GATE(FIRST + 1, N, u_gate_e4) \
      `RESET_X_GROUP_GATE(FIRST + 2, N, u_gate_e5) \
      `RESET_X_GROUP_GATE(FIRST + 3, N, u_gate_e6) \
      `RESET_X_GROUP_GATE(FIRST + 4, N, u_gate_e7) \
    end

  `RESET_X_PARTITION_GATES(0)
  `RESET_X_PARTITION_GATES(1)
  `RESET_X_PARTITION_GATES(2)
  `RESET_X_PARTITION_GATES(3)

  // sampled at the gate's own clock, where its latch closes
  for (genvar i = 0; i < GATES; i++) begin : g_gate_check
    always @(posedge gate_clock[i]) begin
      if ((i == APB_GATE) ? apb_armed : core_armed) begin
        expect_known({gate_name[i], ".enable"}, $isunknown(gate_enable[i]), (i == APB_GATE) ? "pclk" : "clk");
      end
    end
  end

  // ==========================================================================
  // Census of the design's SRAMs and clock gates
  // ==========================================================================

  bind fakeram7_2048x39 reset_x_census #(.KIND("sram")) u_census ();
  bind fakeram_256x64   reset_x_census #(.KIND("sram")) u_census ();
  bind fakeram7_128x64  reset_x_census #(.KIND("sram")) u_census ();
  bind fakeram_256x128  reset_x_census #(.KIND("sram")) u_census ();
  bind lpm_clock_gate   reset_x_census #(.KIND("gate")) u_census ();

  string census_srams [$];
  string census_gates [$];

  function automatic void census_add(string kind, string path);
    if (kind == "sram") begin
      census_srams.push_back(path);
    end else begin
      census_gates.push_back(path);
    end
  endfunction

  // Every instance found must be on the list, and the list no longer. The
  // count of distinct listed paths is returned.
  function automatic int census_match(string kind, string found [$], string listed [], int count);
    bit    listed_paths [string];
    string prefix;
    string path;

    prefix = "reset_x_tb.";
    foreach (listed[i]) begin
      listed_paths[listed[i]] = 1'b1;
    end
    foreach (found[i]) begin
      path = found[i].substr(prefix.len(), found[i].len() - 10);
      if (!listed_paths.exists(path)) begin
        fail($sformatf("monitor list: %s %s is not monitored", kind, path));
      end
    end
    if ((found.size() != count) || (listed_paths.size() != count)) begin
      fail($sformatf("monitor list: the design holds %0d %ss, the list %0d", found.size(), kind, listed_paths.size()));
    end
    return listed_paths.size();
  endfunction

  function automatic void census_check();
    int srams;
    int gates;
    srams = census_match("SRAM", census_srams, sram_name, SRAMS);
    gates = census_match("clock gate", census_gates, gate_name, GATES);
    $display("reset_x: monitoring %0d outputs, the enables of %0d SRAMs and %0d clock gates; the design holds %0d SRAMs and %0d clock gates",
             OUTPUTS, srams, gates, census_srams.size(), census_gates.size());
  endfunction

  // ==========================================================================
  // Routes and commands
  // ==========================================================================

  typedef struct {
    int          group;
    int          base;
    int          stride;
    logic [35:0] key;
    int          slot;
    int          leaf;
  } route_t;

  typedef struct {
    logic [63:0] beat [2];
    int          beats;
    string       name;
  } command_t;

  // Groups in all four partitions, with disjoint length ranges
  localparam int USED_GROUPS = 4;
  localparam int GROUP_NUMBER [USED_GROUPS] = '{0, 5, 7, 9};
  localparam int GROUP_BASE   [USED_GROUPS] = '{16, 24, 8, 20};
  localparam int GROUP_STRIDE [USED_GROUPS] = '{2, 1, 3, 4};

  route_t routes [$];

  function automatic logic [31:0] address_mask(int base);
    return (base == 0) ? 32'd0 : ~((33'd1 << (32 - base)) - 33'd1);
  endfunction

  function automatic route_t route_make(int index, logic [3:0] vrf, logic [31:0] address, int slot, int leaf);
    route_t route;
    route.group  = GROUP_NUMBER[index];
    route.base   = GROUP_BASE[index];
    route.stride = GROUP_STRIDE[index];
    route.key    = {vrf, address & address_mask(route.base)};
    route.slot   = slot;
    route.leaf   = leaf;
    return route;
  endfunction

  // Bits that no field of a command uses stay unknown.
  function automatic command_t leaf_command(int address, int offset, logic [15:0] nexthop);
    command_t command;
    command.beat[0]        = 'x;
    command.beat[1]        = 'x;
    command.beat[0][63:60] = OPCODE_LEAF;
    command.beat[0][44:32] = 13'(address);
    command.beat[0][31:0]  = {10'd0, 6'(offset), nexthop};
    command.beats          = 1;
    command.name           = "LEAF";
    return command;
  endfunction

  function automatic command_t entry_command(logic [3:0] opcode, route_t route);
    command_t command;
    int       positions;
    positions              = 1 << (route.stride - 1);
    command.beat[0]        = 'x;
    command.beat[1]        = 'x;
    command.beat[0][63:60] = opcode;
    command.beat[0][59:56] = 4'(route.group);
    command.beat[0][49:40] = 10'(route.slot);
    command.beat[0][35:0]  = route.key;
    command.beat[1][20:13] = 8'((1 << positions) - 1);
    command.beat[1][12:0]  = 13'(route.leaf);
    command.beats          = (opcode == OPCODE_DELETE) ? 1 : 2;
    command.name           = (opcode == OPCODE_INSERT) ? "INSERT" :
                             (opcode == OPCODE_ENTRY)  ? "ENTRY"  : "DELETE";
    return command;
  endfunction

  function automatic command_t short_command(logic [3:0] opcode, int group);
    command_t command;
    command.beat[0]        = 'x;
    command.beat[1]        = 'x;
    command.beat[0][63:60] = opcode;
    if (opcode == OPCODE_REBUILD) begin
      command.beat[0][59:56] = 4'(group);
    end
    command.beats          = 1;
    command.name           = (opcode == OPCODE_REBUILD) ? "REBUILD" :
                             (opcode == OPCODE_FENCE)   ? "FENCE"   : "NOP";
    return command;
  endfunction

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    string       name;
    int          number;
  } access_t;

  access_t apb_queue [$];
  access_t apb_current;
  bit      apb_busy               = 1'b0;
  bit      apb_in_access          = 1'b0;
  int      accesses_in_core_reset = 0;
  int      apb_reads              = 0;
  int      apb_writes             = 0;
  int      apb_completed          = 0;
  int      apb_refused            = 0;
  int      apb_aborted            = 0;
  int      apb_queued             = 0;
  logic [2:0] irq_enable_value    = 3'b000;

  // ==========================================================================
  // Core side: resets, lookups and the update stream
  // ==========================================================================

  typedef enum int {
    RESET_NONE,
    RESET_CORE,
    RESET_APB,
    RESET_BOTH
  } reset_kind_t;

  reset_kind_t reset_request    = RESET_NONE;
  reset_kind_t reset_kind       = RESET_NONE;
  string       reset_name;
  bit          reset_mid_traffic;
  int          core_reset_cycles;
  int          core_reset_left  = 0;
  realtime     core_assert_time;
  realtime     apb_assert_time;
  string       resets_applied [$];

  int          clk_cycles       = 0;
  int          pclk_cycles      = 0;

  // lookups
  int          lookup_density   = 0;
  int          lookup_run       = 0;
  bit          lookup_first     = 1'b0;
  logic [LOOKUP_LATENCY-1:0] lookup_history = '0;
  int          lookups_sent     = 0;
  int          results          = 0;
  int          hits             = 0;
  int          result_errors    = 0;

  // update stream
  command_t    command_queue [$];
  command_t    offer;
  bit          offering         = 1'b0;
  int          offer_beat       = 0;
  bit          update_first     = 1'b0;
  bit          command_in_flight = 1'b0;
  string       command_in_flight_name;
  int          commands_sent    = 0;
  int          commands_dropped = 0;
  int          commands_cut     = 0;
  bit          core_first_check = 1'b0;
  bit          apb_first_check  = 1'b0;
  int          first_accesses   = 0;
  int          command_kinds [string];

  function automatic logic [35:0] lookup_key();
    logic [35:0] key;
    logic [31:0] mask;
    route_t      route;
    key = {4'($urandom), 32'($urandom)};
    if ((routes.size() > 0) && ($urandom_range(3) != 0)) begin
      route = routes[$urandom_range(routes.size() - 1)];
      mask  = address_mask(route.base);
      key   = {route.key[35:32], (route.key[31:0] & mask) | (key[31:0] & ~mask)};
    end
    return key;
  endfunction

  // the rising edge: beats taken, commands finished, results
  function automatic void core_edge();
    bit taken;
    clk_cycles++;
    if (core_first_check) begin
      core_first_check = 1'b0;
      if ((lk_valid !== 1'b1) || (upd_valid !== 1'b1)) begin
        fail($sformatf("%s: no lookup and update beat in the first clk cycle after rst_n", reset_name));
      end else begin
        first_accesses++;
        $display("reset_x: %s, first clk cycle after rst_n: lookup tag %0d, %s beat offered",
                 reset_name, lk_tag, offer.name);
      end
    end
    taken = offering && (upd_valid === 1'b1) && (upd_ready === 1'b1);
    if (upd_ready === 1'b1) begin
      command_in_flight = 1'b0;
    end
    if (taken) begin
      if (offer_beat + 1 == offer.beats) begin
        offering               = 1'b0;
        command_in_flight      = 1'b1;
        command_in_flight_name = offer.name;
        commands_sent++;
        command_kinds[offer.name]++;
      end else begin
        offer_beat++;
      end
    end
    if (rs_valid === 1'b1) begin
      results++;
      if (rs_hit === 1'b1) begin
        hits++;
      end
      if (rs_error === 1'b1) begin
        result_errors++;
      end
    end
  endfunction

  task automatic reset_assert(reset_kind_t kind);
    int    in_flight_lookups;
    string command_text;
    string access_text;

    reset_kind        = kind;
    in_flight_lookups = $countones(lookup_history);
    command_text      = command_in_flight ? command_in_flight_name : "no command";
    access_text       = apb_busy ? {"APB ", apb_current.name} : "no APB access";
    $display("reset_x: %s asserted at %0.3f ns, in flight: %0d lookups, %s, %s",
             reset_name, $realtime, in_flight_lookups, command_text, access_text);
    if (reset_mid_traffic && ((in_flight_lookups == 0) || !command_in_flight || !apb_busy)) begin
      fail($sformatf("%s: lookups, an update command and an APB access are not all in flight", reset_name));
    end

    if ((kind == RESET_CORE) || (kind == RESET_BOTH)) begin
      rst_n             = 1'b0;
      core_reset_left   = core_reset_cycles;
      core_assert_time  = $realtime;
      if (command_in_flight) begin
        commands_cut++;
      end
      command_in_flight = 1'b0;
    end
    if ((kind == RESET_APB) || (kind == RESET_BOTH)) begin
      presetn         = 1'b0;
      apb_assert_time = $realtime;
      fork
        begin
          #(APB_RESET_PCLK * PCLK_PERIOD);
          presetn         = 1'b1;
          apb_armed       = 1'b1;
          apb_first_check = 1'b1;
          $display("reset_x: %s, presetn released after %0.3f ns", reset_name, $realtime - apb_assert_time);
        end
      join_none
    end
  endtask

  // The falling edge drives the next cycle. Resets are asserted and
  // released here too, so a release and the access after it come in order.
  task automatic core_drive();
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n                  = 1'b1;
        core_armed             = 1'b1;
        lookup_first           = 1'b1;
        update_first           = 1'b1;
        core_first_check       = 1'b1;
        accesses_in_core_reset = 0;
        if (reset_kind == RESET_CORE) begin
          apb_first_check = 1'b1;
        end
        $display("reset_x: %s, rst_n released after %0.3f ns (%0d clk cycles)",
                 reset_name, $realtime - core_assert_time, core_reset_cycles);
      end
    end else if (reset_request != RESET_NONE) begin
      reset_assert(reset_request);
      reset_request = RESET_NONE;
    end

    // A command cut by rst_n between its beats is given up. One whose first
    // beat was not yet taken waits for the release.
    if (rst_n !== 1'b1) begin
      if (offering && (offer_beat > 0)) begin
        offering = 1'b0;
        commands_dropped++;
      end
      upd_valid = 1'b0;
      upd_data  = 'x;
    end else begin
      if (!offering && (command_queue.size() > 0)) begin
        offer      = command_queue.pop_front();
        offering   = 1'b1;
        offer_beat = 0;
      end
      if (!offering && update_first) begin
        offer      = short_command(OPCODE_FENCE, 0);
        offering   = 1'b1;
        offer_beat = 0;
      end
      update_first = 1'b0;
      upd_valid    = offering;
      upd_data     = offering ? offer.beat[offer_beat] : 'x;
    end

    // One slot in 64 stays idle, and the cycle before a release is kept
    // idle when needed so that the first cycle after it can hold a lookup.
    if ((lookup_run < IDLE_RUN) &&
        !((core_reset_left == 1) && (lookup_run >= IDLE_RUN - 1)) &&
        (lookup_first || ($urandom_range(99) < lookup_density))) begin
      lk_valid = 1'b1;
      lk_key   = lookup_key();
      lk_tag   = 10'(lookups_sent);
      lookups_sent++;
      lookup_run++;
    end else begin
      lk_valid   = 1'b0;
      lk_key     = 'x;
      lk_tag     = 'x;
      lookup_run = 0;
    end
    lookup_history = {lookup_history[LOOKUP_LATENCY-2:0], lk_valid};
    lookup_first   = 1'b0;
  endtask

  initial begin : core_driver
    forever begin
      @(posedge clk);
      core_edge();
      @(negedge clk);
      #(DRIVE_DELAY);
      core_drive();
    end
  end

  // ==========================================================================
  // APB side
  // ==========================================================================

  // The first rising edge of pclk after a release must end a setup phase.
  always @(posedge pclk) begin
    pclk_cycles++;
    if (apb_first_check) begin
      apb_first_check = 1'b0;
      if ((apb_sel !== 1'b1) || (apb_enable !== 1'b0)) begin
        fail($sformatf("%s: no APB access in the first pclk cycle after the release", reset_name));
      end else begin
        first_accesses++;
        $display("reset_x: %s, first pclk cycle after the release: setup of %s", reset_name, apb_current.name);
      end
    end
  end

  function automatic void apb_idle();
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'bx;
    apb_addr   = 'x;
    apb_wdata  = 'x;
  endfunction

  // the master is reset with the bridge
  always @(negedge presetn) begin
    apb_idle();
  end

  function automatic access_t read_access(logic [11:0] address, string name);
    access_t access;
    access.write   = 1'b0;
    access.address = address;
    access.wdata   = 'x;
    access.name    = {"read ", name};
    access.number  = 0;
    return access;
  endfunction

  function automatic access_t write_access(logic [11:0] address, logic [31:0] wdata, string name);
    access_t access;
    access.write   = 1'b1;
    access.address = address;
    access.wdata   = wdata;
    access.name    = {"write ", name};
    access.number  = 0;
    return access;
  endfunction

  function automatic logic [11:0] group_address(int group, int word);
    return ADDRESS_GROUP + 12'(32 * group) + 12'(4 * word);
  endfunction

  // Reads of every kind of register, and writes that change nothing: the
  // interrupt enable as it stands, and read-only registers with no data.
  function automatic access_t background_access();
    int pick;
    int group;
    pick  = $urandom_range(99);
    group = $urandom_range(GROUPS - 1);
    if (pick < 10) begin
      return read_access(ADDRESS_STATUS, "STATUS");
    end else if (pick < 20) begin
      return read_access(ADDRESS_FENCE_COUNT + 12'(4 * $urandom_range(5)), "counter");
    end else if (pick < 30) begin
      return read_access(ADDRESS_ECC_LOG + 12'(4 * $urandom_range(15)), "ECC log");
    end else if (pick < 50) begin
      return read_access(group_address(group, $urandom_range(7)), $sformatf("group %0d register", group));
    end else if (pick < 60) begin
      return read_access(ADDRESS_IRQ_STATUS, "IRQ_STATUS");
    end else if (pick < 65) begin
      return read_access(ADDRESS_IRQ_ENABLE, "IRQ_ENABLE");
    end else if (pick < 70) begin
      return read_access(ADDRESS_ECC_INJECT, "ECC_INJECT");
    end else if (pick < 80) begin
      return read_access(ADDRESS_ID, "ID");
    end else if (pick < 90) begin
      return write_access(ADDRESS_IRQ_ENABLE, {29'bx, irq_enable_value}, "IRQ_ENABLE");
    end else if (pick < 95) begin
      return write_access(ADDRESS_ID, 'x, "ID");
    end else begin
      return write_access(ADDRESS_LOOKUPS, 'x, "LOOKUPS");
    end
  endfunction

  // An access can start at any moment, so that one follows each release at
  // once. Its setup ends at the next rising edge of pclk.
  task automatic apb_transfer(access_t access);
    int waited;

    apb_current   = access;
    apb_busy      = 1'b1;
    apb_in_access = 1'b0;
    if (access.write) begin
      apb_writes++;
    end else begin
      apb_reads++;
    end
    // byte address bits are ignored, so they stay unknown
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = access.write;
    apb_addr   = {access.address[11:2], 2'bxx};
    apb_wdata  = access.write ? access.wdata : 'x;

    @(posedge pclk);
    if (presetn === 1'b1) begin
      @(negedge pclk);
      #(DRIVE_DELAY);
    end
    if (presetn !== 1'b1) begin
      apb_aborted++;
      apb_busy = 1'b0;
      return;
    end
    apb_enable    = 1'b1;
    apb_in_access = 1'b1;

    waited = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        apb_aborted++;
        apb_busy      = 1'b0;
        apb_in_access = 1'b0;
        return;
      end
      if (apb_ready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s waited %0d pclk cycles", access.name, waited));
        run_end();
      end
    end
    apb_completed++;
    if (apb_slverr === 1'b1) begin
      apb_refused++;
    end
    if (access.number > 0) begin
      $display("apb: %s: %s%s", access.name,
               access.write ? "done" : $sformatf("0x%08h", apb_rdata), (apb_slverr === 1'b1) ? ", apb_slverr" : "");
    end
    if (rst_n === 1'b0) begin
      accesses_in_core_reset++;
    end
    apb_busy      = 1'b0;
    apb_in_access = 1'b0;
  endtask

  initial begin : apb_master
    access_t access;
    int      gap;

    forever begin
      if (presetn !== 1'b1) begin
        wait (presetn === 1'b1);
      end else if ((rst_n === 1'b0) && (accesses_in_core_reset > 0)) begin
        wait ((rst_n === 1'b1) || (presetn !== 1'b1));
        if (presetn !== 1'b1) begin
          continue;
        end
      end else begin
        @(negedge pclk);
        #(DRIVE_DELAY);
        gap = (apb_queue.size() > 0) ? 0 : $urandom_range(2);
        if (gap > 0) begin
          apb_idle();
          repeat (gap) begin
            @(negedge pclk);
            #(DRIVE_DELAY);
          end
        end
        if ((presetn !== 1'b1) || ((rst_n === 1'b0) && (accesses_in_core_reset > 0))) begin
          apb_idle();
          continue;
        end
      end
      access = (apb_queue.size() > 0) ? apb_queue.pop_front() : background_access();
      apb_transfer(access);
    end
  end

  // ==========================================================================
  // Sequence steps
  // ==========================================================================

  task automatic apb_queue_add(access_t access);
    apb_queued++;
    access.number = apb_queued;
    apb_queue.push_back(access);
  endtask

  task automatic apb_read(logic [11:0] address, string name);
    apb_queue_add(read_access(address, name));
  endtask

  task automatic apb_write_queue(logic [11:0] address, logic [31:0] wdata, string name);
    apb_queue_add(write_access(address, wdata, name));
  endtask

  task automatic apb_drain();
    int waited;
    waited = 0;
    while ((apb_queue.size() > 0) || apb_busy) begin
      @(posedge pclk);
      waited++;
      if (waited > APB_TIMEOUT * 8) begin
        fail("APB queue did not drain");
        run_end();
      end
    end
  endtask

  // the last queued access has reached its access phase
  task automatic apb_wait_access();
    int waited;
    waited = 0;
    while (!apb_in_access || (apb_current.number != apb_queued)) begin
      @(negedge pclk);
      #(2 * DRIVE_DELAY);
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail("APB access did not start");
        run_end();
      end
    end
  endtask

  task automatic command_send(command_t command);
    command_queue.push_back(command);
  endtask

  task automatic commands_drain();
    int waited;
    waited = 0;
    while ((command_queue.size() > 0) || offering || command_in_flight || (upd_ready !== 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > COMMAND_TIMEOUT) begin
        fail("update commands did not drain");
        run_end();
      end
    end
  endtask

  task automatic command_wait_in_flight(string name);
    int waited;
    waited = 0;
    while ((command_queue.size() > 0) || offering || !command_in_flight || (command_in_flight_name != name)) begin
      @(posedge clk);
      waited++;
      if (waited > COMMAND_TIMEOUT) begin
        fail($sformatf("%s was not taken", name));
        run_end();
      end
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_apply(reset_kind_t kind, string name, bit mid_traffic);
    reset_name        = name;
    reset_mid_traffic = mid_traffic;
    phase             = name;
    reset_request     = kind;
    wait (reset_request == RESET_NONE);
    wait ((core_reset_left == 0) && (rst_n === 1'b1) && (presetn === 1'b1));
    resets_applied.push_back(name);
    phase = {"after ", name};
  endtask

  task automatic seeds_write(int group, logic [35:0] seed0, logic [35:0] seed1, logic [35:0] seed2);
    logic [35:0] seeds [3];
    seeds = '{seed0, seed1, seed2};
    for (int t = 0; t < 3; t++) begin
      apb_write_queue(group_address(group, 2 * t + 1), seeds[t][31:0], $sformatf("GROUP_SEED%0d_LO(%0d)", t, group));
      apb_write_queue(group_address(group, 2 * t + 2), {28'bx, seeds[t][35:32]}, $sformatf("GROUP_SEED%0d_HI(%0d)", t, group));
    end
  endtask

  function automatic logic [31:0] control_word(int base, int stride, bit enable);
    logic [31:0] word;
    word       = 'x;
    word[0]    = enable;
    word[5:4]  = 2'(stride - 1);
    word[13:8] = 6'(base);
    return word;
  endfunction

  task automatic groups_configure();
    seeds_write(0, 36'h1_2345_6789, 36'h9_8765_4321, 36'h5_A5A5_A5A5);
    seeds_write(9, 36'h0_0F0F_F0F0, 36'hC_3C3C_3C3C, 36'h7_7777_0001);
    for (int i = 0; i < USED_GROUPS; i++) begin
      apb_write_queue(group_address(GROUP_NUMBER[i], 0), control_word(GROUP_BASE[i], GROUP_STRIDE[i], 1'b1),
                      $sformatf("GROUP_CTRL(%0d)", GROUP_NUMBER[i]));
    end
    apb_drain();
  endtask

  // leaves first, then the entry, and the route joins the lookups
  task automatic route_install(route_t route);
    for (int position = 0; position < (1 << (route.stride - 1)); position++) begin
      command_send(leaf_command(route.leaf + position, route.stride - 1, 16'($urandom)));
    end
    command_send(entry_command(OPCODE_INSERT, route));
    commands_drain();
    routes.push_back(route);
  endtask

  task automatic routes_forget();
    routes.delete();
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic run_end();
    string kinds;
    string applied;

    kinds = "";
    foreach (command_kinds[name]) begin
      kinds = {kinds, (kinds == "") ? "" : ", ", $sformatf("%0d %s", command_kinds[name], name)};
    end
    applied = "";
    foreach (resets_applied[i]) begin
      applied = {applied, (i == 0) ? "" : ", ", resets_applied[i]};
    end

    if (hits == 0) begin
      fail("no lookup hit a route");
    end

    $display("reset_x: ran %0d clk and %0d pclk cycles, %0.3f us", clk_cycles, pclk_cycles, $realtime / 1000.0);
    $display("reset_x: applied %0d resets: %s", resets_applied.size(), applied);
    $display("reset_x: sent %0d lookups (%0d results, %0d hits, %0d with rs_error)",
             lookups_sent, results, hits, result_errors);
    $display("reset_x: sent %0d update commands (%s), %0d cut by rst_n in flight, %0d between their beats",
             commands_sent, kinds, commands_cut, commands_dropped);
    $display("reset_x: %0d accesses in the first cycle after a release", first_accesses);
    $display("reset_x: sent %0d APB accesses (%0d reads, %0d writes), %0d completed, %0d with apb_slverr, %0d cut by presetn",
             apb_reads + apb_writes, apb_reads, apb_writes, apb_completed, apb_refused, apb_aborted);
    $display("reset_x: monitored %0d signals: %0d outputs, %0d SRAM enables of %0d SRAMs, %0d clock gate enables",
             OUTPUTS + 2 * SRAMS + GATES, OUTPUTS, 2 * SRAMS, SRAMS, GATES);
    if (failures > 0) begin
      $display("reset_x: FAIL, %0d findings", failures);
      $error("reset_x: %0d findings", failures);
    end else begin
      $display("reset_x: PASS, no unknown at any monitored signal through %0d resets", resets_applied.size());
    end
    $finish;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : steps
    route_t first;
    route_t second;
    route_t damaged;
    route_t late;

    // rst_n counts clk cycles and must also cover its pclk cycles
    core_reset_cycles = CORE_RESET_CLK;
    while (core_reset_cycles * CLK_PERIOD < CORE_RESET_PCLK * PCLK_PERIOD) begin
      core_reset_cycles++;
    end

    repeat (3) @(posedge clk);
    census_check();

    // power-up: both resets from the unknown start, a read at once after
    // presetn while the core is still in reset, and seed writes held by
    // the memory clear
    lookup_density = 75;
    apb_read(ADDRESS_ID, "ID");
    seeds_write(0, 36'h1_2345_6789, 36'h9_8765_4321, 36'h5_A5A5_A5A5);
    command_send(leaf_command(1, 0, 16'h0001));
    reset_apply(RESET_BOTH, "both resets together at power-up", 1'b0);

    // traffic after the memory clear
    commands_drain();
    apb_drain();
    phase = "traffic";
    groups_configure();
    first  = route_make(0, 4'h3, 32'h0A01_0000, 10'h02A, 16);
    second = route_make(0, 4'h3, 32'h0A02_0000, 10'h02B, 18);
    route_install(first);
    route_install(second);
    route_install(route_make(1, 4'h1, 32'hC0A8_0100, 10'h155, 40));
    route_install(route_make(2, 4'h0, 32'h0A00_0000, 10'h3F0, 64));
    route_install(route_make(3, 4'h2, 32'hAC10_0000, 10'h001, 96));

    // entry write, delete, fence and nop
    first.leaf = 20;
    command_send(leaf_command(20, 1, 16'h2020));
    command_send(leaf_command(21, 1, 16'h2121));
    command_send(entry_command(OPCODE_ENTRY, first));
    command_send(entry_command(OPCODE_DELETE, second));
    command_send(short_command(OPCODE_FENCE, 0));
    command_send(short_command(OPCODE_NOP, 0));
    apb_read(ADDRESS_INSERTS, "INSERTS");
    apb_read(group_address(0, 7), "GROUP_ENTRIES(0)");
    commands_drain();
    routes.delete(1);
    apb_read(ADDRESS_FENCE_COUNT, "FENCE_COUNT");
    apb_read(ADDRESS_REJECTS, "REJECTS");
    apb_drain();

    // a control write while a leaf write waits for its idle slot: the
    // command's unknown group bits meet the write's group
    lookup_density = 100;
    command_send(leaf_command(300, 0, 16'h3030));
    command_wait_in_flight("LEAF");
    apb_write_queue(group_address(5, 0), control_word(24, 1, 1'b1), "GROUP_CTRL(5)");
    apb_drain();
    commands_drain();
    lookup_density = 75;

    // a double error injected into a leaf, read by lookups, logged and
    // raising the interrupt, then repaired and cleared
    apb_write_queue(ADDRESS_ECC_INJECT, {28'bx, 1'b1, 2'd2, 1'b1}, "ECC_INJECT");
    irq_enable_value = 3'b111;
    apb_write_queue(ADDRESS_IRQ_ENABLE, {29'bx, irq_enable_value}, "IRQ_ENABLE");
    apb_drain();
    damaged = route_make(1, 4'h1, 32'hC0A8_0200, 10'h156, 200);
    route_install(damaged);
    core_cycles(300);
    apb_read(ADDRESS_ECC_LOG + 12'h024, "ECC_LEAF_UNCORR");
    apb_read(ADDRESS_ECC_LOG + 12'h028, "ECC_LEAF_ADDR");
    apb_read(ADDRESS_ECC_LOG + 12'h02C, "ECC_LEAF_SYN");
    apb_read(ADDRESS_IRQ_STATUS, "IRQ_STATUS");
    command_send(leaf_command(200, 0, 16'h0200));
    commands_drain();
    apb_write_queue(ADDRESS_IRQ_STATUS, {29'bx, 3'b111}, "IRQ_STATUS");
    apb_drain();

    // a whole rebuild, lookups taking the shadow slot during its write-back
    command_send(short_command(OPCODE_REBUILD, 7));
    commands_drain();
    apb_read(group_address(7, 1), "GROUP_SEED0_LO(7)");
    apb_read(ADDRESS_REBUILD_CYCLES, "REBUILD_CYCLES");
    apb_read(ADDRESS_REBUILDS, "REBUILDS");
    apb_drain();

    // rst_n alone in the gather of a rebuild, with a status read waiting
    command_send(short_command(OPCODE_REBUILD, 0));
    command_wait_in_flight("REBUILD");
    core_cycles(400);
    apb_read(ADDRESS_STATUS, "STATUS");
    apb_wait_access();
    command_send(leaf_command(16, 1, 16'h1616));
    reset_apply(RESET_CORE, "rst_n alone", 1'b1);
    routes_forget();
    commands_drain();
    groups_configure();
    route_install(first);
    route_install(route_make(2, 4'h0, 32'h0A00_0000, 10'h3F0, 64));
    core_cycles(500);

    // presetn alone during an insert, with a control write held behind it
    lookup_density = 100;
    late = route_make(0, 4'h3, 32'h0A03_0000, 10'h0A0, 24);
    command_send(leaf_command(24, 0, 16'h2424));
    command_send(leaf_command(25, 1, 16'h2525));
    commands_drain();
    command_send(entry_command(OPCODE_INSERT, late));
    command_wait_in_flight("INSERT");
    apb_write_queue(group_address(0, 0), control_word(16, 2, 1'b1), "GROUP_CTRL(0)");
    apb_wait_access();
    apb_read(group_address(0, 0), "GROUP_CTRL(0)");
    reset_apply(RESET_APB, "presetn alone", 1'b1);
    commands_drain();
    apb_drain();
    routes.push_back(late);
    lookup_density = 75;
    core_cycles(500);

    // both together during a delete, with a counter read waiting
    lookup_density = 100;
    command_send(entry_command(OPCODE_DELETE, late));
    command_wait_in_flight("DELETE");
    apb_read(ADDRESS_INSERTS, "INSERTS");
    apb_wait_access();
    apb_read(ADDRESS_STATUS, "STATUS");
    command_send(leaf_command(16, 1, 16'h1717));
    reset_apply(RESET_BOTH, "both resets together", 1'b1);
    routes_forget();
    lookup_density = 75;
    commands_drain();
    groups_configure();
    route_install(first);
    route_install(route_make(3, 4'h2, 32'hAC10_0000, 10'h001, 96));
    command_send(short_command(OPCODE_FENCE, 0));
    apb_read(ADDRESS_LOOKUPS, "LOOKUPS");
    apb_read(ADDRESS_FENCE_COUNT, "FENCE_COUNT");
    commands_drain();
    core_cycles(300);
    apb_drain();
    run_end();
  end

endmodule
