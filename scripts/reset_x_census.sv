// ============================================================================
// reset_x_census.sv : registers each SRAM and clock gate
// ============================================================================

// Bound into every SRAM model and clock gate wrapper, so the reset bench can
// hold its list of monitored paths against the instances that exist.
module reset_x_census #(
  parameter string KIND = ""
) ();

  initial begin
    reset_x_tb.census_add(KIND, $sformatf("%m"));
  end

endmodule
