# ============================================================================
# cts.tcl : clock tree and repair after the tree
# ============================================================================

source flow/setup.tcl
open_stage 6_place

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock wires go on M4 and above, so they are estimated with M5's values in
# place of the platform's slower average.
set_wire_rc -clock -layer M5

# The SRAM clock pins stay on the tree. This builder balances them as
# registers: at SS they came within 25 ps of the registers' mean arrival,
# and hung on the tree after the build they got slews up to 300 ps.

# Low-threshold buffers keep the insertion delay, and with it the share of
# the clock path that the derates act on, short.
set clock_buffers {
  BUFx4_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L
}

set tree_options [list \
  -buf_list             $clock_buffers \
  -root_buf             BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 24]

# The top's trunk spans the 730 um die. Unbroken, its 180 um branches read
# up to 91 ps of transition on the global routes against the 75 ps limit.
if {$level eq "lpm_top"} {
  lappend tree_options -distance_between_buffers 60
}

clock_tree_synthesis {*}$tree_options {*}$layout_options(cts)

detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The test controls stay free, as in placement, so shift paths get hold
# repair.
free_test_controls

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# Setup at SS first. Hold is repaired with 5 ps beyond the 5 ps uncertainty,
# since hold inside the partition reads 4 to 6 ps worse once it is timed
# flat with the top.
estimate_parasitics -placement
repair_timing -setup
# Only the ends that miss the margin get a buffer, and setup is repaired
# once more for the few that go in on a near-critical path.
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 {*}$layout_options(hold)
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report_stage cts
source flow/report_stage.tcl

save_stage 7_cts
