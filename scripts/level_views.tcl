# ============================================================================
# level_views.tcl : netlist and parasitics of a level's database
# ============================================================================

# VIEWS_DB is the level's latest database and VIEWS_OUT the folder that
# gets netlist.v, one SPEF per corner and views.txt, which says how the
# parasitics were found and whether the clock tree is built.
source flow/setup.tcl

set database $::env(VIEWS_DB)
set out      $::env(VIEWS_OUT)
file mkdir $out

read_db $database
setup_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Once repair buffers a port, the net inside keeps the port's name. The
# netlist writer renames such a net and the SPEF writer does not, so it is
# renamed here, for both, in this session alone.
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
}

# Taps, decaps and fillers have no signal pin and stay out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/netlist.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed database is extracted with the platform's rules, which hold one
# set for every corner. Before detailed routing the global routes give the
# estimate, and before global routing the placement.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set first [lindex $corners 0]
  write_spef $out/$first.spef
  foreach corner [lrange $corners 1 end] {
    file copy -force $out/$first.spef $out/$corner.spef
  }
  set parasitics extracted
} else {
  set parasitics "estimated from global routes"
  if {[catch {estimate_parasitics -global_routing -spef_file $out/estimated.spef}]} {
    set parasitics "estimated from placement"
    estimate_parasitics -placement -spef_file $out/estimated.spef
  }
  foreach corner $corners {
    file rename -force $out/estimated_$corner.spef $out/$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Before the tree is built each clock port drives its registers and gates
# directly; after it, a port drives a root buffer and little else.
set tree yes
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 16} {
      set tree no
    }
  }
}

set info [open $out/views.txt w]
puts $info "level      $level"
puts $info "database   $database"
puts $info "netlist    $out/netlist.v"
foreach corner $corners {
  puts $info "spef_$corner    $out/$corner.spef"
}
puts $info "parasitics $parasitics"
puts $info "tree       $tree"
close $info
puts "views: $database, parasitics $parasitics, clock tree $tree"
