# ============================================================================
# check_flat_timing.tcl : setup and hold across the hierarchy, flat
# ============================================================================

# One mode and one corner a session. FLAT_VIEWS lists the views folders of
# the levels, top first: each holds views.txt, which names the level's
# netlist and its SPEF of every corner. The partitions come in as netlists,
# never by their timing views, so the flow's setup of the partition is
# sourced: it loads the cells and SRAMs alone. FLAT_SDC may name several
# files, read in order, such as a mode's constraints and a revision's
# margins over them. With FLAT_MAX_SLEW (ps) set, every pin's slew is held
# to it as well. FLAT_BLOCK_SDC names the lower level's constraints of the
# mode, whose minimum input delay each instance's inputs are held to.
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc    $::env(FLAT_SDC)
set report $::env(FLAT_REPORT)

set ::env(FLOW_LEVEL)   lpm_partition
set ::env(FLOW_CORNERS) $corner
source flow/setup.tcl

# ----------------------------------------------------------------------------
# Views of the levels
# ----------------------------------------------------------------------------

proc read_views {folder} {
  set views [dict create folder $folder]
  set file [open $folder/views.txt]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
      dict set views $key [string trim $value]
    }
  }
  close $file
  foreach key [list level netlist parasitics tree spef_$::corner] {
    if {![dict exists $views $key]} {
      error "$folder/views.txt names no $key"
    }
  }
  return $views
}

set levels {}
foreach folder $::env(FLAT_VIEWS) {
  lappend levels [read_views $folder]
}
set top      [lindex $levels 0]
set top_name [dict get $top level]

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

foreach views [lreverse $levels] {
  read_verilog [dict get $views netlist]
}
link_design $top_name

