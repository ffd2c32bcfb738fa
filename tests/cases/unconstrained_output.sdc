# ============================================================================
# unconstrained_output.sdc : partition constraints with group results untimed
# ============================================================================

source constraints/lpm_partition_func.sdc

# The hit outputs lose their output delay and so become unconstrained.
unset_output_delay -clock clk [get_ports gr_hit*]
