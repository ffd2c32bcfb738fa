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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // scan controls the reset directly in test mode
  assign rst_n_sync = test_mode ? rst_n : held;

endmodule