# Each instance of a lower level takes that level's SPEF under its path.
set blocks {}
foreach views [lrange $levels 1 end] {
  set cells [get_cells -quiet -filter "ref_name == [dict get $views level]" *]
  if {![llength $cells]} {
    error "$top_name holds no instance of [dict get $views level]"
  }
  foreach cell $cells {
    read_spef -corner $corner -path [get_full_name $cell] [dict get $views spef_$corner]
    lappend blocks [get_full_name $cell]
  }
}
read_spef -corner $corner [dict get $top spef_$corner]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clocks are propagated once every level has its tree; before that they
# stay ideal, as in placement.
set propagated 1
set sources {}
foreach views $levels {
  if {[dict get $views tree] ne "yes"} {
    set propagated 0
  }
  lappend sources "[dict get $views level] [dict get $views parasitics]"
}
if {$propagated} {
  set ::clock_tree_built 1
}
foreach file $sdc {
  read_sdc $file
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Drivers without parasitics count where their net has a load: outputs left
# open, such as an adder's unused carry, need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -digits 1 >> $report

puts [format "%-12s %s, blocks as netlists: %s" design $top_name [expr {[llength $blocks] ? $blocks : "none"}]]
puts [format "%-12s %s" parasitics [join $sources ", "]]
puts [format "%-12s %s" clocks [expr {$propagated ? "propagated" : "ideal, no clock tree yet"}]]
puts [format "%-12s %s" constraints [join $sdc ", "]]
puts [format "%-12s %d loaded nets without parasitics%s" annotation [llength $bare] \
  [expr {[llength $bare] ? ", such as [lindex $bare 0]" : ""}]]

# Extracted parasitics must cover every loaded net; estimates may miss some.
set failed 0
set extracted 1
foreach views $levels {
  if {![string match extracted* [dict get $views parasitics]]} {
    set extracted 0
  }
}
if {$extracted && [llength $bare]} {
  puts "FAIL $mode $corner annotation: [llength $bare] loaded nets have no parasitics, such as [lindex $bare 0]"
  set failed 1
}

foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  puts [format "flat %-6s %-3s %-6s WNS %9.1f ps  TNS %11.1f ps" $mode $corner $check $wns $tns]
  if {$wns < 0} {
    set endpoints [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
                     -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    foreach path $endpoints {
      if {[get_property $path slack] < 0} {
        puts [format "FAIL %s %s %s: %.1f ps at %s" $mode $corner $check \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }
    set failed 1
  }
}

# ----------------------------------------------------------------------------
# Figures per instance
# ----------------------------------------------------------------------------

# Each instance of a lower level gets the worst slack of the ends inside it
# and the worst slew on its cells' pins, and the top's own cells the rest.
proc end_slack {cells path_delay} {
  set paths [find_timing_paths -path_delay $path_delay -to $cells -sort_by_slack]
  if {![llength $paths]} {
    return -
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set max_slew ""
if {[info exists ::env(FLAT_MAX_SLEW)] && $::env(FLAT_MAX_SLEW) ne ""} {
  set max_slew $::env(FLAT_MAX_SLEW)
}

set own_cells {}
foreach cell [get_cells *] {
  if {[get_full_name $cell] ni $blocks} {
    lappend own_cells $cell
  }
}
set parts [list $top_name $own_cells]
foreach block $blocks {
  lappend parts $block [get_cells $block/*]
}

set instance_lines {}
foreach {part cells} $parts {
  set worst_slew 0.0
  set worst_pin  -
  set over       0
  foreach pin [get_pins -quiet -of_objects $cells] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  [get_full_name $pin]
    }
    if {$max_slew ne "" && $slew > $max_slew} {
      incr over
    }
  }
  set line [format "flat %-6s %-3s %-8s setup %8s ps  hold %8s ps  slew %6.1f ps at %s" \
    $mode $corner $part [end_slack $cells max] [end_slack $cells min] $worst_slew $worst_pin]
  if {$max_slew ne ""} {
    append line ", $over pins over $max_slew ps"
  }
  puts $line
  lappend instance_lines $line
  if {$over} {
    puts [format "FAIL %s %s slew: %d pins of %s over %s ps, worst %.1f ps at %s" \
      $mode $corner $over $part $max_slew $worst_slew $worst_pin]
    set failed 1
  }
}

# ----------------------------------------------------------------------------
# Input budget of the lower level
# ----------------------------------------------------------------------------

# The lower level's constraints assume a minimum input delay at its clocked
# inputs, counted from its registers' mean clock arrival. Each instance's
# earliest arrival at those pins, less its registers' mean early clock
# arrival, must be at least that delay. FLAT_BLOCK_SDC names the level's
# constraints of this mode, read in order. They run in an interpreter of
# their own in which every timing command does nothing and get_ports gives
# back its patterns, so their variables can be read without that design.
proc block_budget {files} {
  set reader [interp create]
  $reader eval {
    proc unknown {args} { return "" }
    proc get_ports {args} { return [lindex $args end] }
  }
  foreach file $files {
    $reader eval [list source $file]
  }
  set budget {}
  foreach name {inputs_clocked inputs_min_delay} {
    if {![$reader eval [list info exists $name]]} {
      interp delete $reader
      error "$files set no $name"
    }
    lappend budget [$reader eval [list set $name]]
  }
  interp delete $reader
  return $budget
}

# The earliest of a pin's rise and fall
proc early_arrival {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_min_$edge]
    if {[string is double -strict $time] && $time < 1e20} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

# Start of the earliest path through a pin that a register launches: the
# register's clock arrival and output arrival. Paths from ports give none.
proc launch_of {pin} {
  set paths [find_timing_paths -path_delay min -through $pin]
  if {![llength $paths]} {
    return ""
  }
  set start [get_property [lindex $paths 0] startpoint]
  set output [early_arrival $start]
  if {[get_property $start is_port]} {
    return ""
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $clock_pin is_register_clock]} {
      return [list [get_property $clock_pin arrival_min_rise] $output]
    }
  }
  return ""
}

set budget_lines {}
if {[llength $blocks]} {
  if {![info exists ::env(FLAT_BLOCK_SDC)] || $::env(FLAT_BLOCK_SDC) eq ""} {
    error "FLAT_BLOCK_SDC names no constraints of the lower level"
  }
  lassign [block_budget $::env(FLAT_BLOCK_SDC)] patterns assumed

  set clock_pins [all_registers -edge_triggered -clock_pins]
  foreach block $blocks {
    set sum   0.0
    set count 0
    foreach pin $clock_pins {
      if {![string match $block/* [get_full_name $pin]] ||
          [get_property [get_cells -of_objects $pin] is_memory]} {
        continue
      }
      set time [get_property $pin arrival_min_rise]
      if {[string is double -strict $time] && $time < 1e20} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    if {!$count} {
      error "$block has no clocked register"
    }
    set reference [expr {$sum / $count}]

    # Earliest arrival after the reference, and the shortest launch from a
    # top register (its clock-to-output and the wire and buffers after it)
    set earliest {}
    set shortest {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $block/$pattern] {
        set arrival [early_arrival $pin]
        if {$arrival eq ""} {
          continue
        }
        set figure [expr {$arrival - $reference}]
        if {![llength $earliest] || $figure < [lindex $earliest 0]} {
          set earliest [list $figure [get_full_name $pin]]
        }
        set launch [launch_of $pin]
        if {![llength $launch]} {
          continue
        }
        lassign $launch clock output
        set delay [expr {$arrival - $clock}]
        if {![llength $shortest] || $delay < [lindex $shortest 0]} {
          set shortest [list $delay [expr {$output - $clock}] [expr {$arrival - $output}] [get_full_name $pin]]
        }
      }
    }
    if {![llength $earliest]} {
      error "$block has no arrival at its clocked inputs [join $patterns {, }]"
    }

    lassign $earliest figure pin
    set line [format "flat %-6s %-3s %-8s inputs %6.1f ps after the registers' mean clock (%.1f ps) at %s, assumed %s ps" \
      $mode $corner $block $figure $reference $pin $assumed]
    if {[llength $shortest]} {
      append line [format ", shortest launch %.1f ps (clock-to-output %.1f, wire and buffers %.1f) at %s" {*}$shortest]
    }
    puts $line
    lappend budget_lines $line
    if {$figure < $assumed} {
      puts [format "FAIL %s %s inputs: %s reaches %s %.1f ps after its registers' mean clock, under the %s ps that its constraints assume" \
        $mode $corner $block $pin $figure $assumed]
      set failed 1
    }
  }
}

set file [open $report a]
puts $file "\nFigures per instance\n"
puts $file [join [concat $instance_lines $budget_lines] \n]
close $file

if {$failed} {
  puts "check_flat_timing: FAIL, $mode at $corner"
  exit 1
}
puts "check_flat_timing: PASS, $mode at $corner"
