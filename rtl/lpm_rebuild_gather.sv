// ============================================================================
// lpm_rebuild_gather.sv : filter read-out into the scratch cells
// ============================================================================

module lpm_rebuild_gather
  import lpm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // phase control
  input  logic              start,
  output logic              done,
  output logic              fail,
  output logic              abandon,
  output logic [10:0]       key_count,

  // filter reads
  output logic              op_req,
  output logic [8:0]        op_addr,
  input  logic              op_grant,

  // checked read data
  input  logic              rb_valid,
  input  logic [1:0][56:0]  rb_data,
  input  logic [1:0]        rb_corrected,
  input  logic [1:0]        rb_uncorrectable,
  input  logic [1:0][6:0]   rb_syndrome,

  // hash of the entry's key with the new seeds
  output logic [KEY_W-1:0]  hash_key,
  input  logic [2:0][8:0]   hash,

  // cell additions
  output logic [2:0]        req_valid,
  input  logic [2:0]        req_ready,
  output logic [2:0][7:0]   req_word,
  output logic              req_half,
  output logic [9:0]        req_slot,
  output logic [2:0][13:0]  req_partners,
  input  logic [2:0]        res_overflow,
  input  logic              ports_idle,

  // ECC events of the read
  output logic              ecc_load,
  output logic [1:0]        ecc_valid,
  output logic [1:0]        ecc_uncorr,
  output logic [1:0][11:0]  ecc_addr,
  output logic [1:0][6:0]   ecc_syn,
  input  logic              ecc_empty,
  input  logic [1:0]        local_grp
);

  localparam logic [9:0] WORDS_LAST = 10'd511;

  typedef enum logic [2:0] {
    G_IDLE    = 3'd0,
    G_WAIT    = 3'd1,
    G_CHECK   = 3'd2,
    G_ENTRY   = 3'd3,
    G_SEND    = 3'd4,
    G_DRAIN   = 3'd5,
    G_ABANDON = 3'd6
  } state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  state_t           state;
  logic [9:0]       index;
  logic [9:0]       read_index;
  logic             read_busy;
  logic             read_ready;
  logic             take;
  logic [1:0][56:0] entry;
  logic [1:0]       corrected;
  logic [1:0]       uncorrectable;
  logic [1:0][6:0]  syndrome;
  logic             half;
  logic             overflow;
  logic             overflow_now;
  logic [2:0][8:0]  hash_q;
  logic [1:0]       lane;
  logic [2:0][6:0]  address;
  logic             present;
  logic             send;
  logic             last_half;

  // ==========================================================================
  // Entry and its cells
  // ==========================================================================

  assign overflow_now = |res_overflow;
  assign present      = (entry[half][20:13] != 8'd0);
  assign hash_key     = entry[half][56:21];

  assign lane       = hash_q[0][8:7];
  assign address[0] = hash_q[0][6:0];
  assign address[1] = hash_q[1][6:0];
  assign address[2] = hash_q[2][6:0];

  assign send      = (state == G_SEND) && (&req_ready);
  assign last_half = half && (index == WORDS_LAST);

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      req_valid[t] = send;
      req_word[t]  = {address[t], lane[1]};
    end
    req_half        = lane[0];
    req_slot        = {index[8:0], half};
    req_partners[0] = {address[2], address[1]};
    req_partners[1] = {address[2], address[0]};
    req_partners[2] = {address[1], address[0]};
  end

  // ==========================================================================
  // Reads and their ECC events
  // ==========================================================================

  // The next word is read while this one is added, so one read is in flight
  // or waiting in the read-back register at a time.
  assign op_req  = (state != G_IDLE) && (state != G_ABANDON) && !overflow &&
                   !read_busy && !read_index[9];
  assign op_addr = read_index[8:0];
  assign take    = (state == G_WAIT) && (read_ready || rb_valid);

  assign ecc_load = (state == G_CHECK) && ecc_empty && (|(corrected | uncorrectable));

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      ecc_valid[h]  = corrected[h] || uncorrectable[h];
      ecc_uncorr[h] = uncorrectable[h];
      ecc_addr[h]   = {local_grp, 1'b0, index[8], index[7:0]};
      ecc_syn[h]    = syndrome[h];
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= G_IDLE;
      read_busy  <= 1'b0;
      read_ready <= 1'b0;
      done       <= 1'b0;
      fail       <= 1'b0;
      abandon    <= 1'b0;
    end else begin
      done    <= 1'b0;
      fail    <= 1'b0;
      abandon <= 1'b0;

      // read requested, data back, data taken
      if (op_grant && op_req) begin
        read_busy <= 1'b1;
      end
      if (rb_valid) begin
        read_ready <= 1'b1;
      end
      if (take || (read_busy && (read_ready || rb_valid) &&
                   ((state == G_DRAIN) || (state == G_ABANDON)))) begin
        read_busy  <= 1'b0;
        read_ready <= 1'b0;
      end

      case (state)
        G_IDLE: begin
          if (start) begin
            state <= G_WAIT;
          end
        end

        G_WAIT: begin
          if (overflow) begin
            state <= G_DRAIN;
          end else if (take) begin
            state <= G_CHECK;
          end
        end

        G_CHECK: begin
          if (!(|(corrected | uncorrectable))) begin
            state <= G_ENTRY;
          end else if (ecc_empty) begin
            state <= (|uncorrectable) ? G_ABANDON : G_ENTRY;
          end
        end

        G_ENTRY: begin
          if (present) begin
            state <= G_SEND;
          end else if (half && last_half) begin
            state <= G_DRAIN;
          end else if (half) begin
            state <= G_WAIT;
          end
        end

        G_SEND: begin
          if (send && half) begin
            state <= last_half ? G_DRAIN : G_WAIT;
          end else if (send) begin
            state <= G_ENTRY;
          end
        end

        // a read still in flight is taken and dropped first
        G_DRAIN: begin
          if (ports_idle && !overflow_now && !read_busy) begin
            done  <= !overflow;
            fail  <= overflow;
            state <= G_IDLE;
          end
        end

        default: begin
          if (ports_idle && !read_busy) begin
            abandon <= 1'b1;
            state   <= G_IDLE;
          end
        end
      endcase
    end
  end

  // Addresses, count and entry are set at the start or with the read that
  // they come from, before any state reads them, so they need no reset.
  always_ff @(posedge clk) begin
    if (overflow_now) begin
      overflow <= 1'b1;
    end
    if (op_grant && op_req) begin
      read_index <= read_index + 10'd1;
    end

    case (state)
      G_IDLE: begin
        if (start) begin
          index      <= '0;
          read_index <= '0;
          key_count  <= '0;
          overflow   <= 1'b0;
        end
      end

      G_WAIT: begin
        if (!overflow && take) begin
          entry         <= rb_data;
          corrected     <= rb_corrected;
          uncorrectable <= rb_uncorrectable;
          syndrome      <= rb_syndrome;
          half          <= 1'b0;
        end
      end

      // The hash is registered, so that it and the request to the ports
      // fall in separate cycles.
      G_ENTRY: begin
        hash_q <= hash;
        if (!present && !half) begin
          half <= 1'b1;
        end else if (!present && !last_half) begin
          index <= index + 10'd1;
        end
      end

      G_SEND: begin
        if (send) begin
          key_count <= key_count + 11'd1;
          if (!half) begin
            half <= 1'b1;
          end else if (!last_half) begin
            index <= index + 10'd1;
          end
        end
      end

      default: begin
      end
    endcase
  end

endmodule
