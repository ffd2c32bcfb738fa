// ============================================================================
// lpm_regs_counter.sv : 32-bit event counter with clock gate
// ============================================================================

module lpm_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count,
  output logic [31:0] value
);

  logic count_clock;

  // The gate opens during reset, so that its reset flops clear in a simulator
  // that needs a clock edge to see a reset held from time zero.
  lpm_clock_gate u_gate (
    .clk     (clk),
    .enable  (count || !rst_n),
    .scan_en (scan_en),
    .gclk    (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (count) begin
      value <= value + 32'd1;
    end
  end

endmodule
