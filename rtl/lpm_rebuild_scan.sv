// ============================================================================
// lpm_rebuild_scan.sv : peel and reverse replay over the scratch
// ============================================================================

module lpm_rebuild_scan (
  input  logic              clk,
  input  logic              rst_n,

  // phase control
  input  logic              start_peel,
  input  logic              start_assign,
  input  logic [10:0]       key_count,
  output logic              done,
  output logic              fail,

  // cell operations on the three ports
  output logic [2:0]        req_valid,
  input  logic [2:0]        req_ready,
  output logic [2:0][2:0]   req_op,
  output logic [2:0][7:0]   req_word,
  output logic [2:0]        req_half,
  output logic [2:0][9:0]   req_slot,
  output logic [2:0][13:0]  req_partners,
  output logic [3:0]        req_round,

  // scanned word written back
  output logic [2:0]        wr_valid,
  input  logic [2:0]        wr_ready,
  output logic [7:0]        wr_word,
  output logic [63:0]       wr_data,

  // port results
  input  logic [2:0]        res_valid,
  input  logic [2:0][2:0]   res_op,
  input  logic [2:0][7:0]   res_word,
  input  logic [2:0][63:0]  res_data,
  input  logic [2:0][9:0]   res_value,
  input  logic [2:0][1:0]   res_single,
  input  logic [2:0][1:0]   res_match,
  input  logic [2:0]        res_fault,
  input  logic [2:0]        port_reading,
  input  logic [2:0]        port_writing
);

  localparam logic [2:0] CELL_SCAN      = 3'd0;
  localparam logic [2:0] CELL_REMOVE    = 3'd2;
  localparam logic [2:0] CELL_INCREMENT = 3'd3;
  localparam logic [3:0] ROUND_LAST     = 4'd15;
  localparam logic [2:0] QUEUE_DEPTH    = 3'd4;

  typedef enum logic [2:0] {
    S_IDLE   = 3'd0,
    S_TABLE  = 3'd1,
    S_STREAM = 3'd2,
    S_HALF   = 3'd3,
    S_VALUE  = 3'd4,
    S_NEXT   = 3'd5,
    S_FINISH = 3'd6,
    S_FAIL   = 3'd7
  } state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  state_t           state;
  logic             replay;
  logic [3:0]       round;
  logic [3:0]       rounds;
  logic [1:0]       table_index;
  logic [10:0]      peeled;
  logic             round_peeled;
  logic             faulted;

  // scan reads and their results, in address order
  logic [8:0]       issue_word;
  logic             issue;
  logic [2:0]       inflight;
  logic [3:0][7:0]  queue_word;
  logic [3:0][63:0] queue_data;
  logic [3:0][1:0]  queue_hits;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic             push;
  logic             pop;

  // word being worked on
  logic [7:0]       word;
  logic [63:0]      cells;
  logic [1:0]       pending;
  logic             value_low_valid;
  logic             value_high_valid;
  logic [9:0]       value_low;
  logic [9:0]       value_high;

  // table being scanned and its partners
  logic [1:0]       table_low;
  logic [1:0]       table_high;
  logic             ports_idle;
  logic [7:0]       last_word;
  logic [8:0]       step;

  // cell being peeled or replayed
  logic             half;
  logic             last_half;
  logic [31:0]      current;
  logic [2:0][6:0]  address;
  logic [2:0][13:0] partner_fields;
  logic             partners_ready;
  logic             send;
  logic             values_in;
  logic             settle;
  logic [31:0]      cell_peeled;
  logic [31:0]      cell_replayed;
  logic [31:0]      cell_new;
  logic [63:0]      cells_new;
  logic [9:0]       value_low_now;
  logic [9:0]       value_high_now;
  logic             low_now;
  logic             high_now;
  logic             any_fault;

  // ==========================================================================
  // Table geometry
  // ==========================================================================

  always_comb begin
    case (table_index)
      2'd0: begin
        table_low  = 2'd1;
        table_high = 2'd2;
      end
      2'd1: begin
        table_low  = 2'd0;
        table_high = 2'd2;
      end
      default: begin
        table_low  = 2'd0;
        table_high = 2'd1;
      end
    endcase
  end

  assign ports_idle = !(|port_reading) && !(|port_writing);
  assign last_word  = replay ? 8'd0 : 8'd255;
  assign step       = replay ? 9'h1FF : 9'h001;

  // ==========================================================================
  // Scan reads: streamed while a hit word is worked on
  // ==========================================================================

  // Only the scan writes its own table, so words read ahead of a hit word
  // stay valid while the hit word is worked on.
  assign issue = ((state == S_STREAM) || (state == S_HALF) || (state == S_VALUE)) &&
                 !issue_word[8] && (({1'b0, inflight} + {1'b0, queue_count}) < {1'b0, QUEUE_DEPTH});

  assign push = res_valid[table_index] && (res_op[table_index] == CELL_SCAN) &&
                (state != S_TABLE) && (state != S_FINISH) && (state != S_FAIL);
  assign pop  = (state == S_STREAM) && (queue_count != '0);

  always_ff @(posedge clk) begin
    if (push) begin
      queue_word[queue_tail] <= res_word[table_index];
      queue_data[queue_tail] <= res_data[table_index];
      queue_hits[queue_tail] <= replay ? res_match[table_index] : res_single[table_index];
    end
  end

  // ==========================================================================
  // Cell of the half in turn
  // ==========================================================================

  // The peel takes half 0 first and the replay half 1 first, so the replay
  // runs in the exact reverse order.
  assign half      = replay ? pending[1] : !pending[0];
  assign last_half = (pending == (2'b01 << half));
  assign current   = half ? cells[63:32] : cells[31:0];

  // word {address, lane[1]}; lane[0] is the half
  always_comb begin
    address              = '0;
    address[table_index] = word[7:1];
    address[table_low]   = current[6:0];
    address[table_high]  = current[13:7];
    partner_fields[0]    = {address[2], address[1]};
    partner_fields[1]    = {address[2], address[0]};
    partner_fields[2]    = {address[1], address[0]};
  end

  // replay values of the two partners
  assign low_now        = res_valid[table_low] && (res_op[table_low] == CELL_INCREMENT);
  assign high_now       = res_valid[table_high] && (res_op[table_high] == CELL_INCREMENT);
  assign value_low_now  = low_now ? res_value[table_low] : value_low;
  assign value_high_now = high_now ? res_value[table_high] : value_high;
  assign values_in      = (value_low_valid || low_now) && (value_high_valid || high_now);

  assign cell_peeled   = {round, 4'd0, current[23:0]};
  assign cell_replayed = {4'd0, current[27:24] + 4'd1, current[23:14] ^ value_low_now ^ value_high_now,
                          current[13:0]};
  assign cell_new      = replay ? cell_replayed : cell_peeled;
  assign cells_new     = half ? {cell_new, cells[31:0]} : {cells[63:32], cell_new};

  // The last half of a word goes out with the word's write, so the write
  // must be able to go too.
  assign partners_ready = req_ready[table_low] && req_ready[table_high];
  assign send           = (state == S_HALF) && partners_ready &&
                          (replay || !last_half || wr_ready[table_index]);
  assign settle         = (state == S_VALUE) && values_in && (!last_half || wr_ready[table_index]);

  always_comb begin
    req_valid    = '0;
    req_op       = '0;
    req_word     = '0;
    req_half     = '0;
    req_slot     = '0;
    req_partners = '0;
    req_round    = round;

    // scan stream on the table's port
    req_valid[table_index] = issue;
    req_op[table_index]    = CELL_SCAN;
    req_word[table_index]  = issue_word[7:0];

    // partner updates
    for (int t = 0; t < 3; t++) begin
      if (2'(t) != table_index) begin
        req_valid[t]    = send;
        req_op[t]       = replay ? CELL_INCREMENT : CELL_REMOVE;
        req_word[t]     = {address[t], word[0]};
        req_half[t]     = half;
        req_slot[t]     = current[23:14];
        req_partners[t] = partner_fields[t];
      end
    end
  end

  // write of the scanned word with its last half
  always_comb begin
    wr_valid              = '0;
    wr_valid[table_index] = last_half && ((!replay && send) || (replay && settle));
  end

  assign wr_word = word;
  assign wr_data = cells_new;

  assign any_fault = |(res_valid & res_fault);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      done  <= 1'b0;
      fail  <= 1'b0;
    end else begin
      done <= 1'b0;
      fail <= 1'b0;

      case (state)
        S_IDLE: begin
          if (start_peel) begin
            state <= (key_count == '0) ? S_FINISH : S_TABLE;
          end else if (start_assign) begin
            state <= (rounds == '0) ? S_FINISH : S_TABLE;
          end
        end

        // no write of the previous table may be pending
        S_TABLE: begin
          if (ports_idle) begin
            state <= S_STREAM;
          end
        end

        S_STREAM: begin
          if (pop) begin
            if (queue_hits[queue_head] != 2'b00) begin
              state <= S_HALF;
            end else if (queue_word[queue_head] == last_word) begin
              state <= S_NEXT;
            end
          end
        end

        S_HALF: begin
          if (send) begin
            if (replay) begin
              state <= S_VALUE;
            end else if (last_half) begin
              if (peeled + 11'd1 == key_count) begin
                state <= S_FINISH;
              end else if (word == last_word) begin
                state <= S_NEXT;
              end else begin
                state <= S_STREAM;
              end
            end
          end
        end

        // replay: both partner values are in
        S_VALUE: begin
          if (settle) begin
            if (!last_half) begin
              state <= S_HALF;
            end else if (word == last_word) begin
              state <= S_NEXT;
            end else begin
              state <= S_STREAM;
            end
          end
        end

        S_NEXT: begin
          if (replay) begin
            if ((table_index != 2'd0) || (round != 4'd1)) begin
              state <= S_TABLE;
            end else begin
              state <= S_FINISH;
            end
          end else begin
            if (table_index != 2'd2) begin
              state <= S_TABLE;
            end else if (!round_peeled || (round == ROUND_LAST)) begin
              state <= S_FAIL;
            end else begin
              state <= S_TABLE;
            end
          end
        end

        S_FINISH: begin
          if (ports_idle && !(|res_valid)) begin
            done  <= !faulted;
            fail  <= faulted;
            state <= S_IDLE;
          end
        end

        default: begin
          if (ports_idle && !(|res_valid)) begin
            fail  <= 1'b1;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // Every register below is set when a peel, a replay, a table or a word
  // starts, before any state reads it, so none of them needs a reset.
  always_ff @(posedge clk) begin
    if (any_fault) begin
      faulted <= 1'b1;
    end

    // scan reads in flight and queued results
    if (issue && req_ready[table_index]) begin
      issue_word <= issue_word + step;
    end
    inflight    <= inflight + {2'd0, issue && req_ready[table_index]} - {2'd0, push};
    queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    if (push) begin
      queue_tail <= queue_tail + 2'd1;
    end
    if (pop) begin
      queue_head <= queue_head + 2'd1;
    end

    case (state)
      S_IDLE: begin
        faulted <= 1'b0;
        if (start_peel) begin
          replay       <= 1'b0;
          round        <= 4'd1;
          table_index  <= 2'd0;
          peeled       <= '0;
          round_peeled <= 1'b0;
          rounds       <= '0;
        end else if (start_assign) begin
          replay      <= 1'b1;
          round       <= rounds;
          table_index <= 2'd2;
        end
      end

      S_TABLE: begin
        inflight    <= '0;
        queue_head  <= '0;
        queue_tail  <= '0;
        queue_count <= '0;
        if (ports_idle) begin
          issue_word <= replay ? 9'd255 : 9'd0;
        end
      end

      S_STREAM: begin
        if (pop && (queue_hits[queue_head] != 2'b00)) begin
          cells   <= queue_data[queue_head];
          word    <= queue_word[queue_head];
          pending <= queue_hits[queue_head];
        end
      end

      S_HALF: begin
        if (send && replay) begin
          value_low_valid  <= 1'b0;
          value_high_valid <= 1'b0;
        end else if (send) begin
          pending[half] <= 1'b0;
          cells         <= cells_new;
          peeled        <= peeled + 11'd1;
          round_peeled  <= 1'b1;
          rounds        <= round;
        end
      end

      S_VALUE: begin
        if (low_now) begin
          value_low_valid <= 1'b1;
          value_low       <= res_value[table_low];
        end
        if (high_now) begin
          value_high_valid <= 1'b1;
          value_high       <= res_value[table_high];
        end
        if (settle) begin
          pending[half] <= 1'b0;
          cells         <= cells_new;
        end
      end

      S_NEXT: begin
        if (replay) begin
          if (table_index != 2'd0) begin
            table_index <= table_index - 2'd1;
          end else if (round != 4'd1) begin
            round       <= round - 4'd1;
            table_index <= 2'd2;
          end
        end else begin
          if (table_index != 2'd2) begin
            table_index <= table_index + 2'd1;
          end else if (round_peeled && (round != ROUND_LAST)) begin
            round        <= round + 4'd1;
            round_peeled <= 1'b0;
            table_index  <= 2'd0;
          end
        end
      end

      default: begin
      end
    endcase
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (checking) begin
      if (any_fault) begin
        $error("lpm_rebuild_scan: partner cell already peeled or count out of range");
      end
      if ((state == S_VALUE) && (current[31:28] != round)) begin
        $error("lpm_rebuild_scan: replayed cell has the wrong round");
      end
      if ((state == S_VALUE) && (current[27:24] != 4'd0)) begin
        $error("lpm_rebuild_scan: replayed cell already counted");
      end
      if (push && (queue_count == QUEUE_DEPTH) && !pop) begin
        $error("lpm_rebuild_scan: result queue overflow");
      end
    end
  end
`endif

endmodule
