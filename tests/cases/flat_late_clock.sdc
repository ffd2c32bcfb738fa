# ============================================================================
# flat_late_clock.sdc : partition constraints with setup out of reach
# ============================================================================

source constraints/lpm_partition_func.sdc

# Setup uncertainty of 600 ps leaves no path of the 943 ps clock its slack.
set_clock_uncertainty -setup 600 [get_clocks clk]
