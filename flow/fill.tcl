# ============================================================================
# fill.tcl : last hold repair and filler cells of the routed stage
# ============================================================================

source flow/setup.tcl
open_clocked_stage 9_route

foreach corner $corners {
  read_spef -corner $corner $flow_dir/9_route.spef
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold on the extracted parasitics
# ----------------------------------------------------------------------------

# The global route's estimate reads hold up to 16 ps better than the
# extracted wires do, at the SRAMs' data pins and the update port. The ends
# that still miss 5 ps beyond the uncertainty get a buffer here, with the
# clock tree held as it is, and only the new cells and their nets move.
puts [format "routed   setup WNS at SS %8.1f ps  hold WNS at FF %8.1f ps  hold WNS at SS %8.1f ps" \
  [worst_slack -max -scene ss] [worst_slack -min -scene ff] [worst_slack -min -scene ss]]

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental
repair_timing -hold -hold_margin 5 -max_buffer_percent 2 {*}$layout_options(hold)

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $routed_cells $name] 2]
  }
}

# The nets of every new or changed cell lose their wires and are routed
# again from the updated guides.
set changed 0
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] &&
      [lrange [dict get $routed_cells $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
puts "hold repair after routing: $changed cells new or changed, [dict size $rerouted] nets routed again"

if {$changed > 0} {
  detailed_route \
    -output_drc           $flow_dir/reports/fill_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    $top_layer \
    -verbose              1
}

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Plain fillers only: the decap cells carry M1 shapes of their own, which
# can break spacing to the wires already routed over the gaps. Each gap
# takes the threshold flavour of its neighbours, so all three are offered.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Port nets
# A net that a port buffer or a channel repeater cut from its port keeps
# the port's name, which a netlist reads as the port itself. It is renamed,
# and the port's own net takes the port's name.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  set name net_[string map {[ _ ] _} [$bterm getName]]
  while {[$block findNet $name] ne "NULL"} {
    append name _
  }
  $net rename $name
  set port_net [$bterm getNet]
  if {$port_net ne "NULL" && [llength [$port_net getBTerms]] == 1} {
    $port_net rename [$bterm getName]
  }
}

save_stage 10_fill
