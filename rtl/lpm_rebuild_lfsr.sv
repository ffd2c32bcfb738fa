// ============================================================================
// lpm_rebuild_lfsr.sv : seed source, Galois LFSR
// ============================================================================

module lpm_rebuild_lfsr
  import lpm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // one seed per draw, 36 steps apart
  input  logic             draw,
  output logic [KEY_W-1:0] seed
);

  localparam logic [KEY_W-1:0] RESET_STATE = 36'h9_E377_9B97;
  localparam logic [KEY_W-1:0] TAPS        = 36'h0_0000_0801;

  logic [KEY_W-1:0] state;
  logic [KEY_W-1:0] advanced;

  // 36 multiplications by x modulo x^36 + x^11 + 1
  always_comb begin
    advanced = state;
    for (int i = 0; i < KEY_W; i++) begin
      advanced = {advanced[KEY_W-2:0], 1'b0} ^ (advanced[KEY_W-1] ? TAPS : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESET_STATE;
    end else if (draw) begin
      state <= advanced;
    end
  end

  assign seed = advanced;

endmodule
