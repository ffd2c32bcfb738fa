// ============================================================================
// lpm_setup_command.sv : update command decode and table sequence
// ============================================================================

module lpm_setup_command
  import lpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // update stream
  input  logic                    upd_valid,
  input  logic [63:0]             upd_data,
  output logic                    upd_ready,
  input  logic                    clear_done,
  input  logic                    cfg_wait,

  // command in progress and its group
  output logic                    active,
  output logic                    busy,
  output logic [3:0]              grp,
  input  logic [1:0]              local_grp,
  input  logic [KEY_W-1:0]        mask,

  // table operation
  output logic                    op_req,
  input  logic                    op_grant,
  input  logic                    op_pending,
  output logic                    op_leaf,
  output logic [2:0]              op_code,
  output logic [KEY_W-1:0]        op_key,
  output logic [20:0]             op_addr,
  output logic [2:0]              op_wmask,
  output logic [191:0]            op_wdata,
  output logic                    op_write,
  output logic [1:0]              op_class,
  output logic                    op_upper,

  // word encoders
  output logic [2:0][56:0]        enc_data,
  input  logic [2:0][63:0]        enc_code,

  // checked read data
  input  logic                    rb_valid,
  input  logic [2:0][56:0]        rb_data,
  input  logic [2:0]              rb_corrected,
  input  logic [2:0]              rb_uncorrectable,
  input  logic [2:0][6:0]         rb_syndrome,
  input  logic [127:0]            rb_raw,

  // key hash with the group's seeds
  output logic [KEY_W-1:0]        hash_key,
  input  logic [2:0][8:0]         hash,

  // rebuild
  output logic                    rebuild_start,
  input  logic                    rebuild_active,
  input  logic                    rebuild_switched,
  input  logic                    rebuild_abandoned,

  // ECC events
  output logic                    ecc_load,
  output logic [2:0]              ecc_valid,
  output logic [2:0]              ecc_uncorr,
  output logic [2:0][1:0]         ecc_class,
  output logic [2:0][11:0]        ecc_addr,
  output logic [2:0][6:0]         ecc_syn,
  input  logic                    ecc_empty,

  // status and events
  output logic [1:0]              last_result,
  output logic [GROUPS-1:0][10:0] entries,
  output logic                    ev_fence,
  output logic                    ev_insert,
  output logic                    ev_reject
);

  // opcodes
  localparam logic [3:0] CMD_NOP     = 4'h0;
  localparam logic [3:0] CMD_LEAF    = 4'h1;
  localparam logic [3:0] CMD_ENTRY   = 4'h2;
  localparam logic [3:0] CMD_INSERT  = 4'h3;
  localparam logic [3:0] CMD_DELETE  = 4'h4;
  localparam logic [3:0] CMD_REBUILD = 4'h5;
  localparam logic [3:0] CMD_FENCE   = 4'h6;

  // results
  localparam logic [1:0] DONE     = 2'd0;
  localparam logic [1:0] REJECTED = 2'd1;
  localparam logic [1:0] NO_MATCH = 2'd2;
  localparam logic [1:0] ILLEGAL  = 2'd3;

  // why a rebuild runs
  localparam logic [1:0] FOR_INSERT  = 2'd0;
  localparam logic [1:0] FOR_COMMAND = 2'd1;
  localparam logic [1:0] FOR_REPAIR  = 2'd2;

  typedef enum logic [4:0] {
    C_IDLE         = 5'd0,
    C_BEAT1        = 5'd1,
    C_DISPATCH     = 5'd2,
    C_LEAF         = 5'd3,
    C_FLT_READ     = 5'd4,
    C_FLT_WAIT     = 5'd5,
    C_FLT_CHECK    = 5'd6,
    C_IDX_READ     = 5'd7,
    C_IDX_WAIT     = 5'd8,
    C_IDX_CHECK    = 5'd9,
    C_IDX_CALC     = 5'd10,
    C_FLT_WRITE    = 5'd11,
    C_IDX_WRITE    = 5'd12,
    C_REBUILD      = 5'd13,
    C_REBUILD_WAIT = 5'd14,
    C_EMPTY_READ   = 5'd15,
    C_EMPTY_WAIT   = 5'd16,
    C_EMPTY_WRITE  = 5'd17,
    C_FINISH       = 5'd18
  } state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  state_t             state;
  logic [63:0]        beat0;
  logic               unused_fields;
  logic [20:0]        beat1;

  // command fields
  logic [3:0]         opcode;
  logic [9:0]         slot;
  logic [KEY_W-1:0]   key;
  logic [7:0]         bitmap;
  logic [56:0]        entry_new;
  logic               two_beats;
  logic               transfer;
  logic               beat_valid;
  logic [63:0]        beat;
  logic               second_beat;

  // target entry and the other half of its word
  logic [56:13]       target;
  logic               target_corrected;
  logic               target_uncorrectable;
  logic [6:0]         target_syndrome;
  logic [63:0]        other;
  logic               holds;
  logic               present;

  // index words
  logic [2:0][8:0]    hash_q;
  logic [2:0][56:0]   words;
  logic [2:0]         words_corrected;
  logic [2:0]         words_uncorrectable;
  logic [2:0][6:0]    words_syndrome;

  // outcome
  logic [1:0]         result;
  logic               insert_done;
  logic               count_up;
  logic               count_down;
  logic               fence;
  logic               rebuild_after_write;
  logic [1:0]         rebuild_reason;
  logic               outcome_seen;
  logic               outcome_ok;
  logic               rebuild_ok;

  // cell update
  logic [1:0]         lane;
  logic [2:0][13:0]   lane_cell;
  logic [2:0][9:0]    cell_slot;
  logic [2:0][3:0]    degree;
  logic [2:0]         free;
  logic               full;
  logic               can_insert;
  logic [1:0]         first_free;
  logic [9:0]         slot_new;
  logic [2:0][56:0]   words_insert;
  logic [2:0][56:0]   words_delete;

  // entry count of the group
  logic [10:0]        entries_now;
  logic [10:0]        entries_held;
  logic [10:0]        entries_up;
  logic [10:0]        entries_down;

  // operation fields
  logic               sel_leaf;
  logic               sel_filter_read;
  logic               sel_filter_write;
  logic               sel_index_read;
  logic               sel_index_write;
  logic               emptying;

  // leaf word
  logic [38:0]        leaf_code;
  logic [63:0]        target_code;

  // ==========================================================================
  // Command fields
  // ==========================================================================

  assign opcode    = beat0[63:60];
  assign grp       = beat0[59:56];
  assign slot      = beat0[49:40];
  assign key       = beat0[35:0];
  assign bitmap    = beat1[20:13];
  assign entry_new = {key, beat1[20:0]};
  assign two_beats = (upd_data[63:60] == CMD_ENTRY) || (upd_data[63:60] == CMD_INSERT);
  assign transfer  = upd_valid && upd_ready;
  assign hash_key  = key;

  // bits 55:50 of the first beat are not defined
  assign unused_fields = ^beat0[55:50];

  assign active = (state != C_IDLE) && (state != C_BEAT1);
  assign busy   = (state != C_IDLE) || beat_valid || second_beat;

  // a match ignores the single-leaf flag and the bits below the base
  assign present = (target[20:13] != 8'd0);
  assign holds   = present && ((target[56:21] & mask) == (key & mask));

  // ==========================================================================
  // Cell update of an insert or a delete
  // ==========================================================================

  assign lane     = hash_q[0][8:7];

  // Lanes are selected with constant part-selects: a variable part-select
  // write was read by the mutant tool's front end as an out-of-range shift.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      lane_cell[t] = words[t][13:0];
      for (int l = 1; l < 4; l++) begin
        if (lane == 2'(l)) begin
          lane_cell[t] = words[t][14*l +: 14];
        end
      end
      cell_slot[t] = lane_cell[t][13:4];
      degree[t]    = lane_cell[t][3:0];
      free[t]      = (degree[t] == 4'd0);
    end
    full       = (degree[0] == 4'hF) || (degree[1] == 4'hF) || (degree[2] == 4'hF);
    can_insert = (|free) && !full;
    first_free = free[0] ? 2'd0 : (free[1] ? 2'd1 : 2'd2);

    // the free cell makes the three slots XOR to the entry's slot
    case (first_free)
      2'd0:    slot_new = slot ^ cell_slot[1] ^ cell_slot[2];
      2'd1:    slot_new = slot ^ cell_slot[0] ^ cell_slot[2];
      default: slot_new = slot ^ cell_slot[0] ^ cell_slot[1];
    endcase

    for (int t = 0; t < 3; t++) begin
      words_insert[t] = words[t];
      words_delete[t] = words[t];
      for (int l = 0; l < 4; l++) begin
        if (lane == 2'(l)) begin
          if (first_free == 2'(t)) begin
            words_insert[t][14*l +: 14] = {slot_new, degree[t] + 4'd1};
          end else begin
            words_insert[t][14*l +: 14] = {cell_slot[t], degree[t] + 4'd1};
          end
          if (degree[t] != 4'd0) begin
            words_delete[t][14*l +: 14] = {cell_slot[t], degree[t] - 4'd1};
          end
        end
      end
    end
  end

  // ==========================================================================
  // Entry count of the command's group
  // ==========================================================================

  always_comb begin
    entries_now = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (grp == 4'(g)) begin
        entries_now = entries[g];
      end
    end
  end

  // registered twice, since the group is known long before the command ends
  always_ff @(posedge clk) begin
    entries_held <= entries_now;
    entries_up   <= entries_held + 11'd1;
    entries_down <= entries_held - 11'd1;
  end

  // ==========================================================================
  // Table operations
  // ==========================================================================

  lpm_secded_enc #(
    .K (32),
    .R (6)
  ) u_leaf_encode (
    .data (beat0[31:0]),
    .code (leaf_code)
  );

  assign enc_data[0] = sel_index_write ? words[0] : entry_new;
  assign enc_data[1] = words[1];
  assign enc_data[2] = words[2];

  // a delete writes the empty entry, which is the all-zero codeword
  assign target_code = (emptying || (opcode == CMD_DELETE)) ? 64'd0 : enc_code[0];

  // The operation's fields are selected by registered copies of the state
  // decode, since they fan out to the whole operation register. A request
  // therefore waits one cycle in each state.
  always_ff @(posedge clk) begin
    sel_leaf         <= (state == C_LEAF);
    sel_filter_read  <= (state == C_FLT_READ) || (state == C_EMPTY_READ);
    sel_filter_write <= (state == C_FLT_WRITE) || (state == C_EMPTY_WRITE);
    sel_index_read   <= (state == C_IDX_READ);
    sel_index_write  <= (state == C_IDX_WRITE);
  end

  assign op_req = (sel_leaf && (state == C_LEAF)) ||
                  (sel_filter_read && ((state == C_FLT_READ) || (state == C_EMPTY_READ))) ||
                  (sel_filter_write && ((state == C_FLT_WRITE) || (state == C_EMPTY_WRITE))) ||
                  (sel_index_read && (state == C_IDX_READ)) ||
                  (sel_index_write && (state == C_IDX_WRITE));

  assign op_leaf  = sel_leaf;
  assign op_key   = key;
  assign op_wmask = sel_index_write ? 3'b111 : 3'b000;
  assign op_write = sel_leaf || sel_filter_write || sel_index_write;
  assign op_upper = sel_filter_write && slot[0];

  always_comb begin
    op_code  = OP_NOP;
    op_addr  = '0;
    op_wdata = '0;
    op_class = 2'd0;
    if (sel_leaf) begin
      op_addr  = {8'd0, beat0[44:32]};
      op_wdata = {153'd0, leaf_code};
      op_class = 2'd2;
    end
    if (sel_filter_read) begin
      op_code = OP_FLT_READ;
      op_addr = {12'd0, slot[9:1]};
    end
    if (sel_filter_write) begin
      op_code  = OP_FLT_WRITE;
      op_addr  = {12'd0, slot[9:1]};
      op_wdata = slot[0] ? {64'd0, target_code, other} : {64'd0, other, target_code};
      op_class = 2'd1;
    end
    if (sel_index_read) begin
      op_code = OP_IDX_READ;
      op_addr = {hash_q[2][6:0], hash_q[1][6:0], hash_q[0][6:0]};
    end
    if (sel_index_write) begin
      op_code  = OP_IDX_WRITE;
      op_addr  = {hash_q[2][6:0], hash_q[1][6:0], hash_q[0][6:0]};
      op_wdata = {enc_code[2], enc_code[1], enc_code[0]};
    end
  end

  assign rebuild_start = (state == C_REBUILD);

  // ==========================================================================
  // ECC events of the checked words
  // ==========================================================================

  always_comb begin
    ecc_load   = 1'b0;
    ecc_valid  = '0;
    ecc_uncorr = '0;
    ecc_class  = '0;
    ecc_addr   = '0;
    ecc_syn    = '0;
    if (state == C_FLT_CHECK) begin
      ecc_load      = ecc_empty && (target_corrected || target_uncorrectable);
      ecc_valid[0]  = target_corrected || target_uncorrectable;
      ecc_uncorr[0] = target_uncorrectable;
      ecc_class[0]  = 2'd1;
      ecc_addr[0]   = {local_grp, 1'b0, slot[9:1]};
      ecc_syn[0]    = target_syndrome;
    end else begin
      ecc_load = (state == C_IDX_CHECK) && ecc_empty &&
                 (|(words_corrected | words_uncorrectable));
      for (int t = 0; t < 3; t++) begin
        ecc_valid[t]  = words_corrected[t] || words_uncorrectable[t];
        ecc_uncorr[t] = words_uncorrectable[t];
        ecc_class[t]  = 2'd0;
        ecc_addr[t]   = {local_grp, 2'(t), 1'b0, hash_q[t][6:0]};
        ecc_syn[t]    = words_syndrome[t];
      end
    end
  end

  // ==========================================================================
  // Update stream
  // ==========================================================================

  // The beat is registered as it arrives, so that the late stream inputs
  // reach only these flops and the ready flop. The command sequence reads
  // the registered beat a cycle later.
  always_ff @(posedge clk) begin
    beat <= upd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_ready   <= 1'b0;
      beat_valid  <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      beat_valid <= transfer;
      if (transfer) begin
        second_beat <= !second_beat && two_beats;
        upd_ready   <= !second_beat && two_beats;
      end else if ((state == C_IDLE) && !beat_valid && !second_beat) begin
        upd_ready <= clear_done && !rebuild_active;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  assign rebuild_ok = outcome_seen ? outcome_ok : rebuild_switched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= C_IDLE;
      last_result <= DONE;
      entries     <= '0;
      ev_fence    <= 1'b0;
      ev_insert   <= 1'b0;
      ev_reject   <= 1'b0;
    end else begin
      ev_fence  <= 1'b0;
      ev_insert <= 1'b0;
      ev_reject <= 1'b0;

      case (state)
        C_IDLE: begin
          if (beat_valid) begin
            state <= second_beat ? C_BEAT1 : C_DISPATCH;
          end
        end

        C_BEAT1: begin
          if (beat_valid) begin
            state <= C_DISPATCH;
          end
        end

        C_DISPATCH: begin
          // a command for the group of a configuration push waits for it
          if (!cfg_wait) begin
            case (opcode)
              CMD_NOP: begin
                state <= C_FINISH;
              end
              CMD_FENCE: begin
                state <= C_FINISH;
              end
              CMD_LEAF: begin
                state <= C_LEAF;
              end
              CMD_ENTRY, CMD_INSERT: begin
                if ((grp >= 4'(GROUPS)) || (bitmap == 8'd0)) begin
                  state <= C_FINISH;
                end else begin
                  state <= C_FLT_READ;
                end
              end
              CMD_DELETE: begin
                if (grp >= 4'(GROUPS)) begin
                  state <= C_FINISH;
                end else begin
                  state <= C_FLT_READ;
                end
              end
              CMD_REBUILD: begin
                if (grp >= 4'(GROUPS)) begin
                  state <= C_FINISH;
                end else begin
                  state <= C_REBUILD;
                end
              end
              default: begin
                state <= C_FINISH;
              end
            endcase
          end
        end

        C_LEAF: begin
          if (op_grant) begin
            state <= C_FINISH;
          end
        end

        // ----------------------------------------------------------------
        // Filter word read
        // ----------------------------------------------------------------

        C_FLT_READ: begin
          if (op_grant) begin
            state <= C_FLT_WAIT;
          end
        end

        C_FLT_WAIT: begin
          if (rb_valid) begin
            state <= C_FLT_CHECK;
          end
        end

        C_FLT_CHECK: begin
          if (ecc_empty || !(target_corrected || target_uncorrectable)) begin
            case (opcode)
              CMD_ENTRY: begin
                // an unreadable entry is replaced, which is how software repairs it
                if (target_uncorrectable || holds) begin
                  state <= C_FLT_WRITE;
                end else begin
                  state <= C_FINISH;
                end
              end
              CMD_INSERT: begin
                if (target_uncorrectable || present) begin
                  state <= C_FINISH;
                end else begin
                  state <= C_IDX_READ;
                end
              end
              default: begin
                if (target_uncorrectable || !holds) begin
                  state <= C_FINISH;
                end else begin
                  state <= C_IDX_READ;
                end
              end
            endcase
          end
        end

        // ----------------------------------------------------------------
        // Index words of the key
        // ----------------------------------------------------------------

        C_IDX_READ: begin
          if (op_grant) begin
            state <= C_IDX_WAIT;
          end
        end

        C_IDX_WAIT: begin
          if (rb_valid) begin
            state <= C_IDX_CHECK;
          end
        end

        // An unreadable index word is not rewritten: the rebuild makes it
        // again from the filter.
        C_IDX_CHECK: begin
          if (ecc_empty || !(|(words_corrected | words_uncorrectable))) begin
            if (|words_uncorrectable) begin
              state <= C_REBUILD;
            end else begin
              state <= C_IDX_CALC;
            end
          end
        end

        C_IDX_CALC: begin
          state <= C_FLT_WRITE;
        end

        // ----------------------------------------------------------------
        // Writes
        // ----------------------------------------------------------------

        C_FLT_WRITE: begin
          if (op_grant) begin
            if (opcode == CMD_ENTRY) begin
              state <= C_FINISH;
            end else if (rebuild_after_write) begin
              state <= C_REBUILD;
            end else begin
              state <= C_IDX_WRITE;
            end
          end
        end

        C_IDX_WRITE: begin
          if (op_grant) begin
            state <= C_FINISH;
          end
        end

        // ----------------------------------------------------------------
        // Rebuild of the group
        // ----------------------------------------------------------------

        C_REBUILD: begin
          state <= C_REBUILD_WAIT;
        end

        C_REBUILD_WAIT: begin
          if (!rebuild_active && (outcome_seen || rebuild_switched || rebuild_abandoned)) begin
            if ((rebuild_reason == FOR_INSERT) && !rebuild_ok) begin
              state <= C_EMPTY_READ;
            end else begin
              state <= C_FINISH;
            end
          end
        end

        // the inserted entry leaves again, degrees unchanged
        C_EMPTY_READ: begin
          if (op_grant) begin
            state <= C_EMPTY_WAIT;
          end
        end

        C_EMPTY_WAIT: begin
          if (rb_valid) begin
            state <= C_EMPTY_WRITE;
          end
        end

        C_EMPTY_WRITE: begin
          if (op_grant) begin
            state <= C_FINISH;
          end
        end

        // ----------------------------------------------------------------
        // Result, once the last operation has left
        // ----------------------------------------------------------------

        default: begin
          if (!op_pending) begin
            last_result <= result;
            ev_reject   <= (result == REJECTED) || (result == ILLEGAL);
            ev_insert   <= insert_done;
            ev_fence    <= fence;
            if (count_up) begin
              entries[grp] <= entries_up;
            end
            if (count_down) begin
              entries[grp] <= entries_down;
            end
            state       <= C_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Command data
  // ==========================================================================

  // Each of these is written on the way out of C_IDLE, or in the state
  // before the one that reads it, so none of them needs a reset.
  always_ff @(posedge clk) begin
    case (state)
      C_IDLE: begin
        result              <= DONE;
        insert_done         <= 1'b0;
        count_up            <= 1'b0;
        count_down          <= 1'b0;
        fence               <= 1'b0;
        rebuild_after_write <= 1'b0;
        emptying            <= 1'b0;
        if (beat_valid) begin
          beat0 <= beat;
          beat1 <= '0;
        end
      end

      C_BEAT1: begin
        if (beat_valid) begin
          beat1 <= beat[20:0];
        end
      end

      C_DISPATCH: begin
        case (opcode)
          CMD_NOP, CMD_LEAF: begin
          end
          CMD_FENCE: begin
            fence <= 1'b1;
          end
          CMD_ENTRY, CMD_INSERT: begin
            if (grp >= 4'(GROUPS)) begin
              result <= ILLEGAL;
            end else if (bitmap == 8'd0) begin
              result <= REJECTED;
            end
          end
          CMD_DELETE: begin
            if (grp >= 4'(GROUPS)) begin
              result <= ILLEGAL;
            end
          end
          CMD_REBUILD: begin
            if (grp >= 4'(GROUPS)) begin
              result <= ILLEGAL;
            end else begin
              rebuild_reason <= FOR_COMMAND;
            end
          end
          default: begin
            result <= ILLEGAL;
          end
        endcase
      end

      C_FLT_WAIT: begin
        if (rb_valid) begin
          target               <= slot[0] ? rb_data[1][56:13] : rb_data[0][56:13];
          target_corrected     <= slot[0] ? rb_corrected[1] : rb_corrected[0];
          target_uncorrectable <= slot[0] ? rb_uncorrectable[1] : rb_uncorrectable[0];
          target_syndrome      <= slot[0] ? rb_syndrome[1] : rb_syndrome[0];
          other                <= slot[0] ? rb_raw[63:0] : rb_raw[127:64];
        end
      end

      C_FLT_CHECK: begin
        if (ecc_empty || !(target_corrected || target_uncorrectable)) begin
          hash_q <= hash;
          case (opcode)
            CMD_ENTRY: begin
              if (!(target_uncorrectable || holds)) begin
                result <= REJECTED;
              end
            end
            CMD_INSERT: begin
              if (target_uncorrectable || present) begin
                result <= REJECTED;
              end
            end
            default: begin
              if (target_uncorrectable) begin
                result <= REJECTED;
              end else if (!holds) begin
                result <= NO_MATCH;
              end
            end
          endcase
        end
      end

      C_IDX_WAIT: begin
        if (rb_valid) begin
          words               <= rb_data;
          words_corrected     <= rb_corrected;
          words_uncorrectable <= rb_uncorrectable;
          words_syndrome      <= rb_syndrome;
        end
      end

      C_IDX_CHECK: begin
        if (ecc_empty || !(|(words_corrected | words_uncorrectable))) begin
          if (|words_uncorrectable) begin
            result         <= REJECTED;
            rebuild_reason <= FOR_REPAIR;
          end
        end
      end

      C_IDX_CALC: begin
        if (opcode == CMD_INSERT) begin
          words               <= words_insert;
          rebuild_after_write <= !can_insert;
        end else begin
          words <= words_delete;
        end
      end

      C_FLT_WRITE: begin
        if (op_grant && (opcode != CMD_ENTRY) && rebuild_after_write) begin
          rebuild_reason <= FOR_INSERT;
        end
      end

      C_IDX_WRITE: begin
        if (op_grant) begin
          insert_done <= (opcode == CMD_INSERT);
          count_up    <= (opcode == CMD_INSERT);
          count_down  <= (opcode == CMD_DELETE);
        end
      end

      C_REBUILD: begin
        outcome_seen <= 1'b0;
        outcome_ok   <= 1'b0;
      end

      // the first outcome counts; a repair rebuild may follow a switch
      C_REBUILD_WAIT: begin
        if (!outcome_seen && (rebuild_switched || rebuild_abandoned)) begin
          outcome_seen <= 1'b1;
          outcome_ok   <= rebuild_switched;
        end
        if (!rebuild_active && (outcome_seen || rebuild_switched || rebuild_abandoned)) begin
          case (rebuild_reason)
            FOR_INSERT: begin
              if (rebuild_ok) begin
                insert_done <= 1'b1;
                count_up    <= 1'b1;
              end else begin
                emptying <= 1'b1;
              end
            end
            FOR_COMMAND: begin
              result <= rebuild_ok ? DONE : REJECTED;
            end
            default: begin
            end
          endcase
        end
      end

      C_EMPTY_WAIT: begin
        if (rb_valid) begin
          other <= slot[0] ? rb_raw[63:0] : rb_raw[127:64];
        end
      end

      C_EMPTY_WRITE: begin
        if (op_grant) begin
          result <= REJECTED;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
