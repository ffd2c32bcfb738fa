# ============================================================================
# check_shares.tcl : threshold and hold shares, outline and channels
# ============================================================================

# The check reads the database alone, so it needs no libraries.
source flow/targets_signoff.tcl
set level    $::env(FLOW_LEVEL)
set flow_dir $::env(FLOW_DIR)

# CHECK_DB is the level's latest database. Utilization at the start is
# counted in the DEF of the stage that placement reads.
set database  $::env(CHECK_DB)
set start_def $flow_dir/$utilization_stage.def

if {![file isfile $database]} {
  puts "FAIL database: no $database"
  puts "check_shares: FAIL, 1 failures"
  exit 1
}
read_db $database
set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures [dict create]
proc fail {check text} {
  global failures
  dict incr failures $check
  puts "FAIL $check: $text"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Taps, fill and decaps have no signal pin and count nowhere.
proc has_signals {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

set cells       0
set cell_area   0.0
set slvt_cells  0
set hold_cells  0
set hold_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {![has_signals $master]} {
    continue
  }
  set area [master_area $master]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $slvt_master_pattern [$master getName]]} {
    incr slvt_cells
  }
  if {[regexp $hold_name_pattern [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}

if {!$cells} {
  fail cells "$database holds no standard cells"
  set cells 1
  set cell_area 1.0
}

set slvt_share [expr {double($slvt_cells) / $cells}]
if {$slvt_share > $slvt_share_max} {
  fail slvt [format "%d of %d standard cells are SLVT, %.1f %% against at most %.0f %%" \
    $slvt_cells $cells [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}

set hold_share [expr {$hold_area / $cell_area}]
if {$hold_share > $hold_area_max} {
  fail hold [format "%d hold buffers take %.1f of %.1f um2, %.1f %% against at most %.0f %%" \
    $hold_cells $hold_area $cell_area [expr {100 * $hold_share}] [expr {100 * $hold_area_max}]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
set target [dict get $aspect_target $level]
set spread [dict get $aspect_tolerance $level]
if {abs($aspect / $target - 1.0) > $spread} {
  fail outline [format "die is %.2f x %.2f um, aspect %.3f against %.2f within %.0f %%" \
    [um [$die dx]] [um [$die dy]] $aspect $target [expr {100 * $spread}]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set final_utilization [expr {($cell_area + $macro_area) / $core_area}]

# The start is counted in the DEF that placement reads, since later stages
# add buffers, the clock tree and hold cells.
set start_area 0.0
set components 0
if {[catch {open $start_def} file]} {
  fail utilization "no start DEF: $file"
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
      } elseif {[$master isBlock] || [has_signals $master]} {
        set start_area [expr {$start_area + [master_area $master]}]
        incr components
      }
    }
  }
  close $file
  if {!$components} {
    fail utilization "$start_def holds no components"
  }
}
set start_utilization [expr {$start_area / $core_area}]

if {[dict exists $utilization_target $level]} {
  set target [dict get $utilization_target $level]
  set utilization_goal [format "target %.0f %% within %.0f points" \
    [expr {100 * $target}] [expr {100 * $utilization_tolerance}]]
  if {abs($start_utilization - $target) > $utilization_tolerance} {
    fail utilization [format "%.1f %% as placement starts, against %.0f %%" \
      [expr {100 * $start_utilization}] [expr {100 * $target}]]
  }
} else {
  set utilization_goal "no target"
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Two partitions face each other across a channel where their spans
# overlap on one axis and no third partition stands between them on the
# other.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $channel_master} {
    set box [$inst getBBox]
    lappend blocks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set channels {}
foreach axis {x y} {
  if {$axis eq "x"} {
    lassign {1 3 2 4} low high side_low side_high
  } else {
    lassign {2 4 1 3} low high side_low side_high
  }
  foreach first $blocks {
    set nearest ""
    set gap_min ""
    foreach second $blocks {
      if {$first eq $second} {
        continue
      }
      set overlap [expr {min([lindex $first $side_high], [lindex $second $side_high]) -
                         max([lindex $first $side_low],  [lindex $second $side_low])}]
      set gap [expr {[lindex $second $low] - [lindex $first $high]}]
      if {$overlap <= 0 || $gap < 0} {
        continue
      }
      if {$gap_min eq "" || $gap < $gap_min} {
        set nearest $second
        set gap_min $gap
      }
    }
    if {$nearest ne ""} {
      lappend channels [list [lindex $first 0] [lindex $nearest 0] [um $gap_min]]
    }
  }
}

if {[dict exists $channel_blocks $level] && [llength $blocks] != [dict get $channel_blocks $level]} {
  fail channels "[llength $blocks] instances of $channel_master, not [dict get $channel_blocks $level]"
}

set channel_max_found 0.0
foreach channel $channels {
  lassign $channel near far width
  set channel_max_found [expr {max($channel_max_found, $width)}]
  if {$width > $channel_max + 1e-6} {
    fail channels [format "%s and %s are %.3f um apart, against at most %.1f um" \
      $near $far $width $channel_max]
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts [format "%-14s %s" level $level]
puts [format "%-14s %s" database $database]
puts [format "%-14s %.2f x %.2f um, aspect %.3f (target %.2f within %.0f %%)" die \
  [um [$die dx]] [um [$die dy]] $aspect [dict get $aspect_target $level] [expr {100 * $spread}]]
puts [format "%-14s %.1f %% as placement starts (%s, %s), %.1f %% now" utilization \
  [expr {100 * $start_utilization}] [file tail $start_def] $utilization_goal [expr {100 * $final_utilization}]]
puts [format "%-14s %d of %d standard cells, %.1f %% (at most %.0f %%)" slvt \
  $slvt_cells $cells [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
puts [format "%-14s %d cells, %.1f of %.1f um2, %.2f %% (at most %.0f %%)" "hold buffers" \
  $hold_cells $hold_area $cell_area [expr {100 * $hold_share}] [expr {100 * $hold_area_max}]]
if {[llength $blocks]} {
  puts [format "%-14s %d between %d partitions, widest %.3f um (at most %.1f um)" channels \
    [llength $channels] [llength $blocks] $channel_max_found $channel_max]
}

set total 0
foreach check {cells slvt hold outline utilization channels} {
  if {[dict exists $failures $check]} {
    incr total [dict get $failures $check]
  }
}
if {$total} {
  puts "check_shares: FAIL, $total failures"
  exit 1
}
puts "check_shares: PASS"
