// ============================================================================
// lpm_rebuild.sv : group index rebuild in the scratch SRAMs
// ============================================================================

module lpm_rebuild
  import lpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // start a rebuild of a group
  input  logic                    start,
  input  logic [3:0]              start_grp,
  input  logic [1:0]              local_grp,
  output logic                    active,
  output logic [3:0]              grp,
  output logic                    switched,
  output logic                    abandoned,
  output logic                    clock_request,

  // hash with the new seeds: gather key, or the lookup key in write-back
  output logic                    hash_gather,
  output logic [KEY_W-1:0]        hash_key,
  output logic [2:0][KEY_W-1:0]   seeds,
  input  logic [2:0][8:0]         hash,

  // shadow reads of the scratch
  input  logic                    lk_valid_e1,
  input  logic                    shadow_read,
  input  logic [2:0][7:0]         shadow_word,
  output logic                    shadow_enable,
  output logic [2:0][1:0][13:0]   cell_data,
  output logic [2:0][1:0]         cell_uncorrectable,

  // table operations
  output logic                    op_req,
  output logic [2:0]              op_code,
  output logic [20:0]             op_addr,
  output logic [2:0][56:0]        op_data,
  output logic [2:0]              op_damaged,
  input  logic                    op_grant,
  output logic                    switch_req,
  input  logic                    switch_grant,
  input  logic                    switch_fire,

  // checked read data of filter words
  input  logic                    rb_valid,
  input  logic [1:0][56:0]        rb_data,
  input  logic [1:0]              rb_corrected,
  input  logic [1:0]              rb_uncorrectable,
  input  logic [1:0][6:0]         rb_syndrome,

  // ECC events
  output logic                    ecc_load,
  output logic [5:0]              ecc_valid,
  output logic [5:0]              ecc_uncorr,
  output logic [5:0][1:0]         ecc_class,
  output logic [5:0][11:0]        ecc_addr,
  output logic [5:0][6:0]         ecc_syn,
  input  logic                    ecc_empty,

  // error injection into the encode pass
  input  logic                    inject_enable,
  input  logic                    inject_double,
  output logic                    inject_done,

  // events
  output logic                    ev_start,
  output logic                    ev_done,
  output logic                    ev_abandon,
  output logic [31:0]             cycles,
  output logic                    seed_we
);

  localparam logic [2:0] CELL_ADD      = 3'd1;
  localparam logic [2:0] CELL_ENCODE   = 3'd4;
  localparam logic [2:0] ATTEMPT_LAST  = 3'd7;
  localparam logic [2:0] SETTLE_LAST   = 3'd4;

  typedef enum logic [3:0] {
    R_IDLE      = 4'd0,
    R_SEED      = 4'd1,
    R_CLEAR     = 4'd2,
    R_GATHER    = 4'd3,
    R_PEEL      = 4'd4,
    R_ASSIGN    = 4'd5,
    R_ENCODE    = 4'd6,
    R_WRITEBACK = 4'd7,
    R_SETTLE    = 4'd8,
    R_FAIL      = 4'd9,
    R_ABANDON   = 4'd10
  } state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  state_t                 state;
  logic [2:0]             attempt;
  logic [1:0]             draw_index;
  logic [8:0]             counter;
  logic [2:0]             settle;
  logic                   chain;
  logic                   draw;
  logic [KEY_W-1:0]       drawn;
  logic                   cycles_carry;

  // ports
  logic                   clear;
  logic [2:0]             ext_read;
  logic [2:0][7:0]        ext_word;
  logic [2:0][63:0]       rdata;
  logic [2:0]             req_valid;
  logic [2:0]             req_ready;
  logic [2:0][2:0]        req_op;
  logic [2:0][7:0]        req_word;
  logic [2:0]             req_half;
  logic [2:0][9:0]        req_slot;
  logic [2:0][13:0]       req_partners;
  logic [2:0][3:0]        req_round;
  logic [2:0][1:0]        req_flip;
  logic [2:0]             res_valid;
  logic [2:0][2:0]        res_op;
  logic [2:0][7:0]        res_word;
  logic [2:0][63:0]       res_data;
  logic [2:0][9:0]        res_value;
  logic [2:0][1:0]        res_single;
  logic [2:0][1:0]        res_match;
  logic [2:0]             res_overflow;
  logic [2:0]             res_fault;
  logic [2:0]             port_reading;
  logic [2:0]             port_writing;
  logic                   ports_idle;

  // gather
  logic                   gather_start;
  logic                   gather_done;
  logic                   gather_fail;
  logic                   gather_abandon;
  logic [10:0]            key_count;
  logic                   gather_op_req;
  logic [8:0]             gather_op_addr;
  logic [2:0]             gather_req_valid;
  logic [2:0][7:0]        gather_req_word;
  logic                   gather_req_half;
  logic [9:0]             gather_req_slot;
  logic [2:0][13:0]       gather_req_partners;
  logic [2:0]             gather_overflow;
  logic                   gather_ecc_load;
  logic [1:0]             gather_ecc_valid;
  logic [1:0]             gather_ecc_uncorr;
  logic [1:0][11:0]       gather_ecc_addr;
  logic [1:0][6:0]        gather_ecc_syn;

  // peel and replay
  logic                   peel_start;
  logic                   assign_start;
  logic                   scan_done;
  logic                   scan_fail;
  logic [2:0]             scan_req_valid;
  logic [2:0][2:0]        scan_req_op;
  logic [2:0][7:0]        scan_req_word;
  logic [2:0]             scan_req_half;
  logic [2:0][9:0]        scan_req_slot;
  logic [2:0][13:0]       scan_req_partners;
  logic [3:0]             scan_req_round;
  logic [2:0]             scan_wr_valid;
  logic [7:0]             scan_wr_word;
  logic [63:0]            scan_wr_data;
  logic [2:0]             wr_ready;

  // encode
  logic                   encode_send;
  logic                   encode_flip;

  // write-back
  logic                   writeback_start;
  logic                   writeback_done;
  logic                   damaged;
  logic                   wb_read_req;
  logic [7:0]             wb_read_word;
  logic [2:0][1:0]        cell_corrected;
  logic [2:0][1:0][5:0]   cell_syndrome;
  logic                   wb_ecc_load;
  logic [5:0]             wb_ecc_valid;
  logic [5:0]             wb_ecc_uncorr;
  logic [5:0][11:0]       wb_ecc_addr;
  logic [5:0][6:0]        wb_ecc_syn;
  logic                   wb_op_req;
  logic [6:0]             wb_op_address;

  // ==========================================================================
  // Attempts
  // ==========================================================================

  assign draw        = (state == R_SEED);
  assign hash_gather = (state == R_GATHER);
  assign clear       = (state == R_CLEAR);

  lpm_rebuild_lfsr u_lfsr (
    .clk   (clk),
    .rst_n (rst_n),
    .draw  (draw),
    .seed  (drawn)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= R_IDLE;
      active          <= 1'b0;
      grp             <= '0;
      gather_start    <= 1'b0;
      peel_start      <= 1'b0;
      assign_start    <= 1'b0;
      writeback_start <= 1'b0;
      switched        <= 1'b0;
      abandoned       <= 1'b0;
      ev_start        <= 1'b0;
      ev_done         <= 1'b0;
      ev_abandon      <= 1'b0;
      seed_we         <= 1'b0;
    end else begin
      gather_start    <= 1'b0;
      peel_start      <= 1'b0;
      assign_start    <= 1'b0;
      writeback_start <= 1'b0;
      switched        <= 1'b0;
      abandoned       <= 1'b0;
      ev_start        <= 1'b0;
      ev_done         <= 1'b0;
      ev_abandon      <= 1'b0;
      seed_we         <= 1'b0;

      case (state)
        R_IDLE: begin
          if (start) begin
            active   <= 1'b1;
            grp      <= start_grp;
            ev_start <= 1'b1;
            state    <= R_SEED;
          end
        end

        // three draws, one seed per table
        R_SEED: begin
          if (draw_index == 2'd2) begin
            state <= R_CLEAR;
          end
        end

        R_CLEAR: begin
          if (counter == 9'd255) begin
            gather_start <= 1'b1;
            state        <= R_GATHER;
          end
        end

        R_GATHER: begin
          if (gather_done) begin
            peel_start <= 1'b1;
            state      <= R_PEEL;
          end else if (gather_fail) begin
            state <= R_FAIL;
          end else if (gather_abandon) begin
            state <= R_ABANDON;
          end
        end

        R_PEEL: begin
          if (scan_done) begin
            assign_start <= 1'b1;
            state        <= R_ASSIGN;
          end else if (scan_fail) begin
            state <= R_FAIL;
          end
        end

        R_ASSIGN: begin
          if (scan_done) begin
            state <= R_ENCODE;
          end else if (scan_fail) begin
            state <= R_FAIL;
          end
        end

        R_ENCODE: begin
          if (counter[8] && ports_idle) begin
            writeback_start <= 1'b1;
            state           <= R_WRITEBACK;
          end
        end

        R_WRITEBACK: begin
          if (switch_fire) begin
            seed_we  <= 1'b1;
            ev_done  <= 1'b1;
            switched <= 1'b1;
          end
          if (writeback_done) begin
            state <= R_SETTLE;
          end
        end

        // the last shadow reads of the scratch drain before it is reused
        R_SETTLE: begin
          if (settle == SETTLE_LAST) begin
            if (chain) begin
              ev_start <= 1'b1;
              state    <= R_SEED;
            end else begin
              active <= 1'b0;
              state  <= R_IDLE;
            end
          end
        end

        R_FAIL: begin
          if (ports_idle) begin
            if (attempt == ATTEMPT_LAST) begin
              state <= R_ABANDON;
            end else begin
              ev_start <= 1'b1;
              state    <= R_SEED;
            end
          end
        end

        default: begin
          if (ports_idle) begin
            abandoned  <= 1'b1;
            ev_abandon <= 1'b1;
            active     <= 1'b0;
            state      <= R_IDLE;
          end
        end
      endcase
    end
  end

  // Attempt, draw index, phase counters, seeds and cycle count are set when
  // a rebuild, an attempt or a phase starts, before any state reads them, so
  // they need no reset. The register block copies the cycle count only when
  // a rebuild finishes.
  always_ff @(posedge clk) begin
    if (active) begin
      cycles[15:0] <= cycles[15:0] + 16'd1;
      cycles_carry <= (cycles[15:0] == 16'hFFFE);
      if (cycles_carry) begin
        cycles[31:16] <= cycles[31:16] + 16'd1;
      end
    end

    case (state)
      R_IDLE: begin
        if (start) begin
          attempt      <= '0;
          draw_index   <= '0;
          cycles       <= 32'd1;
          cycles_carry <= 1'b0;
        end
      end

      R_SEED: begin
        seeds[draw_index] <= drawn;
        draw_index        <= draw_index + 2'd1;
        counter           <= '0;
      end

      R_CLEAR: begin
        counter <= counter + 9'd1;
      end

      R_ASSIGN: begin
        if (scan_done) begin
          counter <= '0;
        end
      end

      R_ENCODE: begin
        if (encode_send) begin
          counter <= counter + 9'd1;
        end
      end

      R_WRITEBACK: begin
        if (writeback_done) begin
          chain  <= damaged;
          settle <= '0;
        end
      end

      R_SETTLE: begin
        settle <= settle + 3'd1;
        if ((settle == SETTLE_LAST) && chain) begin
          attempt      <= '0;
          draw_index   <= '0;
          cycles       <= 32'd1;
          cycles_carry <= 1'b0;
        end
      end

      R_FAIL: begin
        if (ports_idle && (attempt != ATTEMPT_LAST)) begin
          attempt    <= attempt + 3'd1;
          draw_index <= '0;
        end
      end

      default: begin
      end
    endcase
  end

  // the clock may stop once every pulse has been seen
  assign clock_request = (state != R_IDLE) || switched || abandoned || ev_start ||
                         ev_done || ev_abandon || seed_we || inject_done ||
                         (|res_valid) || !ports_idle;

  // ==========================================================================
  // Scratch ports
  // ==========================================================================

  assign ports_idle = !(|port_reading) && !(|port_writing);

  // encode pass: every word of the three tables, both cells
  assign encode_send = (state == R_ENCODE) && !counter[8] && (&req_ready);
  assign encode_flip = encode_send && inject_enable;

  always_comb begin
    req_valid    = '0;
    req_op       = '0;
    req_word     = '0;
    req_half     = '0;
    req_slot     = '0;
    req_partners = '0;
    req_round    = '0;
    req_flip     = '0;
    case (state)
      R_GATHER: begin
        req_valid    = gather_req_valid;
        req_word     = gather_req_word;
        req_partners = gather_req_partners;
        for (int t = 0; t < 3; t++) begin
          req_op[t]   = CELL_ADD;
          req_half[t] = gather_req_half;
          req_slot[t] = gather_req_slot;
        end
      end
      R_PEEL, R_ASSIGN: begin
        req_valid    = scan_req_valid;
        req_op       = scan_req_op;
        req_word     = scan_req_word;
        req_half     = scan_req_half;
        req_slot     = scan_req_slot;
        req_partners = scan_req_partners;
        for (int t = 0; t < 3; t++) begin
          req_round[t] = scan_req_round;
        end
      end
      R_ENCODE: begin
        for (int t = 0; t < 3; t++) begin
          req_valid[t] = encode_send;
          req_op[t]    = CELL_ENCODE;
          req_word[t]  = counter[7:0];
        end
        req_flip[0] = encode_flip ? {inject_double, 1'b1} : 2'b00;
      end
      default: begin
      end
    endcase
  end

  // lookups take the scratch; the write-back reads in idle slots
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      ext_read[t] = shadow_read || (wb_read_req && !lk_valid_e1);
      ext_word[t] = shadow_read ? shadow_word[t] : wb_read_word;
    end
  end

  for (genvar t = 0; t < 3; t++) begin : g_port
    lpm_rebuild_port u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .clear_word   (counter[7:0]),
      .ext_read     (ext_read[t]),
      .ext_word     (ext_word[t]),
      .rdata        (rdata[t]),
      .req_valid    (req_valid[t]),
      .req_ready    (req_ready[t]),
      .req_op       (req_op[t]),
      .req_word     (req_word[t]),
      .req_half     (req_half[t]),
      .req_slot     (req_slot[t]),
      .req_partners (req_partners[t]),
      .req_round    (req_round[t]),
      .req_flip     (req_flip[t]),
      .wr_valid     (scan_wr_valid[t]),
      .wr_ready     (wr_ready[t]),
      .wr_word      (scan_wr_word),
      .wr_data      (scan_wr_data),
      .res_valid    (res_valid[t]),
      .res_op       (res_op[t]),
      .res_word     (res_word[t]),
      .res_data     (res_data[t]),
      .res_value    (res_value[t]),
      .res_single   (res_single[t]),
      .res_match    (res_match[t]),
      .res_overflow (res_overflow[t]),
      .res_fault    (res_fault[t]),
      .reading      (port_reading[t]),
      .writing      (port_writing[t])
    );

    // checked cells for the shadow and the write-back
    for (genvar h = 0; h < 2; h++) begin : g_half
      lpm_secded_dec #(
        .K (14),
        .R (5)
      ) u_decode (
        .code          (rdata[t][32*h +: 20]),
        .data          (cell_data[t][h]),
        .syndrome      (cell_syndrome[t][h]),
        .corrected     (cell_corrected[t][h]),
        .uncorrectable (cell_uncorrectable[t][h])
      );
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  assign gather_overflow = res_overflow;

  lpm_rebuild_gather u_gather (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (gather_start),
    .done             (gather_done),
    .fail             (gather_fail),
    .abandon          (gather_abandon),
    .key_count        (key_count),
    .op_req           (gather_op_req),
    .op_addr          (gather_op_addr),
    .op_grant         (op_grant),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data),
    .rb_corrected     (rb_corrected),
    .rb_uncorrectable (rb_uncorrectable),
    .rb_syndrome      (rb_syndrome),
    .hash_key         (hash_key),
    .hash             (hash),
    .req_valid        (gather_req_valid),
    .req_ready        (req_ready),
    .req_word         (gather_req_word),
    .req_half         (gather_req_half),
    .req_slot         (gather_req_slot),
    .req_partners     (gather_req_partners),
    .res_overflow     (gather_overflow),
    .ports_idle       (ports_idle),
    .ecc_load         (gather_ecc_load),
    .ecc_valid        (gather_ecc_valid),
    .ecc_uncorr       (gather_ecc_uncorr),
    .ecc_addr         (gather_ecc_addr),
    .ecc_syn          (gather_ecc_syn),
    .ecc_empty        (ecc_empty),
    .local_grp        (local_grp)
  );

  lpm_rebuild_scan u_scan (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_peel   (peel_start),
    .start_assign (assign_start),
    .key_count    (key_count),
    .done         (scan_done),
    .fail         (scan_fail),
    .req_valid    (scan_req_valid),
    .req_ready    (req_ready),
    .req_op       (scan_req_op),
    .req_word     (scan_req_word),
    .req_half     (scan_req_half),
    .req_slot     (scan_req_slot),
    .req_partners (scan_req_partners),
    .req_round    (scan_req_round),
    .wr_valid     (scan_wr_valid),
    .wr_ready     (wr_ready),
    .wr_word      (scan_wr_word),
    .wr_data      (scan_wr_data),
    .res_valid    (res_valid),
    .res_op       (res_op),
    .res_word     (res_word),
    .res_data     (res_data),
    .res_value    (res_value),
    .res_single   (res_single),
    .res_match    (res_match),
    .res_fault    (res_fault),
    .port_reading (port_reading),
    .port_writing (port_writing)
  );

  lpm_rebuild_writeback u_writeback (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (writeback_start),
    .shadow_enable      (shadow_enable),
    .done               (writeback_done),
    .damaged            (damaged),
    .lk_valid_e1        (lk_valid_e1),
    .read_req           (wb_read_req),
    .read_word          (wb_read_word),
    .cell_data          (cell_data),
    .cell_corrected     (cell_corrected),
    .cell_uncorrectable (cell_uncorrectable),
    .cell_syndrome      (cell_syndrome),
    .ecc_load           (wb_ecc_load),
    .ecc_valid          (wb_ecc_valid),
    .ecc_uncorr         (wb_ecc_uncorr),
    .ecc_addr           (wb_ecc_addr),
    .ecc_syn            (wb_ecc_syn),
    .ecc_empty          (ecc_empty),
    .op_req             (wb_op_req),
    .op_address         (wb_op_address),
    .op_data            (op_data),
    .op_damaged         (op_damaged),
    .op_grant           (op_grant),
    .switch_req         (switch_req),
    .switch_grant       (switch_grant),
    .switch_fire        (switch_fire)
  );

  // ==========================================================================
  // Table operations and ECC events
  // ==========================================================================

  assign op_req  = gather_op_req || wb_op_req;
  assign op_code = wb_op_req ? OP_IDX_WRITE : OP_FLT_READ;
  assign op_addr = wb_op_req ? {wb_op_address, wb_op_address, wb_op_address}
                             : {12'd0, gather_op_addr};

  assign ecc_load = gather_ecc_load || wb_ecc_load;

  always_comb begin
    ecc_valid  = wb_ecc_valid;
    ecc_uncorr = wb_ecc_uncorr;
    ecc_addr   = wb_ecc_addr;
    ecc_syn    = wb_ecc_syn;
    for (int i = 0; i < 6; i++) begin
      ecc_class[i] = 2'd3;
    end
    if (gather_ecc_load) begin
      ecc_valid  = {4'd0, gather_ecc_valid};
      ecc_uncorr = {4'd0, gather_ecc_uncorr};
      ecc_addr   = {48'd0, gather_ecc_addr};
      ecc_syn    = {28'd0, gather_ecc_syn};
      for (int i = 0; i < 6; i++) begin
        ecc_class[i] = 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= encode_flip;
    end
  end

endmodule
