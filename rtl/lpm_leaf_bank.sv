// ============================================================================
// lpm_leaf_bank.sv : four leaf SRAMs, memory clear and syndrome
// ============================================================================

module lpm_leaf_bank
  import lpm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // lookup read, captured at E10
  input  logic              read,
  input  logic [LEAF_W-1:0] read_addr,

  // leaf write of an idle slot, captured at E10
  input  logic              write,
  input  logic [LEAF_W-1:0] write_addr,
  input  logic [38:0]       write_code,

  output logic              clear_done,

  // E11 flops with data bits and syndrome
  output logic [31:0]       word_e11,
  output logic [6:0]        syndrome_e11
);

  localparam int BANKS = 4;

  logic                    clearing;
  logic [10:0]             clear_addr;
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [10:0]             bank_addr;
  logic [38:0]             bank_wdata;
  logic [BANKS-1:0][38:0]  bank_rdata;
  logic                    read_e10;
  logic [1:0]              bank_e10;
  logic [38:0]             word;
  logic [38:0]             word_code;
  logic [5:0]              hamming;
  logic [32:0]             unused_code;

  // ==========================================================================
  // Memory clear, one address of all four banks per cycle
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 11'd1;
      if (clear_addr == 11'h7FF) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  // ==========================================================================
  // E10 SRAM controls
  // ==========================================================================

  // Lookups and leaf writes never meet, because a write rides an idle slot.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = clearing ||
                   (write && (write_addr[12:11] == 2'(b))) ||
                   (read && (read_addr[12:11] == 2'(b)));
      bank_we[b] = clearing ||
                   (write && (write_addr[12:11] == 2'(b)));
    end
  end

  assign bank_addr  = clearing ? clear_addr :
                      write    ? write_addr[10:0] :
                                 read_addr[10:0];
  assign bank_wdata = clearing ? 39'd0 : write_code;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    lpm_sram_leaf u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_e10 <= 1'b0;
    end else begin
      read_e10 <= read && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    bank_e10 <= read_addr[12:11];
  end

  // ==========================================================================
  // E11 bank select and syndrome
  // ==========================================================================

  // banks that were not read give zero, a clean codeword
  assign word = read_e10 ? bank_rdata[bank_e10] : 39'd0;

  lpm_secded_enc #(
    .K (32),
    .R (6)
  ) u_check (
    .data (word[31:0]),
    .code (word_code)
  );

  assign hamming     = word_code[37:32];
  assign unused_code = {word_code[38], word_code[31:0]};

  // the result port reads these only under its hit flag
  always_ff @(posedge clk) begin
    word_e11     <= word[31:0];
    syndrome_e11 <= {^word, hamming ^ word[37:32]};
  end

endmodule
