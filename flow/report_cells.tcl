# ============================================================================
# report_cells.tcl : instance counts by origin and RTL unit
# ============================================================================

# CELLS_DB is the database, CELLS_REPORT the table. CELLS_STAGE names the
# database's stage. CELLS_NAMES, if set, receives the names of its cells,
# and CELLS_EARLIER lists such files of earlier stages as stage=file, in
# stage order; a cell is then counted under the first stage that has it.
read_db $::env(CELLS_DB)
set block [ord::get_db_block]
set stage [expr {[info exists ::env(CELLS_STAGE)] ? $::env(CELLS_STAGE) : "this"}]

proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Earlier stages
# ----------------------------------------------------------------------------

set earlier {}
if {[info exists ::env(CELLS_EARLIER)]} {
  foreach entry $::env(CELLS_EARLIER) {
    lassign [split $entry =] earlier_stage file
    set names [dict create]
    set channel [open $file r]
    while {[gets $channel name] >= 0} {
      dict set names $name 1
    }
    close $channel
    if {![dict size $names]} {
      error "$file holds no cell names"
    }
    lappend earlier $earlier_stage $names
  }
}

proc stage_added {name} {
  global earlier stage
  foreach {earlier_stage names} $earlier {
    if {[dict exists $names $name]} {
      return $earlier_stage
    }
  }
  return $stage
}

# ----------------------------------------------------------------------------
# Origin of each cell
# ----------------------------------------------------------------------------

# The stage scripts and the repairs name the cells they add; synthesis
# names its logic _N_ and its registers and kit cells by their hierarchy.
# Resizing keeps a cell's name, so a resized cell keeps its origin.
proc origin {inst master} {
  set name [$inst getName]
  set type [$master getType]
  set cell [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_WELLTAP"} {
    return [expr {[string match PHY_EDGE_ROW* $name] ? "endcaps" : "taps"}]
  }
  if {[string match DECAP* $cell]} {
    return decaps
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $cell]} {
    return [expr {[string match channel_filler_* $name] ? "channel fillers" : "fillers"}]
  }
  if {[string match CORE_TIE* $type] || [string match TIE* $cell]} {
    return [expr {[regexp {^_[0-9]+_$} $name] ? "synthesis tie cells" : "repair tie cells"}]
  }
  switch -regexp -- $name {
    {^channel_repeater_}   { return "channel repeaters" }
    {^port_buffer_}        { return "port wire buffers" }
    {^scan_mux_}           { return "scan muxes" }
    {^scan_en_inverter$}   { return "scan muxes" }
    {^scan_out_buffer_}    { return "scan output buffers" }
    {^input[0-9]+$}        { return "port buffers" }
    {^load_slew[0-9]+$}    { return "design repair buffers" }
    {^rebuffer[0-9]+$}     { return "timing buffers" }
    {^remap[0-9]+$}        { return "rebuilt logic" }
    {^hold[0-9]+$}         { return "hold buffers" }
    {^clkbuf_}             { return "clock tree buffers" }
  }
  if {[$inst getSourceType] ne "NONE"} {
    return "other repair cells"
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    return "synthesis registers"
  }
  if {[string match ICG* $cell]} {
    return "synthesis clock gates"
  }
  return "synthesis logic"
}

# Buffers that placement added before the first repair stay apart from
# those of setup repair, when the stage lists tell them apart.
proc origin_stage {origin added} {
  global earlier
  if {$origin ne "timing buffers" || ![dict exists $earlier 4_gplace]} {
    return $origin
  }
  if {$added eq "4_gplace" || $added eq "5_stitch"} {
    return "placement buffers"
  }
  return "setup repair buffers"
}

set physical {endcaps taps decaps fillers "channel fillers"}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set counts [dict create]
set areas  [dict create]
set kinds  [dict create]
set names_file ""
if {[info exists ::env(CELLS_NAMES)]} {
  set names_file [open $::env(CELLS_NAMES) w]
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set origin [origin $inst $master]
  if {$origin in {fillers decaps}} {
    set key [list $origin $stage]
  } else {
    set name [$inst getName]
    if {$names_file ne ""} {
      puts $names_file $name
    }
    set added [stage_added $name]
    set origin [origin_stage $origin $added]
    set key [list $origin $added]
    dict set kinds $inst $origin
    if {$origin eq "other repair cells" && [llength $unknown] < 10} {
      lappend unknown $name
    }
  }
  dict incr counts $key
  if {![dict exists $areas $key]} {
    dict set areas $key 0.0
  }
  dict set areas $key [expr {[dict get $areas $key] + [area_of $master]}]
}
if {$names_file ne ""} {
  close $names_file
}

# ----------------------------------------------------------------------------
# RTL unit of each cell
# ----------------------------------------------------------------------------

