// ============================================================================
// lpm_top.sv : longest-prefix-match engine top level
// ============================================================================

module lpm_top
  import lpm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pclk,
  input  logic             presetn,

  // lookup
  input  logic             lk_valid,
  input  logic [KEY_W-1:0] lk_key,
  input  logic [9:0]       lk_tag,

  // result
  output logic             rs_valid,
  output logic [9:0]       rs_tag,
  output logic             rs_hit,
  output logic [5:0]       rs_length,
  output logic [15:0]      rs_nexthop,
  output logic             rs_error,

  // update stream
  input  logic             upd_valid,
  input  logic [63:0]      upd_data,
  output logic             upd_ready,

  // APB
  input  logic [11:0]      apb_addr,
  input  logic             apb_sel,
  input  logic             apb_enable,
  input  logic             apb_write,
  input  logic [31:0]      apb_wdata,
  output logic [31:0]      apb_rdata,
  output logic             apb_ready,
  output logic             apb_slverr,
  output logic             apb_irq,

  // test
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [19:0]      scan_in,
  output logic [19:0]      scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  localparam int SOURCES = PARTS + 2;

  logic                              core_rst_n;
  logic                              apb_rst_n;

  // lookup slot
  logic                              valid_e1;
  logic [KEY_W-1:0]                  key_e1;
  logic                              valid_e8;
  logic                              valid_e11;
  logic [9:0]                        tag_e11;

  // table operations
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
  logic [1:0]                        rd_part;
  logic                              leaf_write;
  logic [LEAF_W-1:0]                 leaf_write_addr;
  logic [38:0]                       leaf_write_code;

  // shadow slot
  logic [PARTS-1:0]                  sh_valid;
  logic [1:0]                        sh_grp;
  logic [SLOT_W-1:0]                 sh_slot;
  logic                              sh_err;

  // partition ports
  logic [PARTS-1:0]                  bc_valid;
  logic [PARTS-1:0][KEY_W-1:0]       bc_key;
  logic [PARTS-1:0]                  bc_sel;
  logic [PARTS-1:0][2:0]             bc_op;
  logic [PARTS-1:0][1:0]             bc_grp;
  logic [PARTS-1:0][20:0]            bc_addr;
  logic [PARTS-1:0][2:0]             bc_wmask;
  logic [PARTS-1:0][191:0]           bc_wdata;
  logic [PARTS-1:0][PART_GRP-1:0]    gr_hit;
  logic [PARTS-1:0][PART_GRP-1:0]    gr_err;
  logic [PARTS-1:0][PART_GRP*LEAF_W-1:0] gr_leaf;
  logic [PARTS-1:0][191:0]           gr_rdata;
  logic [PARTS-1:0]                  gr_ecc_valid;
  logic [PARTS-1:0]                  gr_ecc_uncorr;
  logic [PARTS-1:0]                  gr_ecc_class;
  logic [PARTS-1:0][11:0]            gr_ecc_addr;
  logic [PARTS-1:0][6:0]             gr_ecc_syn;

  // result path
  logic [PARTS-1:0][PART_GRP-1:0]              hit_e9;
  logic [PARTS-1:0][PART_GRP-1:0]              err_e9;
  logic [PARTS-1:0][PART_GRP-1:0][LEAF_W-1:0]  leaf_e9;
  logic                              leaf_read;
  logic [LEAF_W-1:0]                 leaf_read_addr;
  logic                              hit_e10;
  logic                              err_e10;
  logic [5:0]                        base_e10;
  logic [LEAF_W-1:0]                 leaf_e10;
  logic [31:0]                       word_e11;
  logic [6:0]                        syndrome_e11;
  logic                              clear_done;

  // configuration and status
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
  logic                              inject_armed;
  logic [1:0]                        inject_class;
  logic                              inject_double;
  logic                              inject_done;

  // ECC events of partitions, setup unit and leaf
  logic                              setup_ecc_valid;
  logic                              setup_ecc_uncorr;
  logic [1:0]                        setup_ecc_class;
  logic [11:0]                       setup_ecc_addr;
  logic [6:0]                        setup_ecc_syn;
  logic                              leaf_ecc_valid;
  logic                              leaf_ecc_uncorr;
  logic [13:0]                       leaf_ecc_addr;
  logic [6:0]                        leaf_ecc_syn;
  logic [SOURCES-1:0]                ecc_valid;
  logic [SOURCES-1:0]                ecc_uncorr;
  logic [SOURCES-1:0][1:0]           ecc_class;
  logic [SOURCES-1:0][13:0]          ecc_addr;
  logic [SOURCES-1:0][6:0]           ecc_syn;

  // APB crossing
  logic                              req;
  logic                              req_write;
  logic [9:0]                        req_addr;
  logic [31:0]                       req_wdata;
  logic                              ack;
  logic [31:0]                       ack_rdata;
  logic                              ack_error;
  logic                              core_ready;
  logic                              core_irq;

  logic [3:0]                        unused_scan_in;

  // ==========================================================================
  // Resets
  // ==========================================================================

  lpm_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  lpm_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // ==========================================================================
  // E1 lookup port
  // ==========================================================================

  lpm_top_port u_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .lk_valid  (lk_valid),
    .lk_key    (lk_key),
    .lk_tag    (lk_tag),
    .valid_e1  (valid_e1),
    .key_e1    (key_e1),
    .valid_e8  (valid_e8),
    .valid_e11 (valid_e11),
    .tag_e11   (tag_e11)
  );

  // ==========================================================================
  // Setup unit
  // ==========================================================================

  lpm_setup u_setup (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .upd_valid          (upd_valid),
    .upd_data           (upd_data),
    .upd_ready          (upd_ready),
    .clear_done         (clear_done),
    .lk_valid_e1        (valid_e1),
    .lk_key_e1          (key_e1),
    .op_valid           (op_valid),
    .op_leaf            (op_leaf),
    .op_part            (op_part),
    .op_code            (op_code),
    .op_grp             (op_grp),
    .op_key             (op_key),
    .op_addr            (op_addr),
    .op_wmask           (op_wmask),
    .op_wdata           (op_wdata),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .sh_valid           (sh_valid),
    .sh_grp             (sh_grp),
    .sh_slot            (sh_slot),
    .sh_err             (sh_err),
    .cfg_enable         (cfg_enable),
    .cfg_base           (cfg_base),
    .cfg_stride         (cfg_stride),
    .cfg_seed           (cfg_seed),
    .cfg_req            (cfg_req),
    .cfg_req_grp        (cfg_req_grp),
    .cfg_req_word       (cfg_req_word),
    .cfg_req_data       (cfg_req_data),
    .cfg_refuse         (cfg_refuse),
    .cfg_ack            (cfg_ack),
    .cfg_nack           (cfg_nack),
    .seed_we            (seed_we),
    .seed_grp           (seed_grp),
    .seed_new           (seed_new),
    .busy               (busy),
    .rebuilding         (rebuilding),
    .rebuild_grp        (rebuild_grp),
    .last_result        (last_result),
    .entries            (entries),
    .ev_fence           (ev_fence),
    .ev_insert          (ev_insert),
    .ev_reject          (ev_reject),
    .ev_rebuild_start   (ev_rebuild_start),
    .ev_rebuild_abandon (ev_rebuild_abandon),
    .ev_rebuild_done    (ev_rebuild_done),
    .rebuild_cycles     (rebuild_cycles),
    .ecc_valid          (setup_ecc_valid),
    .ecc_uncorr         (setup_ecc_uncorr),
    .ecc_class          (setup_ecc_class),
    .ecc_addr           (setup_ecc_addr),
    .ecc_syn            (setup_ecc_syn),
    .inject_armed       (inject_armed),
    .inject_class       (inject_class),
    .inject_double      (inject_double),
    .inject_done        (inject_done)
  );

  // ==========================================================================
  // E2 to E9 broadcast, partitions and capture
  // ==========================================================================

  for (genvar n = 0; n < PARTS; n++) begin : g_part
    lpm_top_broadcast #(
      .PART (2'(n))
    ) u_broadcast (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .valid_e1 (valid_e1),
      .key_e1   (key_e1),
      .op_valid (op_valid),
      .op_leaf  (op_leaf),
      .op_part  (op_part),
      .op_code  (op_code),
      .op_grp   (op_grp),
      .op_key   (op_key),
      .op_addr  (op_addr),
      .op_wmask (op_wmask),
      .op_wdata (op_wdata),
      .bc_valid (bc_valid[n]),
      .bc_key   (bc_key[n]),
      .bc_sel   (bc_sel[n]),
      .bc_op    (bc_op[n]),
      .bc_grp   (bc_grp[n]),
      .bc_addr  (bc_addr[n]),
      .bc_wmask (bc_wmask[n]),
      .bc_wdata (bc_wdata[n])
    );

    lpm_result_capture #(
      .PART (2'(n))
    ) u_capture (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .valid_e8      (valid_e8),
      .clear_done    (clear_done),
      .gr_hit        (gr_hit[n]),
      .gr_err        (gr_err[n]),
      .gr_leaf       (gr_leaf[n]),
      .gr_ecc_valid  (gr_ecc_valid[n]),
      .gr_ecc_uncorr (gr_ecc_uncorr[n]),
      .gr_ecc_class  (gr_ecc_class[n]),
      .gr_ecc_addr   (gr_ecc_addr[n]),
      .gr_ecc_syn    (gr_ecc_syn[n]),
      .hit_e9        (hit_e9[n]),
      .err_e9        (err_e9[n]),
      .leaf_e9       (leaf_e9[n]),
      .ecc_valid     (ecc_valid[n]),
      .ecc_uncorr    (ecc_uncorr[n]),
      .ecc_class     (ecc_class[n]),
      .ecc_addr      (ecc_addr[n]),
      .ecc_syn       (ecc_syn[n])
    );
  end

  lpm_partition u_part0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bc_valid      (bc_valid[0]),
    .bc_key        (bc_key[0]),
    .bc_sel        (bc_sel[0]),
    .bc_op         (bc_op[0]),
    .bc_grp        (bc_grp[0]),
    .bc_addr       (bc_addr[0]),
    .bc_wmask      (bc_wmask[0]),
    .bc_wdata      (bc_wdata[0]),
    .bc_sh_valid   (sh_valid[0]),
    .bc_sh_grp     (sh_grp),
    .bc_sh_slot    (sh_slot),
    .bc_sh_err     (sh_err),
    .gr_hit        (gr_hit[0]),
    .gr_err        (gr_err[0]),
    .gr_leaf       (gr_leaf[0]),
    .gr_rdata      (gr_rdata[0]),
    .gr_ecc_valid  (gr_ecc_valid[0]),
    .gr_ecc_uncorr (gr_ecc_uncorr[0]),
    .gr_ecc_class  (gr_ecc_class[0]),
    .gr_ecc_addr   (gr_ecc_addr[0]),
    .gr_ecc_syn    (gr_ecc_syn[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  lpm_partition u_part1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bc_valid      (bc_valid[1]),
    .bc_key        (bc_key[1]),
    .bc_sel        (bc_sel[1]),
    .bc_op         (bc_op[1]),
    .bc_grp        (bc_grp[1]),
    .bc_addr       (bc_addr[1]),
    .bc_wmask      (bc_wmask[1]),
    .bc_wdata      (bc_wdata[1]),
    .bc_sh_valid   (sh_valid[1]),
    .bc_sh_grp     (sh_grp),
    .bc_sh_slot    (sh_slot),
    .bc_sh_err     (sh_err),
    .gr_hit        (gr_hit[1]),
    .gr_err        (gr_err[1]),
    .gr_leaf       (gr_leaf[1]),
    .gr_rdata      (gr_rdata[1]),
    .gr_ecc_valid  (gr_ecc_valid[1]),
    .gr_ecc_uncorr (gr_ecc_uncorr[1]),
    .gr_ecc_class  (gr_ecc_class[1]),
    .gr_ecc_addr   (gr_ecc_addr[1]),
    .gr_ecc_syn    (gr_ecc_syn[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  lpm_partition u_part2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bc_valid      (bc_valid[2]),
    .bc_key        (bc_key[2]),
    .bc_sel        (bc_sel[2]),
    .bc_op         (bc_op[2]),
    .bc_grp        (bc_grp[2]),
    .bc_addr       (bc_addr[2]),
    .bc_wmask      (bc_wmask[2]),
    .bc_wdata      (bc_wdata[2]),
    .bc_sh_valid   (sh_valid[2]),
    .bc_sh_grp     (sh_grp),
    .bc_sh_slot    (sh_slot),
    .bc_sh_err     (sh_err),
    .gr_hit        (gr_hit[2]),
    .gr_err        (gr_err[2]),
    .gr_leaf       (gr_leaf[2]),
    .gr_rdata      (gr_rdata[2]),
    .gr_ecc_valid  (gr_ecc_valid[2]),
    .gr_ecc_uncorr (gr_ecc_uncorr[2]),
    .gr_ecc_class  (gr_ecc_class[2]),
    .gr_ecc_addr   (gr_ecc_addr[2]),
    .gr_ecc_syn    (gr_ecc_syn[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  lpm_partition u_part3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bc_valid      (bc_valid[3]),
    .bc_key        (bc_key[3]),
    .bc_sel        (bc_sel[3]),
    .bc_op         (bc_op[3]),
    .bc_grp        (bc_grp[3]),
    .bc_addr       (bc_addr[3]),
    .bc_wmask      (bc_wmask[3]),
    .bc_wdata      (bc_wdata[3]),
    .bc_sh_valid   (sh_valid[3]),
    .bc_sh_grp     (sh_grp),
    .bc_sh_slot    (sh_slot),
    .bc_sh_err     (sh_err),
    .gr_hit        (gr_hit[3]),
    .gr_err        (gr_err[3]),
    .gr_leaf       (gr_leaf[3]),
    .gr_rdata      (gr_rdata[3]),
    .gr_ecc_valid  (gr_ecc_valid[3]),
    .gr_ecc_uncorr (gr_ecc_uncorr[3]),
    .gr_ecc_class  (gr_ecc_class[3]),
    .gr_ecc_addr   (gr_ecc_addr[3]),
    .gr_ecc_syn    (gr_ecc_syn[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[19:16] = 4'b0000;
  assign unused_scan_in  = scan_in[19:16];

  // table reads and leaf writes
  lpm_top_operation u_operation (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_leaf      (op_leaf),
    .op_part      (op_part),
    .op_code      (op_code),
    .op_leaf_addr (op_addr[LEAF_W-1:0]),
    .op_leaf_code (op_wdata[38:0]),
    .gr_rdata     (gr_rdata),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_part      (rd_part),
    .leaf_write   (leaf_write),
    .leaf_addr    (leaf_write_addr),
    .leaf_code    (leaf_write_code)
  );

  // ==========================================================================
  // E10 to E12 longest hit, leaf read and result
  // ==========================================================================

  lpm_result_select u_select (
    .clk        (clk),
    .base       (cfg_base),
    .clear_done (clear_done),
    .hit_e9     (hit_e9),
    .err_e9     (err_e9),
    .leaf_e9    (leaf_e9),
    .read       (leaf_read),
    .read_addr  (leaf_read_addr),
    .hit_e10    (hit_e10),
    .err_e10    (err_e10),
    .base_e10   (base_e10),
    .leaf_e10   (leaf_e10)
  );

  lpm_leaf_bank u_leaf (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .read         (leaf_read),
    .read_addr    (leaf_read_addr),
    .write        (leaf_write),
    .write_addr   (leaf_write_addr),
    .write_code   (leaf_write_code),
    .clear_done   (clear_done),
    .word_e11     (word_e11),
    .syndrome_e11 (syndrome_e11)
  );

  lpm_result_port u_result (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hit_e10      (hit_e10),
    .err_e10      (err_e10),
    .base_e10     (base_e10),
    .leaf_e10     (leaf_e10),
    .word_e11     (word_e11),
    .syndrome_e11 (syndrome_e11),
    .valid_e11    (valid_e11),
    .tag_e11      (tag_e11),
    .rs_valid     (rs_valid),
    .rs_tag       (rs_tag),
    .rs_hit       (rs_hit),
    .rs_length    (rs_length),
    .rs_nexthop   (rs_nexthop),
    .rs_error     (rs_error),
    .ecc_valid    (leaf_ecc_valid),
    .ecc_uncorr   (leaf_ecc_uncorr),
    .ecc_addr     (leaf_ecc_addr),
    .ecc_syn      (leaf_ecc_syn)
  );

  // ==========================================================================
  // ECC events for the logs
  // ==========================================================================

  // The setup unit reports index and filter addresses without the
  // partition. Operations run one at a time, so the partition of the last
  // table read is the one whose word was checked.
  assign ecc_valid[PARTS]    = setup_ecc_valid;
  assign ecc_uncorr[PARTS]   = setup_ecc_uncorr;
  assign ecc_class[PARTS]    = setup_ecc_class;
  assign ecc_addr[PARTS]     = (setup_ecc_class[1] == 1'b0) ? {rd_part, setup_ecc_addr}
                                                            : {2'b00, setup_ecc_addr};
  assign ecc_syn[PARTS]      = setup_ecc_syn;

  assign ecc_valid[PARTS+1]  = leaf_ecc_valid;
  assign ecc_uncorr[PARTS+1] = leaf_ecc_uncorr;
  assign ecc_class[PARTS+1]  = 2'd2;
  assign ecc_addr[PARTS+1]   = leaf_ecc_addr;
  assign ecc_syn[PARTS+1]    = leaf_ecc_syn;

  // ==========================================================================
  // APB bridge and registers
  // ==========================================================================

  lpm_apb_bridge u_apb (
    .pclk       (pclk),
    .presetn    (apb_rst_n),
    .scan_en    (scan_en),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error),
    .core_ready (core_ready),
    .core_irq   (core_irq)
  );

  lpm_regs #(
    .SOURCES (SOURCES)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .req                (req),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack                (ack),
    .ack_rdata          (ack_rdata),
    .ack_error          (ack_error),
    .core_ready         (core_ready),
    .irq                (core_irq),
    .clear_done         (clear_done),
    .busy               (busy),
    .rebuilding         (rebuilding),
    .rebuild_grp        (rebuild_grp),
    .last_result        (last_result),
    .entries            (entries),
    .ev_fence           (ev_fence),
    .ev_insert          (ev_insert),
    .ev_reject          (ev_reject),
    .ev_rebuild_start   (ev_rebuild_start),
    .ev_rebuild_abandon (ev_rebuild_abandon),
    .ev_rebuild_done    (ev_rebuild_done),
    .rebuild_cycles     (rebuild_cycles),
    .ev_lookup          (rs_valid),
    .ecc_valid          (ecc_valid),
    .ecc_uncorr         (ecc_uncorr),
    .ecc_class          (ecc_class),
    .ecc_addr           (ecc_addr),
    .ecc_syn            (ecc_syn),
    .cfg_enable         (cfg_enable),
    .cfg_base           (cfg_base),
    .cfg_stride         (cfg_stride),
    .cfg_seed           (cfg_seed),
    .cfg_req            (cfg_req),
    .cfg_req_grp        (cfg_req_grp),
    .cfg_req_word       (cfg_req_word),
    .cfg_req_data       (cfg_req_data),
    .cfg_refuse         (cfg_refuse),
    .cfg_ack            (cfg_ack),
    .cfg_nack           (cfg_nack),
    .seed_we            (seed_we),
    .seed_grp           (seed_grp),
    .seed_new           (seed_new),
    .inject_armed       (inject_armed),
    .inject_class       (inject_class),
    .inject_double      (inject_double),
    .inject_done        (inject_done)
  );

endmodule
