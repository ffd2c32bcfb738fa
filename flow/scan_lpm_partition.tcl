# ============================================================================
# scan_lpm_partition.tcl : partition scan chains and synchronizers
# ============================================================================

# Flops of the reset synchronizer stay out of the chains.
set synchronizers {
  u_reset_sync.*
}

# Four chains, all on clk, from scan_in[k] to scan_out[k].
set chains {
  {0 clk}
  {1 clk}
  {2 clk}
  {3 clk}
}
