// ============================================================================
// ICGx1_ASAP7_75t_R.v : behavioural clock gate for bench runs
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  logic enable_latched;

  // transparent while the clock is low, as the cell's state table
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
