// ============================================================================
// lpm_setup_op.sv : table operation register and idle-slot issue
// ============================================================================

module lpm_setup_op
  import lpm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              lk_valid_e1,

  // command or rebuild operation
  input  logic                              work_req,
  output logic                              work_grant,
  input  logic                              work_leaf,
  input  logic [3:0]                        work_grp,
  input  logic [2:0]                        work_code,
  input  logic [KEY_W-1:0]                  work_key,
  input  logic [20:0]                       work_addr,
  input  logic [2:0]                        work_wmask,
  input  logic [191:0]                      work_wdata,
  input  logic                              work_write,
  input  logic [1:0]                        work_class,
  input  logic                              work_upper,

  // seed switch of a rebuild
  input  logic                              switch_req,
  output logic                              switch_grant,
  output logic                              switch_fire,
  input  logic [3:0]                        switch_grp,
  input  logic [2:0][KEY_W-1:0]             switch_seeds,

  // configuration push from the registers
  input  logic                              cfg_req,
  input  logic [3:0]                        cfg_req_grp,
  input  logic [2:0]                        cfg_req_word,
  input  logic [31:0]                       cfg_req_data,
  input  logic                              cfg_refuse,
  input  logic                              cfg_hold,
  output logic                              cfg_ack,
  output logic                              cfg_nack,
  output logic                              cfg_busy,
  input  logic [GROUPS-1:0]                 cfg_enable,
  input  logic [GROUPS-1:0][5:0]            cfg_base,
  input  logic [GROUPS-1:0][1:0]            cfg_stride,
  input  logic [GROUPS-1:0][2:0][KEY_W-1:0] cfg_seed,

  // error injection into the next table write of a class
  input  logic                              inject_enable,
  input  logic [1:0]                        inject_class,
  input  logic                              inject_double,
  output logic                              inject_done,

  // operation to the broadcast flops
  output logic                              op_valid,
  output logic                              op_leaf,
  output logic [1:0]                        op_part,
  output logic [2:0]                        op_code,
  output logic [1:0]                        op_grp,
  output logic [KEY_W-1:0]                  op_key,
  output logic [20:0]                       op_addr,
  output logic [2:0]                        op_wmask,
  output logic [191:0]                      op_wdata,
  output logic                              pending,
  output logic                              fire
);

  typedef enum logic [1:0] {
    CFG_IDLE   = 2'd0,
    CFG_LOADED = 2'd1,
    CFG_ACK    = 2'd2
  } cfg_state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  cfg_state_t        cfg_state;
  logic              free;
  logic              cfg_grant;
  logic              cfg_drop;
  logic              cfg_take;
  logic              cfg_hold_held;
  logic              load;
  logic              held_cfg;
  logic              held_switch;

  logic [3:0]        config_grp;
  logic [GROUPS-1:0] cfg_select;
  logic [GROUPS-1:0] switch_select;
  logic [GROUPS-1:0] config_select;
  logic              cfg_req_held;
  logic              cfg_ready;
  logic [116:0]      config_word;
  logic [KEY_W-1:0]  config_seed0;
  logic [KEY_W-1:0]  config_seed1;
  logic [KEY_W-1:0]  config_seed2;
  logic              config_enable;
  logic [1:0]        config_stride;
  logic [5:0]        config_base;

  logic              config_wanted;
  logic              flip_wanted;
  logic              flip;
  logic [191:0]      flip_mask;
  logic [3:0]        load_grp;
  logic [1:0]        load_part;
  logic [1:0]        load_local;
  logic [2:0]        load_code;
  logic [191:0]      load_wdata;

  // ==========================================================================
  // Slot use
  // ==========================================================================

  // The operation rides the idle slot now in the E1 flops.
  assign op_valid = pending && !lk_valid_e1;
  assign fire     = op_valid;
  assign free     = !pending || fire;

  // the switch comes first, since it must take the idle slot after the last write
  assign switch_grant = free && switch_req;
  assign cfg_grant    = free && !switch_req && cfg_take;
  assign work_grant   = free && !config_wanted && work_req;
  assign load         = switch_grant || cfg_grant || work_grant;

  // ==========================================================================
  // Configuration word of a push or a switch
  // ==========================================================================

  assign config_grp = switch_req ? switch_grp : cfg_req_grp;

  // Both group numbers are held for many cycles, so their decode is
  // registered and the select is one level deep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req_held  <= 1'b0;
      cfg_hold_held <= 1'b1;
    end else begin
      cfg_req_held  <= cfg_req;
      cfg_hold_held <= cfg_hold;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      cfg_select[g]    <= (cfg_req_grp == 4'(g));
      switch_select[g] <= (switch_grp == 4'(g));
    end
  end

  assign config_select = switch_req ? switch_select : cfg_select;

  always_comb begin
    config_enable = 1'b0;
    config_stride = '0;
    config_base   = '0;
    config_seed0  = '0;
    config_seed1  = '0;
    config_seed2  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (config_select[g]) begin
        config_enable = config_enable | cfg_enable[g];
        config_stride = config_stride | cfg_stride[g];
        config_base   = config_base | cfg_base[g];
        config_seed0  = config_seed0 | cfg_seed[g][0];
        config_seed1  = config_seed1 | cfg_seed[g][1];
        config_seed2  = config_seed2 | cfg_seed[g][2];
      end
    end
    if (switch_req) begin
      config_seed0 = switch_seeds[0];
      config_seed1 = switch_seeds[1];
      config_seed2 = switch_seeds[2];
    end else begin
      case (cfg_req_word)
        3'd0: begin
          config_enable = cfg_req_data[0];
          config_stride = cfg_req_data[5:4];
          config_base   = cfg_req_data[13:8];
        end
        3'd1:    config_seed0[31:0]  = cfg_req_data;
        3'd2:    config_seed0[35:32] = cfg_req_data[3:0];
        3'd3:    config_seed1[31:0]  = cfg_req_data;
        3'd4:    config_seed1[35:32] = cfg_req_data[3:0];
        3'd5:    config_seed2[31:0]  = cfg_req_data;
        3'd6:    config_seed2[35:32] = cfg_req_data[3:0];
        default: ;
      endcase
    end
  end

  assign config_word = {config_seed2, config_seed1, config_seed0, config_base,
                        config_stride, config_enable};

  // ==========================================================================
  // Error injection: bit 0, and bit 1 when double, of the codeword
  // ==========================================================================

  assign flip_wanted = work_write && inject_enable && (work_class == inject_class);
  assign flip        = work_grant && flip_wanted;

  always_comb begin
    flip_mask = '0;
    if (flip_wanted) begin
      flip_mask[{1'b0, work_upper, 6'd0}] = 1'b1;
      flip_mask[{1'b0, work_upper, 6'd1}] = inject_double;
    end
  end

  // ==========================================================================
  // Operation register
  // ==========================================================================

  // A push is judged once no command has held its group for a cycle, since
  // the registers' verdict is a cycle old. A refused push ends without a
  // slot. The data select uses the requests alone and not the grant, which
  // waits for the idle slot, so the slot decides only the register's enable.
  assign cfg_ready     = cfg_req && cfg_req_held && !cfg_hold && !cfg_hold_held &&
                         (cfg_state == CFG_IDLE);
  assign cfg_take      = cfg_ready && !cfg_refuse;
  assign cfg_drop      = cfg_ready && cfg_refuse;
  assign config_wanted = switch_req || cfg_take;

  always_comb begin
    if (config_wanted) begin
      load_grp   = config_grp;
      load_code  = OP_CFG_WRITE;
      load_wdata = {75'd0, config_word};
    end else begin
      load_grp   = work_grp;
      load_code  = work_code;
      load_wdata = work_wdata ^ flip_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
    end else if (load) begin
      pending     <= 1'b1;
    end else if (fire) begin
      pending <= 1'b0;
    end
  end

  // group g is held by partition g / 3 as its local group g mod 3
  always_comb begin
    case (load_grp)
      4'd0, 4'd3, 4'd6, 4'd9:  load_local = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: load_local = 2'd1;
      default:                 load_local = 2'd2;
    endcase
    case (load_grp)
      4'd0, 4'd1, 4'd2:        load_part = 2'd0;
      4'd3, 4'd4, 4'd5:        load_part = 2'd1;
      4'd6, 4'd7, 4'd8:        load_part = 2'd2;
      default:                 load_part = 2'd3;
    endcase
  end

  // the fields are read only with pending, so they need no reset
  always_ff @(posedge clk) begin
    if (load) begin
      held_cfg    <= cfg_grant;
      held_switch <= switch_grant;
      op_leaf     <= work_grant && work_leaf;
      op_code     <= load_code;
      op_part     <= load_part;
      op_grp      <= load_local;
      op_key      <= config_wanted ? '0 : work_key;
      op_addr     <= config_wanted ? '0 : work_addr;
      op_wmask    <= config_wanted ? 3'b000 : work_wmask;
      op_wdata    <= load_wdata;
    end
  end

  assign switch_fire = fire && held_switch;

  // ==========================================================================
  // Acknowledge of a push, one cycle after its slot
  // ==========================================================================

  // the registers take the push with its acknowledge
  assign cfg_busy = (cfg_state != CFG_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_state   <= CFG_IDLE;
      cfg_ack     <= 1'b0;
      cfg_nack    <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      cfg_ack     <= 1'b0;
      cfg_nack    <= 1'b0;
      inject_done <= flip;
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_grant) begin
            cfg_state <= CFG_LOADED;
          end else if (cfg_drop) begin
            cfg_nack  <= 1'b1;
            cfg_state <= CFG_ACK;
          end
        end
        CFG_LOADED: begin
          if (fire && held_cfg) begin
            cfg_ack   <= 1'b1;
            cfg_state <= CFG_ACK;
          end
        end
        default: begin
          cfg_state <= CFG_IDLE;
        end
      endcase
    end
  end

endmodule
