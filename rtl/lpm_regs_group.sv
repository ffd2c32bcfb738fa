// ============================================================================
// lpm_regs_group.sv : configuration registers of one group
// ============================================================================

module lpm_regs_group
  import lpm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // accepted register write
  input  logic                  write,
  input  logic [2:0]            word,
  input  logic [31:0]           wdata,

  // new seeds from a rebuild
  input  logic                  seed_we,
  input  logic [2:0][KEY_W-1:0] seed_new,

  output logic                  enable,
  output logic [1:0]            stride,
  output logic [5:0]            base,
  output logic [2:0][KEY_W-1:0] seed
);

  logic group_clock;

  // The gate opens during reset, so that its reset flops clear in a simulator
  // that needs a clock edge to see a reset held from time zero.
  lpm_clock_gate u_gate (
    .clk     (clk),
    .enable  (write || seed_we || !rst_n),
    .scan_en (scan_en),
    .gclk    (group_clock)
  );

  // control word
  always_ff @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      stride <= '0;
      base   <= '0;
    end else if (write && (word == 3'd0)) begin
      enable <= wdata[0];
      stride <= wdata[5:4];
      base   <= wdata[13:8];
    end
  end

  // seeds, low and high word each
  // A rebuild's new seeds take precedence over a register write in the
  // same cycle, because the partition has already switched to them.
  always_ff @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      seed <= '0;
    end else if (seed_we) begin
      seed <= seed_new;
    end else if (write) begin
      case (word)
        3'd1:    seed[0][31:0]  <= wdata;
        3'd2:    seed[0][35:32] <= wdata[3:0];
        3'd3:    seed[1][31:0]  <= wdata;
        3'd4:    seed[1][35:32] <= wdata[3:0];
        3'd5:    seed[2][31:0]  <= wdata;
        3'd6:    seed[2][35:32] <= wdata[3:0];
        default: ;
      endcase
    end
  end

endmodule
