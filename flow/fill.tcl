# ============================================================================
# fill.tcl : filler cells in every gap of the rows
# ============================================================================

source flow/setup.tcl
open_stage 9_route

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
