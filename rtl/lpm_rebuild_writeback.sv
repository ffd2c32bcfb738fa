// ============================================================================
// lpm_rebuild_writeback.sv : index write-back and seed switch
// ============================================================================

module lpm_rebuild_writeback (
  input  logic                  clk,
  input  logic                  rst_n,

  // phase control
  input  logic                  start,
  output logic                  shadow_enable,
  output logic                  done,
  output logic                  damaged,

  input  logic                  lk_valid_e1,

  // scratch reads, taken only in idle slots
  output logic                  read_req,
  output logic [7:0]            read_word,

  // checked cells of the word read in the previous cycle
  input  logic [2:0][1:0][13:0] cell_data,
  input  logic [2:0][1:0]       cell_corrected,
  input  logic [2:0][1:0]       cell_uncorrectable,
  input  logic [2:0][1:0][5:0]  cell_syndrome,

  // ECC events of the cells
  output logic                  ecc_load,
  output logic [5:0]            ecc_valid,
  output logic [5:0]            ecc_uncorr,
  output logic [5:0][11:0]      ecc_addr,
  output logic [5:0][6:0]       ecc_syn,
  input  logic                  ecc_empty,

  // index write
  output logic                  op_req,
  output logic [6:0]            op_address,
  output logic [2:0][56:0]      op_data,
  output logic [2:0]            op_damaged,
  input  logic                  op_grant,

  // seed switch in the idle slot after the last index write
  output logic                  switch_req,
  input  logic                  switch_grant,
  input  logic                  switch_fire
);

  typedef enum logic [2:0] {
    W_IDLE    = 3'd0,
    W_READ    = 3'd1,
    W_CAPTURE = 3'd2,
    W_EVENTS  = 3'd3,
    W_WRITE   = 3'd4,
    W_SWITCH  = 3'd5,
    W_FIRE    = 3'd6
  } state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  state_t                 state;
  logic [6:0]             address;
  logic                   upper;
  logic [2:0][3:0][13:0]  cells;
  logic [2:0]             word_damaged;
  logic [5:0]             event_corrected;
  logic [5:0]             event_uncorr;
  logic [5:0][5:0]        event_syndrome;
  logic [7:0]             event_word;

  // ==========================================================================
  // Reads: word {address, lane[1]} holds lanes {lane[1], 0} and {lane[1], 1}
  // ==========================================================================

  assign read_req  = (state == W_READ) && ecc_empty;
  assign read_word = {address, upper};

  // events of the cells checked in the previous cycle, one cycle later
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      ecc_valid[i]  = event_corrected[i] || event_uncorr[i];
      ecc_uncorr[i] = event_uncorr[i];
      ecc_addr[i]   = {2'b00, 2'(i / 2), event_word};
      ecc_syn[i]    = {1'b0, event_syndrome[i]};
    end
  end

  assign ecc_load = (state == W_EVENTS) && (|(event_corrected | event_uncorr));

  // ==========================================================================
  // Index words
  // ==========================================================================

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      op_data[t] = {1'b0, cells[t][3], cells[t][2], cells[t][1], cells[t][0]};
    end
  end

  assign op_req     = (state == W_WRITE);
  assign op_address = address;
  assign op_damaged = word_damaged;
  assign switch_req = (state == W_SWITCH);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= W_IDLE;
      shadow_enable <= 1'b0;
      done          <= 1'b0;
    end else begin
      done <= 1'b0;

      case (state)
        W_IDLE: begin
          if (start) begin
            shadow_enable <= 1'b1;
            state         <= W_READ;
          end
        end

        W_READ: begin
          if (read_req && !lk_valid_e1) begin
            state <= W_CAPTURE;
          end
        end

        W_CAPTURE: begin
          state <= W_EVENTS;
        end

        // the queue was empty when the read was issued
        W_EVENTS: begin
          state <= upper ? W_WRITE : W_READ;
        end

        W_WRITE: begin
          if (op_grant) begin
            state <= (address == 7'd127) ? W_SWITCH : W_READ;
          end
        end

        W_SWITCH: begin
          if (switch_grant) begin
            state <= W_FIRE;
          end
        end

        default: begin
          if (switch_fire) begin
            shadow_enable <= 1'b0;
            done          <= 1'b1;
            state         <= W_IDLE;
          end
        end
      endcase
    end
  end

  // Address, cells and events are set at the start or with the read that
  // they come from, before any state reads them, so they need no reset.
  always_ff @(posedge clk) begin
    case (state)
      W_IDLE: begin
        if (start) begin
          address      <= '0;
          upper        <= 1'b0;
          word_damaged <= '0;
          damaged      <= 1'b0;
        end
      end

      W_CAPTURE: begin
        for (int t = 0; t < 3; t++) begin
          cells[t][{upper, 1'b0}] <= cell_data[t][0];
          cells[t][{upper, 1'b1}] <= cell_data[t][1];
          if (|cell_uncorrectable[t]) begin
            word_damaged[t] <= 1'b1;
            damaged         <= 1'b1;
          end
          for (int h = 0; h < 2; h++) begin
            event_corrected[2*t+h] <= cell_corrected[t][h];
            event_uncorr[2*t+h]    <= cell_uncorrectable[t][h];
            event_syndrome[2*t+h]  <= cell_syndrome[t][h];
          end
        end
        event_word <= {address, upper};
      end

      W_EVENTS: begin
        upper <= !upper;
      end

      W_WRITE: begin
        if (op_grant) begin
          word_damaged <= '0;
          if (address != 7'd127) begin
            address <= address + 7'd1;
          end
        end
      end

      default: begin
      end
    endcase
  end

endmodule
