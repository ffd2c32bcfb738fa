# ============================================================================
# place_detail.tcl : legal placement and timing repair
# ============================================================================

source flow/setup.tcl
open_stage 5_stitch

# Shift paths are timed in the flow too: scan enable is left free, so the
# scan data pins get their setup and hold checks like any other data pin.
free_test_controls

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Every switching input meets a buffer first. Most already do after the
# timing-driven placement; the rest get the smallest buffer here. The nets
# from the ports to those buffers are then held, since setup repair took
# the buffers of eleven lookup key pins out again.
buffer_ports -inputs
foreach port [all_inputs -no_clocks] {
  [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] setDoNotTouch 1
}

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Setup is repaired at SS. Hold waits for the clock tree, since the ideal
# clocks of this stage say nothing of skew.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report_stage place
source flow/report_stage.tcl

save_stage 6_place
