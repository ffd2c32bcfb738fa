# ============================================================================
# scan_lpm_top.tcl : top scan chains and synchronizers
# ============================================================================

# Flops of the reset synchronizers and of the APB handshake synchronizers
# stay out of the chains.
set synchronizers {
  u_core_reset.*
  u_apb_reset.*
  u_apb.u_ack_sync.*
  u_apb.u_ready_sync.*
  u_apb.u_irq_sync.*
  u_regs.u_req_sync.*
}

# Chains 0 to 15 run inside the partitions and are joined in the RTL.
# The top's own flops form chains 16 to 18 on clk and 19 on pclk.
set chains {
  {16 clk}
  {17 clk}
  {18 clk}
  {19 pclk}
}
