// ============================================================================
// lpm_setup.sv : update commands, table operations and rebuild
// ============================================================================

module lpm_setup
  import lpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // update stream, straight from the top's ports
  input  logic                    upd_valid,
  input  logic [63:0]             upd_data,
  output logic                    upd_ready,

  // the top's memory clear has finished
  input  logic                    clear_done,

  // slot now held in the lookup port flops (E1)
  input  logic                    lk_valid_e1,
  input  logic [KEY_W-1:0]        lk_key_e1,

  // table operation, captured by the broadcast flops at E2 when op_valid;
  // only allowed while lk_valid_e1 is low
  output logic                    op_valid,
  output logic                    op_leaf,
  output logic [1:0]              op_part,
  output logic [2:0]              op_code,
  output logic [1:0]              op_grp,
  output logic [KEY_W-1:0]        op_key,
  output logic [20:0]             op_addr,
  output logic [2:0]              op_wmask,
  output logic [191:0]            op_wdata,

  // raw read data of the operation's partition, at E9
  input  logic                    rd_valid,
  input  logic [191:0]            rd_data,

  // shadow slot flops (E4), one valid per partition
  output logic [PARTS-1:0]        sh_valid,
  output logic [1:0]              sh_grp,
  output logic [SLOT_W-1:0]       sh_slot,
  output logic                    sh_err,

  // group configuration held by the registers
  input  logic [GROUPS-1:0]       cfg_enable,
  input  logic [GROUPS-1:0][5:0]  cfg_base,
  input  logic [GROUPS-1:0][1:0]  cfg_stride,
  input  logic [GROUPS-1:0][2:0][KEY_W-1:0] cfg_seed,
  input  logic                    cfg_req,
  input  logic [3:0]              cfg_req_grp,
  input  logic [2:0]              cfg_req_word,
  input  logic [31:0]             cfg_req_data,
  input  logic                    cfg_refuse,
  output logic                    cfg_ack,
  output logic                    cfg_nack,

  // new seeds at the end of a rebuild
  output logic                    seed_we,
  output logic [3:0]              seed_grp,
  output logic [2:0][KEY_W-1:0]   seed_new,

  // status
  output logic                    busy,
  output logic                    rebuilding,
  output logic [3:0]              rebuild_grp,
  output logic [1:0]              last_result,
  output logic [GROUPS-1:0][10:0] entries,

  // events, one-cycle pulses
  output logic                    ev_fence,
  output logic                    ev_insert,
  output logic                    ev_reject,
  output logic                    ev_rebuild_start,
  output logic                    ev_rebuild_abandon,
  output logic                    ev_rebuild_done,
  output logic [31:0]             rebuild_cycles,

  // ECC events of table operations and rebuild cells
  output logic                    ecc_valid,
  output logic                    ecc_uncorr,
  output logic [1:0]              ecc_class,
  output logic [11:0]             ecc_addr,
  output logic [6:0]              ecc_syn,

  // error injection into the next table write of a class
  input  logic                    inject_armed,
  input  logic [1:0]              inject_class,
  input  logic                    inject_double,
  output logic                    inject_done
);

  localparam int READ_DELAY = 8;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // group of the work in progress
  logic [3:0]                 active_grp;
  logic [1:0]                 active_part;
  logic [1:0]                 active_local;
  logic [KEY_W-1:0]           mask_q;
  logic [2:0][KEY_W-1:0]      seed_q;

  // command
  logic                       cmd_active;
  logic                       cmd_busy;
  logic [3:0]                 cmd_grp;
  logic                       cmd_op_req;
  logic                       cmd_op_grant;
  logic                       cmd_op_leaf;
  logic [2:0]                 cmd_op_code;
  logic [KEY_W-1:0]           cmd_op_key;
  logic [20:0]                cmd_op_addr;
  logic [2:0]                 cmd_op_wmask;
  logic [191:0]               cmd_op_wdata;
  logic                       cmd_op_write;
  logic [1:0]                 cmd_op_class;
  logic                       cmd_op_upper;
  logic [2:0][56:0]           cmd_enc_data;
  logic [KEY_W-1:0]           cmd_hash_key;
  logic                       cmd_rebuild_start;
  logic                       cmd_ecc_load;
  logic [2:0]                 cmd_ecc_valid;
  logic [2:0]                 cmd_ecc_uncorr;
  logic [2:0][1:0]            cmd_ecc_class;
  logic [2:0][11:0]           cmd_ecc_addr;
  logic [2:0][6:0]            cmd_ecc_syn;

  // rebuild
  logic                       rb_clk;
  logic                       rb_clock_request;
  logic                       rb_active;
  logic [3:0]                 rb_grp;
  logic                       rb_switched;
  logic                       rb_abandoned;
  logic                       rb_hash_gather;
  logic [KEY_W-1:0]           rb_hash_key;
  logic [2:0][KEY_W-1:0]      rb_seeds;
  logic                       rb_shadow_enable;
  logic [2:0][1:0][13:0]      rb_cell_data;
  logic [2:0][1:0]            rb_cell_uncorrectable;
  logic                       rb_op_req;
  logic                       rb_op_grant;
  logic [2:0]                 rb_op_code;
  logic [20:0]                rb_op_addr;
  logic [2:0][56:0]           rb_op_data;
  logic [2:0]                 rb_op_damaged;
  logic [191:0]               rb_op_wdata;
  logic                       rb_switch_req;
  logic                       rb_ecc_load;
  logic [5:0]                 rb_ecc_valid;
  logic [5:0]                 rb_ecc_uncorr;
  logic [5:0][1:0]            rb_ecc_class;
  logic [5:0][11:0]           rb_ecc_addr;
  logic [5:0][6:0]            rb_ecc_syn;
  logic                       rb_inject_enable;
  logic                       rb_inject_done;

  // shadow
  logic                       shadow_read;
  logic [2:0][7:0]            shadow_word;

  // hash and encoders
  logic [KEY_W-1:0]           hash_source;
  logic [KEY_W-1:0]           hash_input;
  logic [2:0][KEY_W-1:0]      hash_seed;
  logic [2:0][8:0]            hash;
  logic [2:0][56:0]           enc_data;
  logic [2:0][63:0]           enc_code;

  // operation register
  logic                       work_req;
  logic                       work_grant;
  logic                       work_leaf;
  logic [2:0]                 work_code;
  logic [KEY_W-1:0]           work_key;
  logic [20:0]                work_addr;
  logic [2:0]                 work_wmask;
  logic [191:0]               work_wdata;
  logic                       work_write;
  logic [1:0]                 work_class;
  logic                       work_upper;
  logic                       switch_grant;
  logic                       switch_fire;
  logic                       cfg_hold;
  logic                       cfg_busy;
  logic                       cfg_wait;
  logic                       op_pending;
  logic                       op_fire;
  logic                       op_inject_done;

  // read data
  logic                       rb_valid;
  logic [2:0][56:0]           rb_data;
  logic [2:0]                 rb_corrected;
  logic [2:0]                 rb_uncorrectable;
  logic [2:0][6:0]            rb_syndrome;
  logic [127:0]               rb_raw;

  // ECC events
  logic                       ecc_load;
  logic                       ecc_empty;
  logic [5:0]                 ecc_load_valid;
  logic [5:0]                 ecc_load_uncorr;
  logic [5:0][1:0]            ecc_load_class;
  logic [5:0][11:0]           ecc_load_addr;
  logic [5:0][6:0]            ecc_load_syn;

  // injection
  logic                       inject_used;
  logic                       inject_enable;

  // ==========================================================================
  // Group of the work in progress
  // ==========================================================================

  assign active_grp = rb_active ? rb_grp : cmd_grp;

  // Mask and seeds are registered so that the hash starts from flops. They
  // follow the group every cycle and are read only by an active command or
  // rebuild, whose group's registers hold still, so they need no reset.
  always_ff @(posedge clk) begin
    mask_q <= '0;
    seed_q <= '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (active_grp == 4'(g)) begin
        mask_q <= key_mask(cfg_base[g]);
        seed_q <= cfg_seed[g];
      end
    end
    case (active_grp)
      4'd0, 4'd3, 4'd6, 4'd9:  active_local <= 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: active_local <= 2'd1;
      default:                 active_local <= 2'd2;
    endcase
    case (active_grp)
      4'd0, 4'd1, 4'd2:        active_part <= 2'd0;
      4'd3, 4'd4, 4'd5:        active_part <= 2'd1;
      4'd6, 4'd7, 4'd8:        active_part <= 2'd2;
      default:                 active_part <= 2'd3;
    endcase
  end

  // ==========================================================================
  // Update commands
  // ==========================================================================

  lpm_setup_command u_command (
    .clk               (clk),
    .rst_n             (rst_n),
    .upd_valid         (upd_valid),
    .upd_data          (upd_data),
    .upd_ready         (upd_ready),
    .clear_done        (clear_done),
    .cfg_wait          (cfg_wait),
    .active            (cmd_active),
    .busy              (cmd_busy),
    .grp               (cmd_grp),
    .local_grp         (active_local),
    .mask              (mask_q),
    .op_req            (cmd_op_req),
    .op_grant          (cmd_op_grant),
    .op_pending        (op_pending),
    .op_leaf           (cmd_op_leaf),
    .op_code           (cmd_op_code),
    .op_key            (cmd_op_key),
    .op_addr           (cmd_op_addr),
    .op_wmask          (cmd_op_wmask),
    .op_wdata          (cmd_op_wdata),
    .op_write          (cmd_op_write),
    .op_class          (cmd_op_class),
    .op_upper          (cmd_op_upper),
    .enc_data          (cmd_enc_data),
    .enc_code          (enc_code),
    .rb_valid          (rb_valid),
    .rb_data           (rb_data),
    .rb_corrected      (rb_corrected),
    .rb_uncorrectable  (rb_uncorrectable),
    .rb_syndrome       (rb_syndrome),
    .rb_raw            (rb_raw),
    .hash_key          (cmd_hash_key),
    .hash              (hash),
    .rebuild_start     (cmd_rebuild_start),
    .rebuild_active    (rb_active),
    .rebuild_switched  (rb_switched),
    .rebuild_abandoned (rb_abandoned),
    .ecc_load          (cmd_ecc_load),
    .ecc_valid         (cmd_ecc_valid),
    .ecc_uncorr        (cmd_ecc_uncorr),
    .ecc_class         (cmd_ecc_class),
    .ecc_addr          (cmd_ecc_addr),
    .ecc_syn           (cmd_ecc_syn),
    .ecc_empty         (ecc_empty),
    .last_result       (last_result),
    .entries           (entries),
    .ev_fence          (ev_fence),
    .ev_insert         (ev_insert),
    .ev_reject         (ev_reject)
  );

  // ==========================================================================
  // Rebuild, its clock gated while idle
  // ==========================================================================

  // The gate opens during reset, so that its reset flops clear in a simulator
  // that needs a clock edge to see a reset held from time zero.
  lpm_clock_gate u_rebuild_gate (
    .clk     (clk),
    .enable  (rb_clock_request || cmd_rebuild_start || !rst_n),
    .scan_en (scan_en),
    .gclk    (rb_clk)
  );

  assign rb_inject_enable = inject_enable && (inject_class == 2'd3);

  lpm_rebuild u_rebuild (
    .clk                (rb_clk),
    .rst_n              (rst_n),
    .start              (cmd_rebuild_start),
    .start_grp          (cmd_grp),
    .local_grp          (active_local),
    .active             (rb_active),
    .grp                (rb_grp),
    .switched           (rb_switched),
    .abandoned          (rb_abandoned),
    .clock_request      (rb_clock_request),
    .hash_gather        (rb_hash_gather),
    .hash_key           (rb_hash_key),
    .seeds              (rb_seeds),
    .hash               (hash),
    .lk_valid_e1        (lk_valid_e1),
    .shadow_read        (shadow_read),
    .shadow_word        (shadow_word),
    .shadow_enable      (rb_shadow_enable),
    .cell_data          (rb_cell_data),
    .cell_uncorrectable (rb_cell_uncorrectable),
    .op_req             (rb_op_req),
    .op_code            (rb_op_code),
    .op_addr            (rb_op_addr),
    .op_data            (rb_op_data),
    .op_damaged         (rb_op_damaged),
    .op_grant           (rb_op_grant),
    .switch_req         (rb_switch_req),
    .switch_grant       (switch_grant),
    .switch_fire        (switch_fire),
    .rb_valid           (rb_valid),
    .rb_data            (rb_data[1:0]),
    .rb_corrected       (rb_corrected[1:0]),
    .rb_uncorrectable   (rb_uncorrectable[1:0]),
    .rb_syndrome        (rb_syndrome[1:0]),
    .ecc_load           (rb_ecc_load),
    .ecc_valid          (rb_ecc_valid),
    .ecc_uncorr         (rb_ecc_uncorr),
    .ecc_class          (rb_ecc_class),
    .ecc_addr           (rb_ecc_addr),
    .ecc_syn            (rb_ecc_syn),
    .ecc_empty          (ecc_empty),
    .inject_enable      (rb_inject_enable),
    .inject_double      (inject_double),
    .inject_done        (rb_inject_done),
    .ev_start           (ev_rebuild_start),
    .ev_done            (ev_rebuild_done),
    .ev_abandon         (ev_rebuild_abandon),
    .cycles             (rebuild_cycles),
    .seed_we            (seed_we)
  );

  assign seed_grp    = rb_grp;
  assign seed_new    = rb_seeds;
  assign rebuilding  = rb_active;
  assign rebuild_grp = rb_grp;
  assign busy        = cmd_busy || rb_active;

  // ==========================================================================
  // Shadow slot
  // ==========================================================================

  lpm_shadow u_shadow (
    .clk                (clk),
    .rst_n              (rst_n),
    .lk_valid_e1        (lk_valid_e1),
    .enable             (rb_shadow_enable),
    .hash               (hash),
    .part               (active_part),
    .local_grp          (active_local),
    .read               (shadow_read),
    .read_word          (shadow_word),
    .cell_data          (rb_cell_data),
    .cell_uncorrectable (rb_cell_uncorrectable),
    .sh_valid           (sh_valid),
    .sh_grp             (sh_grp),
    .sh_slot            (sh_slot),
    .sh_err             (sh_err)
  );

  // ==========================================================================
  // Hash: the shadow's lookup key, a gathered entry or the command's key
  // ==========================================================================

  always_comb begin
    if (rb_shadow_enable) begin
      hash_source = lk_key_e1;
    end else if (rb_hash_gather) begin
      hash_source = rb_hash_key;
    end else begin
      hash_source = cmd_hash_key;
    end
  end

  assign hash_input = hash_source & mask_q;
  assign hash_seed  = rb_active ? rb_seeds : seed_q;

  for (genvar t = 0; t < 3; t++) begin : g_hash
    lpm_hash u_hash (
      .key  (hash_input),
      .seed (hash_seed[t]),
      .hash (hash[t])
    );
  end

  // ==========================================================================
  // Word encoders, shared by the command and the write-back
  // ==========================================================================

  assign enc_data = rb_active ? rb_op_data : cmd_enc_data;

  for (genvar t = 0; t < 3; t++) begin : g_encode
    lpm_secded_enc #(
      .K (57),
      .R (6)
    ) u_encode (
      .data (enc_data[t]),
      .code (enc_code[t])
    );
  end

  // A scratch cell that was unreadable is written into its index word with
  // check bits 0 and 1 inverted, so that lookups see it as uncorrectable.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      rb_op_wdata[64*t +: 64] = enc_code[t] ^ {5'd0, rb_op_damaged[t], rb_op_damaged[t], 57'd0};
    end
  end

  // ==========================================================================
  // Operation register
  // ==========================================================================

  assign work_req     = rb_active ? rb_op_req : cmd_op_req;
  assign work_leaf    = !rb_active && cmd_op_leaf;
  assign work_code    = rb_active ? rb_op_code : cmd_op_code;
  assign work_key     = rb_active ? '0 : cmd_op_key;
  assign work_addr    = rb_active ? rb_op_addr : cmd_op_addr;
  assign work_wmask   = rb_active ? ((rb_op_code == OP_IDX_WRITE) ? 3'b111 : 3'b000) : cmd_op_wmask;
  assign work_wdata   = rb_active ? rb_op_wdata : cmd_op_wdata;
  assign work_write   = rb_active ? (rb_op_code == OP_IDX_WRITE) : cmd_op_write;
  assign work_class   = rb_active ? 2'd0 : cmd_op_class;
  assign work_upper   = !rb_active && cmd_op_upper;
  assign cmd_op_grant = work_grant && !rb_active;
  assign rb_op_grant  = work_grant && rb_active;

  // A push for the group of a command in progress waits for the command,
  // and a command for the group of a push waits in dispatch until the push
  // has reached the registers, so that no command sees two configurations.
  // Every push also waits for the memory clear, since a partition drops
  // operations while it clears its tables. The top's clear ends well after
  // the partitions' clear, so its flag stands for both.
  assign cfg_hold = (cmd_active && (cfg_req_grp == cmd_grp)) || !clear_done;
  assign cfg_wait = cfg_busy && (cfg_req_grp == cmd_grp);

  lpm_setup_op u_op (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk_valid_e1   (lk_valid_e1),
    .work_req      (work_req),
    .work_grant    (work_grant),
    .work_leaf     (work_leaf),
    .work_grp      (active_grp),
    .work_code     (work_code),
    .work_key      (work_key),
    .work_addr     (work_addr),
    .work_wmask    (work_wmask),
    .work_wdata    (work_wdata),
    .work_write    (work_write),
    .work_class    (work_class),
    .work_upper    (work_upper),
    .switch_req    (rb_switch_req),
    .switch_grant  (switch_grant),
    .switch_fire   (switch_fire),
    .switch_grp    (rb_grp),
    .switch_seeds  (rb_seeds),
    .cfg_req       (cfg_req),
    .cfg_req_grp   (cfg_req_grp),
    .cfg_req_word  (cfg_req_word),
    .cfg_req_data  (cfg_req_data),
    .cfg_refuse    (cfg_refuse),
    .cfg_hold      (cfg_hold),
    .cfg_ack       (cfg_ack),
    .cfg_nack      (cfg_nack),
    .cfg_busy      (cfg_busy),
    .cfg_enable    (cfg_enable),
    .cfg_base      (cfg_base),
    .cfg_stride    (cfg_stride),
    .cfg_seed      (cfg_seed),
    .inject_enable (inject_enable),
    .inject_class  (inject_class),
    .inject_double (inject_double),
    .inject_done   (op_inject_done),
    .op_valid      (op_valid),
    .op_leaf       (op_leaf),
    .op_part       (op_part),
    .op_code       (op_code),
    .op_grp        (op_grp),
    .op_key        (op_key),
    .op_addr       (op_addr),
    .op_wmask      (op_wmask),
    .op_wdata      (op_wdata),
    .pending       (op_pending),
    .fire          (op_fire)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  lpm_setup_readback u_readback (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .valid         (rb_valid),
    .data          (rb_data),
    .corrected     (rb_corrected),
    .uncorrectable (rb_uncorrectable),
    .syndrome      (rb_syndrome),
    .raw           (rb_raw)
  );

  // ==========================================================================
  // ECC events
  // ==========================================================================

  assign ecc_load = cmd_ecc_load || rb_ecc_load;

  always_comb begin
    if (rb_ecc_load) begin
      ecc_load_valid  = rb_ecc_valid;
      ecc_load_uncorr = rb_ecc_uncorr;
      ecc_load_class  = rb_ecc_class;
      ecc_load_addr   = rb_ecc_addr;
      ecc_load_syn    = rb_ecc_syn;
    end else begin
      ecc_load_valid  = {3'd0, cmd_ecc_valid};
      ecc_load_uncorr = {3'd0, cmd_ecc_uncorr};
      ecc_load_class  = {6'd0, cmd_ecc_class};
      ecc_load_addr   = {36'd0, cmd_ecc_addr};
      ecc_load_syn    = {21'd0, cmd_ecc_syn};
    end
  end

  lpm_setup_ecc_queue u_ecc (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (ecc_load),
    .load_valid  (ecc_load_valid),
    .load_uncorr (ecc_load_uncorr),
    .load_class  (ecc_load_class),
    .load_addr   (ecc_load_addr),
    .load_syn    (ecc_load_syn),
    .empty       (ecc_empty),
    .ecc_valid   (ecc_valid),
    .ecc_uncorr  (ecc_uncorr),
    .ecc_class   (ecc_class),
    .ecc_addr    (ecc_addr),
    .ecc_syn     (ecc_syn)
  );

  // ==========================================================================
  // Error injection: one table write per arming
  // ==========================================================================

  assign inject_done   = op_inject_done || rb_inject_done;
  assign inject_enable = inject_armed && !inject_used && !inject_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
    end else if (inject_done) begin
      inject_used <= 1'b1;
    end else if (!inject_armed) begin
      inject_used <= 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // the checks start once a reset has been seen, since state is unknown before
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Read data must come back with the E9 capture: the operation is taken
  // at E2 and its data is at E9, seven edges later.
  logic [READ_DELAY:1] read_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_line <= '0;
    end else begin
      read_line <= {read_line[READ_DELAY-1:1],
                    op_fire && !op_leaf && ((op_code == OP_IDX_READ) || (op_code == OP_FLT_READ))};
      if (checking && (rd_valid != read_line[READ_DELAY])) begin
        $error("lpm_setup: read data not at E9 of its operation");
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (checking && op_valid && lk_valid_e1) begin
        $error("lpm_setup: operation in a lookup slot");
      end
    end
  end
`endif

endmodule
