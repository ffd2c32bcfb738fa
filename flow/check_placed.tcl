# ============================================================================
# check_placed.tcl : constraints, SRAMs, supplies and channels when placed
# ============================================================================

source flow/setup.tcl
source flow/targets_signoff.tcl

# CHECK_DB and CHECK_SDC name another database or mode than the flow's.
set database $flow_dir/5_stitch.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set sdc $::env(FLOW_SDC)
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}

read_db $database
set block [ord::get_db_block]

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

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A query that matches nothing only warns, and its command then acts on an
# empty list, so every message of the timer while the file is read fails.
set messages ""
if {[catch {with_output_to_variable messages {read_sdc $sdc}} error]} {
  fail constraints "$sdc stops: $error"
}
foreach line [split $messages \n] {
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
    fail constraints "$sdc: [string trim $line]"
  }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# The library warnings that the first timing update prints are no finding;
# only the counts of the check and the names listed under them are.
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
set listed 0
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: There (is|are) ([0-9]+) (.*)$} $line -> verb count what]} {
    fail endpoints "$count [string trimright $what .]"
    set listed 0
  } elseif {[regexp {^\s+(\S+)} $line -> name] && [incr listed] <= 20} {
    puts "  $name"
  }
}

# ----------------------------------------------------------------------------
# SRAMs and blocks
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set tech [ord::get_db_tech]
set grid 1
if {[$tech hasManufacturingGrid]} {
  set grid [$tech getManufacturingGrid]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED}} {
    fail macros "$name is $status"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid} {
      fail macros "$name is off the manufacturing grid ($edge)"
      break
    }
  }
}

# A halo, where one is set, belongs to its SRAM: no other SRAM may enter it.
proc outline {inst with_halo} {
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  if {!$with_halo || $halo eq "NULL"} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list \
    [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

proc overlap {first second} {
  lassign $first  ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [lindex $macros $j]
    if {[overlap [outline $first 1] [outline $second 0]] ||
        [overlap [outline $first 0] [outline $second 1]]} {
      fail macros "[$first getName] and [$second getName] overlap, halos included"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set supply_nets {POWER VDD GROUND VSS}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $type]} {
      continue
    }
    incr supply_pins
    set wanted [dict get $supply_nets $type]
    set net    [$iterm getNet]
    set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      fail supplies "$pin is unconnected"
    } elseif {[$net getName] ne $wanted || [$net getSigType] ne $type} {
      fail supplies "$pin is on [$net getName], not $wanted"
    }
  }
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The partitions stand in one row. Between neighbours, and between the core
# edge and the partition at each end, the row's height carries wires only,
# so any instance reaching in fails, taps and fillers included. Above and
# below the row the core holds rows of its own.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $channel_master} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]

if {[dict exists $channel_blocks $level] && [llength $partitions] != [dict get $channel_blocks $level]} {
  fail channels "[llength $partitions] instances of $channel_master, not [dict get $channel_blocks $level]"
}

# Regions west to east: name, x from and to
set regions {}
if {[llength $partitions]} {
  set first [lindex $partitions 0]
  set last  [lindex $partitions end]
  set row_bottom [[$first getBBox] yMin]
  set row_top    [[$first getBBox] yMax]
  foreach inst $partitions {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    set row_top    [expr {max($row_top, [[$inst getBBox] yMax])}]
  }

  lappend regions [list "the west margin" [$core xMin] [[$first getBBox] xMin]]
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$west_box yMax] <= [$east_box yMin] || [$east_box yMax] <= [$west_box yMin]} {
      fail channels "[$west getName] and [$east getName] do not stand in one row"
    }
    set width [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$width > [ord::microns_to_dbu $channel_max]} {
      fail channels [format "%s and %s are %.3f um apart, against at most %.1f um" \
        [$west getName] [$east getName] [ord::dbu_to_microns $width] $channel_max]
    }
    lappend regions [list "the channel between [$west getName] and [$east getName]" \
      [$west_box xMax] [$east_box xMin]]
  }
  lappend regions [list "the east margin" [[$last getBBox] xMax] [$core xMax]]
}

set region_counts [dict create]
foreach region $regions {
  dict set region_counts [lindex $region 0] [dict create]
}
if {[llength $regions]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $channel_master} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $row_bottom || [$box yMin] >= $row_top} {
      continue
    }
    foreach region $regions {
      lassign $region name x0 x1
      if {[$box xMin] < $x1 && [$box xMax] > $x0} {
        set master [[$inst getMaster] getName]
        fail channels "[$inst getName] ($master) at [format "%.3f %.3f" \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] um is in $name"
        set counts [dict get $region_counts $name]
        dict incr counts $master
        dict set region_counts $name $counts
      }
    }
  }
}

# A row in a channel would let placement or repair put a cell there later.
if {[llength $regions]} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_bottom || [$box yMin] >= $row_top} {
      continue
    }
    foreach region $regions {
      lassign $region name x0 x1
      if {[$box xMin] < $x1 && [$box xMax] > $x0} {
        fail channels "row [$row getName] at [format "%.3f %.3f" \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] um reaches into $name"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts [format "%-12s %s" database $database]
puts [format "%-12s %s" constraints $sdc]
puts [format "%-12s %d" macros [llength $macros]]
puts [format "%-12s %d" "supply pins" $supply_pins]
if {![llength $regions]} {
  puts [format "%-12s none, no %s at this level" channels $channel_master]
}
foreach region $regions {
  lassign $region name x0 x1
  set counts [dict get $region_counts $name]
  set instances 0
  set masters {}
  dict for {master count} $counts {
    incr instances $count
    lappend masters "$count $master"
  }
  puts [format "%-12s %s, %.3f um wide from %.3f um, %d instances%s" channels $name \
    [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns $x0] $instances \
    [expr {$instances ? " ([join $masters {, }])" : ""}]]
}

set total 0
foreach check {constraints endpoints macros supplies channels} {
  set count 0
  if {[dict exists $failures $check]} {
    set count [dict get $failures $check]
  }
  puts [format "%-12s %d failures" $check $count]
  incr total $count
}
if {$total} {
  puts "check_placed: FAIL, $total failures"
  exit 1
}
puts "check_placed: PASS"
