# ============================================================================
# place_detail.tcl : legal placement and timing repair
# ============================================================================

source flow/setup.tcl
open_stage 5_stitch

# Shift paths are timed in the flow too: scan enable is left free, so the
# scan data pins get their setup and hold checks like any other data pin.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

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
source flow/report_place.tcl

save_stage 6_place
