# ============================================================================
# check_floorplan.tcl : placed level against its floorplan and scan targets
# ============================================================================

source flow/setup.tcl
source flow/targets_$level.tcl
source flow/scan_$level.tcl

# CHECK_DB names another placed database, CHECK_START_DEF another start.
set database  $flow_dir/5_stitch.odb
set start_def $flow_dir/3_scan.def
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {[info exists ::env(CHECK_START_DEF)]} {
  set start_def $::env(CHECK_START_DEF)
}

read_db $database
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Each check prints its first failures and a count of the rest.
set failures [dict create]
proc fail {check text} {
  global failures
  dict incr failures $check
  set count [dict get $failures $check]
  if {$count <= 20} {
    puts "FAIL $check: $text"
  } elseif {$count == 21} {
    puts "FAIL $check: more failures follow, counted below"
  }
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect / $target_aspect - 1.0) > $aspect_tolerance} {
  fail outline [format "die is %s x %s um, aspect %.3f against %.3f" \
    [um [$die dx]] [um [$die dy]] $aspect $target_aspect]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The target holds as placement starts, so cells are counted in the DEF of
# the stage that placement reads; the buffers of global placement come
# later. Taps and other cells without a signal pin do not count.
proc counted_area {master} {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    return 0.0
  }
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set start_area 0.0
set components 0
if {[catch {open $start_def} file]} {
  fail utilization "no start database: $file"
} else {
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        fail utilization "$start_def: no master $master_name"
        continue
      }
      set start_area [expr {$start_area + [counted_area $master]}]
      incr components
    }
  }
  close $file
  if {!$components} {
    fail utilization "$start_def holds no components"
  }
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [counted_area [$inst getMaster]]}]
}

set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set start_utilization  [expr {$start_area / $core_area}]
set placed_utilization [expr {$placed_area / $core_area}]
if {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
  fail utilization [format "%.1f %% as placement starts, against %.1f %%" \
    [expr {100 * $start_utilization}] [expr {100 * $target_utilization}]]
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The side of the SRAM that most of its signal pins lie on
proc pin_side {inst} {
  set box    [$inst getBBox]
  set counts [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [list \
      [list west  [expr {[$pin xMin] - [$box xMin]}]] \
      [list east  [expr {[$box xMax] - [$pin xMax]}]] \
      [list south [expr {[$pin yMin] - [$box yMin]}]] \
      [list north [expr {[$box yMax] - [$pin yMax]}]]]
    dict incr counts [lindex [lsort -integer -index 1 $distances] 0 0]
  }
  set best ""
  set most 0
  dict for {side count} $counts {
    if {$count > $most} {
      set best $side
      set most $count
    }
  }
  return $best
}

set filters {}
set indexes {}
set macros  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  if {[$master getName] eq $filter_master} {
    lappend filters [list [[$inst getBBox] xMin] $inst]
  } elseif {[$master getName] eq $index_master} {
    lappend indexes $inst
  }
}
set filters [lmap entry [lsort -integer -index 0 $filters] {lindex $entry 1}]

if {![llength $filters] || [llength $filters] % 2} {
  fail srams "[llength $filters] filter SRAMs do not form pairs"
}

# Filter pairs along the north edge, pins facing the channel between them
set keepout_dbu [ord::microns_to_dbu $keepout]
set columns {}
foreach {west east} $filters {
  if {$east eq ""} {
    break
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  foreach inst [list $west $east] {
    if {[$core yMax] - [[$inst getBBox] yMax] > $keepout_dbu} {
      fail srams "[$inst getName] stands [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] um below the north edge"
    }
  }
  if {[$west_box yMin] != [$east_box yMin] || [$west_box xMax] >= [$east_box xMin]} {
    fail srams "[$west getName] and [$east getName] do not stand side by side"
  }
  lassign $pair_orientations west_orient east_orient
  if {[$west getOrient] ne $west_orient || [$east getOrient] ne $east_orient} {
    fail srams "[$west getName] [$west getOrient] and [$east getName] [$east getOrient], not $west_orient and $east_orient"
  }
  if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
    fail srams "pins of [$west getName] ([pin_side $west]) and [$east getName] ([pin_side $east]) do not face each other"
  }
  lappend columns [list [$west_box xMin] [$east_box xMax] \
    [expr {([$west_box xMax] + [$east_box xMin]) / 2}] \
    [expr {min([$west_box yMin], [$east_box yMin])}] 0]
}

