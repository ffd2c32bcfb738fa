// ============================================================================
// lpm_regs.sv : core register block and APB answer side
// ============================================================================

module lpm_regs
  import lpm_pkg::*;
#(
  parameter int SOURCES = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // request from the APB bridge, held while req is high
  input  logic                              req,
  input  logic                              req_write,
  input  logic [9:0]                        req_addr,
  input  logic [31:0]                       req_wdata,

  // answer, held while ack is high
  output logic                              ack,
  output logic [31:0]                       ack_rdata,
  output logic                              ack_error,

  output logic                              core_ready,
  output logic                              irq,

  // status
  input  logic                              clear_done,
  input  logic                              busy,
  input  logic                              rebuilding,
  input  logic [3:0]                        rebuild_grp,
  input  logic [1:0]                        last_result,
  input  logic [GROUPS-1:0][10:0]           entries,

  // events
  input  logic                              ev_fence,
  input  logic                              ev_insert,
  input  logic                              ev_reject,
  input  logic                              ev_rebuild_start,
  input  logic                              ev_rebuild_abandon,
  input  logic                              ev_rebuild_done,
  input  logic [31:0]                       rebuild_cycles,
  input  logic                              ev_lookup,

  // ECC events
  input  logic [SOURCES-1:0]                ecc_valid,
  input  logic [SOURCES-1:0]                ecc_uncorr,
  input  logic [SOURCES-1:0][1:0]           ecc_class,
  input  logic [SOURCES-1:0][13:0]          ecc_addr,
  input  logic [SOURCES-1:0][6:0]           ecc_syn,

  // group configuration
  output logic [GROUPS-1:0]                 cfg_enable,
  output logic [GROUPS-1:0][5:0]            cfg_base,
  output logic [GROUPS-1:0][1:0]            cfg_stride,
  output logic [GROUPS-1:0][2:0][KEY_W-1:0] cfg_seed,
  output logic                              cfg_req,
  output logic [3:0]                        cfg_req_grp,
  output logic [2:0]                        cfg_req_word,
  output logic [31:0]                       cfg_req_data,
  output logic                              cfg_refuse,
  input  logic                              cfg_ack,
  input  logic                              cfg_nack,

  // new seeds from a rebuild
  input  logic                              seed_we,
  input  logic [3:0]                        seed_grp,
  input  logic [2:0][KEY_W-1:0]             seed_new,

  // error injection
  output logic                              inject_armed,
  output logic [1:0]                        inject_class,
  output logic                              inject_double,
  input  logic                              inject_done
);

  // ==========================================================================
  // Addresses (word index)
  // ==========================================================================

  localparam logic [9:0]  ADDR_ID             = 10'h000;
  localparam logic [9:0]  ADDR_STATUS         = 10'h001;
  localparam logic [9:0]  ADDR_IRQ_STATUS     = 10'h002;
  localparam logic [9:0]  ADDR_IRQ_ENABLE     = 10'h003;
  localparam logic [9:0]  ADDR_FENCE_COUNT    = 10'h004;
  localparam logic [9:0]  ADDR_INSERTS        = 10'h005;
  localparam logic [9:0]  ADDR_REJECTS        = 10'h006;
  localparam logic [9:0]  ADDR_REBUILDS       = 10'h007;
  localparam logic [9:0]  ADDR_REBUILD_CYCLES = 10'h008;
  localparam logic [9:0]  ADDR_LOOKUPS        = 10'h009;
  localparam logic [9:0]  ADDR_ECC_INJECT     = 10'h020;
  localparam logic [31:0] ID_VALUE            = 32'h4C50_4D01;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    ACCESS = 2'd1,
    CONFIG = 2'd2,
    ANSWER = 2'd3
  } state_t;

  state_t                  state;
  logic                    req_sync;
  logic                    abandoned;
  logic                    capture;
  logic                    capture_clock;
  logic                    answer_clock;
  logic                    access_write;
  logic [9:0]              access_addr;
  logic [31:0]             access_wdata;

  logic                    in_group;
  logic [6:0]              group_slot;
  logic [3:0]              group_index;
  logic [2:0]              group_word;
  logic                    group_enable;
  logic [1:0]              group_stride;
  logic [5:0]              group_base;
  logic [2:0][KEY_W-1:0]   group_seed;
  logic [10:0]             group_entries;
  logic                    group_live;
  logic                    group_rebuilding;
  logic                    group_shape_change;
  logic                    group_refuse;
  logic                    group_shape_bad;
  logic                    group_request;
  logic [GROUPS-1:0]       group_write;
  logic [GROUPS-1:0]       group_seed_we;

  logic [31:0]             read_data;
  logic                    write_refused;

  logic [2:0]              irq_status;
  logic [2:0]              irq_enable;
  logic [2:0]              irq_set;
  logic [2:0]              irq_clear;
  logic [31:0]             fence_count;
  logic [31:0]             insert_count;
  logic [31:0]             reject_count;
  logic [31:0]             rebuild_count;
  logic [31:0]             lookup_count;
  logic [31:0]             rebuild_cycles_last;
  logic                    rebuild_cycles_clock;

  logic [3:0][31:0]        log_corr;
  logic [3:0][31:0]        log_uncorr;
  logic [3:0][13:0]        log_addr;
  logic [3:0][6:0]         log_syn;

  // ==========================================================================
  // Request from the APB clock
  // ==========================================================================

  lpm_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign capture = (state == IDLE) && req_sync;

  // request words are stable while req is high
  lpm_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    access_write <= req_write;
    access_addr  <= req_addr;
    access_wdata <= req_wdata;
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // A request that falls before its answer belongs to an APB reset. The
  // access is finished without an acknowledge, so the next request is
  // never answered with stale data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      ack       <= 1'b0;
      cfg_req   <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (req_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (!req_sync) begin
            abandoned <= 1'b1;
          end
          if (group_request) begin
            state   <= CONFIG;
            cfg_req <= 1'b1;
          end else if (req_sync && !abandoned) begin
            state <= ANSWER;
            ack   <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        CONFIG: begin
          if (!req_sync) begin
            abandoned <= 1'b1;
          end
          if (cfg_ack || cfg_nack) begin
            cfg_req <= 1'b0;
            if (req_sync && !abandoned) begin
              state <= ANSWER;
              ack   <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // The group number has no reset, since the setup unit reads it only while
  // cfg_req is high.
  always_ff @(posedge clk) begin
    if ((state == ACCESS) && group_request) begin
      cfg_req_grp <= group_index;
    end
  end

  assign cfg_req_word = group_word;
  assign cfg_req_data = access_wdata;

  // answer words are stable while ack is high
  // These flops have no reset, so a core reset cannot change an answer that
  // the bridge may be sampling at that moment.
  lpm_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  ((state == ACCESS) || ((state == CONFIG) && (cfg_ack || cfg_nack))),
    .scan_en (scan_en),
    .gclk    (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    ack_rdata <= access_write ? 32'd0 : read_data;
    ack_error <= (state == CONFIG) ? cfg_nack : (access_write && write_refused);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Group address decode and write rules
  // ==========================================================================

  assign group_slot  = access_addr[9:3];
  assign in_group    = (group_slot >= 7'd8) && (group_slot < 7'd20);
  assign group_index = 4'(group_slot - 7'd8);
  assign group_word  = access_addr[2:0];

  always_comb begin
    group_enable  = 1'b0;
    group_stride  = '0;
    group_base    = '0;
    group_seed    = '0;
    group_entries = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_index == 4'(g)) begin
        group_enable  = cfg_enable[g];
        group_stride  = cfg_stride[g];
        group_base    = cfg_base[g];
        group_seed    = cfg_seed[g];
        group_entries = entries[g];
      end
    end
  end

  assign group_live         = group_enable || (group_entries != '0);
  assign group_rebuilding   = rebuilding && (rebuild_grp == group_index);
  assign group_shape_change = (access_wdata[5:4] != group_stride) ||
                              (access_wdata[13:8] != group_base);

  // the last length of the group, base + stride - 1, must not pass 32
  assign group_shape_bad    = ({1'b0, access_wdata[13:8]} + {5'b0, access_wdata[5:4]}) > 7'd32;

  always_comb begin
    group_refuse = group_rebuilding;
    if ((group_word == 3'd0) && group_shape_change && group_live) begin
      group_refuse = 1'b1;
    end
    if ((group_word == 3'd0) && group_shape_bad) begin
      group_refuse = 1'b1;
    end
    if ((group_word != 3'd0) && (group_word != 3'd7) && group_live) begin
      group_refuse = 1'b1;
    end
  end

  assign write_refused = in_group && group_refuse;

  // A configuration write waits in the setup unit for any command on its
  // group, and is judged there against the state that the command left, so
  // the rules are registered for it. It takes effect with the acknowledge
  // of its idle slot. A write to GROUP_ENTRIES is answered at once.
  assign group_request = access_write && in_group && (group_word != 3'd7);

  always_ff @(posedge clk) begin
    cfg_refuse <= group_refuse;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_write[g]   = (state == CONFIG) && cfg_ack && (cfg_req_grp == 4'(g));
    assign group_seed_we[g] = seed_we && (seed_grp == 4'(g));

    lpm_regs_group u_group (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .write    (group_write[g]),
      .word     (group_word),
      .wdata    (access_wdata),
      .seed_we  (group_seed_we[g]),
      .seed_new (seed_new),
      .enable   (cfg_enable[g]),
      .stride   (cfg_stride[g]),
      .base     (cfg_base[g]),
      .seed     (cfg_seed[g])
    );
  end

  // ==========================================================================
  // Interrupt and injection
  // ==========================================================================

  always_comb begin
    irq_set[0] = |(ecc_valid & ecc_uncorr);
    irq_set[1] = ev_reject;
    irq_set[2] = ev_rebuild_abandon;
  end

  assign irq_clear = ((state == ACCESS) && access_write && (access_addr == ADDR_IRQ_STATUS))
                   ? access_wdata[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status    <= '0;
      irq_enable    <= '0;
      irq           <= 1'b0;
      inject_armed  <= 1'b0;
      inject_class  <= '0;
      inject_double <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);

      if ((state == ACCESS) && access_write && (access_addr == ADDR_IRQ_ENABLE)) begin
        irq_enable <= access_wdata[2:0];
      end

      if ((state == ACCESS) && access_write && (access_addr == ADDR_ECC_INJECT)) begin
        inject_armed  <= access_wdata[0];
        inject_class  <= access_wdata[2:1];
        inject_double <= access_wdata[3];
      end else if (inject_done) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  lpm_regs_counter u_fence_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (ev_fence),
    .value   (fence_count)
  );

  lpm_regs_counter u_insert_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (ev_insert),
    .value   (insert_count)
  );

  lpm_regs_counter u_reject_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (ev_reject),
    .value   (reject_count)
  );

  lpm_regs_counter u_rebuild_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (ev_rebuild_start),
    .value   (rebuild_count)
  );

  lpm_regs_counter u_lookup_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (ev_lookup),
    .value   (lookup_count)
  );

  // The gate opens during reset, so that its reset flops clear in a simulator
  // that needs a clock edge to see a reset held from time zero.
  lpm_clock_gate u_rebuild_cycles_gate (
    .clk     (clk),
    .enable  (ev_rebuild_done || !rst_n),
    .scan_en (scan_en),
    .gclk    (rebuild_cycles_clock)
  );

  always_ff @(posedge rebuild_cycles_clock or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_cycles_last <= '0;
    end else if (ev_rebuild_done) begin
      rebuild_cycles_last <= rebuild_cycles;
    end
  end

  // ==========================================================================
  // ECC logs of index, filter, leaf and rebuild cell
  // ==========================================================================

  for (genvar c = 0; c < 4; c++) begin : g_log
    logic [SOURCES-1:0] class_valid;

    for (genvar i = 0; i < SOURCES; i++) begin : g_source
      assign class_valid[i] = ecc_valid[i] && (ecc_class[i] == 2'(c));
    end

    lpm_regs_ecc_log #(
      .SOURCES (SOURCES)
    ) u_log (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .event_valid  (class_valid),
      .event_uncorr (ecc_uncorr),
      .event_addr   (ecc_addr),
      .event_syn    (ecc_syn),
      .corr_count   (log_corr[c]),
      .uncorr_count (log_uncorr[c]),
      .last_addr    (log_addr[c]),
      .last_syn     (log_syn[c])
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_data = '0;
    if (in_group) begin
      case (group_word)
        3'd0:    read_data = {18'd0, group_base, 2'd0, group_stride, 3'd0, group_enable};
        3'd1:    read_data = group_seed[0][31:0];
        3'd2:    read_data = {28'd0, group_seed[0][35:32]};
        3'd3:    read_data = group_seed[1][31:0];
        3'd4:    read_data = {28'd0, group_seed[1][35:32]};
        3'd5:    read_data = group_seed[2][31:0];
        3'd6:    read_data = {28'd0, group_seed[2][35:32]};
        default: read_data = {21'd0, group_entries};
      endcase
    end else if (access_addr[9:4] == 6'h01) begin
      case (access_addr[1:0])
        2'd0:    read_data = log_corr[access_addr[3:2]];
        2'd1:    read_data = log_uncorr[access_addr[3:2]];
        2'd2:    read_data = {18'd0, log_addr[access_addr[3:2]]};
        default: read_data = {25'd0, log_syn[access_addr[3:2]]};
      endcase
    end else begin
      case (access_addr)
        ADDR_ID:             read_data = ID_VALUE;
        ADDR_STATUS:         read_data = {22'd0, last_result, rebuild_grp, 1'b0,
                                          rebuilding, busy, clear_done};
        ADDR_IRQ_STATUS:     read_data = {29'd0, irq_status};
        ADDR_IRQ_ENABLE:     read_data = {29'd0, irq_enable};
        ADDR_FENCE_COUNT:    read_data = fence_count;
        ADDR_INSERTS:        read_data = insert_count;
        ADDR_REJECTS:        read_data = reject_count;
        ADDR_REBUILDS:       read_data = rebuild_count;
        ADDR_REBUILD_CYCLES: read_data = rebuild_cycles_last;
        ADDR_LOOKUPS:        read_data = lookup_count;
        ADDR_ECC_INJECT:     read_data = {28'd0, inject_double, inject_class, inject_armed};
        default:             read_data = '0;
      endcase
    end
  end

endmodule
