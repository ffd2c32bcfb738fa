// ============================================================================
// model_setup.sv : setup unit stand-in for the top testbench
// ============================================================================

module lpm_setup
  import lpm_pkg::*;
  import tb_pkg::*;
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


  // ------------------------------------------------------------------------
  // table operations: issued in slots whose port flops are idle
  // ------------------------------------------------------------------------
  logic  pending;
  op_t   head;

  assign op_valid = pending && !lk_valid_e1 && clear_done;
  assign op_leaf  = head.leaf;
  assign op_part  = head.part;
  assign op_code  = head.code;
  assign op_grp   = head.grp;
  assign op_key   = head.key;
  assign op_addr  = head.addr;
  assign op_wmask = 3'b000;
  assign op_wdata = head.wdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      if (op_valid) begin
        if ($test$plusargs("trace_ops")) $display("setup issues leaf %0d part %0d code %0d addr %h at cycle %0d", head.leaf, head.part, head.code, head.addr, cycle);
        if (head.leaf) begin
          leaf_write_t w;
          w.slot = cycle - 1;
          w.addr = head.addr[12:0];
          w.code = head.wdata[38:0];
          leaf_log.push_back(w);
        end else if (head.code == OP_IDX_READ || head.code == OP_FLT_READ) begin
          read_t r;
          r.issue = cycle;
          r.part  = head.part;
          r.addr  = head.addr;
          r.code  = head.code;
          read_issued.push_back(r);
        end
      end
      if ((!pending || op_valid) && op_queue.size() > 0) begin
        head    <= op_queue.pop_front();
        pending <= 1'b1;
      end else if (op_valid) begin
        pending <= 1'b0;
      end
    end
  end

  // read data comes back seven edges after the broadcast flops
  always @(posedge clk) begin
    if (rst_n && rd_valid) begin
      read_t r;
      bit [191:0] expect_data;
      if (read_issued.size() == 0) begin
        read_errors++;
      end else begin
        r = read_issued.pop_front();
        expect_data = {8'hA5, 6'(r.part), r.code, 2'd0, r.addr, 144'h0, 8'h5A};
        if (rd_data != expect_data || cycle != r.issue + 8) begin
          read_errors++;
          $display("read data error: cycle %0d issue %0d data %h expected %h", cycle, r.issue, rd_data, expect_data);
        end
        reads_done++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // configuration handshake: one answer pulse per request
  // ------------------------------------------------------------------------
  // The request is judged after the delay and the memory clear, and never
  // in its first cycle, since the registers' verdict is a cycle old.
  int cfg_count;
  bit cfg_served;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack    <= 1'b0;
      cfg_nack   <= 1'b0;
      cfg_count  <= 0;
      cfg_served <= 1'b0;
      for (int g = 0; g < 12; g++) part_enable[g] = 1'b0;
    end else begin
      cfg_ack  <= 1'b0;
      cfg_nack <= 1'b0;
      if (!cfg_req) begin
        cfg_served <= 1'b0;
        cfg_count  <= 0;
      end else if (!cfg_served && clear_done) begin
        if (cfg_count == 0) begin
          cfg_requests++;
          cfg_last_grp  = cfg_req_grp;
          cfg_last_word = cfg_req_word;
          cfg_last_data = cfg_req_data;
        end
        if ((cfg_count >= cfg_delay) && (cfg_count >= 1)) begin
          if (cfg_refuse) begin
            cfg_nack <= 1'b1;
            cfg_nacks++;
          end else begin
            cfg_ack <= 1'b1;
            cfg_acks++;
            if (cfg_req_word == 3'd0) part_enable[cfg_req_grp] = cfg_req_data[0];
          end
          cfg_served <= 1'b1;
        end
        cfg_count <= cfg_count + 1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // status, events, seeds, ECC and injection from the bench
  // ------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy               <= 1'b0;
      rebuilding         <= 1'b0;
      rebuild_grp        <= '0;
      last_result        <= '0;
      entries            <= '0;
      ev_fence           <= 1'b0;
      ev_insert          <= 1'b0;
      ev_reject          <= 1'b0;
      ev_rebuild_start   <= 1'b0;
      ev_rebuild_abandon <= 1'b0;
      ev_rebuild_done    <= 1'b0;
      rebuild_cycles     <= '0;
      seed_we            <= 1'b0;
      seed_grp           <= '0;
      seed_new           <= '0;
      ecc_valid          <= 1'b0;
      ecc_uncorr         <= 1'b0;
      ecc_class          <= '0;
      ecc_addr           <= '0;
      ecc_syn            <= '0;
      inject_done        <= 1'b0;
    end else begin
      busy        <= status_busy;
      rebuilding  <= status_rebuilding;
      rebuild_grp <= status_rebuild_grp;
      last_result <= status_last_result;
      for (int g = 0; g < 12; g++) entries[g] <= status_entries[g];

      ev_fence           <= (req_fence > 0);
      ev_insert          <= (req_insert > 0);
      ev_reject          <= (req_reject > 0);
      ev_rebuild_start   <= (req_rebuild_start > 0);
      ev_rebuild_abandon <= (req_rebuild_abandon > 0);
      if (req_fence > 0) req_fence--;
      if (req_insert > 0) req_insert--;
      if (req_reject > 0) req_reject--;
      if (req_rebuild_start > 0) req_rebuild_start--;
      if (req_rebuild_abandon > 0) req_rebuild_abandon--;

      ev_rebuild_done  <= req_rebuild_done;
      rebuild_cycles   <= req_rebuild_cycles;
      req_rebuild_done = 1'b0;

      seed_we     <= req_seed_we;
      seed_grp    <= req_seed_grp;
      seed_new    <= req_seed_new;
      req_seed_we = 1'b0;

      ecc_valid   <= req_ecc;
      ecc_uncorr  <= req_ecc_uncorr;
      ecc_class   <= req_ecc_class;
      ecc_addr    <= req_ecc_addr;
      ecc_syn     <= req_ecc_syn;
      req_ecc     = 1'b0;

      inject_done <= req_inject_done;
      req_inject_done = 1'b0;
      seen_inject_armed  = inject_armed;
      seen_inject_class  = inject_class;
      seen_inject_double = inject_double;
    end
  end

  assign upd_ready = 1'b0;
  assign sh_valid  = '0;
  assign sh_grp    = '0;
  assign sh_slot   = '0;
  assign sh_err    = 1'b0;

endmodule