# Index SRAMs below the pair of their column, pins facing its channel
foreach inst $indexes {
  set box    [$inst getBBox]
  set column -1
  for {set i 0} {$i < [llength $columns]} {incr i} {
    lassign [lindex $columns $i] left right
    if {[$box xMin] >= $left && [$box xMax] <= $right} {
      set column $i
    }
  }
  if {$column < 0} {
    fail srams "[$inst getName] stands in no filter column"
    continue
  }
  lassign [lindex $columns $column] left right channel floor count
  lset columns $column 4 [incr count]
  if {[$box yMax] > $floor} {
    fail srams "[$inst getName] is not below the filter SRAMs of its column"
  }
  set facing [expr {([$box xMin] + [$box xMax]) / 2 < $channel ? "east" : "west"}]
  if {[pin_side $inst] ne $facing} {
    fail srams "pins of [$inst getName] face [pin_side $inst], not the channel ($facing)"
  }
}
foreach column $columns {
  lassign $column left right channel floor count
  if {$count != $index_per_column} {
    fail srams "the column at [um $left] um holds $count index SRAMs, not $index_per_column"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row within the keep-out of an SRAM. Cells are held to the rows only
# once they are legalized, which comes after this stage.
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [$inst getName] \
    [expr {[$box xMin] - $keepout_dbu + 1}] [expr {[$box yMin] - $keepout_dbu + 1}] \
    [expr {[$box xMax] + $keepout_dbu - 1}] [expr {[$box yMax] + $keepout_dbu - 1}]]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail keepouts "row [$row getName] enters the keep-out of $name"
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail pins "[$bterm getName] has no shape"
  }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    set edges [dict create \
      south [expr {[$box yMin] == [$die yMin]}] \
      north [expr {[$box yMax] == [$die yMax]}] \
      west  [expr {[$box xMin] == [$die xMin]}] \
      east  [expr {[$box xMax] == [$die xMax]}]]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail pins "[$bterm getName] at [um [$box xMin]] [um [$box yMin]] reaches outside the die"
    } elseif {![dict get $edges $pin_edge]} {
      fail pins "[$bterm getName] at [um [$box xMin]] [um [$box yMin]] is not on the $pin_edge edge"
    }
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

proc level_of {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}
set bottom_level [level_of $target_bottom_layer]
set top_level    [level_of $target_top_layer]

# The flow's layer settings
foreach {use range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  if {$high ne $target_top_layer || [level_of $low] < $bottom_level} {
    fail layers "the flow routes $use nets on $range, not within $target_bottom_layer to $target_top_layer"
  }
}
if {[$block getMaxRoutingLayer] != $top_level} {
  fail layers "the database routes up to level [$block getMaxRoutingLayer], not $target_top_layer"
}

# Supply wires and pins
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail layers "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail layers "pin [$bterm getName] is on [$layer getName]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

if {[llength $chains] != $target_chains} {
  fail scan "the flow plans [llength $chains] chains, not $target_chains"
}

