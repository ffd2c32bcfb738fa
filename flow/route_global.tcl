# ============================================================================
# route_global.tcl : global route and repair on its wires
# ============================================================================

source flow/setup.tcl
open_clocked_stage 7_cts

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Part of each layer's tracks is kept back for pin access and the detailed
# router's detours: a quarter in the partition, whose channels are crowded
# with the groups' read logic. At the top a quarter made the global routes
# detour round the leaf SRAMs and break slew and setup there, while with a
# tenth the detailed router still closed without a violation.
if {$level eq "lpm_top"} {
  set reserve 0.10
} else {
  set reserve 0.25
}
set_global_routing_layer_adjustment $signal_layers $reserve

global_route \
  -congestion_report_file $flow_dir/reports/groute_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

# The repairs see the global routes' parasitics; the nets that they touch
# and the cells that legalizing moves are routed again at the end.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
# Only the ends that miss the margin get a buffer, and setup is repaired
# once more for the few that go in on a near-critical path.
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 {*}$layout_options(hold)
repair_timing -setup
detailed_placement
global_route -end_incremental \
  -congestion_report_file $flow_dir/reports/groute_congestion_repair.rpt

# Where routes detour around the SRAMs, the repairs' own buffers and the
# nets routed again can break the slew limit anew; one more round of
# design repair mends them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental \
  -congestion_report_file $flow_dir/reports/groute_congestion_final.rpt
check_placement -verbose

estimate_parasitics -global_routing
set report_stage groute
source flow/report_stage.tcl

save_stage 8_groute
