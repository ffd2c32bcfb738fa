// ============================================================================
// lpm_reset_sync.sv : reset with asynchronous assertion, synchronous release
// ============================================================================

module lpm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic held;
  logic test_mode_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan controls the reset directly in test mode.  The bypass is built from
  // kit cells because synthesis otherwise adds a consensus term through which
  // the raw reset reaches every reset pin as a timed release path.
  INVx1_ASAP7_75t_R u_test_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (held),
    .Y  (rst_n_sync)
  );

endmodule