# A named cell belongs to the first level of its hierarchical name, with
# indices dropped, and the numbered macros of a level to one unit; a
# register of the level itself belongs to the level. Logic, buffers and
# muxes take the unit of the nearest register or macro in their fan-out,
# found by walking back from every register at once. The walk passes no
# clock, reset, set or scan enable pin, so the trees of those nets stay
# apart as global nets.
set level [$block getName]
set unit [dict create]
set queue {}
foreach inst [dict keys $kinds] {
  set origin [dict get $kinds $inst]
  if {$origin in $physical} {
    continue
  }
  set name [$inst getName]
  if {$origin in {"synthesis registers" "synthesis clock gates" macro} ||
      ($origin in {"synthesis logic"} && ![regexp {^_[0-9]+_$} $name])} {
    set parts [split $name .]
    if {[llength $parts] > 1} {
      set owner [lindex $parts 0]
    } elseif {$origin eq "macro"} {
      regsub {[0-9]+$} $name {} owner
    } else {
      set owner $level
    }
    regsub -all {\\?\[[0-9]+\\?\]} $owner {} owner
    dict set unit $inst $owner
    lappend queue $inst
  }
}

set global_pins {CLK SE SETN RESETN}
set head 0
while {$head < [llength $queue]} {
  set inst  [lindex $queue $head]
  incr head
  set owner [dict get $unit $inst]
  set mux   [string match scan_mux_* [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in $global_pins || ($mux && $pin in {A2 B2})} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $unit $source] || ![dict exists $kinds $source]} {
        continue
      }
      if {[dict get $kinds $source] in {macro "synthesis registers"}} {
        continue
      }
      dict set unit $source $owner
      lappend queue $source
    }
  }
}

set by_unit [dict create]
dict for {inst origin} $kinds {
  if {$origin in $physical || $origin eq "macro"} {
    continue
  }
  set owner [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "(global nets, ports)"}]
  switch -- $origin {
    "synthesis registers"   { set column registers }
    "synthesis clock gates" { set column registers }
    "synthesis logic"       { set column logic }
    "synthesis tie cells"   { set column logic }
    default                 { set column added }
  }
  dict update by_unit $owner entry {
    dict incr entry $column
    dict incr entry ${column}_area_nm2 [expr {round([area_of [$inst getMaster]] * 1e6)}]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set report [open $::env(CELLS_REPORT) w]
puts $report "cells of $level in $::env(CELLS_DB)"
puts $report ""
puts $report [format "%-26s %-12s %9s %12s" origin added cells "area um2"]

set order {
  "synthesis logic" "synthesis registers" "synthesis clock gates" "synthesis tie cells"
  "channel repeaters" "scan muxes" "placement buffers" "scan output buffers"
  "port buffers" "design repair buffers" "repair tie cells" "setup repair buffers"
  "rebuilt logic" "clock tree buffers" "hold buffers" "timing buffers" "other repair cells"
  macro endcaps taps "channel fillers" fillers decaps
}
set groups [dict create]
foreach key [lsort -command {apply {{a b} {
    global order
    set compare [expr {[lsearch -exact $order [lindex $a 0]] - [lsearch -exact $order [lindex $b 0]]}]
    expr {$compare ? $compare : [string compare [lindex $a 1] [lindex $b 1]]}
  }}} [dict keys $counts]] {
  lassign $key origin added
  set count [dict get $counts $key]
  set area  [dict get $areas $key]
  puts $report [format "%-26s %-12s %9d %12.1f" $origin $added $count $area]
  if {$origin eq "macro"} {
    set group macros
  } elseif {$origin in $physical} {
    set group physical
  } elseif {[string match synthesis* $origin]} {
    set group synthesis
  } else {
    set group added
  }
  dict incr groups $group $count
  dict set groups ${group}_area [expr {([dict exists $groups ${group}_area] ? [dict get $groups ${group}_area] : 0.0) + $area}]
}

puts $report ""
foreach {group label} {
  synthesis "synthesis cells"
  added     "cells the flow added"
  physical  "physical-only cells"
  macros    "macros"
} {
  if {[dict exists $groups $group]} {
    puts $report [format "%-39s %9d %12.1f" $label [dict get $groups $group] [dict get $groups ${group}_area]]
  }
}
foreach group {synthesis added} {
  if {![dict exists $groups $group]} {
    dict set groups $group 0
    dict set groups ${group}_area 0.0
  }
}
set logical [expr {[dict get $groups synthesis] + [dict get $groups added]}]
set logical_area [expr {[dict get $groups synthesis_area] + [dict get $groups added_area]}]
puts $report [format "%-39s %9d %12.1f" "standard cells without physical-only" $logical $logical_area]

puts $report ""
puts $report [format "%-26s %9s %9s %9s %10s %10s %10s" unit registers logic added \
  "reg um2" "logic um2" "added um2"]
foreach owner [lsort [dict keys $by_unit]] {
  set entry [dict get $by_unit $owner]
  set values {}
  foreach column {registers logic added} {
    lappend values [expr {[dict exists $entry $column] ? [dict get $entry $column] : 0}]
  }
  foreach column {registers logic added} {
    set key ${column}_area_nm2
    lappend values [expr {[dict exists $entry $key] ? [dict get $entry $key] / 1e6 : 0.0}]
  }
  puts $report [format "%-26s %9d %9d %9d %10.1f %10.1f %10.1f" $owner {*}$values]
}

if {[llength $unknown]} {
  puts $report ""
  puts $report "repair cells of no known name: $unknown"
}
close $report
puts "report_cells: $logical standard cells, [dict get $groups added] added by the flow"
