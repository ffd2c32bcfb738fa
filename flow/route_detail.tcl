# ============================================================================
# route_detail.tcl : detailed route and antenna check
# ============================================================================

source flow/setup.tcl
open_clocked_stage 8_groute

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Signal wires on M2 up to the level's top layer; M1 carries only the
# ways into the cells' pins.
detailed_route \
  -output_drc           $flow_dir/reports/route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_layer \
  -verbose              1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $flow_dir/reports/route_antennas.rpt]
puts "antenna violations: $antennas"

save_stage 9_route