proc is_synchronizer {name} {
  global synchronizers
  foreach pattern $synchronizers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A scan flop takes the chain on SI; a flop with a reset takes it on the
# mux that the scan swap put before it, which names its flop.
set scan_inputs [dict create]
set elements    [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    dict set scan_inputs [$inst getName]/SI $inst
    dict set elements [$inst getName] ""
  }
  set property [odb::dbStringProperty_find $inst scan_flop]
  if {$property ne "NULL"} {
    set flop [$block findInst [$property getValue]]
    if {$flop eq "NULL"} {
      fail scan "[$inst getName] names a missing flop [$property getValue]"
      continue
    }
    dict set scan_inputs [$inst getName]/B1 $flop
    dict set elements [$flop getName] ""
  }
}

# Buffers and inverters pass the chain on; anything else ends the search.
proc is_repeater {inst} {
  set inputs  0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

proc scan_loads {net depth} {
  global scan_inputs
  set loads {}
  if {$net eq "NULL" || $depth > 16} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set key  "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $scan_inputs $key]} {
      lappend loads [dict get $scan_inputs $key]
    } elseif {[is_repeater $inst]} {
      lappend loads {*}[scan_loads [output_net $inst] [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads port:[$bterm getName]
    }
  }
  return $loads
}

set chain_report {}
foreach chain $chains {
  set number [lindex $chain 0]
  set input  [$block findBTerm "scan_in\[$number\]"]
  set output "scan_out\[$number\]"
  if {$input eq "NULL"} {
    fail scan "no port scan_in\[$number\]"
    continue
  }
  set loads  [scan_loads [$input getNet] 0]
  set length 0
  set last   ""
  while {1} {
    if {[llength $loads] != 1} {
      set from [expr {$last eq "" ? "scan_in\[$number\]" : [$last getName]}]
      fail scan "chain $number leads from $from to [llength $loads] scan inputs or ports"
      break
    }
    set load [lindex $loads 0]
    if {[string match port:* $load]} {
      if {$load ne "port:$output"} {
        fail scan "chain $number ends on [string range $load 5 end]"
      }
      break
    }
    set name [$load getName]
    if {[dict get $elements $name] ne ""} {
      fail scan "chain $number meets $name again, which is in chain [dict get $elements $name]"
      break
    }
    dict set elements $name $number
    if {[is_synchronizer $name]} {
      fail scan "chain $number holds the synchronizer flop $name"
    }
    incr length
    set last  $load
    set loads [scan_loads [output_net $load] 0]
  }
  if {$last ne "" && [is_synchronizer [$last getName]]} {
    fail scan "chain $number ends on the synchronizer flop [$last getName]"
  }
  lappend chain_report [format "chain %-3s %6d flops" $number $length]
}

dict for {name chain} $elements {
  if {$chain eq ""} {
    fail scan "scan flop $name is in no chain"
  }
}

# Every flop outside the synchronizers is a scan flop.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || ([$master findMTerm QN] eq "NULL" && [$master findMTerm Q] eq "NULL")} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $elements $name] && ![is_synchronizer $name]} {
    fail scan "flop $name is not a scan flop"
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts [format "%-24s %s" database $database]
puts [format "%-24s %s x %s um, aspect %.3f" die [um [$die dx]] [um [$die dy]] $aspect]
puts [format "%-24s %.1f %% (%s)" "utilization at start" [expr {100 * $start_utilization}] $start_def]
puts [format "%-24s %.1f %%" "utilization as placed" [expr {100 * $placed_utilization}]]
puts [format "%-24s %d filter, %d index" srams [llength $filters] [llength $indexes]]
puts [format "%-24s %d on the %s edge" "signal pins" $pins $pin_edge]
puts [format "%-24s %s, %s" layers $signal_layers $clock_layers]
foreach line $chain_report {
  puts $line
}

set total 0
foreach check {outline utilization srams keepouts pins layers scan} {
  set count 0
  if {[dict exists $failures $check]} {
    set count [dict get $failures $check]
  }
  puts [format "%-24s %d failures" $check $count]
  incr total $count
}
if {$total} {
  puts "check_floorplan: FAIL, $total failures"
  exit 1
}
puts "check_floorplan: PASS"
