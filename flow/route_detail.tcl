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
# Repair rounds
# ----------------------------------------------------------------------------

# A violation that the router leaves is often a jog of one net against
# itself or a neighbour. The nets named in the report lose their wires and
# are routed again on their global routes, up to three times.
proc violation_nets {file} {
  set block  [ord::get_db_block]
  set report [open $file]
  set names  {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend names $name
    }
  }
  close $report
  return [lsort -unique $names]
}

for {set round 1} {$round <= 3} {incr round} {
  set names [violation_nets $flow_dir/reports/route_drc.rpt]
  if {[llength $names] == 0} {
    break
  }
  puts "route repair $round: [join $names {, }]"
  foreach name $names {
    odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
  }
  detailed_route \
    -output_drc           $flow_dir/reports/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    $top_layer \
    -verbose              1
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $flow_dir/reports/route_antennas.rpt]
puts "antenna violations: $antennas"

save_stage 9_route
