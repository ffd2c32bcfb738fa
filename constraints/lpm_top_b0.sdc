# ============================================================================
# lpm_top_b0.sdc : revision B0 margins of the top, read after each mode's SDC
# ============================================================================

# Units are ps and fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The aging guard band doubles the hold margin of both clocks; setup keeps
# its 28 ps.
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set_max_transition 75 [current_design]
set_max_transition -clock_path 75 [get_clocks {clk pclk}]
