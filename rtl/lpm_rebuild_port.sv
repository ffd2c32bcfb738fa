// ============================================================================
// lpm_rebuild_port.sv : scratch SRAM with forwarding cell update
// ============================================================================

module lpm_rebuild_port (
  input  logic        clk,
  input  logic        rst_n,

  // clear to zero
  input  logic        clear,
  input  logic [7:0]  clear_word,

  // plain read for the shadow and the write-back
  input  logic        ext_read,
  input  logic [7:0]  ext_word,
  output logic [63:0] rdata,

  // cell operation: read, update, write back
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [2:0]  req_op,
  input  logic [7:0]  req_word,
  input  logic        req_half,
  input  logic [9:0]  req_slot,
  input  logic [13:0] req_partners,
  input  logic [3:0]  req_round,
  input  logic [1:0]  req_flip,

  // whole-word write of a scanned word
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [7:0]  wr_word,
  input  logic [63:0] wr_data,

  // update stage result, one cycle after the read
  output logic        res_valid,
  output logic [2:0]  res_op,
  output logic [7:0]  res_word,
  output logic [63:0] res_data,
  output logic [9:0]  res_value,
  output logic [1:0]  res_single,
  output logic [1:0]  res_match,
  output logic        res_overflow,
  output logic        res_fault,

  output logic        reading,
  output logic        writing
);

  // cell operations
  localparam logic [2:0] CELL_SCAN      = 3'd0;
  localparam logic [2:0] CELL_ADD       = 3'd1;
  localparam logic [2:0] CELL_REMOVE    = 3'd2;
  localparam logic [2:0] CELL_INCREMENT = 3'd3;
  localparam logic [2:0] CELL_ENCODE    = 3'd4;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // operation waiting for the port
  logic        pend_valid;
  logic [2:0]  pend_op;
  logic [7:0]  pend_word;
  logic        pend_half;
  logic [9:0]  pend_slot;
  logic [13:0] pend_partners;
  logic [3:0]  pend_round;
  logic [1:0]  pend_flip;

  // operation whose word is being read
  logic        mod_valid;
  logic [2:0]  mod_op;
  logic [7:0]  mod_word;
  logic        mod_half;
  logic [9:0]  mod_slot;
  logic [13:0] mod_partners;
  logic [3:0]  mod_round;
  logic [1:0]  mod_flip;

  // word waiting to be written
  logic        wq_valid;
  logic [7:0]  wq_word;
  logic [63:0] wq_data;

  // port
  logic        do_clear;
  logic        do_ext;
  logic        do_write;
  logic        do_read;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  // update stage
  logic        forward;
  logic [63:0] base;
  logic [31:0] chosen;
  logic [3:0]  count;
  logic [3:0]  round;
  logic [31:0] cell_next;
  logic [63:0] word_next;
  logic        overflow;
  logic        fault;
  logic [19:0] code_low;
  logic [19:0] code_high;
  logic        push_update;
  logic        push_write;

  // ==========================================================================
  // Port use, one access a cycle
  // ==========================================================================

  assign do_clear = clear;
  assign do_ext   = !clear && ext_read;
  assign do_write = !clear && !ext_read && wq_valid;
  assign do_read  = !clear && !ext_read && !wq_valid && pend_valid;

  assign ram_ce    = do_clear || do_ext || do_write || do_read;
  assign ram_we    = do_clear || do_write;
  assign ram_wdata = do_write ? wq_data : 64'd0;

  always_comb begin
    if (do_clear) begin
      ram_addr = clear_word;
    end else if (do_ext) begin
      ram_addr = ext_word;
    end else if (do_write) begin
      ram_addr = wq_word;
    end else begin
      ram_addr = pend_word;
    end
  end

  lpm_sram_scratch u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign rdata     = ram_rdata;
  assign req_ready = !pend_valid || do_read;
  assign wr_ready  = !wq_valid || do_write;
  assign reading   = pend_valid || mod_valid;
  assign writing   = wq_valid;

  // ==========================================================================
  // Operation pipeline
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      mod_valid  <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        pend_valid <= 1'b1;
      end else if (do_read) begin
        pend_valid <= 1'b0;
      end
      mod_valid <= do_read;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      pend_op       <= req_op;
      pend_word     <= req_word;
      pend_half     <= req_half;
      pend_slot     <= req_slot;
      pend_partners <= req_partners;
      pend_round    <= req_round;
      pend_flip     <= req_flip;
    end
    if (do_read) begin
      mod_op       <= pend_op;
      mod_word     <= pend_word;
      mod_half     <= pend_half;
      mod_slot     <= pend_slot;
      mod_partners <= pend_partners;
      mod_round    <= pend_round;
      mod_flip     <= pend_flip;
    end
  end

  // ==========================================================================
  // Update stage
  // ==========================================================================

  // This is the peel recurrence. A read is issued only while no write is
  // waiting, so the one waiting write is exactly the data the read missed.
  // Compare, forward, count step and degree-one test stay in this one stage.
  assign forward = wq_valid && (wq_word == mod_word);
  assign base    = forward ? wq_data : ram_rdata;
  assign chosen    = mod_half ? base[63:32] : base[31:0];
  assign round   = chosen[31:28];
  assign count   = chosen[27:24];

  always_comb begin
    cell_next = chosen;
    overflow  = 1'b0;
    fault     = 1'b0;
    case (mod_op)
      CELL_ADD: begin
        cell_next[27:24] = count + 4'd1;
        cell_next[23:14] = chosen[23:14] ^ mod_slot;
        cell_next[13:0]  = chosen[13:0] ^ mod_partners;
        overflow         = (count == 4'hF);
      end
      CELL_REMOVE: begin
        cell_next[27:24] = count - 4'd1;
        cell_next[23:14] = chosen[23:14] ^ mod_slot;
        cell_next[13:0]  = chosen[13:0] ^ mod_partners;
        fault            = (round != 4'd0) || (count == 4'd0);
      end
      CELL_INCREMENT: begin
        cell_next[27:24] = count + 4'd1;
        fault            = (round != 4'd0) || (count == 4'hF);
      end
      CELL_ENCODE: begin
        fault = (base[31:28] != 4'd0) || (base[63:60] != 4'd0);
      end
      default: begin
      end
    endcase
  end

  // {value, degree} code of both cells
  lpm_secded_enc #(
    .K (14),
    .R (5)
  ) u_encode_low (
    .data ({base[23:14], base[27:24]}),
    .code (code_low)
  );

  lpm_secded_enc #(
    .K (14),
    .R (5)
  ) u_encode_high (
    .data ({base[55:46], base[59:56]}),
    .code (code_high)
  );

  always_comb begin
    if (mod_op == CELL_ENCODE) begin
      word_next = {12'd0, code_high, 12'd0, code_low ^ {18'd0, mod_flip}};
    end else if (mod_half) begin
      word_next = {cell_next, base[31:0]};
    end else begin
      word_next = {base[63:32], cell_next};
    end
  end

  // ==========================================================================
  // Write queue: one word
  // ==========================================================================

  assign push_update = mod_valid && (mod_op != CELL_SCAN);
  assign push_write  = wr_valid && wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_valid <= 1'b0;
    end else if (push_update || push_write) begin
      wq_valid <= 1'b1;
    end else if (do_write) begin
      wq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push_update) begin
      wq_word <= mod_word;
      wq_data <= word_next;
    end else if (push_write) begin
      wq_word <= wr_word;
      wq_data <= wr_data;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= mod_valid;
    end
  end

  // The scan takes a fault only with res_valid, and the gather reads an
  // overflow only in the phase whose start clears its flag.
  always_ff @(posedge clk) begin
    res_overflow <= mod_valid && overflow;
    res_fault    <= mod_valid && fault;
    if (mod_valid) begin
      res_op        <= mod_op;
      res_word      <= mod_word;
      res_data      <= base;
      res_value     <= chosen[23:14];
      res_single[0] <= (base[27:24] == 4'd1);
      res_single[1] <= (base[59:56] == 4'd1);
      res_match[0]  <= (base[31:28] == mod_round);
      res_match[1]  <= (base[63:60] == mod_round);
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (checking) begin
      if (push_update && push_write) begin
        $error("lpm_rebuild_port: update and scan write in one cycle");
      end
      if ((push_update || push_write) && wq_valid && !do_write) begin
        $error("lpm_rebuild_port: write queue overflow");
      end
      if ((clear || ext_read) && (pend_valid || mod_valid || wq_valid)) begin
        $error("lpm_rebuild_port: plain access during a cell operation");
      end
    end
  end
`endif

endmodule
